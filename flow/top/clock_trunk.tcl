# Scripted clk trunk

# The trunk is an H-tree of BUFx12f with matched wire on every branch of a level, so
# the tile pins stay together at SS and FF alike. A root buffer sits below the clk pin
# and a center buffer on the spine's axis. On the axis a half buffer each side stands
# midway between the center and the pair buffer, a pair buffer midway between two tile
# columns, and a column buffer at each column drives both tiles' clock pins.
#
# The top's registers and clock gates hang on taps of the column buffers, and the tree
# builder builds only below the taps (its net list is set here). Left to itself on the
# whole clock, it balanced the gates against the registers and the tiles' insertion
# delay with chains of up to 14 delay buffers. The tap stages put the top's registers
# at the tiles' mean flop arrival (the specification, section Budget).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_block $block
set ::trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
if {$::trunk_master eq "NULL"} {
    utl::error FLW 970 "no BUFx12f_ASAP7_75t_L"
}

# Trunk buffers keep the netlist source type, because the builder skips a net that a
# TIMING buffer of its list drives (CTS-0105) and the taps' nets are its to build.
proc trunk_buffer {name x y input} {
    set inst [odb::dbInst_create $::trunk_block $::trunk_master $name]
    set output [odb::dbNet_create $::trunk_block "clknet_$name"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
    return $output
}

set clk_net [$block findNet clk]
if {$clk_net eq "NULL" || [llength [$clk_net getBTerms]] != 1} {
    utl::error FLW 971 "no clk net on a port"
}
set port_box [[lindex [[lindex [$clk_net getBTerms] 0] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# Sinks off clk, by kind
set tile_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clk_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "cgra_tile"} {
        lappend tile_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gate_pins $iterm
    } else {
        lappend register_pins $iterm
    }
    $iterm disconnect
}

set columns {}
set pin_rows {}
foreach iterm $tile_pins {
    lassign [$iterm getAvgXY] found x y
    lappend columns $x
    lappend pin_rows $y
}
set columns [lsort -integer -unique $columns]
set pin_rows [lsort -integer -unique $pin_rows]
if {[llength $tile_pins] != 8 || [llength $columns] != 4 || [llength $pin_rows] != 2} {
    utl::error FLW 973 "expected 8 tile clock pins in 4 columns and 2 rows, found $columns and $pin_rows"
}
if {[llength $register_pins] == 0 || [llength $gate_pins] == 0} {
    utl::error FLW 974 "no registers or no clock gates on clk"
}
set axis [expr {([lindex $pin_rows 0] + [lindex $pin_rows 1]) / 2}]
set center_x [expr {([lindex $columns 0] + [lindex $columns 1] + [lindex $columns 2] + [lindex $columns 3]) / 4}]
set pair_w [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set pair_e [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]

# Trunk
set root [trunk_buffer trunk_root $port_x [expr {$port_y - 3 * $dbu}] $clk_net]
set center [trunk_buffer trunk_center $center_x $axis $root]
set half(0) [trunk_buffer trunk_half_w [expr {($center_x + $pair_w) / 2}] $axis $center]
set half(1) [trunk_buffer trunk_half_e [expr {($center_x + $pair_e) / 2}] $axis $center]
set pair(0) [trunk_buffer trunk_pair_w $pair_w $axis $half(0)]
set pair(1) [trunk_buffer trunk_pair_e $pair_e $axis $half(1)]

# Column regions and taps
# Each column has its own stage count, because the builder's trees below differ in
# depth with the regions' sink counts. The gates' tap leaves the row early, since a
# gate's own delay and its small tree come before its registers' edge.
set stage_counts $::env(TRUNK_TAP_STAGES)
set advances $::env(TRUNK_GATE_ADVANCE)
if {[llength $stage_counts] != 4 || [llength $advances] != 4} {
    utl::error FLW 976 "TRUNK_TAP_STAGES and TRUNK_GATE_ADVANCE need a count for each of the 4 columns"
}
set bounds [list -1 $pair_w $center_x $pair_e [expr {[[$block getDieArea] xMax] + 1}]]
proc region_of {iterm bounds} {
    lassign [$iterm getAvgXY] found x y
    for {set column 0} {$column < 4} {incr column} {
        if {$x > [lindex $bounds $column] && $x <= [lindex $bounds [expr {$column + 1}]]} { return $column }
    }
    return 3
}

# A region with under 16 registers joins the neighbour nearest to them, because a tap
# of its own would have a far shallower tree than the others.
for {set column 0} {$column < 4} {incr column} {
    set region_registers($column) {}
    set region_gates($column) {}
}
foreach iterm $register_pins { lappend region_registers([region_of $iterm $bounds]) $iterm }
foreach iterm $gate_pins { lappend region_gates([region_of $iterm $bounds]) $iterm }
for {set column 0} {$column < 4} {incr column} {
    if {[llength $region_registers($column)] >= 16} continue
    set x [lindex $columns $column]
    if {[llength $region_registers($column)] > 0} {
        set sum 0
        foreach iterm $region_registers($column) {
            lassign [$iterm getAvgXY] found px py
            incr sum $px
        }
        set x [expr {$sum / [llength $region_registers($column)]}]
    }
    set best ""
    foreach other {0 1 2 3} {
        if {$other == $column || [llength $region_registers($other)] < 16} continue
        set distance [expr {abs([lindex $columns $other] - $x)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 979 "no column region with registers"
    }
    lappend region_registers($best) {*}$region_registers($column)
    lappend region_gates($best) {*}$region_gates($column)
    set region_registers($column) {}
    set region_gates($column) {}
}

set pitch [expr {4 * $dbu}]
set nets {}
for {set column 0} {$column < 4} {incr column} {
    set x [lindex $columns $column]
    set net [trunk_buffer trunk_column$column $x $axis $pair([expr {$column / 2}])]
    foreach iterm $tile_pins {
        lassign [$iterm getAvgXY] found px py
        if {$px == $x} { $iterm connect $net }
    }
    if {[llength $region_registers($column)] == 0} {
        utl::info FLW 978 [format "column %d: tile pins only" $column]
        continue
    }
    set stages [lindex $stage_counts $column]
    set advance [lindex $advances $column]
    if {$stages < 1 || $advance < 0 || $advance >= $stages} {
        utl::error FLW 977 "column $column: $stages tap stages with $advance early for gates"
    }

    # Tap stages, five a row
    set tap $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set tx [expr {$x + (($stage - 1) % 5 + 1) * $pitch}]
        set ty [expr {$axis + (($stage - 1) / 5) * $pitch}]
        if {$stage == $stages - $advance} {
            set gate_tap [trunk_buffer trunk_gates$column $tx [expr {$ty - $pitch}] $tap]
        }
        set tap [trunk_buffer trunk_tap${column}_$stage $tx $ty $tap]
    }
    if {$advance == 0} {
        set gate_tap [trunk_buffer trunk_gates$column [expr {$x + 6 * $pitch}] $axis $tap]
    }
    foreach iterm $region_registers($column) { $iterm connect $tap }
    foreach iterm $region_gates($column) { $iterm connect $gate_tap }
    lappend nets [$tap getName]
    if {[llength $region_gates($column)] > 0} {
        lappend nets [$gate_tap getName]
    } else {
        odb::dbInst_destroy [[$gate_tap getFirstOutput] getInst]
        odb::dbNet_destroy $gate_tap
    }
    utl::info FLW 978 [format "column %d: %d registers after %d stages, %d clock gates after %d" \
        $column [llength $region_registers($column)] $stages [llength $region_gates($column)] [expr {$stages - $advance}]]
}

# Nets for the tree builder
lappend nets reg_clk
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend nets [$gated getName] }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list BUFx12f_ASAP7_75t_L -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -clk_nets [join $nets " "]]
utl::info FLW 975 "trunk to 8 tile pins; tree builder on [llength $nets] nets"
