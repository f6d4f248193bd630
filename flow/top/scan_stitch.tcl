# The top's scan segments, stitched by location

# Chain k runs through chain k of u_tile0 to u_tile7, then through one of four bands
# of the top's flops (equal counts, split by y) to the scan_out[k] port. u_tile7 and
# the scan ports both sit at the west end, so each band is walked out along one half
# and back along the other, in 2.16 um columns. Strips by x, as first built, sent the
# far strip's first hop 532 um across the die and its last 571 um back.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 4
set ::column [expr {int(2.16 * $dbu)}]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Column walk, y alternating
proc walk {insts eastward} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        lappend keyed [list [expr {$x / $::column}] $y $inst]
    }
    set columns [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
    if {!$eastward} { set columns [lreverse $columns] }
    set order {}
    set upward 1
    foreach c $columns {
        set column [lsearch -all -inline -index 0 -integer $keyed $c]
        set column [lsort -integer -index 1 [expr {$upward ? "-increasing" : "-decreasing"}] $column]
        lappend order {*}[lmap item $column { lindex $item 2 }]
        set upward [expr {!$upward}]
    }
    return $order
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set tile7 [$block findInst u_tile7]
if {$tile7 eq "NULL"} {
    utl::error FLW 970 "no u_tile7"
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set count [llength $flops]
if {$count < $chains} {
    utl::error FLW 971 "$count scan flops for $chains chains"
}
set by_y [lsort -integer -index 0 [lmap inst $flops { list [lindex [centre $inst] 1] $inst }]]

# Bands in the y order of u_tile7's scan_out pins
set pins {}
for {set k 0} {$k < $chains} {incr k} {
    set tile_pin [$tile7 findITerm "scan_out\[$k\]"]
    if {$tile_pin eq "NULL"} {
        utl::error FLW 976 "u_tile7 has no scan_out\[$k\]"
    }
    lassign [$tile_pin getAvgXY] found px py
    lappend pins [list $py $k]
}
set band_of {}
set b 0
foreach item [lsort -integer -index 0 $pins] {
    dict set band_of [lindex $item 1] $b
    incr b
}

set lengths {}
set hops {}
for {set k 0} {$k < $chains} {incr k} {
    # Chain head and tail
    set tile_pin [$tile7 findITerm "scan_out\[$k\]"]
    set chain_net [$tile_pin getNet]
    if {$chain_net eq "NULL"} {
        utl::error FLW 972 "u_tile7/scan_out\[$k\] is not connected"
    }
    set port [$block findBTerm "scan_out\[$k\]"]
    set port_net [$port getNet]
    if {$port_net eq $chain_net} {
        # No port buffer: the port gets a net of its own
        $port disconnect
        set tail $port
    } else {
        # The port buffer's input is on the tile's net
        set tail ""
        foreach iterm [$chain_net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
                [[$inst findITerm Y] getNet] eq $port_net} {
                set tail $iterm
            }
        }
        if {$tail eq ""} {
            utl::error FLW 973 "scan_out\[$k\] is driven neither by u_tile7 nor by a port buffer on its net"
        }
        $tail disconnect
    }

    set b [dict get $band_of $k]
    set first [expr {$b * $count / $chains}]
    set last [expr {($b + 1) * $count / $chains - 1}]
    set band [lmap item [lrange $by_y $first $last] { lindex $item 1 }]
    set half [expr {[llength $band] / 2}]
    set lower [lrange $band 0 [expr {$half - 1}]]
    set upper [lrange $band $half end]
    # Walk with the shortest end hops
    lassign [$tile_pin getAvgXY] found px py
    set port_box [$port getBBox]
    set port_xy [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
    set best ""
    foreach {out back} [list $lower $upper $upper $lower] {
        foreach eastward {1 0} {
            set candidate [concat [walk $out $eastward] [walk $back [expr {!$eastward}]]]
            set cost [expr {[distance [list $px $py] [centre [lindex $candidate 0]]] +
                            [distance [centre [lindex $candidate end]] $port_xy]}]
            if {$best eq "" || $cost < $best_cost} {
                set best $candidate
                set best_cost $cost
            }
        }
    }
    set order $best
    lappend hops [format "%.0f/%.0f" \
        [expr {[distance [list $px $py] [centre [lindex $order 0]]] / double($dbu)}] \
        [expr {[distance [centre [lindex $order end]] $port_xy] / double($dbu)}]]

    # No synchronizer at the chain end
    set j [expr {[llength $order] - 1}]
    while {$j >= 0 && [string match -nocase *sync* [[lindex $order $j] getName]]} {
        incr j -1
    }
    if {$j < 0} {
        utl::error FLW 974 "segment $k holds only synchronizer flops"
    }
    set order [concat [lreplace $order $j $j] [list [lindex $order $j]]]

    set previous $chain_net
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $block $inst QN]
    }
    $tail connect $previous
    lappend lengths [llength $order]
}
utl::info FLW 975 "top scan segments of [join $lengths {, }] flops stitched after u_tile7; first and last hops [join $hops {, }] um"
odb::dbStringProperty_create $block cgra_scan_chains [join $lengths " "]
