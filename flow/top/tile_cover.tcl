# Routing obstructions over the tiles' interiors

# The top's wires reach every tile pin from the spine side, and only the tile's M6
# band (the middle third of its height) is planned for the top's wires over the tiles.
# The abstract leaves gaps between the tile's own wires on M2 to M6, and the top's
# router used them: the first routed top was built on the clock-tree abstract, whose
# gaps the routed tile fills, and sign-off's lvs found 28 shorts, most on tile pins.
# Here M1 to M5 are closed over each tile, and M6 outside its band, inset by
# ::cover_inset from the tile's edge so that the pins stay open. The top's wires then
# never depend on where the tile's own router put its wires.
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
