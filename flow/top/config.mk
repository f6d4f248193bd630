# cgra_top: ORFS settings by stage

export PLATFORM        = asap7
export DESIGN_NAME     = cgra_top
export DESIGN_NICKNAME = cgra_top

PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_DIR := $(PROJECT_ROOT)/flow/top

# Sources
# The tile's own module is left out and its Liberty view stands in, because the
# frontend would keep its generate variables as parameters of the black box.
TOP_RTL ?= $(PROJECT_ROOT)/rtl/cgra_pkg.sv \
           $(filter-out %/cgra_pkg.sv %/cgra_tile.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(TOP_RTL)
# The constraints leave scan_en and test_mode live in the flow, so repair buffers their fan-out.
TOP_SDC ?= $(PROJECT_ROOT)/constraints/cgra_top.sdc
export SDC_FILE = $(TOP_SDC)
export TOP_SDC
export CGRA_FLOW = 1

# Macros
# The tile's committed views, renewed by make views-update
TILE_VIEWS ?= $(PROJECT_ROOT)/views
export TILE_LEF      ?= $(TILE_VIEWS)/cgra_tile.lef
export TILE_LIB_SLOW ?= $(TILE_VIEWS)/cgra_tile_ss.lib
export TILE_LIB_FAST ?= $(TILE_VIEWS)/cgra_tile_ff.lib
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(TILE_LEF) $(SRAM_LEF)
# The routed tile's layout goes into the top's GDS. The fakeram SRAM has none.
export TILE_GDS ?= $(PROJECT_ROOT)/build/flow_tile/results/asap7/cgra_tile/eco/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW) $(SRAM_LIB)

# Synthesis
export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1017.25
# Mapped on LVT alone
export SYNTH_SCRIPT           = $(PROJECT_ROOT)/flow/synth/synth.tcl

# Timing corners for repair
# The SRAM has a typical view only, so it stands in both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST) $(SRAM_LIB)
export LAYER_PARASITICS_FILE = $(TOP_DIR)/rc.tcl

# Floorplan
export DIE_AREA  = $(shell tclsh $(TOP_DIR)/geometry.tcl die $(TILE_LEF) $(SRAM_LEF))
export CORE_AREA = $(shell tclsh $(TOP_DIR)/geometry.tcl core $(TILE_LEF) $(SRAM_LEF))
export FOOTPRINT_TCL       = $(TOP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(TOP_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TOP_DIR)/pdn_post.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
# As in the tile, clocks need M4 beside M6 for their horizontal runs
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan_stitch.tcl
# Placement goes by wire length, and timing is repaired after it. The timing-driven
# rounds' virtual repair stops on the live scan_en net that spans the die (RSZ-2008,
# wire step options empty).
export GPL_TIMING_DRIVEN = 0

# Clock tree and repair
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
# The tree builder buffers long branches itself at this distance, inside its balancing.
# Left long, a branch to the feeders at the die's ends got four unbalanced buffers
# (130 ps) from the repair after the tree.
export CTS_BUF_DISTANCE       = 60
export PRE_CTS_TCL            = $(TOP_DIR)/cts_pre.tcl
# Trunk tap stages per column, and how many stages earlier the clock gates tap
# (clock_trunk.tcl). Run top_route_4 (7 9 9 9 and 2 2 2 2) put the regions' registers
# 49, 56 and 13 ps after the tiles' mean at SS once routed, and their gated registers
# 61, 27 and 34 ps after it. At about 18 ps a stage, that gives these counts.
export TRUNK_TAP_STAGES       = 4 6 9 8
export TRUNK_GATE_ADVANCE     = 2 1 2 3
export SKIP_CTS_REPAIR_TIMING = 1
# Setup repair keeps the repeaters that earlier repair put on long nets. In the sixth
# pass (record rebuild_2) it removed 13 buffers at global route, six of them the
# repeaters wire1359 to wire1364 on the enable of gen_feed[3]'s head clock gate, which
# then hung on one buffer 317 um away: 526.6 ps of slew at SS after global route and
# 557.4 ps routed, with no repair after it.
export SKIP_BUFFER_REMOVAL    = 1
export POST_CTS_TCL           = $(TOP_DIR)/cts_post.tcl

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/grt_pre.tcl
# The margins cover the gap to sign-off. The first routed top met hold by 12 ps in
# the flow and missed it by 2.6 ps at SS in sign-off (SI pins inside the top), and
# met setup at 0 in the flow where sign-off read -49 ps on a crossing.
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 10
# Repair aims 35% under the slew limit (130 ps at SS). With 15% it aimed at 170 ps
# and the routed slews of the fourth pass reached 243.7 ps, 1.43 times that (run
# top_route_4: 179 pins over 200 ps), and 130 ps times 1.43 is 186 ps.
export SLEW_MARGIN            = 35
export TNS_END_PERCENT        = 100

# Final report
# The flow's drop analysis is off, because it stopped the top's final report without
# a message right after the VDD grid's connectivity check. Sign-off's ir check judges
# the drop.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
