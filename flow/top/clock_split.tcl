# Buffers for far sinks of the tree's leaves

# Sinks farther than split_reach from their leaf buffer are grouped, and each group
# gets a buffer at its centre. The tree builder clusters sinks by location but not
# around the macros, so some leaves spanned a tile or an SRAM (two tiles' clock pins
# 112 um apart, ten feeder flops over 137 um). Those sinks saw 110 to 170 ps of slew
# with placement parasitics against the clock pins' 60 ps limit, and sign-off of the
# routed top found 218 ps on one such leaf. A group's sinks come about one buffer delay
# later, which repair after the tree sees.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_reach [expr {int(30.0 * $dbu)}]
set split_group [expr {int(20.0 * $dbu)}]
set split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
if {$split_master eq "NULL"} {
    utl::error FLW 990 "no BUFx12f_ASAP7_75t_L"
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    # Leaves only: a buffer on a trunk net would delay the whole subtree below it
    if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
    lappend leaves $net
}

set added 0
set nets_split 0
set count 0
foreach net $leaves {
    set driver [$net getFirstOutput]
    lassign [pin_xy $driver] dx dy
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [pin_xy $iterm] x y
        if {abs($x - $dx) + abs($y - $dy) > $split_reach} { lappend far [list $x $y $iterm] }
    }
    if {[llength $far] == 0} continue
    incr nets_split
    # Greedy groups around seeds
    set groups {}
    foreach item $far {
        lassign $item x y iterm
        set placed 0
        for {set g 0} {$g < [llength $groups]} {incr g} {
            lassign [lindex $groups $g] sx sy members
            if {abs($x - $sx) + abs($y - $sy) <= $split_group} {
                lappend members $item
                lset groups $g [list $sx $sy $members]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend groups [list $x $y [list $item]] }
    }
    foreach group $groups {
        lassign $group sx sy members
        set cx 0
        set cy 0
        foreach item $members {
            incr cx [lindex $item 0]
            incr cy [lindex $item 1]
        }
        set cx [expr {$cx / [llength $members]}]
        set cy [expr {$cy / [llength $members]}]
        set name "clksplit_${count}"
        set buffer [odb::dbInst_create $block $split_master $name]
        set out [odb::dbNet_create $block "clknet_split_${count}"]
        $out setSigType CLOCK
        incr count
        foreach item $members {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $out
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        $buffer setLocation [expr {$cx - [[$buffer getBBox] getDX] / 2}] [expr {$cy - [[$buffer getBBox] getDY] / 2}]
        $buffer setPlacementStatus PLACED
        $buffer setSourceType TIMING
        incr added
    }
}
global_connect
utl::info FLW 991 "$added buffers for far sinks of $nets_split of [llength $leaves] leaves"
