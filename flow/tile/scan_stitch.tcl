# Scan chains stitched by location

# Each chain takes a vertical strip of flops, south through its west half and back
# north through its east half in bands of one row pair, so that it starts and ends
# near the scan pins on the north edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(TILE_SCAN_CHAINS)
set band [expr {int(0.54 * $dbu)}]
set ::band $band

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine walk by band
proc snake {insts band north_first} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        lappend keyed [list [expr {$y / $band}] $x $inst]
    }
    set order {}
    set bands [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
    if {$north_first} { set bands [lsort -integer -decreasing $bands] }
    set eastward 1
    foreach b $bands {
        set row [lsearch -all -inline -index 0 -integer $keyed $b]
        set row [lsort -integer -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $row]
        lappend order {*}[lmap item $row { lindex $item 2 }]
        set eastward [expr {!$eastward}]
    }
    return $order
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

# Cell at a port pin, kept inside the core
proc place_at_pin {inst pin} {
    set box [$pin getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $::band)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $::band)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Net behind a scan input port
proc scan_input_net {block name} {
    set net [[$block findBTerm $name] getNet]
    set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[[$inst getMaster] getName] in $::port_buffers} {
            return [output_net $block $inst Y]
        }
    }
    # The flow gave the port no buffer, since it read nothing before stitching. We
    # add one at the pin because hold repair on the chain can only insert delay
    # behind a cell, never at a port.
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master "scan_port_buffer_[regsub -all {[^0-9]} $name {}]"]
    place_at_pin $buffer [lindex [[$block findBTerm $name] getBPins] 0]
    [$buffer findITerm A] connect $net
    return [output_net $block $buffer Y]
}

# Input behind a scan output port
# The RTL ties scan_out low, so the tie cell is removed.
proc scan_output_input {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] in $::port_buffers} {
        set buffer [$driver getInst]
        set input [$buffer findITerm A]
        set source [$input getNet]
        $input disconnect
        remove_ties $source
        return $input
    }
    # A bare port would hang on the last flop's QN wherever the chain ends, up to
    # 100 um from the pin, and the tile's Liberty tables then read the hop some
    # 30 ps away from flat timing. The buffer goes at the pin, so the long wire
    # stays inside the tile and repair can buffer it.
    $bterm disconnect
    remove_ties $net
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_[regsub -all {[^0-9]} $name {}]"]
    place_at_pin $buffer [lindex [$bterm getBPins] 0]
    set port_net [odb::dbNet_create $block "${name}_port"]
    $bterm connect $port_net
    [$buffer findITerm Y] connect $port_net
    return [$buffer findITerm A]
}

proc remove_ties {net} {
    if {$net eq "NULL"} return
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { lappend ties [$iterm getInst] }
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $net
    }
}

set ::port_buffers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match BUF* [$master getName]]} { lappend ::port_buffers [$master getName] }
    }
}

# Scan flops by x
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set count [llength $flops]
if {$count < $chains} {
    utl::error FLW 930 "$count scan flops for $chains chains"
}
set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]]

set lengths {}
for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $count / $chains}]
    set last [expr {($k + 1) * $count / $chains - 1}]
    set strip [lmap item [lrange $by_x $first $last] { lindex $item 1 }]
    set half [expr {[llength $strip] / 2}]
    set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] $band 1] [snake [lrange $strip $half end] $band 0]]

    # No synchronizer at the chain end
    set j [expr {[llength $order] - 1}]
    while {$j >= 0 && [string match -nocase *sync* [[lindex $order $j] getName]]} {
        incr j -1
    }
    if {$j < 0} {
        utl::error FLW 932 "chain $k holds only synchronizer flops"
    }
    set order [concat [lreplace $order $j $j] [list [lindex $order $j]]]

    set previous [scan_input_net $block "scan_in\[$k\]"]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $block $inst QN]
    }
    set tail [scan_output_input $block "scan_out\[$k\]"]
    $tail connect $previous
    lappend lengths [llength $order]
}
utl::info FLW 931 "scan chains of [join $lengths {, }] flops stitched"

# Kept for the floorplan check
odb::dbStringProperty_create $block cgra_scan_chains [join $lengths " "]
