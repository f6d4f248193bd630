# gaspeite-cgra top-level targets

SHELL  := /bin/bash
PYTHON ?= python3
# Sign-off jobs. The count changes no figure, since runs signoff_tile_1 (6 jobs) and
# signoff_tile_2 (4 jobs) read the same figures from one database.
CORES  ?= 4

TILE_RESULTS := build/flow_tile/results/asap7/cgra_tile/base
# Routed tile after its ECO
TILE_FINAL   := build/flow_tile/results/asap7/cgra_tile/eco
TOP_RESULTS  := build/flow_top/results/asap7/cgra_top/base

.PHONY: all test ci cases cases-check model-test bench bench-tile bench-top \
        tile-place tile-check top-synth top-place top-check early early-tile early-top \
        fourstate fourstate-rtl scan-sim self-tests ci-checks clean \
        views-update signoff project-checks handoff tile-picture top-route-picture

all: test

# Bench cases and model

cases:
	$(PYTHON) model/cases.py tests/cases

# Committed cases against the generator
cases-check:
	rm -rf build/cases
	mkdir -p build/cases
	$(PYTHON) model/cases.py build/cases
	diff -r tests/cases build/cases

model-test:
	$(PYTHON) -m pytest -q tests

# Source sign-off at both levels

bench: bench-top bench-tile

bench-top:
	signoff run signoff/cgra_top.toml --only lock,design,bench,coverage,mutants -D views=views -j $(CORES) --out build/signoff_ci/cgra_top

bench-tile:
	signoff run signoff/cgra_tile.toml --only lock,design,bench,coverage,mutants -j $(CORES) --out build/signoff_ci/cgra_tile

# Physical flows

tile-place:
	$(MAKE) -C flow tile-place

tile-check: tile-place
	$(MAKE) -C flow tile-check

# CI's tile stops at global placement, where the chains are stitched, and skips the
# metrics reports. Repair and detailed placement are left to the full flow.
TILE_GLOBAL_PLACE := $(TILE_RESULTS)/3_3_place_gp.odb

tile-global-place:
	$(MAKE) -C flow tile-global-place SKIP_REPORT_METRICS=1

top-synth:
	$(MAKE) -f flow/top/top.mk top-synth

top-netlist:
	$(MAKE) -f flow/top/top.mk top-netlist

top-place:
	$(MAKE) -f flow/top/top.mk top-place

top-check: top-place
	$(MAKE) -f flow/top/top.mk top-check

# Early sign-off before routing

early: early-tile early-top

early-tile: tile-place
	signoff run signoff/cgra_tile.toml --early $(TILE_RESULTS)/3_place.odb -j $(CORES)

early-top: top-netlist
	signoff run signoff/cgra_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D views=views -j $(CORES)

# Four-state and scan simulation

fourstate-rtl:
	tests/fourstate/run.sh --rtl-only

fourstate:
	tests/fourstate/run.sh

scan-sim: tile-place
	$(PYTHON) tests/scan/run.py

# The same on the built databases, nothing rebuilt (6_final, else 3_place, unless
# FLOW_STAGE, TILE_FLOW, TOP_FLOW, TILE_ODB or TOP_ODB choose others)
.PHONY: scan-sim-top fourstate-netlist
scan-sim-top:
	$(PYTHON) tests/scan/run.py --top

fourstate-netlist:
	tests/fourstate/run.sh --netlist-only

# Tile toggle rates
.PHONY: tile-activity
tile-activity:
	$(PYTHON) scripts/tile_activity.py --threads $(CORES)

# The wire helpers of the top's bounded routes, on a small drawn wire
.PHONY: wires-test
wires-test:
	openroad -python -no_splash -exit tests/wires/run.py

# Self-tests: each plants a fault and passes when its check fails
self-tests: wires-test
	tests/fourstate/run.sh --self-test
	$(PYTHON) tests/scan/run.py --self-test
	$(PYTHON) tests/scan/run.py --self-test top-new --build build/checks_sim/scan_self_test
	tests/check_floorplan.sh
	tests/check_top_floorplan.sh
	$(PYTHON) scripts/check_views_equal.py --self-test views
	$(PYTHON) scripts/check_ir_total.py --self-test
	$(PYTHON) tests/check_flat_timing.py --corner ss --out $(FLAT_WORK) \
		--top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF_ss) \
		--tile-netlist $(VIEWS_WORK)/cgra_tile.v --tile-spef $(VIEWS_WORK)/cgra_tile_ss.spef \
		--tile-lib $(VIEWS_WORK)/cgra_tile_ss.lib

