# Routing obstructions over the tiles' interiors

# M1 to M5 are closed over each tile, and M6 outside its band, inset by cover_inset
# so the pins stay open. The abstract leaves gaps between the tile's own wires on M2
# to M6, and the top's router used them. The first routed top, built on the clock-tree
# abstract whose gaps the routed tile fills, had 28 shorts in sign-off's lvs, most on
# tile pins.
#
# The edge that faces away from the spine has no pin, and there the cover runs on to
# the die's edge. With the inset strip and the margin beyond it open, the router ran
# two-pin nets of 120 um along them on M2 between two channels, and their far ends
# missed the 200 ps slew limit by up to 63 ps on sign-off's extraction (record
# rebuild_4).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set cover_inset [expr {int(0.5 * $dbu)}]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set covered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cgra_tile"} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] + $cover_inset}]
    set x1 [expr {[$box xMax] - $cover_inset}]
    set y0 [expr {[$box yMin] + $cover_inset}]
    set y1 [expr {[$box yMax] - $cover_inset}]
    if {[$box yMin] >= $middle} {
        set y1 [$die yMax]
    } elseif {[$box yMax] <= $middle} {
        set y0 [$die yMin]
    } else {
        utl::error FLW 994 "[$inst getName] straddles the die's middle"
    }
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
utl::info FLW 996 "M1 to M5, and M6 outside the band, closed over $covered tiles ([expr {$cover_inset / double($dbu)}] um inset, to the die's edge on the side away from the spine)"
