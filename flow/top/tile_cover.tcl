# Routing obstructions over the tiles' interiors

# M1 to M5 are closed over each tile, and M6 outside its band, inset by cover_inset
# so the pins stay open. The abstract leaves gaps between the tile's own wires on M2
# to M6, and the top's router used them. The first routed top, built on the clock-tree
# abstract whose gaps the routed tile fills, had 28 shorts in sign-off's lvs, most on
# tile pins.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set cover_inset [expr {int(0.5 * $dbu)}]
set covered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cgra_tile"} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] + $cover_inset}]
    set x1 [expr {[$box xMax] - $cover_inset}]
    set y0 [expr {[$box yMin] + $cover_inset}]
    set y1 [expr {[$box yMax] - $cover_inset}]
    set third [expr {([$box yMax] - [$box yMin]) / 3}]
    foreach name {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
    }
    set m6 [$tech findLayer M6]
    odb::dbObstruction_create $block $m6 $x0 $y0 $x1 [expr {[$box yMin] + $third}]
    odb::dbObstruction_create $block $m6 $x0 [expr {[$box yMin] + 2 * $third}] $x1 $y1
    incr covered
}
if {$covered != 8} {
    utl::error FLW 995 "expected 8 tiles to cover, found $covered"
}
utl::info FLW 996 "M1 to M5, and M6 outside the band, closed over $covered tiles ([expr {$cover_inset / double($dbu)}] um inset)"
