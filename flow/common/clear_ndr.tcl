# Clock nets at the default rule

# The tree builder double-spaces each subtree's root net. Global routing wanted
# about 200 tracks for each such net at a cell edge (capacity 10 to 18), kept that
# overflow through 60 rounds and then dropped the rule net by net anyway.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::info FLW 980 "$cleared clock nets set to the default routing rule"
