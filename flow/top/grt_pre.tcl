# Before global routing

source [file join $::env(TOP_DIR) .. common clear_ndr.tcl]
source $::env(TOP_DIR)/tile_cover.tcl

# Layer derate
# The derate is 0.20, which leaves the detailed router room in the spine now that the
# spine is a third taller (its buses at 45% of the tracks). On the shorter spine and
# the routed tile's abstract, the platform's 0.25 left 725 overflows after five rounds,
# most in the spine's west half and at u_tile7's edge, and 0.15 left 12 in three cells
# of the spine (trials on run top_cts_3's database, recorded in run top_grt_2, usage
# 17% over all layers). The detailed router then took 66 minutes for its first
# iteration and left 27,179 violations, most on M2 to M4 (run top_route_2).
set_global_routing_layer_adjustment M2-M7 0.20

# Legalizing reach of half a tile
# Repair on global-route parasitics buffers long nets along their routes, some across
# the tiles' M6 band. 13 such buffers fell inside a tile, beyond the legalizer's
# default reach of 500 sites and 100 rows, and the stage stopped (DPL-0036).
if {[info commands ::cgra_detailed_placement] eq ""} {
    rename ::detailed_placement ::cgra_detailed_placement
    proc ::detailed_placement {args} {
        if {"-max_displacement" ni $args} {
            lappend args -max_displacement {1200 200}
        }
        ::cgra_detailed_placement {*}$args
    }
}
