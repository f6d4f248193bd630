# Detailed route of the top's ECO over the whole die (make top-eco-route, the default)
#
# eco.tcl hands over eco_placed.odb, whose changed nets have no wires, with every
# net's guides in eco.guide. The router starts from the routed database and keeps
# what is legal; its first iteration still visits every region (47 min in run
# top_eco_1 beside another run). The bounded route (flow/common/eco_route.py, with
# TOP_ECO_ROUTE=bounded) takes half of that, but in run top_eco_3 it left 28
# corner-spacing faults between the nets that it routed and the nets that it held as
# special wires, which its router does not judge against each other; the router's
# own check of the whole database, the way to find them, took 2 GB for every
# 1,000 um2 of box and could not fit the top in memory (run top_eco_4).
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_placed.odb 6_1_fill.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $::env(RESULTS_DIR)/eco.guide
set_propagated_clock [all_clocks]

# The flow's own arguments (detail_route.tcl), with the iteration bound of a full route
set arguments {}
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$arguments

set violations [detailed_route_num_drvs]
if {$violations > 0} { error "eco_route_whole.tcl: $violations violations left after the route" }
if {![design_is_routed]} { error "eco_route_whole.tcl: the design has unrouted nets" }
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
