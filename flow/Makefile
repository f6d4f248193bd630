# cgra_tile physical flow (make -C flow TARGET)

FLOW_HOME    ?= /opt/orfs/flow
PROJECT_ROOT := $(realpath $(CURDIR)/..)
TILE_WORK    ?= $(PROJECT_ROOT)/build/flow_tile
TILE_VARIANT ?= base

# Thread counts
# Stages that write the database run on the counts of runs tile_route_2 and
# tile_eco_2 whatever the caller gives, because global placement and detailed routing
# change with the count and every later stage inherits the difference. Reports write
# no database and take CHECK_THREADS.
override TILE_THREADS     := 8
override TILE_ECO_THREADS := 4
CHECK_THREADS ?= 4

# Don't-use list on the command line, since the platform sets its own. DFFHQx4 has
# no scan twin, and clock gates come only from the RTL's wrapper.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# ORFS runs on one job whatever -j the caller has, since its stages do not build in parallel
# $(call tile_orfs,VARIANT,THREADS)
tile_orfs = $(MAKE) -j 1 -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/tile/config.mk \
	WORK_HOME=$(TILE_WORK) FLOW_VARIANT=$(1) \
	NUM_CORES=$(2) DONT_USE_CELLS='$(TILE_DONT_USE)' \
	$(if $(TILE_RTL),TILE_RTL='$(TILE_RTL)')

TILE_ORFS       = $(call tile_orfs,$(TILE_VARIANT),$(TILE_THREADS))
TILE_ORFS_CHECK = $(call tile_orfs,$(TILE_VARIANT),$(CHECK_THREADS))

TILE_RESULTS = $(TILE_WORK)/results/asap7/cgra_tile/$(TILE_VARIANT)

include $(PROJECT_ROOT)/flow/common/eco.mk

.PHONY: tile-synth tile-floorplan tile-place tile-global-place tile-cts tile-grt tile-route tile-final tile-eco tile-eco-route tile-check tile-vt tile-timing tile-clock tile-clock-self-test tile-clean

tile-synth:
	$(TILE_ORFS) synth

tile-floorplan:
	$(TILE_ORFS) floorplan

tile-place:
	$(TILE_ORFS) place

tile-global-place:
	$(TILE_ORFS) 3_3_place_gp

tile-cts:
	$(TILE_ORFS) cts

tile-grt:
	$(TILE_ORFS) grt

tile-route:
	$(TILE_ORFS) route

tile-final:
	$(TILE_ORFS) finish

# ECO from the final database
TILE_ECO_RESULTS = $(TILE_WORK)/results/asap7/cgra_tile/eco
TILE_ORFS_ECO = $(call tile_orfs,eco,$(TILE_ECO_THREADS))

tile-eco:
	mkdir -p $(TILE_ECO_RESULTS)
	cp $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.sdc $(TILE_RESULTS)/6_final.spef $(TILE_RESULTS)/5_route.sdc $(TILE_ECO_RESULTS)/
	$(TILE_ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/tile/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(MAKE) tile-eco-route

# The route and the final steps alone, from eco.tcl's hand-over. An ECO of threshold
# swaps alone applies them to the routed database and keeps every wire
# (flow/common/eco_swaps.py); any other runs a route over the whole tile
# (flow/common/eco_route_whole.tcl). TILE_ECO_ROUTE=bounded takes the
# bounded route with its rule check (flow/common/eco.mk), whose router judges no
# corner spacing against held nets (record tile_eco_3).
TILE_ECO_ROUTE ?= whole
tile-eco-route:
ifeq ($(TILE_ECO_ROUTE),bounded)
	$(call eco_rounds,$(TILE_ORFS_ECO),$(TILE_ECO_RESULTS),$(TILE_WORK)/reports/asap7/cgra_tile/eco,2)
else
	if [ -f $(TILE_ECO_RESULTS)/eco_swaps_only ]; then \
		$(TILE_ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco_swaps.py RUN_LOG_NAME_STEM=6_eco_swaps; \
	else \
		$(TILE_ORFS_ECO) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco_route_whole.tcl RUN_LOG_NAME_STEM=6_eco_route; \
	fi
endif
	$(TILE_ORFS_ECO) do-6_final.sdc do-6_report do-gds

tile-check:
	$(TILE_ORFS_CHECK) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl \
		CHECK_ODB=$(or $(ODB),$(TILE_RESULTS)/3_place.odb) $(CHECK_ARGS)

tile-vt:
	$(TILE_ORFS_CHECK) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/vt_share.tcl \
		CHECK_ODB=$(or $(ODB),$(TILE_RESULTS)/3_place.odb)

# MODE=func or shift; TREE=1 after the clock tree; ROUTED=1 after global routing
tile-timing:
	$(TILE_ORFS_CHECK) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/timing_report.tcl \
		CHECK_ODB=$(or $(ODB),$(TILE_RESULTS)/3_place.odb) $(if $(MODE),MODE=$(MODE)) \
		$(if $(TREE),TREE=$(TREE)) $(if $(ROUTED),ROUTED=$(ROUTED))

# ROUTED=1 reads sign-off's SS and FF extraction of the routed tile
CLOCK_SPEF_DIR ?= $(PROJECT_ROOT)/build/signoff/cgra_tile/parasitics

tile-clock:
	$(TILE_ORFS_CHECK) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/clock_report.tcl \
		CHECK_ODB=$(or $(ODB),$(TILE_RESULTS)/4_cts.odb) $(if $(ROUTED),ROUTED=$(ROUTED)) \
		CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) RUN_LOG_NAME_STEM=$(or $(CLOCK_LOG),clock_report)

# The check must fail on the placed tile, which has no clock tree, and on a routed
# tile without its extraction
tile-clock-self-test:
	! $(MAKE) tile-clock ODB=$(TILE_RESULTS)/3_place.odb
	! $(MAKE) tile-clock ODB=$(or $(ODB),$(TILE_ECO_RESULTS)/6_final.odb) ROUTED=1 \
		CLOCK_SPEF_DIR=$(TILE_WORK)/no_extraction
	@echo "tile-clock-self-test: both bad inputs failed the check"

# STAGE=synth, floorplan, place, cts or route cleans that stage and the later ones
tile-clean:
	$(TILE_ORFS) clean_$(or $(STAGE),all)
