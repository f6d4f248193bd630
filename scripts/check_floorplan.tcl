# Tile floorplan and scan check

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok what} {
    puts [format "%s  %s" [expr {$ok ? "pass" : "FAIL"}] $what]
    if {!$ok} { incr ::failures }
}
proc um {value} { return [expr {double($value) / $::dbu}] }
proc on_grid {value step} {
    set steps [expr {$value / $step}]
    return [expr {abs($steps - round($steps)) < 1e-6}]
}

# Flow settings
result [expr {$::env(MAX_ROUTING_LAYER) eq "M6"}] "routing layers end at M6 (MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER))"
result [expr {$::env(TILE_UTILIZATION) == 56}] "starting utilization set to 56% (TILE_UTILIZATION $::env(TILE_UTILIZATION))"
result [expr {$::env(TILE_ASPECT) == 2}] "aspect set to 2 (TILE_ASPECT $::env(TILE_ASPECT))"
result [expr {$::env(TILE_SCAN_CHAINS) == 4}] "four scan chains set (TILE_SCAN_CHAINS $::env(TILE_SCAN_CHAINS))"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
result [expr {[on_grid $height 2.16] && [on_grid $width 0.432]}] \
    [format "die %.3f x %.3f um on the 0.432 x 2.16 um grid" $width $height]
set aspect [expr {$width / $height}]
result [expr {abs($aspect - 2.0) <= 0.1}] [format "aspect %.3f (2 within 5%%)" $aspect]

# Starting utilization
set start [odb::dbDoubleProperty_find $block cgra_start_cell_area]
if {$start eq "NULL"} {
    result 0 "starting cell area recorded in the database"
} else {
    set utilization [expr {100.0 * [$start getValue] / ([um [$core dx]] * [um [$core dy]])}]
    result [expr {abs($utilization - 56.0) <= 1.0}] [format "starting utilization %.2f%% (56 within 1)" $utilization]
}

# M6 band
set m6 [$tech findLayer M6]
set band_low [expr {[$die yMin] + [$die dy] / 3}]
set band_high [expr {[$die yMin] + 2 * [$die dy] / 3}]
set covered 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m6} continue
    if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] &&
        [$box yMin] <= $band_low && [$box yMax] >= $band_high} { set covered 1 }
}
result $covered [format "M6 obstruction over the band %.2f to %.2f um" [um $band_low] [um $band_high]]
set intruders 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} continue
            if {[$box yMax] > $band_low && [$box yMin] < $band_high} { incr intruders }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $m6} continue
            if {[$box yMax] > $band_low && [$box yMin] < $band_high} { incr intruders }
        }
    }
}
result [expr {$intruders == 0}] "no M6 supply wire or pin in the band ($intruders found)"

# Pins
proc pin_box {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    return $boxes
}
set wrong {}
set above_m6 {}
set lane_y {}
set clock_x ""
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes [pin_box $bterm]
    if {[llength $boxes] == 0} {
        lappend wrong "$name (no pin)"
        continue
    }
    foreach box $boxes {
        if {[[$box getTechLayer] getRoutingLevel] > [$m6 getRoutingLevel]} { lappend above_m6 $name }
    }
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {[regexp {^(west|east)_(in|out)\[(\d+)\]$} $name -> side way bit]} {
        set edge [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
        if {!$edge || $layer ne "M4"} { lappend wrong "$name ($layer)" }
        dict set lane_y $name [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$box yMax] != [$die yMax]} {
        lappend wrong "$name (not north)"
    }
    if {$name eq "clk"} { set clock_x [expr {([$box xMin] + [$box xMax]) / 2}] }
}
result [expr {[llength $wrong] == 0}] "lanes on M4 at west and east, all else north ([llength $wrong] wrong: [lrange $wrong 0 5])"
result [expr {[llength $above_m6] == 0}] "no pin above M6 ([lrange $above_m6 0 5])"
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
result [expr {$clock_x ne "" && abs($clock_x - $centre) <= 1.0 * $dbu}] \
    [format "clk within 1 um of the north edge's centre (%s)" [expr {$clock_x eq "" ? "missing" : [format %.3f [um [expr {$clock_x - $centre}]]]}]]
set misaligned {}
for {set i 0} {$i < 32} {incr i} {
    foreach {west east} [list "west_in\[$i\]" "east_out\[$i\]" "west_out\[$i\]" "east_in\[$i\]"] {
        if {![dict exists $lane_y $west] || ![dict exists $lane_y $east] ||
            [dict get $lane_y $west] != [dict get $lane_y $east]} { lappend misaligned "$west/$east" }
    }
}
result [expr {[llength $misaligned] == 0}] "lane partners on one track ([llength $misaligned] apart: [lrange $misaligned 0 3])"

# Scan chains
set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[string match SDF* [$master getName]]} { lappend scan_flops [$inst getName] } else { lappend plain [$inst getName] }
}
result [expr {[llength $plain] == 0}] "no flop without scan ([llength $plain]: [lrange $plain 0 3])"

# Next SI or scan port
proc next_in_chain {net} {
    set seen {}
    set todo [list $net]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { return [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend todo [$out getNet] }
                }
            }
        }
    }
    return {}
}

set lengths {}
set visited {}
set broken {}
set sync_ends {}
for {set k 0} {$k < 4} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL"} {
        lappend broken "scan_in\[$k\] missing"
        continue
    }
    set step [next_in_chain [$port getNet]]
    set length 0
    set last ""
    while {[lindex $step 0] eq "flop"} {
        set inst [lindex $step 1]
        if {[dict exists $visited [$inst getName]]} {
            lappend broken "chain $k loops at [$inst getName]"
            set step {}
            break
        }
        dict set visited [$inst getName] $k
        incr length
        set last [$inst getName]
        set step [next_in_chain [[$inst findITerm QN] getNet]]
    }
    if {$step ne [list port "scan_out\[$k\]"]} { lappend broken "chain $k ends at {$step}" }
    if {[string match -nocase *sync* $last]} { lappend sync_ends $last }
    lappend lengths $length
}
result [expr {[llength $broken] == 0}] "chains run from scan_in\[k\] to scan_out\[k\] ([join $broken {; }])"
set sorted [lsort -integer $lengths]
set shortest [lindex $sorted 0]
set longest [lindex $sorted end]
result [expr {[llength $lengths] == 4 && $longest > 0 && $longest - $shortest <= max(1, 0.02 * $longest)}] \
    "four chains of about equal length ([join $lengths {, }])"
result [expr {[dict size $visited] == [llength $scan_flops]}] \
    "every scan flop on a chain ([dict size $visited] of [llength $scan_flops])"
result [expr {[llength $sync_ends] == 0}] "no chain ends on a synchronizer ($sync_ends)"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
