# cgra_top physical flow (make -f flow/top/top.mk TARGET)

FLOW_HOME    ?= /opt/orfs/flow
PROJECT_ROOT ?= $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK     ?= $(PROJECT_ROOT)/build/flow_top
TOP_VARIANT  ?= base

# Thread counts
# Stages that write the database, and the congestion and drop estimates, run on the
# count of runs top_place_6 to top_route_3 whatever the caller gives. As in the tile,
# global placement and detailed routing change with the count, and every later stage
# inherits the difference. The checks write no database and take TOP_CHECK_THREADS.
override TOP_THREADS := 14
TOP_CHECK_THREADS ?= 4

# Don't-use list on the command line, since the platform sets its own
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# ORFS runs on one job whatever -j the caller has, since its stages do not build in parallel
# $(call top_orfs,VARIANT,THREADS)
top_orfs = $(MAKE) -j 1 -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/top/config.mk \
	WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(1) \
	NUM_CORES=$(2) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	$(if $(TOP_RTL),TOP_RTL='$(TOP_RTL)') \
	$(if $(TOP_SDC),TOP_SDC='$(TOP_SDC)') \
	$(foreach view,TILE_VIEWS TILE_LEF TILE_LIB_SLOW TILE_LIB_FAST,$(if $($(view)),$(view)='$($(view))'))

TOP_ORFS       = $(call top_orfs,$(TOP_VARIANT),$(TOP_THREADS))
TOP_ORFS_CHECK = $(call top_orfs,$(TOP_VARIANT),$(TOP_CHECK_THREADS))

TOP_RESULTS = $(TOP_WORK)/results/asap7/cgra_top/$(TOP_VARIANT)

include $(PROJECT_ROOT)/flow/common/eco.mk

.PHONY: top-synth top-netlist top-floorplan top-place top-cts top-grt top-route top-final top-trunk top-report top-gds top-eco top-eco-route top-check top-vt top-congestion top-ir top-picture top-clean

top-synth:
	$(TOP_ORFS) synth

top-netlist:
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v

top-floorplan:
	$(TOP_ORFS) floorplan

top-place:
	$(TOP_ORFS) place

top-cts:
	$(TOP_ORFS) cts

top-grt:
	$(TOP_ORFS) grt

top-route:
	$(TOP_ORFS) route

top-final:
	$(TOP_ORFS) finish

# The clk trunk is routed alone after the global route and held as special wires
# through the detailed route (trunk_route.py)
TOP_TRUNK_SCRATCH = SCRATCH_DEF=$(TOP_RESULTS)/trunk_scratch.def SCRATCH_GUIDES= \
	SCRATCH_OUT=$(TOP_RESULTS)/trunk_routed.odb SCRATCH_DRC=$(TOP_WORK)/reports/asap7/cgra_top/$(TOP_VARIANT)/trunk_route_drc.rpt

# A stamp newer than 5_1_grt.odb marks it as holding the trunk.
TOP_TRUNK_STAMP = $(TOP_RESULTS)/5_1_trunk.done

top-trunk:
	$(TOP_ORFS) $(TOP_RESULTS)/5_1_grt.odb
	if [ ! $(TOP_TRUNK_STAMP) -nt $(TOP_RESULTS)/5_1_grt.odb ]; then \
		TRUNK_STEP=prepare $(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/trunk_route.py RUN_LOG_NAME_STEM=5_1_trunk_prepare && \
		$(TOP_TRUNK_SCRATCH) $(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/scratch_route.tcl RUN_LOG_NAME_STEM=5_1_trunk_route && \
		TRUNK_STEP=hold $(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/trunk_route.py RUN_LOG_NAME_STEM=5_1_trunk_hold && \
		TRUNK_STEP=clear $(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/trunk_route.py RUN_LOG_NAME_STEM=5_1_trunk_clear && \
		touch $(TOP_TRUNK_STAMP); \
	fi

# The final stage without the GDS, whose merge needs the tile's GDS
top-report: top-trunk
	$(TOP_ORFS) $(TOP_RESULTS)/5_route.odb
	TRUNK_STEP=restore $(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/trunk_route.py RUN_LOG_NAME_STEM=5_3_trunk_restore
	$(TOP_ORFS) $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc

top-gds:
	$(TOP_ORFS) gds

# ECO from the final database
# It reads the extraction of a sign-off run on the base variant (ECO_SPEF_FROM).
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/cgra_top/eco
TOP_ORFS_ECO = $(call top_orfs,eco,$(TOP_THREADS))
ECO_SPEF_FROM ?= $(PROJECT_ROOT)/build/signoff/cgra_top/parasitics

top-eco:
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/
	cp $(ECO_SPEF_FROM)/SS.spef $(TOP_ECO_RESULTS)/signoff_ss.spef
	cp $(ECO_SPEF_FROM)/FF.spef $(TOP_ECO_RESULTS)/signoff_ff.spef
	ECO_SPEF_SLOW=$(TOP_ECO_RESULTS)/signoff_ss.spef ECO_SPEF_FAST=$(TOP_ECO_RESULTS)/signoff_ff.spef \
		$(TOP_ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(MAKE) -f $(PROJECT_ROOT)/flow/top/top.mk top-eco-route

# The route and the final steps alone, from eco.tcl's hand-over. An ECO of threshold
# swaps alone applies them to the routed database and keeps every wire
# (flow/common/eco_swaps.py); any other runs a route over the whole die
# (flow/common/eco_route_whole.tcl, 1 h 38 min in run top_eco_4). TOP_ECO_ROUTE=bounded
# takes the bounded route with its rule check (flow/common/eco.mk), whose check the
# top's memory does not hold, and whose router judges no corner spacing against held nets.
TOP_ECO_ROUTE ?= whole
top-eco-route:
ifeq ($(TOP_ECO_ROUTE),bounded)
	$(call eco_rounds,$(TOP_ORFS_ECO),$(TOP_ECO_RESULTS),$(TOP_WORK)/reports/asap7/cgra_top/eco,4)
else
	if [ -f $(TOP_ECO_RESULTS)/eco_swaps_only ]; then \
		$(TOP_ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco_swaps.py RUN_LOG_NAME_STEM=6_eco_swaps; \
	else \
		$(TOP_ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco_route_whole.tcl RUN_LOG_NAME_STEM=6_eco_route; \
	fi
endif
	$(TOP_ORFS_ECO) do-6_final.sdc do-6_report do-gds

top-check:
	$(TOP_ORFS_CHECK) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_top_floorplan.tcl \
		CHECK_ODB=$(or $(ODB),$(TOP_RESULTS)/3_place.odb)

top-vt:
	$(TOP_ORFS_CHECK) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/vt_share.tcl \
		CHECK_ODB=$(or $(ODB),$(TOP_RESULTS)/6_final.odb)

top-congestion:
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/congestion.tcl

top-ir:
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/ir_estimate.tcl

top-picture:
	CHECK_ODB=$(or $(ODB),$(TOP_RESULTS)/3_place.odb) PICTURE_SHAPES=$(TOP_WORK)/cgra_top.shapes \
		openroad -no_splash -exit $(PROJECT_ROOT)/flow/top/picture.tcl
	klayout -zz -r $(PROJECT_ROOT)/flow/top/picture.py \
		-rd shapes=$(TOP_WORK)/cgra_top.shapes -rd out=$(TOP_WORK)/cgra_top.png

top-clean:
	$(TOP_ORFS) clean_all
