# cgra_top floorplan check

set project [file dirname [file dirname [file normalize [info script]]]]
source $project/flow/top/geometry.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set failures 0
proc check {ok what} {
  if {$ok} {
    puts "pass: $what"
  } else {
    puts "FAIL: $what"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc instances_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc pin_layer {iterm} {
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  return [[lindex [$mpin getGeometry] 0] getTechLayer]
}

proc signal_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend found $iterm
  }
  return $found
}

# Tiles
set tiles [instances_of cgra_tile]
check [expr {[llength $tiles] == 8}] "eight cgra_tile instances ([llength $tiles])"
foreach {name column row orient} [top_geometry::tile_slots] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "cgra_tile"} {
    check 0 "$name is a cgra_tile"
    continue
  }
  set tile($name) $inst
  set bbox($name) [$inst getBBox]
  check [expr {[$inst getOrient] eq $orient}] "$name stands $orient ([$inst getOrient])"
  check [expr {[$inst getPlacementStatus] in {FIXED LOCKED FIRM}}] "$name is fixed ([$inst getPlacementStatus])"
}
if {[array size tile] != 8} {
  puts "check_top_floorplan: tiles missing, $failures failed"
  exit 1
}

set upper {u_tile0 u_tile1 u_tile2 u_tile3}
set lower {u_tile7 u_tile6 u_tile5 u_tile4}
foreach row [list $upper $lower] {
  set west_to_east [lsort -command {apply {{a b} {
    expr {[$::bbox($a) xMin] - [$::bbox($b) xMin]}
  }}} $row]
  check [expr {$west_to_east eq $row}] "row order west to east: $row ([join $west_to_east])"
  set bottoms [lsort -unique [lmap name $row {$bbox($name) yMin}]]
  check [expr {[llength $bottoms] == 1}] "[lindex $row 0] row stands on one line"
  for {set i 0} {$i < 3} {incr i} {
    set west [lindex $row $i]
    set east [lindex $row [expr {$i + 1}]]
    set gap [um [expr {[$bbox($east) xMin] - [$bbox($west) xMax]}]]
    check [expr {$gap > 0.0 && $gap <= 10.0}] [format "channel %s to %s %.3f um (0 to 10)" $west $east $gap]
  }
}

# Spine height
set spine_bottom [$bbox(u_tile7) yMax]
set spine_top [$bbox(u_tile0) yMin]
set spine [um [expr {$spine_top - $spine_bottom}]]
lassign [top_geometry::spine_height $top_geometry::m6_strap_share] needed wires
check [expr {$spine >= $needed - 0.01 && $spine >= 48.0}] \
  [format "spine %.3f um tall, at least %.2f for %d wires at 60%% and 48" $spine $needed $wires]

# North edges face the spine
foreach name [concat $upper $lower] {
  set clk [[$tile($name) findITerm clk] getBBox]
  if {$name in $upper} {
    set ok [expr {abs([$clk yMin] - [$bbox($name) yMin]) <= 0.5 * $dbu}]
  } else {
    set ok [expr {abs([$clk yMax] - [$bbox($name) yMax]) <= 0.5 * $dbu}]
  }
  check $ok "$name pin edge faces the spine"
}

# Mirrored rows
foreach top_name $upper bottom_name $lower {
  set worst 0
  foreach iterm [signal_iterms $tile($top_name)] {
    set partner [$tile($bottom_name) findITerm [[$iterm getMTerm] getName]]
    set a [$iterm getBBox]
    set b [$partner getBBox]
    set worst [expr {max($worst, abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2)}]
  }
  check [expr {$worst == 0}] "$top_name and $bottom_name pins share x ([um $worst] um apart at most)"
}

