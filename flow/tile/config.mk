# cgra_tile: ORFS settings by stage

export PLATFORM        = asap7
export DESIGN_NAME     = cgra_tile
export DESIGN_NICKNAME = cgra_tile

PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_DIR     := $(PROJECT_ROOT)/flow/tile

# Sources
ifndef TILE_RTL
TILE_RTL := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/cgra_tile.json))
endif
export VERILOG_FILES = $(TILE_RTL)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/cgra_tile.sdc
# The constraints leave scan_en live in the flow, so that repair buffers its fan-out
export CGRA_FLOW     = 1
export TILE_SDC      = $(SDC_FILE)

# Synthesis
export SYNTH_HDL_FRONTEND      = slang
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT            = $(PROJECT_ROOT)/flow/synth/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS  = 1017.25

# Timing corners for repair
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(TILE_DIR)/rc.tcl

# Floorplan
export TILE_UTILIZATION   = 56
export TILE_ASPECT        = 2.0
export PRE_FLOORPLAN_TCL  = $(TILE_DIR)/outline.tcl
export FOOTPRINT_TCL      = $(TILE_DIR)/keepout.tcl
export POST_FLOORPLAN_TCL = $(TILE_DIR)/scan_swap.tcl
export PDN_TCL            = $(TILE_DIR)/pdn.tcl
export POST_PDN_TCL       = $(TILE_DIR)/pins.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
# Clocks route from M4, so their horizontal runs have M4 beside M6. On M5 and M6
# alone, the tree's double-spaced nets shared M6 with the reserved band and global
# routing stayed in overflow for 30 rounds.
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY         = 0.64
export POST_GLOBAL_PLACE_TCL = $(TILE_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_DIR)/place_repair.tcl
export TILE_SCAN_CHAINS      = 4

# Clock tree and repair
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_DIR)/cts_post.tcl

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/clear_ndr.tcl
export HOLD_SLACK_MARGIN      = 12
export SETUP_SLACK_MARGIN     = 0
# Repair after the tree and at global routing works on the worst tenth of the
# failing endpoints, because the full list took over an hour after the tree.
export TNS_END_PERCENT        = 10
export TILE_CTS_SETUP_ITERATIONS = 200
export CTS_SNAPSHOTS          = 1
