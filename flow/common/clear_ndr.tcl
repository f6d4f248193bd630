# Clock nets at the default rule

# The tree builder gives each subtree's root net double spacing. Global routing
# counted about 200 tracks for each such net at a cell edge (capacity 10 to 18),
# never cleared that overflow in 60 rounds, and dropped the rule net by net
# anyway. The nets are routed at the default rule instead.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::info FLW 980 "$cleared clock nets set to the default routing rule"
