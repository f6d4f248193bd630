# Repeaters for the spine's broadcasts to the tiles

# Each broadcast that only tiles read below its driver gets one repeater per column on
# the spine's axis, chained out from the driver both ways, in place of placement's
# buffers (the upper and lower tile of a column share each pin's x, the rows being
# mirrored). Placement's repair strung its buffers along its estimated routes, some
# over the tiles, where the legalizer moved them up to 1,200 sites, and the routed
# third pass had 206 tile inputs over the slew limit at SS, the worst 444 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
if {$repeater_master eq "NULL"} {
    utl::error FLW 940 "no BUFx12f_ASAP7_75t_R"
}

proc repair_buffer {inst} {
    return [expr {[$inst getSourceType] eq "TIMING" &&
                  [regexp {^BUF} [[$inst getMaster] getName]] &&
                  ![string match clk* [$inst getName]]}]
}

# Spine axis from the tiles' clock pins
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cgra_tile"} continue
    lassign [[$inst findITerm clk] getAvgXY] found x y
    lappend rows $y
}
set rows [lsort -integer -unique $rows]
if {[llength $rows] != 2} {
    utl::error FLW 941 "tile clock pins in [llength $rows] rows, not 2"
}
set axis [expr {([lindex $rows 0] + [lindex $rows 1]) / 2}]

# Placement's buffer trees to tile inputs
set tile_sinks [dict create]
set tree_buffers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cgra_tile"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set chain {}
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![repair_buffer [$driver getInst]]} break
            lappend chain [$driver getInst]
            set net [[[$driver getInst] findITerm A] getNet]
        }
        set root [$net getName]
        dict lappend tile_sinks $root $iterm
        foreach buffer $chain { dict set tree_buffers $root [$buffer getName] $buffer }
    }
}

set rebuilt 0
set added 0
set mixed 0
set emptied {}
foreach root [lsort [dict keys $tile_sinks]] {
    set pins [dict get $tile_sinks $root]
    set xs {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
    }
    set xs [lsort -integer -unique $xs]
    if {[llength $xs] < 2} continue

    # Only tiles below the buffers
    set buffers {}
    set names {}
    if {[dict exists $tree_buffers $root]} {
        set names [dict keys [dict get $tree_buffers $root]]
        set buffers [dict values [dict get $tree_buffers $root]]
    }
    set pure 1
    foreach buffer $buffers {
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ne "cgra_tile" && [$inst getName] ni $names} {
                set pure 0
            }
        }
    }
    if {!$pure} {
        incr mixed
        continue
    }

    # Repeater chains for placement's buffers
    set root_net [$block findNet $root]
    foreach iterm $pins { $iterm disconnect }
    foreach buffer $buffers {
        lappend emptied [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
    }
    set driver [$root_net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found driver_x driver_y
    } else {
        set box [[lindex [[lindex [$root_net getBTerms] 0] getBPins] 0] getBBox]
        set driver_x [$box xMin]
    }
    set west {}
    set east {}
    foreach x $xs {
        if {$x < $driver_x} { set west [linsert $west 0 $x] } else { lappend east $x }
    }
    foreach side [list $west $east] {
        set feed $root_net
        foreach x $side {
            set name "spine_rep_${rebuilt}_$added"
            set inst [odb::dbInst_create $block $repeater_master $name]
            set net [odb::dbNet_create $block "net_$name"]
            [$inst findITerm A] connect $feed
            [$inst findITerm Y] connect $net
            set offset [expr {(($rebuilt % 61) - 30) * 270}]
            set box [$inst getBBox]
            $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$axis + $offset}]
            $inst setPlacementStatus PLACED
            $inst setSourceType TIMING
            foreach iterm $pins {
                lassign [$iterm getAvgXY] found px py
                if {$px == $x} { $iterm connect $net }
            }
            set feed $net
            incr added
        }
    }
    incr rebuilt
}
foreach net $emptied {
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        utl::error FLW 943 "[$net getName] still has pins after its buffers went"
    }
    odb::dbNet_destroy $net
}
global_connect
utl::info FLW 942 "$rebuilt broadcasts to the tiles rebuilt with $added repeaters; $mixed left as placed (top logic on their buffers)"
