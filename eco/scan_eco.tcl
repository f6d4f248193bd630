# Scan ECO on the released top: the register port's flops join the top's four chains

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 4

# Start state
set routed_insts {}
foreach inst [$block getInsts] { dict set routed_insts [$inst getName] 1 }
remove_fillers
global_route -start_incremental

# Clock port behind a clock pin
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set input $iterm; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# Register-port flops
# The flow left every plain flop on reg_clk out of the chains and counted them in the
# cgra_unscanned property. The reset synchronizers' flops stay out here too: they have
# an asynchronous reset and no scan twin, and test_mode bypasses them.
set reg_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {![regexp {^DFF[HL]QNx\d_ASAP7_75t_\w+$} [$master getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source ne "reg_clk"} {
        utl::error FLW 1001 "[$inst getName]: plain flop clocked from '$source' in the released top"
    }
    lappend reg_flops $inst
}
set unscanned [odb::dbStringProperty_find $block cgra_unscanned]
if {$unscanned eq "NULL" || ![regexp {reg_clk (\d+) async (\d+)} [$unscanned getValue] -> expected async]} {
    utl::error FLW 1002 "no cgra_unscanned property in the released top"
}
if {[llength $reg_flops] != $expected} {
    utl::error FLW 1003 "[llength $reg_flops] plain flops on reg_clk, the flow left $expected out"
}

# Scan twins in place
set swapped {}
foreach inst $reg_flops {
    regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt
    set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_${vt}]
    if {$twin eq "NULL"} {
        utl::error FLW 1004 "[$inst getName]: no scan twin"
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    lappend swapped $inst
}

# Chain ends
# Each chain leaves the top's own segment on the net that feeds the scan_out port's
# buffer (or the port itself).
set tails {}
for {set k 0} {$k < $chains} {incr k} {
    set port [$block findBTerm "scan_out\[$k\]"]
    set port_net [$port getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set tail [[$driver getInst] findITerm A]
    } else {
        set tail $port
    }
    set end_net [$tail getNet]
    set end_driver [$end_net getFirstOutput]
    if {$end_driver eq "NULL"} {
        utl::error FLW 1005 "scan_out\[$k\]: the chain's last net has no driver"
    }
    lassign [$end_driver getAvgXY] found ex ey
    if {$tail eq $port} {
        lassign [centre $port] px py
    } else {
        lassign [centre [$tail getInst]] px py
    }
    lappend tails [list $k $tail $end_net [list $ex $ey] [list $px $py]]
}

# Segments
# The acknowledge synchronizer's two stages stay together, first stage ahead, so that
# no chain ends on a first stage. The flops are split by y into four bands of equal
# count, taken by the chains in the y order of their ends, and each band is walked
# from the flop nearest the chain's last clk flop to its nearest neighbour in turn.
set units {}
set first_stages {}
set second_stages {}
foreach inst $swapped {
    if {[regexp {^(.*sync)\.stage1} [$inst getName] -> sync]} {
        dict set first_stages $sync $inst
    }
}
set partner {}
foreach inst $swapped {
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
    utl::error FLW 1006 "synchronizer first stages without their second: [dict keys $first_stages]"
}
set units [lsort -integer -index 0 $units]
set tails [lsort -integer -index 1 [lmap tail $tails { list $tail [lindex $tail 4 1] }]]
set tails [lmap item $tails { lindex $item 0 }]

# Band sizes that even out the top segments' lengths
set property [odb::dbStringProperty_find $block cgra_scan_chains]
if {$property eq "NULL"} {
    utl::error FLW 1008 "no cgra_scan_chains property in the released top"
}
set old_lengths [$property getValue]
set total [llength $swapped]
set target [expr {([tcl::mathop::+ {*}$old_lengths] + $total) / double($chains)}]
set sizes {}
set given 0
foreach tail $tails {
    set k [lindex $tail 0]
    set size [expr {max(0, round($target - [lindex $old_lengths $k]))}]
    lappend sizes $size
    incr given $size
}
lset sizes end [expr {[lindex $sizes end] + $total - $given}]

set bands {}
set band {}
set count 0
set boundary [lindex $sizes 0]
foreach unit $units {
    set members [lindex $unit 1]
    lappend band {*}$members
    incr count [llength $members]
    if {$count >= $boundary && [llength $bands] < $chains - 1} {
        lappend bands $band
        set band {}
        incr boundary [lindex $sizes [llength $bands]]
    }
}
lappend bands $band

# Lockup latches and scan-enable buffers
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
if {$latch_master eq "NULL" || $buffer_master eq "NULL"} {
    utl::error FLW 1007 "DLLx1_ASAP7_75t_L or BUFx4f_ASAP7_75t_L not in the libraries"
}

# Scan-enable nets of the top's own scan flops
set enable_pins {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || $inst in $swapped} continue
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} { lappend enable_pins [list [centre $inst] $net] }
}

