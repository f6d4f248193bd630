# Bounded route of an ECO, shared by both levels (flow/Makefile, flow/top/top.mk)
#
# $(call eco_rounds,ORFS,RESULTS,REPORTS,CHECK_THREADS)
# Runs after the level's eco.tcl has written eco_placed.odb, eco_nets.txt and
# eco.guide in RESULTS. A round prepares the scratch design, routes it
# (flow/common/scratch_route.tcl, 20 iterations at most) and reads its violations. If
# the route left violations, the held nets that they name are released into the next
# round. If it was clean, the wires are copied into 6_1_fill.odb, which the router's
# rule check reads beside the ECO's input 6_final.odb in the same boxes
# (flow/common/eco_check.sh, two sessions of CHECK_THREADS at a time); held nets
# named by markers that the ECO added are released into the next round, and with
# none the route is done. Four rounds at most: in run top_eco_3, the route's second
# round was clean.
#
# Each round of the route stops after 20 iterations: in run top_eco_2, 4 shorts
# against held nets stayed from the 10th to the 64th.
ECO_ROUTE = $(PROJECT_ROOT)/flow/common/eco_route.py
define eco_rounds
	rm -f $(2)/eco_route.clean
	for round in 1 2 3 4; do \
		rm -f $(2)/eco_scratch.clean; \
		ECO_ROUTE_STEP=prepare $(1) run RUN_SCRIPT=$(ECO_ROUTE) RUN_LOG_NAME_STEM=6_eco_prepare_$$round && \
		SCRATCH_DEF=$(2)/eco_scratch.def SCRATCH_GUIDES=$(2)/eco_nets.guide \
			SCRATCH_OUT=$(2)/eco_scratch_routed.odb SCRATCH_END_ITER=20 SCRATCH_DRC=$(3)/eco_route_drc.rpt \
			$(1) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/scratch_route.tcl RUN_LOG_NAME_STEM=6_eco_route_$$round && \
		ECO_ROUTE_STEP=release $(1) run RUN_SCRIPT=$(ECO_ROUTE) RUN_LOG_NAME_STEM=6_eco_release_$$round || exit 1; \
		[ -f $(2)/eco_scratch.clean ] || continue; \
		ECO_ROUTE_STEP=copy $(1) run RUN_SCRIPT=$(ECO_ROUTE) RUN_LOG_NAME_STEM=6_eco_copy_$$round || exit 1; \
		$(PROJECT_ROOT)/flow/common/eco_check.sh $(2) $(3) $(4) 2 || exit 1; \
		ECO_ROUTE_STEP=compare $(1) run RUN_SCRIPT=$(ECO_ROUTE) RUN_LOG_NAME_STEM=6_eco_compare_$$round || exit 1; \
		[ -f $(2)/eco_route.clean ] && break; \
	done; \
	[ -f $(2)/eco_route.clean ] || { echo "eco: route not done after 4 rounds"; exit 1; }
endef
