# Soft blockages over the channels between tiles

# The channels carry the lanes across on M4, and the middle one the clock trunk. Soft
# blockages keep bulk logic out while tree and repair buffers may still land there.
source $::env(TOP_DIR)/geometry.tcl
array set box [top_geometry::compute $::env(TILE_LEF) $::env(SRAM_LEF)]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach row {lower upper} {
  set y0 [expr {$row eq "upper" ? $box(upper_row) : $box(lower_row)}]
  set y1 [expr {$y0 + $box(tile_h)}]
  for {set column 0} {$column < 3} {incr column} {
    set x0 [expr {$box(column$column) + $box(tile_w)}]
    set x1 $box(column[expr {$column + 1}])
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
  }
}

# Scan flop swap
source $::env(TOP_DIR)/scan_swap.tcl
