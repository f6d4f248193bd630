# Tile outline from the cell area with scan

# Every flop counts as its scan twin, so the core keeps the set utilization
# after the swap.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
        set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_${vt}]
        if {$twin ne "NULL"} { set master $twin }
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Die on a 0.432 by 2.16 um grid, core 1.08 um inside
set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]
set aspect $::env(TILE_ASPECT)
set margin 1.08
set core_area [expr {$cell_area / $utilization}]
set best {}
for {set rows 2} {$rows < 200} {incr rows} {
    set height [expr {2.16 * $rows}]
    set width [expr {0.432 * round(($core_area / ($height - 2 * $margin) + 2 * $margin) / 0.432)}]
    set miss [expr {abs($width / $height - $aspect)}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $width $height] }
}
lassign $best miss width height

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)
set start_util [expr {100.0 * $cell_area / (($width - 2 * $margin) * ($height - 2 * $margin))}]
utl::info FLW 901 [format "tile outline %.3f x %.3f um, cell area with scan %.1f um2, utilization %.2f%%" \
    $width $height $cell_area $start_util]

# Kept for the floorplan check
odb::dbDoubleProperty_create $block cgra_start_cell_area $cell_area
