# Detailed route of an ECO over the whole die, at both levels (make top-eco-route,
# make -C flow tile-eco-route)
#
# The level's eco.tcl hands over eco_placed.odb, whose changed nets have no wires,
# with every net's guides in eco.guide. The router starts from the routed database
# and keeps what is legal; its first iteration still visits every region (on the
# top 55 min on 14 threads beside another run, record top_eco_4).
#
# The bounded route (flow/common/eco_route.py, TOP_ECO_ROUTE=bounded or
# TILE_ECO_ROUTE=bounded) holds every other net as special wires, and its router
# judges no corner spacing against them: it left 28 corner-spacing faults against
# held nets on the top (run signoff_top_6) and 70 on the tile (record tile_eco_3),
# and each round that releases the nets they name routes more nets beside more held
# ones. Here every net is a routed net that the router judges and may move.
#
# A pin without access point (DRT-1231) on a net that the ECO did not touch stopped
# the tile's whole-tile route in run tile_route_3. Such nets lose their wires too and
# the route runs again, up to three times.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_placed.odb 6_1_fill.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $::env(RESULTS_DIR)/eco.guide
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill comes out for the route and goes back after it, as in the flow, where the
# route runs before fill. With the ECO's fill in place, spine_q[76]'s SI pin in the
# tile had no access point (DRT-1231) in three routes, with and without moved cells
# (record tile_eco_3).
remove_fillers

# The flow's own arguments (detail_route.tcl), with the iteration bound of a full route
set arguments {}
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

# An ECO of threshold swaps alone changes no net, and the database keeps its wires
set source [open $::env(RESULTS_DIR)/eco_nets.txt]
set changed [llength [read $source]]
close $source
if {$changed == 0} {
    utl::info FLW 951 "no net changed: the routed wires stand"
    if {![design_is_routed]} { error "eco_route_whole.tcl: the design has unrouted nets" }
    filler_placement $::env(FILL_CELLS)
    global_connect
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    exit
}

for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 \
            -verbose 1 {*}$arguments
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt == 3} {
        error "eco_route_whole.tcl: the route stopped: $message"
    }
    foreach {line pin} $pins {
        # The router names the pin as INSTANCE/PIN with the database's escapes
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "eco_route_whole.tcl: no instance for pin $pin" }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        utl::info FLW 950 "route attempt $attempt: $pin has no access point; [$net getName] loses its wires"
    }
}

set violations [detailed_route_num_drvs]
if {$violations > 0} { error "eco_route_whole.tcl: $violations violations left after the route" }
if {![design_is_routed]} { error "eco_route_whole.tcl: the design has unrouted nets" }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