# Tile views and flat timing

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
VIEWS_STAGE   ?= 6_final
VIEWS_WORK    := build/views/$(VIEWS_STAGE)
VIEWS_ODB     := $(VIEWS_WORK)/cgra_tile.odb
VIEWS_CORNERS := ss tt ff
VIEWS_ENV      = PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(CURDIR) VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$(VIEWS_WORK)

.PHONY: views tile-lef tile-lib $(addprefix tile-lib-,$(VIEWS_CORNERS)) flat-timing

views: tile-lef tile-lib

VIEWS_FROM ?= $(if $(filter 6_final,$(VIEWS_STAGE)),$(TILE_FINAL),$(TILE_RESULTS))

$(VIEWS_ODB): $(VIEWS_FROM)/$(VIEWS_STAGE).odb
	mkdir -p $(VIEWS_WORK)
	cp $< $@

tile-lef: $(VIEWS_ODB)
	$(VIEWS_ENV) openroad -no_splash -exit flow/views/abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
		|| { tail -n 20 $(VIEWS_WORK)/abstract.log; exit 1; }
	$(PYTHON) scripts/check_tile_lef.py $(VIEWS_WORK)/cgra_tile.lef $(VIEWS_WORK)/cgra_tile.facts --self-test

tile-lib: $(addprefix tile-lib-,$(VIEWS_CORNERS))

# Every arc of the model is replaced by tables of the tile's own timing, keeping only
# its pins and capacitances. write_timing_model gives scalar checks, one clock-to-output
# arc (the latest) and the insertion delay of an ideal clock edge.
$(addprefix tile-lib-,$(VIEWS_CORNERS)): tile-lib-%: $(VIEWS_ODB)
	$(VIEWS_ENV) VIEWS_CORNER=$* $(if $(VIEWS_SPEF),VIEWS_SPEF=$(VIEWS_SPEF)) \
		openroad -no_splash -exit flow/views/liberty.tcl > $(VIEWS_WORK)/liberty_$*.log 2>&1 \
		|| { tail -n 20 $(VIEWS_WORK)/liberty_$*.log; exit 1; }
	$(VIEWS_ENV) VIEWS_CORNER=$* openroad -no_splash -exit -threads 1 flow/views/liberty_tables.tcl \
		> $(VIEWS_WORK)/liberty_tables_$*.log 2>&1 \
		|| { tail -n 20 $(VIEWS_WORK)/liberty_tables_$*.log; exit 1; }
	$(PYTHON) scripts/liberty_tables.py $(VIEWS_WORK)/cgra_tile_$*.raw.lib \
		$(VIEWS_WORK)/cgra_tile_$*.tables.tsv $(VIEWS_WORK)/cgra_tile_$*.clock.tsv \
		$(VIEWS_WORK)/cgra_tile_$*.lib --target tile-lib-$* \
		--source $(VIEWS_WORK)/cgra_tile_$*.source --source $(VIEWS_WORK)/cgra_tile_$*.tables.source

FLAT_TOP_NETLIST ?= build/signoff/cgra_top/layout/final.v
FLAT_TOP_SPEF_ss ?= build/signoff/cgra_top/parasitics/SS.spef
FLAT_TOP_SPEF_tt ?= build/signoff/cgra_top/parasitics/TT.spef
FLAT_TOP_SPEF_ff ?= build/signoff/cgra_top/parasitics/FF.spef
FLAT_CORNERS     ?= ss tt ff
FLAT_WORK        ?= build/views/flat

.PHONY: $(addprefix flat-timing-,$(FLAT_CORNERS))

flat-timing: $(addprefix flat-timing-,$(FLAT_CORNERS))

$(addprefix flat-timing-,$(FLAT_CORNERS)): flat-timing-%:
	$(PYTHON) scripts/flat_timing.py --corner $* --jobs 2 --out $(FLAT_WORK) \
		--top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF_$*) \
		--tile-netlist $(VIEWS_WORK)/cgra_tile.v --tile-spef $(VIEWS_WORK)/cgra_tile_$*.spef \
		--tile-lib $(VIEWS_WORK)/cgra_tile_$*.lib

# Committed views
# views-update-lib renews the Liberty alone.
.PHONY: views-update-lib

views-update: views views-update-lib
	{ echo "# Generated by make views-update (flow/views/abstract.tcl) from the tile's $(VIEWS_STAGE) database. Do not edit."; \
	  cat $(VIEWS_WORK)/cgra_tile.lef; } > views/cgra_tile.lef