# Tile pins on tracks
foreach layer_name {M4 M5} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set on_track($layer_name) {}
  set coords [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  foreach coord $coords {
    dict set on_track($layer_name) $coord 1
  }
}
foreach name [concat $upper $lower] {
  set off {}
  foreach iterm [signal_iterms $tile($name)] {
    set layer [pin_layer $iterm]
    set pin [$iterm getBBox]
    if {[$layer getDirection] eq "VERTICAL"} {
      set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    } else {
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    if {![dict exists $on_track([$layer getName]) $centre]} {
      lappend off [[$iterm getMTerm] getName]
    }
  }
  check [expr {[llength $off] == 0}] "$name pins on tracks ([llength $off] off: [lrange $off 0 3])"
}

# SRAMs
set srams [instances_of fakeram_256x64]
check [expr {[llength $srams] == 7}] "seven fakeram_256x64 instances ([llength $srams])"
foreach inst $srams {
  check [expr {[$inst getOrient] in {R0 R180 MX MY}}] "[plain [$inst getName]] stands unrotated ([$inst getOrient])"
}
foreach {role pattern} $top_geometry::sram_roles {
  set matched {}
  foreach inst $srams {
    if {[regexp $pattern [plain [$inst getName]]]} {
      lappend matched $inst
    }
  }
  check [expr {[llength $matched] == 1}] "SRAM $role is one instance ([lmap inst $matched {plain [$inst getName]}])"
  if {[llength $matched] == 1} {
    set sram($role) [lindex $matched 0]
  }
}

set array_west [$bbox(u_tile0) xMin]
set array_east [$bbox(u_tile3) xMax]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set bands [dict create \
  upper [list [$bbox(u_tile0) yMin] [$bbox(u_tile0) yMax]] \
  lower [list [$bbox(u_tile7) yMin] [$bbox(u_tile7) yMax]] \
  spine [list $spine_bottom $spine_top]]
foreach {role side band orient} [top_geometry::sram_slots] {
  if {![info exists sram($role)]} continue
  set box [$sram($role) getBBox]
  switch $side {
    west  { set ok [expr {[$box xMax] <= $array_west}] }
    east  { set ok [expr {[$box xMin] >= $array_east}] }
    inner { set ok [expr {[$box xMin] > $centre_x && [$box xMax] <= $array_east}] }
  }
  check $ok "$role at the $side end"
  lassign [dict get $bands $band] low high
  check [expr {[$box yMin] >= $low && [$box yMax] <= $high}] "$role level with the $band band"

  # pin edge towards the array
  set pins_west 1e12
  set pins_east -1e12
  foreach iterm [signal_iterms $sram($role)] {
    set pin [$iterm getBBox]
    set pins_west [expr {min($pins_west, [$pin xMin])}]
    set pins_east [expr {max($pins_east, [$pin xMax])}]
  }
  set facing_east [expr {$pins_west >= [$box xMax] - 1.0 * $dbu}]
  set facing_west [expr {$pins_east <= [$box xMin] + 1.0 * $dbu}]
  set inward [expr {([$box xMax] + [$box xMin]) / 2 < $centre_x ? $facing_east : $facing_west}]
  check $inward "$role pin edge faces the array"
  set room 1e9
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] || $other eq $sram($role)} continue
    set near [$other getBBox]
    if {[$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} continue
    if {$facing_east && [$near xMin] >= [$box xMax]} {
      set room [expr {min($room, [$near xMin] - [$box xMax])}]
    }
    if {$facing_west && [$near xMax] <= [$box xMin]} {
      set room [expr {min($room, [$box xMin] - [$near xMax])}]
    }
  }
  check [expr {$room >= 5.0 * $dbu}] [format "%s has %.2f um free in front of its pins (5)" $role [um $room]]
}

# Top pins
set middle_west [$bbox(u_tile1) xMax]
set middle_east [$bbox(u_tile2) xMin]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pin [$bterm getBBox]
  if {$name eq "clk"} {
    set ok [expr {[$pin yMax] == [$die yMax] && [$pin xMin] >= $middle_west && [$pin xMax] <= $middle_east}]
  } else {
    set edge [expr {[string match out_* $name] ? [$die xMax] : [$die xMin]}]
    set touches [expr {[$pin xMin] == $edge || [$pin xMax] == $edge}]
    set ok [expr {$touches && [$pin yMin] >= $spine_bottom && [$pin yMax] <= $spine_top}]
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
check [expr {[llength $misplaced] == 0}] "pin sides ([llength $misplaced] misplaced: [lrange $misplaced 0 5])"

# Power grid
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  set over_tile_m6 0
  set tile_vias {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set inside {}
      foreach name [array names tile] {
        set outline $bbox($name)
        if {[$shape xMax] > [$outline xMin] && [$shape xMin] < [$outline xMax] &&
            [$shape yMax] > [$outline yMin] && [$shape yMin] < [$outline yMax]} {
          set inside $name
        }
      }
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via ne "NULL" && $inside ne "" &&
            [[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
          dict incr tile_vias $inside
        }
        continue
      }
      set layer [[$shape getTechLayer] getName]
      dict set layers $layer 1
      if {$layer eq "M6" && $inside ne ""} {
        incr over_tile_m6
      }
    }
  }
  check [expr {[dict exists $layers M8] && [dict exists $layers M9]}] "$net_name mesh on M8 and M9"
  check [expr {$over_tile_m6 == 0}] "$net_name has no M6 over a tile ($over_tile_m6 shapes)"
  foreach name [array names tile] {
    set count [expr {[dict exists $tile_vias $name] ? [dict get $tile_vias $name] : 0}]
    check [expr {$count > 0}] "$name $net_name pins joined to M7 ($count vias)"
  }
}
# M6 band left open
# tile_cover.tcl closes only the tiles' outer thirds on M6.
set band_blocked 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} continue
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cgra_tile"} continue
    set tile_box [$inst getBBox]
    set third [expr {([$tile_box yMax] - [$tile_box yMin]) / 3}]
    set band_low [expr {[$tile_box yMin] + $third}]
    set band_high [expr {[$tile_box yMin] + 2 * $third}]
    if {[$box xMin] < [$tile_box xMax] && [$box xMax] > [$tile_box xMin] &&
        [$box yMin] < $band_high && [$box yMax] > $band_low} {
      incr band_blocked
    }
  }
}
check [expr {$band_blocked == 0}] "no M6 obstruction in a tile's band ($band_blocked)"

# Flow settings
foreach {variable value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  set seen [expr {[info exists ::env($variable)] ? $::env($variable) : "unset"}]
  check [expr {$seen eq $value}] "$variable is $value ($seen)"
}

# Placement and utilization
set unplaced 0
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      incr unplaced
    }
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
check [expr {$unplaced == 0}] "every cell placed ($unplaced unplaced)"
set core [$block getCoreArea]
set macro_area 0.0
foreach inst [concat $tiles $srams] {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set free [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) - $macro_area}]
puts [format "info: die %.3f x %.3f um, cells %.0f um2, %.1f%% of the core outside the macros" \
  [um [expr {[$die xMax] - [$die xMin]}]] [um [expr {[$die yMax] - [$die yMin]}]] [expr {$cell_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $free}]]

if {$failures} {
  puts "check_top_floorplan: $failures failed"
  exit 1
}
puts "check_top_floorplan: all passed"
exit 0
