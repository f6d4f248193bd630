# Scan ECO on the released top (make -f eco/scan.mk TARGET)
#
# Release 1.0's RTL, constraints and flow scripts stay as they are, so make still
# rebuilds its database. The ECO starts from that routed top (the flow's eco variant),
# and its constraint and bench changes are patches applied to a copy.

PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_ROOT)/flow/top/top.mk

SCAN_TREE    = $(PROJECT_ROOT)/build/eco_scan/tree
SCAN_RESULTS = $(TOP_WORK)/results/asap7/cgra_top/scan
SCAN_REPORTS = $(TOP_WORK)/reports/asap7/cgra_top/scan
SCAN_ORFS    = $(call top_orfs,scan,$(TOP_THREADS)) TOP_SDC=$(SCAN_TREE)/constraints/cgra_top.sdc
PYTHON      ?= python3

.PHONY: scan-tree scan-eco scan-eco-place scan-eco-route scan-sim-eco scan-self-test-eco fourstate-eco scan-picture

# Patched copy of the design list, constraints, tests and scripts, made again when a patch or a
# source is newer
SCAN_STAMP   = $(SCAN_TREE)/patched
SCAN_SOURCES = $(wildcard $(PROJECT_ROOT)/eco/*.patch) \
	$(shell find $(PROJECT_ROOT)/constraints $(PROJECT_ROOT)/tests $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/scripts -type f)

scan-tree: $(SCAN_STAMP)

$(SCAN_STAMP): $(SCAN_SOURCES)
	rm -rf $(SCAN_TREE)
	mkdir -p $(SCAN_TREE)
	cp -r $(PROJECT_ROOT)/design.json $(PROJECT_ROOT)/constraints $(PROJECT_ROOT)/tests $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/scripts $(SCAN_TREE)/
	for patch in $(PROJECT_ROOT)/eco/*.patch; do \
		patch -p1 --no-backup-if-mismatch -d $(SCAN_TREE) < $$patch || exit 1; \
	done
	touch $@

# The ECO's edits and its hand-over to the route, then the whole-die route and the
# flow's final steps, as in the top's own ECO stage. The two run one after the other
# even under make -j: as prerequisites of one target, a parallel make (make signoff
# runs this at -j 6) started the route beside the edits, and it stopped at once on the
# edits' database, not yet written (record release_1_1).
scan-eco:
	$(MAKE) -f $(PROJECT_ROOT)/eco/scan.mk scan-eco-place
	$(MAKE) -f $(PROJECT_ROOT)/eco/scan.mk scan-eco-route

scan-eco-place: scan-tree
	mkdir -p $(SCAN_RESULTS)
	rm -f $(SCAN_RESULTS)/*
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/5_route.sdc $(SCAN_RESULTS)/
	$(SCAN_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/scan_eco.tcl RUN_LOG_NAME_STEM=6_scan_eco

scan-eco-route:
	$(SCAN_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco_route_whole.tcl RUN_LOG_NAME_STEM=6_scan_route
	$(SCAN_ORFS) do-6_final.sdc do-6_report do-gds

# Shift simulation through every chain with both clocks, and its self-test with one
# new flop's scan input cut
SCAN_TILE_ODB ?= $(PROJECT_ROOT)/build/flow_tile/results/asap7/cgra_tile/eco/6_final.odb
SCAN_TOP_ODB  ?= $(SCAN_RESULTS)/6_final.odb

scan-sim-eco: scan-tree
	$(PYTHON) $(SCAN_TREE)/tests/scan/run.py --top --tile-odb $(SCAN_TILE_ODB) --top-odb $(SCAN_TOP_ODB) \
		--build $(PROJECT_ROOT)/build/checks_sim/scan_eco

scan-self-test-eco: scan-tree
	$(PYTHON) $(SCAN_TREE)/tests/scan/run.py --self-test top-new --tile-odb $(SCAN_TILE_ODB) --top-odb $(SCAN_TOP_ODB) \
		--build $(PROJECT_ROOT)/build/checks_sim/scan_eco_self_test

fourstate-eco: scan-tree
	cd $(SCAN_TREE) && TILE_ODB=$(SCAN_TILE_ODB) TOP_ODB=$(SCAN_TOP_ODB) tests/fourstate/run.sh --netlist-only
