# SRAM clocks on the register tree, then repair against the built tree

# Each SRAM clock pin joins the leaf net of the nearest register cluster, so the SRAM is
# clocked with the flops that feed and read it. Leaves behind a clock gate are refused,
# because the SRAM would then see only the gated edges.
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

# Walk from a leaf up through the tree's buffers to the clock port
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
  if {[drives_registers $net] && [ungated $net]} {
    lappend leaves [list $net [[$driver getInst] getLocation]]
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
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net location
    lassign $location bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  utl::info FLW 964 [format "%s clk on %s, %.1f um from its buffer" [$inst getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  odb::dbProperty_destroy $property
}

# Far sinks of long leaves get their own buffers, then scan segments follow the leaves
source $::env(TOP_DIR)/clock_split.tcl
source $::env(TOP_DIR)/scan_reorder.tcl

# Repair against port budgets taken at the tree's mean arrival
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
