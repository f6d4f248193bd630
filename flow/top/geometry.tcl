# cgra_top floorplan geometry
# (tclsh geometry.tcl die|core|all|bumps|sources TILE_LEF SRAM_LEF)

namespace eval top_geometry {
  variable tile_grid_x 0.432
  variable row_grid_y 2.16

  # margins and channels (um)
  variable margin 2.16
  variable port_gap 4.32
  variable pin_channel 12.96
  variable tile_channel 6.48

  # wires at the spine's busiest cut
  variable spine_buses {
    feed_and_cf_upper_row 256
    feed_and_cf_lower_row 256
    tile_spine_out        264
    context_load          93
    input_stream          66
    output_stream         66
    register_port         79
    test                  10
  }
  variable m4_pitch 0.048
  variable m6_pitch 0.064
  # The buses are counted at 45% of the M4 and M6 tracks, under the 60% limit, because
  # the count leaves out the local wiring of the spine's own logic (the spine context,
  # the central file, the FIFOs) on the same tracks. At 60% (51.84 um) the top on the
  # routed tile's abstract left 725 overflows in the spine's west half after five
  # rounds at the platform's derate (run top_grt_2), routed only at a derate of 0.15,
  # and left 27,179 violations after the first detailed-routing iteration, most on M2
  # to M4 (run top_route_2).
  variable spine_use 0.45
  variable spine_min 48.0

  # share of M6 under the top's straps
  variable m6_strap_share [expr {2 * (0.288 + 0.096) / 10.8}]

  # supply bumps
  # VDD and VSS rows alternate every 25 um, each rail on a 50 um square lattice. VSS
  # bumps sit 5 um east of the VDD columns, on the next M9 strap, so that both rails
  # have bumps over the SRAM columns at the die's ends.
  variable bump_pitch 50.0
  variable bump_pad 16.0
  variable bump_rail_shift 5.0

  # SRAM roles by instance name
  variable sram_roles {
    IB0 {^gen_feed\[0\][./]u_input[./]}
    IB1 {^gen_feed\[1\][./]u_input[./]}
    IB2 {^gen_feed\[2\][./]u_input[./]}
    IB3 {^gen_feed\[3\][./]u_input[./]}
    OB0 {^u_output0[./]}
    OB1 {^u_output1[./]}
    CTX {^u_image[./]}
  }
}

proc top_geometry::lef_size {lef macro} {
  set text [read [set channel [open $lef]]]
  close $channel
  set pattern "MACRO\\s+$macro\\s.*?SIZE\\s+(\[0-9.\]+)\\s+BY\\s+(\[0-9.\]+)"
  if {![regexp $pattern $text -> width height]} {
    error "no SIZE for $macro in $lef"
  }
  return [list $width $height]
}

proc top_geometry::snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Spine height from the bus count
proc top_geometry::spine_height {m6_strap_share} {
  variable spine_buses
  variable m4_pitch
  variable m6_pitch
  variable spine_use
  variable spine_min
  variable row_grid_y
  set wires 0
  foreach {bus width} $spine_buses {
    incr wires $width
  }
  set tracks_per_um [expr {1.0 / $m4_pitch + (1.0 - $m6_strap_share) / $m6_pitch}]
  set height [expr {max($spine_min, $wires / ($tracks_per_um * $spine_use))}]
  return [list [snap_up $height $row_grid_y] $wires $tracks_per_um]
}


proc top_geometry::compute {tile_lef sram_lef} {
  variable margin
  variable port_gap
  variable pin_channel
  variable tile_channel
  variable tile_grid_x
  variable m6_strap_share
  variable box
  lassign [lef_size $tile_lef cgra_tile] tile_w tile_h
  lassign [lef_size $sram_lef fakeram_256x64] sram_w sram_h
  lassign [spine_height $m6_strap_share] spine_h wires tracks
  set box(tile_w) $tile_w
  set box(tile_h) $tile_h
  set box(sram_w) $sram_w
  set box(sram_h) $sram_h
  set box(spine_h) $spine_h
  set box(spine_wires) $wires
  set box(spine_tracks_per_um) $tracks

  # x: west SRAM column, four tile columns, east SRAM column
  set sram_west [expr {$margin + $port_gap}]
  set column0 [snap_up [expr {$sram_west + $sram_w + $pin_channel}] $tile_grid_x]
  for {set column 0} {$column < 4} {incr column} {
    set box(column$column) [expr {$column0 + $column * ($tile_w + $tile_channel)}]
  }
  set array_east [expr {$box(column3) + $tile_w}]
  set die_w [expr {$array_east + $column0}]
  set box(sram_west) $sram_west
  set box(sram_east) [expr {$die_w - $margin - $port_gap - $sram_w}]
  set box(array_west) $column0
  set box(array_east) $array_east

  # y: lower row, spine, upper row
  set box(lower_row) $margin
  set box(spine_bottom) [expr {$margin + $tile_h}]
  set box(spine_top) [expr {$box(spine_bottom) + $spine_h}]
  set box(upper_row) $box(spine_top)
  set die_h [expr {$box(upper_row) + $tile_h + $margin}]
  set box(die) [list 0 0 $die_w $die_h]
  set box(core) [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]]
  set box(centre_x) [expr {$die_w / 2.0}]
  set box(spine_centre_y) [expr {($box(spine_bottom) + $box(spine_top)) / 2.0}]
  return [array get box]
}

