# M6 band for the top's buses

# The top runs the input buffers' buses over the tile on M6 in the middle third of
# its height, so the tile's own signals and grid stay out of it.
set block [ord::get_db_block]
set die [$block getDieArea]
set third [expr {([$die yMax] - [$die yMin]) / 3}]
set m6 [[ord::get_db_tech] findLayer M6]
set band [odb::dbObstruction_create $block $m6 \
    [$die xMin] [expr {[$die yMin] + $third}] [$die xMax] [expr {[$die yMin] + 2 * $third}]]
utl::info FLW 902 "M6 band blocked from y [ord::dbu_to_microns [expr {[$die yMin] + $third}]] to [ord::dbu_to_microns [expr {[$die yMin] + 2 * $third}]] um"
