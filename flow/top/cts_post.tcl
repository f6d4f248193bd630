# SRAM clocks and repair after the tree

# Each SRAM clock pin joins the nearest register leaf, so the SRAM is clocked with the
# flops that feed and read it. Leaves behind a clock gate are refused, because the SRAM
# would see only the gated edges.
set block [ord::get_db_block]
proc drives_registers {net} {
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "CLK" &&
        [regexp {^(DFF|SDF)} [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Clock port of a leaf, or "" behind a gate
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] > 0 ? [[lindex $ports 0] getName] : ""}]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
  if {[drives_registers $net]} {
    set port [ungated $net]
    if {$port ne ""} {
      lappend leaves [list $net [[$driver getInst] getLocation] $port]
    }
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 962 "no register leaf of the clock tree found"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set property [odb::dbStringProperty_find $inst cgra_clock_net]
  if {$property eq "NULL"} {
    utl::error FLW 963 "[$inst getName] has no recorded clock net"
  }
  # The SRAM stays on the port of its recorded net. Run top_cts_4 hung the context
  # image's SRAM, a clk memory, on a reg_clk leaf 3.6 um away, which sign-off's equiv
  # and crossings checks found (run signoff_top_2).
  set recorded [$block findNet [$property getValue]]
  if {$recorded eq "NULL" || [llength [$recorded getBTerms]] == 0} {
    utl::error FLW 965 "[$inst getName]: recorded clock net [$property getValue] is not on a port"
  }
  set own_port [[lindex [$recorded getBTerms] 0] getName]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net location port
    if {$port ne $own_port} continue
    lassign $location bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 966 "[$inst getName]: no register leaf of $own_port found"
  }
  # The SRAM gets a buffer of its own, in parallel with the leaf's buffer and beside
  # it, so it sees the leaf's registers' arrival. Hung on the leaf itself (run
  # top_route_5), gen_feed[2]'s SRAM came at 515.9 ps at SS, 62 ps after the top's
  # registers' 90th percentile, and set the array's skew (flat timing). The buffer
  # stands beside the leaf's buffer, not beside the SRAM, so that the leaf's parent
  # net keeps its length and its own net carries the distance to the pin: placed at
  # the SRAMs in the sixth pass (record rebuild_2), three buffers up to 46 um away
  # stretched column 3's parent net to 263.6 um, and its leaves' inputs read up to
  # 203.4 ps of slew at SS in the final report.
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set tag [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_sram_$tag"]
  set own [odb::dbNet_create $block "clknet_sram_$tag"]
  $own setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $own
  $pin connect $own
  # On the leaf's buffer, within the core; the legalizer below settles it beside it
  set core [$block getCoreArea]
  lassign [$leaf_buffer getLocation] bx by
  set bx [expr {max([$core xMin], min($bx, [$core xMax] - [[$buffer getMaster] getWidth]))}]
  set by [expr {max([$core yMin], min($by, [$core yMax] - [[$buffer getMaster] getHeight]))}]
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  utl::info FLW 964 [format "%s clk on its own buffer off %s's driver, %.1f um from the leaf's buffer" \
    [$inst getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  odb::dbProperty_destroy $property
}

# Far sinks, scan order, spine repeaters
source $::env(TOP_DIR)/clock_split.tcl
source $::env(TOP_DIR)/scan_reorder.tcl
source $::env(TOP_DIR)/spine_repeaters.tcl

# Repair against the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