# Supply bumps as {net x y}
proc top_geometry::bumps {} {
  variable box
  variable bump_pitch
  variable bump_rail_shift
  variable bump_pad
  variable margin
  lassign $box(die) x0 y0 x1 y1
  set half [expr {$bump_pitch / 2.0}]
  set reach [expr {$bump_pad / 2.0 + $margin}]
  set found {}
  for {set m -20} {$m <= 20} {incr m} {
    set y [expr {$box(spine_centre_y) + $half / 2.0 + $m * $half}]
    if {$y - $reach < $y0 || $y + $reach > $y1} continue
    set net [expr {$m % 2 == 0 ? "VDD" : "VSS"}]
    set shift [expr {$net eq "VDD" ? 0.0 : $bump_rail_shift}]
    for {set i -20} {$i <= 20} {incr i} {
      set x [expr {$box(centre_x) + $shift + $i * $bump_pitch}]
      if {$x - $reach < $x0 || $x + $reach > $x1} continue
      lappend found [list $net $x $y]
    }
  }
  return $found
}

# Tile slots: instance, column, row, orientation. Upper tiles stand R180 and lower tiles MY,
# so both rows face the spine with their north edges and keep one pin x-order.
proc top_geometry::tile_slots {} {
  return {
    u_tile0 0 upper R180
    u_tile1 1 upper R180
    u_tile2 2 upper R180
    u_tile3 3 upper R180
    u_tile7 0 lower MY
    u_tile6 1 lower MY
    u_tile5 2 lower MY
    u_tile4 3 lower MY
  }
}

# SRAM slots: role, column side, band, orientation. The pin edge (west in R0) faces the array.
proc top_geometry::sram_slots {} {
  return {
    IB0 west upper MY
    IB1 west lower MY
    IB2 east upper R0
    IB3 east lower R0
    CTX west spine MY
    OB1 east spine R0
    OB0 inner spine R0
  }
}

proc top_geometry::tile_location {column row} {
  variable box
  set x $box(column$column)
  set y [expr {$row eq "upper" ? $box(upper_row) : $box(lower_row)}]
  return [list $x $y]
}

proc top_geometry::sram_location {side band} {
  variable box
  switch $side {
    west  { set x $box(sram_west) }
    east  { set x $box(sram_east) }
    inner { set x [expr {$box(array_east) - $box(sram_w)}] }
  }
  switch $band {
    upper { set y [expr {$box(upper_row) + ($box(tile_h) - $box(sram_h)) / 2.0}] }
    lower { set y [expr {$box(lower_row) + ($box(tile_h) - $box(sram_h)) / 2.0}] }
    spine { set y [expr {$box(spine_bottom) + ($box(spine_h) - $box(sram_h)) / 2.0}] }
  }
  return [list $x $y]
}

if {[info exists argv0] && [file tail $argv0] eq "geometry.tcl"} {
  lassign $argv what tile_lef sram_lef
  array set box [top_geometry::compute $tile_lef $sram_lef]
  switch $what {
    die  { puts [join [lmap v $box(die) {format %.3f $v}]] }
    core { puts [join [lmap v $box(core) {format %.3f $v}]] }
    all  { foreach key [lsort [array names box]] { puts "$key $box($key)" } }
    bumps { foreach bump [top_geometry::bumps] { puts $bump } }
    sources {
      # sign-off feed points under each pad
      foreach net {VDD VSS} {
        set points {}
        foreach bump [top_geometry::bumps] {
          lassign $bump bump_net x y
          if {$bump_net ne $net} continue
          for {set dy -7.0} {$dy <= 7.0} {set dy [expr {$dy + 2.0}]} {
            lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $dy}]]
          }
        }
        puts "sources.$net = \[[join $points {, }]\]"
      }
    }
    default { error "usage: tclsh geometry.tcl die|core|all|bumps|sources TILE_LEF SRAM_LEF" }
  }
}
