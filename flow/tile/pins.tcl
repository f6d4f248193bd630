# Tile pin placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set ::dbu $dbu

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# Each port listed exactly once
proc check_listed {block names} {
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        lappend ports [$bterm getName]
    }
    set missing {}
    foreach port $ports {
        if {$port ni $names} { lappend missing $port }
    }
    set unknown {}
    foreach name $names {
        if {$name ni $ports} { lappend unknown $name }
    }
    if {[llength $missing] || [llength $unknown]} {
        utl::error FLW 920 "pin plan and ports differ: missing {$missing}, unknown {$unknown}"
    }
}

# North edge, west to east
set north_west [concat \
    [bus scan_in 4] scan_en test_mode rst_n run stall \
    [bus ctx_we 4] [bus ctx_slot 5] [bus ctx_ii 5] [bus ctx_count 16] [bus ctx_data 32] \
    [bus spine_feed 128]]
set north_east [concat \
    [bus spine_cf 128] [bus spine_out 32] spine_out_valid [bus scan_out 4]]

# Lane pairs, south to north
# west_in[i] shares a track with east_out[i], and west_out[i] with east_in[i],
# because east_out of one tile feeds west_in of the next.
set lane_pairs {}
for {set i 0} {$i < 32} {incr i} {
    lappend lane_pairs [list "west_in\[$i\]" "east_out\[$i\]"] [list "west_out\[$i\]" "east_in\[$i\]"]
}
set lane_names [concat {*}$lane_pairs]
check_listed $block [concat $north_west clk $north_east $lane_names]

# Free north M5 tracks
set m5 [$tech findLayer M5]
set blocked {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $m5} continue
            lappend blocked [list [expr {[$box xMin] - 0.2 * $dbu}] [expr {[$box xMax] + 0.2 * $dbu}]]
        }
    }
}
set corner [expr {2.0 * $dbu}]
set free {}
foreach x [[$block findTrackGrid $m5] getGridX] {
    if {$x < [$die xMin] + $corner || $x > [$die xMax] - $corner} continue
    set clear 1
    foreach span $blocked {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set clear 0; break }
    }
    if {$clear} { lappend free $x }
}

# clk in the middle, halves spread
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set centre 0
for {set i 1} {$i < [llength $free]} {incr i} {
    if {abs([lindex $free $i] - $middle) < abs([lindex $free $centre] - $middle)} { set centre $i }
}
set west_tracks [lrange $free 0 [expr {$centre - 1}]]
set east_tracks [lrange $free [expr {$centre + 1}] end]

proc spread {names tracks} {
    set count [llength $names]
    set room [llength $tracks]
    if {$room < $count} {
        utl::error FLW 921 "$count pins but only $room free tracks"
    }
    set placed {}
    for {set i 0} {$i < $count} {incr i} {
        lappend placed [lindex $names $i] [lindex $tracks [expr {int(($i + 0.5) * $room / $count)}]]
    }
    return $placed
}

set top [um [$die yMax]]
foreach {name x} [concat [spread $north_west $west_tracks] clk [lindex $free $centre] [spread $north_east $east_tracks]] {
    place_pin -pin_name $name -layer M5 -location [list [um $x] $top] -pin_size {0.024 0.192} -force_to_die_boundary
}

# Lane pairs on M4
set m4 [$tech findLayer M4]
set rows {}
foreach y [[$block findTrackGrid $m4] getGridY] {
    if {$y >= [$die yMin] + $corner && $y <= [$die yMax] - $corner} { lappend rows $y }
}
set west [um [$die xMin]]
set east [um [$die xMax]]
foreach {pair y} [spread $lane_pairs $rows] {
    lassign $pair west_name east_name
    place_pin -pin_name $west_name -layer M4 -location [list $west [um $y]] -pin_size {0.192 0.024} -force_to_die_boundary
    place_pin -pin_name $east_name -layer M4 -location [list $east [um $y]] -pin_size {0.192 0.024} -force_to_die_boundary
}
utl::info FLW 922 "[llength $north_west] + 1 + [llength $north_east] pins on the north edge, [llength $lane_names] lane pins"
