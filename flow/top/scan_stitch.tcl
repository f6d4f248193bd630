# The top's own scan segments, stitched by location after global placement

# Chain k runs through chain k of u_tile0 to u_tile7 in the netlist. Here the top's
# scan flops are split into four strips of equal count by x, and strip k goes into
# chain k between u_tile7's scan_out[k] and the top's scan_out[k] port. Each strip
# is walked in bands of one row pair, alternating in x, starting at the end nearer
# u_tile7's pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 4
set ::band [expr {int(0.54 * $dbu)}]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        lappend keyed [list [expr {$y / $::band}] $x $inst]
    }
    set order {}
    set eastward 1
    foreach b [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]] {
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
set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]]

set lengths {}
for {set k 0} {$k < $chains} {incr k} {
    # The tile's chain output and the port that ends the chain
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

    set first [expr {$k * $count / $chains}]
    set last [expr {($k + 1) * $count / $chains - 1}]
    set order [snake [lmap item [lrange $by_x $first $last] { lindex $item 1 }]]
    lassign [$tile_pin getAvgXY] found px py
    lassign [centre [lindex $order 0]] x0 y0
    lassign [centre [lindex $order end]] x1 y1
    if {abs($x1 - $px) + abs($y1 - $py) < abs($x0 - $px) + abs($y0 - $py)} {
        set order [lreverse $order]
    }

    # A chain never ends on a synchronizer's first stage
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
utl::info FLW 975 "top scan segments of [join $lengths {, }] flops stitched after u_tile7"
odb::dbStringProperty_create $block cgra_scan_chains [join $lengths " "]
