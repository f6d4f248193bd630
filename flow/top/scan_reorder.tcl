# Scan segments reordered by clock leaf

# Each segment keeps its flops on clk and their first and last flop, and the flops
# between are grouped by the net at their clock pin, in the order of their mean
# position along the old walk. The walk by location (scan_stitch.tcl) hopped between
# leaves and clock gates, each hop timed against the skew and the derated clock paths
# below the common point. The first routed top needed a hold buffer for nearly every
# scan flop, and with a margin of 20 ps repair ran out of buffers (RSZ-0060). The
# register port's flops on reg_clk after them and the lockup latch stay as stitched.
set block [ord::get_db_block]
set chains 4

# SI and lockup-latch D loads of a net, through buffers
proc scan_loads {net} {
    set found {}
    set ports {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDF* $master] && $pin eq "SI") ||
                ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
                lappend found $inst
            } elseif {[string match BUF* $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            }
        }
    }
    return [list $found $ports]
}

proc clock_net_name {inst} {
    set clk [$inst findITerm CLK]
    set net [$clk getNet]
    if {$net eq "NULL"} { return "" }
    return [$net getName]
}

set tile7 [$block findInst u_tile7]
if {$tile7 eq "NULL"} {
    utl::error FLW 980 "no u_tile7"
}

set total_moved 0
set summary {}
for {set k 0} {$k < $chains} {incr k} {
    set net [[$tile7 findITerm "scan_out\[$k\]"] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 981 "u_tile7/scan_out\[$k\] is not connected"
    }
    # Walk the segment as stitched
    set order {}
    set register_count 0
    set latches 0
    while {1} {
        lassign [scan_loads $net] found ports
        if {[llength $found] == 0} {
            if {"scan_out\[$k\]" ni $ports} {
                utl::error FLW 982 "segment $k ends after [llength $order] flops without reaching scan_out\[$k\]"
            }
            break
        }
        if {[llength $found] > 1} {
            utl::error FLW 983 "segment $k forks after [llength $order] flops"
        }
        set inst [lindex $found 0]
        if {[string match scan_lockup_* [$inst getName]]} {
            incr latches
            set net [[$inst findITerm Q] getNet]
            continue
        }
        if {$latches} {
            utl::error FLW 988 "segment $k goes on after its lockup latch to [$inst getName]"
        }
        if {[odb::dbStringProperty_find $inst cgra_scan_clock] ne "NULL"} {
            incr register_count
        } elseif {$register_count} {
            utl::error FLW 989 "segment $k returns to clk at [$inst getName] after its flops on reg_clk"
        } else {
            lappend order $inst
        }
        if {[llength $order] + $register_count > 100000} {
            utl::error FLW 984 "segment $k does not end"
        }
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 985 "[$inst getName] has no QN net"
        }
    }
    if {$latches != 1 || $register_count == 0} {
        utl::error FLW 967 "segment $k leaves through $latches lockup latches after $register_count flops on reg_clk"
    }
    set count [llength $order]
    if {$count < 3} {
        lappend summary "$k: $count flops on clk, kept"
        continue
    }

    # Middle flops by clock net
    set middle [lrange $order 1 end-1]
    set groups {}
    set index 0
    foreach inst $middle {
        dict lappend groups [clock_net_name $inst] [list $index $inst]
        incr index
    }
    set keyed {}
    dict for {name members} $groups {
        set sum 0
        foreach member $members { incr sum [lindex $member 0] }
        lappend keyed [list [expr {double($sum) / [llength $members]}] $name]
    }
    set new [list [lindex $order 0]]
    foreach item [lsort -real -index 0 $keyed] {
        foreach member [dict get $groups [lindex $item 1]] { lappend new [lindex $member 1] }
    }
    lappend new [lindex $order end]
    if {[llength $new] != $count} {
        utl::error FLW 986 "segment $k: reordering lost flops"
    }

    # Clock-net hops before and after
    set before 0
    set after 0
    for {set i 1} {$i < $count} {incr i} {
        if {[clock_net_name [lindex $order $i]] ne [clock_net_name [lindex $order [expr {$i - 1}]]]} { incr before }
        if {[clock_net_name [lindex $new $i]] ne [clock_net_name [lindex $new [expr {$i - 1}]]]} { incr after }
    }

    # Reconnect the SI pins
    for {set i 1} {$i < $count} {incr i} {
        set inst [lindex $new $i]
        set previous [lindex $new [expr {$i - 1}]]
        set source [[$previous findITerm QN] getNet]
        set si [$inst findITerm SI]
        if {[$si getNet] ne $source} {
            $si disconnect
            $si connect $source
            incr total_moved
        }
    }
    lappend summary "$k: $count flops on clk, hops between clock nets $before -> $after, $register_count on reg_clk"
}

# Unloaded buffers removed
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} continue
        set in [$inst findITerm A]
        odb::dbInst_destroy $inst
        if {$out ne "NULL" && [llength [$out getITerms]] == 0} { odb::dbNet_destroy $out }
        incr removed
        set again 1
    }
}
utl::info FLW 987 "scan segments reordered by clock net ([join $summary {; }]); $total_moved scan inputs reconnected, $removed unloaded buffers removed"
