# The top's scan segments, stitched by location

# Chain k runs through chain k of u_tile0 to u_tile7, then through one of four bands
# of the top's flops on clk (equal counts, split by y), then a share of the register
# port's flops on reg_clk, and leaves through a lockup latch to the scan_out[k] port.
# u_tile7 and the scan ports both sit at the west end, so each band is walked out
# along one half and back along the other, in 2.16 um columns. Strips by x, as first
# built, sent the far strip's first hop 532 um across the die and its last 571 um back.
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

# Flops on clk, and the register port's on reg_clk (marked by scan_swap.tcl)
set flops {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[odb::dbStringProperty_find $inst cgra_scan_clock] ne "NULL"} {
        lappend register_flops $inst
    } else {
        lappend flops $inst
    }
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
set ends {}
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

    # No synchronizer at the end of the clk flops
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
    lappend lengths [llength $order]
    if {$tail eq $port} {
        set tail_xy $port_xy
    } else {
        set tail_xy [centre [$tail getInst]]
    }
    lappend ends [list $k $tail $previous [centre [lindex $order end]] $tail_xy]
}
utl::info FLW 975 "top scan segments of [join $lengths {, }] flops on clk stitched after u_tile7; first and last hops [join $hops {, }] um"

# Register port's flops
# The acknowledge synchronizer's two stages stay together, first stage ahead, so that
# no chain ends on a first stage. The flops are split by y into four bands whose sizes
# even out the segments' lengths, taken by the chains in the y order of their scan_out
# ports, and each band is walked from the flop nearest the segment's last clk flop to
# its nearest neighbour in turn.
set first_stages {}
foreach inst $register_flops {
    if {[regexp {^(.*sync)\.stage1} [$inst getName] -> sync]} {
        dict set first_stages $sync $inst
    }
}
set units {}
set partner {}
set second_stages {}
foreach inst $register_flops {
    set name [$inst getName]
    if {[regexp {^(.*sync)\.stage1} $name]} continue
    if {[regexp {^(.*sync)\.q} $name -> sync] && [dict exists $first_stages $sync]} {
        set stage1 [dict get $first_stages $sync]
        lappend units [list [lindex [centre $stage1] 1] [list $stage1 $inst]]
        dict set partner [$stage1 getName] $inst
        dict set second_stages $name 1
        dict unset first_stages $sync
        continue
    }
    lappend units [list [lindex [centre $inst] 1] [list $inst]]
}
if {[dict size $first_stages]} {
    utl::error FLW 915 "synchronizer first stages on reg_clk without their second: [dict keys $first_stages]"
}
set units [lsort -integer -index 0 $units]
set ends [lsort -integer -index 1 [lmap end $ends { list $end [lindex $end 4 1] }]]
set ends [lmap item $ends { lindex $item 0 }]

set total [llength $register_flops]
set target [expr {([tcl::mathop::+ {*}$lengths] + $total) / double($chains)}]
set sizes {}
set given 0
foreach end $ends {
    set size [expr {max(0, round($target - [lindex $lengths [lindex $end 0]]))}]
    lappend sizes $size
    incr given $size
}
lset sizes end [expr {[lindex $sizes end] + $total - $given}]

set bands {}
set band {}
set taken 0
set boundary [lindex $sizes 0]
foreach unit $units {
    set members [lindex $unit 1]
    lappend band {*}$members
    incr taken [llength $members]
    if {$taken >= $boundary && [llength $bands] < $chains - 1} {
        lappend bands $band
        set band {}
        incr boundary [lindex $sizes [llength $bands]]
    }
}
lappend bands $band

set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
if {$latch_master eq "NULL"} {
    utl::error FLW 916 "DLLx1_ASAP7_75t_L is not in the libraries"
}

foreach end $ends share $bands {
    lassign $end k tail previous here tail_xy
    if {[llength $share] == 0} {
        utl::error FLW 917 "chain $k gets no flop on reg_clk"
    }

    # Nearest-neighbour walk from the last clk flop
    set start $here
    set order {}
    set left $share
    while {[llength $left]} {
        set best -1
        set best_distance 0
        for {set i 0} {$i < [llength $left]} {incr i} {
            set candidate [lindex $left $i]
            if {[dict exists $second_stages [$candidate getName]]} continue
            set d [distance $here [centre $candidate]]
            if {$best < 0 || $d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $inst
        set here [centre $inst]
        if {[dict exists $partner [$inst getName]]} {
            set second [dict get $partner [$inst getName]]
            set i [lsearch -exact $left $second]
            set left [lreplace $left $i $i]
            lappend order $second
            set here [centre $second]
        }
    }

    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $block $inst QN]
    }
    set last [lindex $order end]

    # Lockup latch on reg_clk, transparent while it is low, beside the last flop. The
    # chain leaves it half a shift period after reg_clk rises, so the scan_out port's
    # hold does not depend on how far reg_clk's tree runs ahead of clk's.
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$k"]
    lassign [$last getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set latch_net [odb::dbNet_create $block "scan_lockup_${k}_q"]
    [$latch findITerm Q] connect $latch_net
    $tail connect $latch_net

    lset lengths $k [expr {[lindex $lengths $k] + [llength $order]}]
    utl::info FLW 968 [format "chain %d: %d flops on reg_clk from %s to %s, then scan_lockup_%d; hops %.0f um in, %.0f um out" \
        $k [llength $order] [[lindex $order 0] getName] [$last getName] $k \
        [expr {[distance $start [centre [lindex $order 0]]] / double($dbu)}] \
        [expr {[distance [centre $last] $tail_xy] / double($dbu)}]]
}
utl::info FLW 969 "top scan segments now [join $lengths {, }] flops"
odb::dbStringProperty_create $block cgra_scan_chains [join $lengths " "]
