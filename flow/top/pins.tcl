# Top pin placement

source $::env(TOP_DIR)/geometry.tcl
array set box [top_geometry::compute $::env(TILE_LEF) $::env(SRAM_LEF)]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc bus {name width} {
  set bits {}
  for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pin groups, north to south
set west_pins [concat \
  rst_n reg_rst_n reg_clk \
  reg_req reg_we [bus reg_addr 12] [bus reg_wdata 32] reg_ack [bus reg_rdata 32] \
  scan_en test_mode [bus scan_in 4] [bus scan_out 4] \
  in_valid in_ready [bus in_data 64]]
set east_pins [concat out_valid out_ready [bus out_data 64]]
set north_pins {clk}

# Each port placed once
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
set planned [concat $west_pins $east_pins $north_pins]
set missing {}
foreach port $ports {
  if {$port ni $planned} {
    lappend missing $port
  }
}
set unknown {}
foreach name $planned {
  if {$name ni $ports} {
    lappend unknown $name
  }
}
if {[llength $missing] || [llength $unknown]} {
  utl::error FLW 930 "pin plan and ports differ: missing {$missing}, unknown {$unknown}"
}

# Spine M4 tracks
set m4 [$tech findLayer M4]
set low [expr {round(($box(spine_bottom) + 2.0) * $dbu)}]
set high [expr {round(($box(spine_top) - 2.0) * $dbu)}]
set rows {}
foreach y [[$block findTrackGrid $m4] getGridY] {
  if {$y >= $low && $y <= $high} {
    lappend rows $y
  }
}

# Even spread, first name on top
proc spread {names tracks} {
  set count [llength $names]
  set room [llength $tracks]
  if {$room < $count} {
    utl::error FLW 931 "$count pins but only $room free tracks"
  }
  set placed {}
  for {set i 0} {$i < $count} {incr i} {
    lappend placed [lindex $names $i] [lindex $tracks [expr {$room - 1 - int(($i + 0.5) * $room / $count)}]]
  }
  return $placed
}

set west [expr {double([$die xMin]) / $dbu}]
set east [expr {double([$die xMax]) / $dbu}]
foreach {name y} [spread $west_pins $rows] {
  place_pin -pin_name $name -layer M4 -location [list $west [expr {double($y) / $dbu}]] \
    -pin_size {0.192 0.024} -force_to_die_boundary
}
foreach {name y} [spread $east_pins $rows] {
  place_pin -pin_name $name -layer M4 -location [list $east [expr {double($y) / $dbu}]] \
    -pin_size {0.192 0.024} -force_to_die_boundary
}

# clk at the centre of the north edge
set m5 [$tech findLayer M5]
set centre [expr {round($box(centre_x) * $dbu)}]
set best ""
foreach x [[$block findTrackGrid $m5] getGridX] {
  if {$best eq "" || abs($x - $centre) < abs($best - $centre)} {
    set best $x
  }
}
place_pin -pin_name clk -layer M5 -location [list [expr {double($best) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -pin_size {0.024 0.192} -force_to_die_boundary

utl::info FLW 932 "[llength $west_pins] pins on the west edge, [llength $east_pins] on the east edge, clk at x [expr {double($best) / $dbu}]"