set added {}
set lengths $old_lengths
set report {}
foreach tail $tails flops $bands {
    lassign $tail k tail_pin end_net end_xy port_xy

    # Nearest-neighbour walk from the chain's last clk flop
    set order {}
    set here $end_xy
    set left $flops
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

    # SI pins, from the old chain end on
    set previous $end_net
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst QN]
    }
    set last [lindex $order end]

    # Lockup latch on reg_clk, transparent while it is low, beside the last flop. The
    # chain leaves it half a shift period after reg_clk rises, so the scan_out port's
    # hold does not depend on how far reg_clk's tree runs ahead of clk's.
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$k"]
    lassign [$last getLocation] lx ly
    $latch setLocation $lx $ly
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set latch_net [odb::dbNet_create $block "scan_lockup_${k}_q"]
    [$latch findITerm Q] connect $latch_net
    $tail_pin disconnect
    $tail_pin connect $latch_net
    lappend added $latch

    # Scan enable from the nearest scan flop's enable net
    set sum_x 0
    set sum_y 0
    foreach inst $order {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set middle [list [expr {$sum_x / [llength $order]}] [expr {$sum_y / [llength $order]}]]
    set source ""
    foreach item $enable_pins {
        set d [distance $middle [lindex $item 0]]
        if {$source eq "" || $d < $source_distance} {
            set source [lindex $item 1]
            set source_distance $d
        }
    }
    if {$source eq ""} {
        utl::error FLW 1009 "no scan-enable net found among the top's scan flops"
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_$k"]
    $buffer setLocation {*}$middle
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set enable_net [odb::dbNet_create $block "scan_en_regport_$k"]
    [$buffer findITerm Y] connect $enable_net
    foreach inst $order { [$inst findITerm SE] connect $enable_net }
    lappend added $buffer

    lset lengths $k [expr {[lindex $old_lengths $k] + [llength $order]}]
    lappend report [format "chain %d: %d flops from %s to %s, lockup latch on %s, enable from %s (%.1f um)" \
        $k [llength $order] [[lindex $order 0] getName] [$last getName] \
        [[[$last findITerm CLK] getNet] getName] [$source getName] [expr {$source_distance / double($dbu)}]]
}
foreach line $report { utl::info FLW 1010 $line }
$property setValue [join $lengths " "]
$unscanned setValue "reg_clk 0 async $async"
utl::info FLW 1011 "top segments of [join $old_lengths {, }] flops now [join $lengths {, }]"

# Legalize the new and swapped cells only
# An SDFH flop is five sites wider than the DFFHQN it replaces, so it moves to the
# nearest free sites, and every cell of the released top keeps its place.
proc legalize {block movable} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $movable} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
set changed [concat $swapped $added]
legalize $block $changed
check_placement -verbose

# Hold on the new hops
# The sign-off constraints in func, with the test inputs held, on wire estimates from
# placement. Only the nets into the new scan inputs and latches may take hold buffers:
# the rest of the released top keeps sign-off's own figures, which these estimates
# would only blur. The margin of 15 ps covers the difference between the estimates
# and sign-off's extraction of the routed hops. The hop from clk into the first
# reg_clk flop is false in func and holds by the trees' difference in shift.
set ::env(CGRA_FLOW) 0
set ::env(CGRA_MODE) func
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set endpoints {}
set hop_nets {}
foreach inst $swapped {
    lappend endpoints [$inst findITerm SI]
    dict set hop_nets [[[$inst findITerm SI] getNet] getName] 1
}
foreach inst $added {
    if {[string match DLL* [[$inst getMaster] getName]]} {
        lappend endpoints [$inst findITerm D]
        dict set hop_nets [[[$inst findITerm D] getNet] getName] 1
    }
}
proc worst_hold {endpoints} {
    set worst ""
    foreach iterm $endpoints {
        set pin [get_pins [$iterm getName]]
        set slack [get_property $pin slack_min]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
utl::info FLW 1012 [format "new hops before repair: hold %.1f ps at worst" [worst_hold $endpoints]]

set_dont_touch [get_nets *]
foreach name [dict keys $hop_nets] { unset_dont_touch [get_nets $name] }
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 15 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
unset_dont_touch [get_nets *]
utl::info FLW 1013 [format "new hops after repair: hold %.1f ps at worst, %d hold buffers" \
    [worst_hold $endpoints] [expr {[llength [$block getInsts]] - $before}]]
report_worst_slack -max
report_worst_slack -min

# Cells added by repair
foreach inst [$block getInsts] {
    if {![dict exists $routed_insts [$inst getName]] && $inst ni $changed} { lappend changed $inst }
}
legalize $block $changed
check_placement -verbose

# Route hand-over
# Every net on a new, swapped or repair cell loses its wires, and the whole-die route
# (flow/common/eco_route_whole.tcl) routes it again.
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} { lappend touched $net }
    }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2 || $net in $touched} continue
    lappend touched $net
    incr unwired
}
utl::info FLW 1014 "[llength $changed] cells added or swapped, [llength $touched] nets to route ($unwired without wires after the global route)"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set names [open $::env(RESULTS_DIR)/eco_nets.txt w]
foreach net $touched { puts $names [$net getName] }
close $names
write_guides $::env(RESULTS_DIR)/eco.guide
orfs_write_db $::env(RESULTS_DIR)/eco_placed.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