views-update-lib: tile-lib
	$(foreach corner,$(VIEWS_CORNERS),cp $(VIEWS_WORK)/cgra_tile_$(corner).lib views/cgra_tile_$(corner).lib;)

# Full build and sign-off
# The tile's chain and the top's run side by side, and the top's flow reads the
# committed tile views. views-check then requires the rebuilt tile's views to equal
# them, so the top was built on this tile. Each step leaves a stamp when it ends,
# failed or not, so every step runs and the target fails at the end with the list.
# The top's sign-off waits for the tile's. The tile's steps run at normal priority
# and its sign-off on 8 jobs, and the top's flow (top-final to top-eco) runs at nice 10
# beside them. Priorities and job counts change times only, because thread counts are
# pinned per stage and sign-off's figures do not depend on its job count. In record
# release_1_2 the tile's chain took 1 h 08 min to the end of its sign-off and the
# top's flow 2 h 32 min to the end of its ECO stage, so the top's chain is the longest;
# the whole target took 3 h 21 min.
SIGNOFF_VIEWS := $(CURDIR)/build/views/6_final
SIGNOFF_LOG   := build/signoff_steps.txt
S             := build/signoff_steps
TOP_NICE      := nice -n 10

# $(call signoff_step,NAME,COMMAND)
signoff_step = @echo "[$$(date +%T)] start $(1)"; date +%s > $(S)/$(1).start; \
	{ $(2); } > $(S)/$(1).log 2>&1 || echo $(1) >> $(SIGNOFF_LOG); \
	date +%s > $@; echo "[$$(date +%T)] end $(1) ($$(( $$(cat $@) - $$(cat $(S)/$(1).start) )) s)"

.PHONY: signoff-steps signoff-resume

signoff:
	mkdir -p build
	rm -rf $(S) $(SIGNOFF_LOG)
	mkdir -p $(S)
	$(MAKE) -j 6 signoff-steps
	@for f in $(S)/*.start; do n=$$(basename $$f .start); \
		printf '%-16s %6d s\n' $$n $$(( $$(cat $(S)/$$n) - $$(cat $$f) )); done
	@if [ -s $(SIGNOFF_LOG) ]; then echo "failed steps:"; cat $(SIGNOFF_LOG); exit 1; fi

# A run stopped part-way (a session's end stops every process) goes on from its stamps:
# a step that had started and left no stamp runs again from its beginning, and the
# steps that ended keep their stamps, logs and verdicts.
signoff-resume:
	test -d $(S)
	$(MAKE) -j 6 signoff-steps
	@for f in $(S)/*.start; do n=$$(basename $$f .start); \
		printf '%-16s %6d s\n' $$n $$(( $$(cat $(S)/$$n) - $$(cat $$f) )); done
	@if [ -s $(SIGNOFF_LOG) ]; then echo "failed steps:"; cat $(SIGNOFF_LOG); exit 1; fi

signoff-steps: $(S)/handoff-retime $(S)/views-check $(S)/project-checks $(S)/flat-timing $(S)/ir-total

$(S)/tile-final:
	$(call signoff_step,tile-final,$(MAKE) -C flow tile-final)

$(S)/tile-eco: $(S)/tile-final
	$(call signoff_step,tile-eco,$(MAKE) -C flow tile-eco)

$(S)/signoff-tile: $(S)/tile-eco
	$(call signoff_step,signoff-tile,signoff run signoff/cgra_tile.toml -j 8)

$(S)/views: $(S)/tile-eco
	$(call signoff_step,views,$(MAKE) -j 3 views VIEWS_STAGE=6_final)

# Rebuilt views against committed ones
$(S)/views-check: $(S)/views
	$(call signoff_step,views-check,$(PYTHON) scripts/check_views_equal.py views $(SIGNOFF_VIEWS))

$(S)/top-final:
	$(call signoff_step,top-final,$(TOP_NICE) $(MAKE) -f flow/top/top.mk top-report)

# The top's GDS holds the tile's, so its merge waits for the tile's ECO stage
$(S)/top-gds: $(S)/top-final $(S)/tile-eco
	$(call signoff_step,top-gds,$(TOP_NICE) $(MAKE) -f flow/top/top.mk top-gds)

# The ECO stage repairs on sign-off's own extraction of the routed top
TOP_ECO := build/flow_top/results/asap7/cgra_top/eco
ECO_PARASITICS := build/signoff_base/cgra_top

# Sign-off's extraction loads the tile's Liberty. It reads the committed views, as the
# top's flow and its ECO stage do (views-check compares the rebuilt ones with them),
# since the rebuilt views may still be running: in record release_1_0 the step began
# beside the views, not after them, and failed on the missing SS Liberty.
$(S)/top-parasitics: $(S)/top-gds
	$(call signoff_step,top-parasitics,$(TOP_NICE) signoff run signoff/cgra_top.toml --only parasitics -D views=views -j 4 --out $(ECO_PARASITICS))

$(S)/top-eco: $(S)/top-parasitics
	$(call signoff_step,top-eco,$(TOP_NICE) $(MAKE) -f flow/top/top.mk top-eco ECO_SPEF_FROM=$(CURDIR)/$(ECO_PARASITICS)/parasitics)

# It waits for the tile's sign-off, since the top's levels check needs that run's
# verdict on the same GDS, and its power counts each tile with that run's power. In
# record release_1_0 the two ran side by side: the top's sign-off failed levels ("no run
# of its own has judged this GDS") and read 50.8 mW for the array, the tiles left out.
# The project checks beside it take one job each, so sign-off takes 12 jobs, not the
# 8 of run signoff_top_7 (76 min).
$(S)/signoff-top: $(S)/top-eco $(S)/views $(S)/signoff-tile
	$(call signoff_step,signoff-top,signoff run signoff/cgra_top.toml -D variant=eco -j 12)

# The tile's clock check reads the tile's sign-off extraction
$(S)/project-checks: $(S)/top-eco $(S)/tile-eco $(S)/views $(S)/signoff-tile
	$(call signoff_step,project-checks,$(MAKE) project-checks TILE_VIEWS=$(SIGNOFF_VIEWS))

# Needs the top's sign-off SPEF. With -k every corner runs when another fails: without
# it, record rebuild_4's SS miss kept the FF comparison from starting.
$(S)/flat-timing: $(S)/signoff-top
	$(call signoff_step,flat-timing,$(MAKE) -k -j 2 flat-timing VIEWS_STAGE=6_final)

$(S)/ir-total: $(S)/signoff-top $(S)/signoff-tile
	$(call signoff_step,ir-total,$(MAKE) ir-total)

$(S)/handoff: $(S)/signoff-top $(S)/signoff-tile
	$(call signoff_step,handoff,$(MAKE) handoff)

$(S)/handoff-retime: $(S)/handoff
	$(call signoff_step,handoff-retime,$(MAKE) handoff-retime)

# The two levels' worst drops add, and together must stay within 3% of the supply
.PHONY: ir-total
ir-total:
	$(PYTHON) scripts/check_ir_total.py build/signoff/cgra_tile/report.json build/signoff/cgra_top/report.json

# Checks on final layouts (the top after its ECO stage): floorplan, Vt share, the
# tile's clock tree, the shift through every chain with both clocks and its self-test
# on a cut scan input of a reg_clk flop, and the four-state check. The tile's clock
# tree is judged on sign-off's extraction, and its self-test fails the placed tile.
project-checks:
	$(MAKE) -C flow tile-check ODB=$(CURDIR)/$(TILE_FINAL)/6_final.odb
	$(MAKE) -C flow tile-vt ODB=$(CURDIR)/$(TILE_FINAL)/6_final.odb
	$(MAKE) -C flow tile-clock ODB=$(CURDIR)/$(TILE_FINAL)/6_final.odb ROUTED=1
	$(MAKE) -C flow tile-clock-self-test
	$(MAKE) -f flow/top/top.mk top-check ODB=$(CURDIR)/$(TOP_ECO)/6_final.odb
	$(MAKE) -f flow/top/top.mk top-vt ODB=$(CURDIR)/$(TOP_ECO)/6_final.odb
	$(MAKE) scan-sim-top FLOW_STAGE=6_final TILE_ODB=$(CURDIR)/$(TILE_FINAL)/6_final.odb TOP_ODB=$(CURDIR)/$(TOP_ECO)/6_final.odb
	$(PYTHON) tests/scan/run.py --self-test top-new --tile-odb $(CURDIR)/$(TILE_FINAL)/6_final.odb \
		--top-odb $(CURDIR)/$(TOP_ECO)/6_final.odb --build build/checks_sim/scan_self_test
	$(MAKE) fourstate-netlist FLOW_STAGE=6_final TILE_ODB=$(CURDIR)/$(TILE_FINAL)/6_final.odb TOP_ODB=$(CURDIR)/$(TOP_ECO)/6_final.odb

# Layout pictures for the README
TILE_REPORTS := build/flow_tile/reports/asap7/cgra_tile/eco

tile-picture:
	convert $(TILE_REPORTS)/final_routing.webp.png -resize 640x -colors 64 PNG8:doc/images/cgra_tile_route.png

# The routed top after its ECO stage. An ECO stage of threshold swaps alone draws no
# routing image, and keeps the flow's wires, so the flow's own image stands in for it.
TOP_REPORTS := build/flow_top/reports/asap7/cgra_top
TOP_PICTURE = $(firstword $(wildcard $(TOP_REPORTS)/eco/final_routing.webp.png) \
	$(TOP_REPORTS)/base/final_routing.webp.png)

top-route-picture:
	convert $(TOP_PICTURE) -resize 900x -colors 64 PNG8:doc/images/cgra_top_route.png

# Hand-off views from the last sign-off runs. HANDOFF_BUILD may name another build
# folder, which is only read.
HANDOFF_BUILD ?= build
HANDOFF       ?= build/handoff

handoff:
	HANDOFF_BUILD=$(HANDOFF_BUILD) HANDOFF_OUT=$(HANDOFF) PROJECT_ROOT=$(CURDIR) tclsh scripts/handoff.tcl

# Re-timing on the hand-off views
RETIME_CORNERS ?= ss tt ff
RETIME_MODES   ?= func shift
RETIME_OUT     ?= build/handoff_retime

.PHONY: handoff-retime handoff-retime-self-test

# The clock gates' timing arc is read without the kit's condition on it (see the
# script); the self-test reads the kit's Liberty as it is, in shift at SS, where the
# script must stop on the registers that then see no rising clock edge.
handoff-retime:
	mkdir -p $(RETIME_OUT)
	status=0; \
	for mode in $(RETIME_MODES); do for corner in $(RETIME_CORNERS); do \
		RETIME_DIR=$(HANDOFF) RETIME_MODE=$$mode RETIME_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
			RETIME_LIBERTY=$(RETIME_OUT)/liberty \
			sta -no_splash -exit scripts/handoff_retime.tcl > $(RETIME_OUT)/$${mode}_$$corner.log 2>&1 \
			|| { echo "handoff-retime: $$mode $$corner failed"; tail -n 5 $(RETIME_OUT)/$${mode}_$$corner.log; status=1; }; \
		grep '^retime' $(RETIME_OUT)/$${mode}_$$corner.log || true; \
	done; done; \
	$(MAKE) --no-print-directory handoff-retime-self-test || status=1; \
	exit $$status

handoff-retime-self-test:
	mkdir -p $(RETIME_OUT)
	@if RETIME_DIR=$(HANDOFF) RETIME_MODE=shift RETIME_CORNER=ss PLATFORM_DIR=$(PLATFORM_DIR) RETIME_STOCK_ICG=1 \
		sta -no_splash -exit scripts/handoff_retime.tcl > $(RETIME_OUT)/self_test.log 2>&1; then \
		echo "handoff-retime self-test: the clock check passed with the kit's conditioned clock gates"; exit 1; \
	elif ! grep -q 'register clock pins see no rising or no falling clock edge' $(RETIME_OUT)/self_test.log; then \
		echo "handoff-retime self-test: the run failed, but not on the clock check"; tail -n 5 $(RETIME_OUT)/self_test.log; exit 1; \
	else \
		echo "handoff-retime self-test: caught, $$(grep -o '[0-9]* of [0-9]* register clock pins' $(RETIME_OUT)/self_test.log) without a clock edge in shift at SS with the kit's clock-gate arcs"; \
	fi

# Continuous integration

# The tile's placement and checks start first, beside the two bench runs, since they
# take longest. The fourth job runs the top's early check and the short checks until
# the tile's checks need it.
test ci:
	$(MAKE) -j 4 --output-sync=target ci-checks

ci-checks: ci-tile-check ci-scan-sim ci-early-tile bench-top bench-tile early-top \
           model-test cases-check fourstate-rtl wires-test

.PHONY: tile-global-place top-netlist ci-tile-check ci-scan-sim ci-early-tile

ci-tile-check: tile-global-place
	$(MAKE) -C flow tile-check ODB=$(CURDIR)/$(TILE_GLOBAL_PLACE)

ci-scan-sim: tile-global-place
	$(PYTHON) tests/scan/run.py --tile-odb $(TILE_GLOBAL_PLACE)

ci-early-tile: tile-global-place
	signoff run signoff/cgra_tile.toml --early $(TILE_GLOBAL_PLACE) -j $(CORES)

clean:
	rm -rf build/cases build/signoff_ci
