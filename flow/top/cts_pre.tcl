# Take the SRAM clock pins off the tree builder's macro tree

# The SRAMs join the register tree once it is built (cts_post.tcl), and their net is
# kept in a property until then. The tree builder would put them on the tiles' macro
# tree, far ahead of the top's registers, which costs hold buffers on every SRAM input.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 960 "[$inst getName] clk is not connected"
  }
  odb::dbStringProperty_create $inst cgra_clock_net [$net getName]
  $pin disconnect
  incr detached
}
utl::info FLW 961 "$detached SRAM clock pins detached"

# Clock gates beside their registers
# A gate more than 10 um off moves to the centroid of its registers, and legalizing
# after the tree settles it. Placement left some gates next to their enable logic, up
# to 52 um from their registers, and the routed third pass missed setup on 18 gate
# enables, with the gates' clock 200 ps and more ahead of the launching registers'.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach pin [$gated getITerms] {
    if {![$pin isInputSignal]} continue
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} continue
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lassign [$inst getLocation] gate_x gate_y
  if {abs($gate_x - $x) + abs($gate_y - $y) > 10 * [$block getDbUnitsPerMicron]} {
    $inst setLocation $x $y
    incr moved
  }
}
utl::info FLW 962 "$moved clock gates moved beside their registers"

# Clock trunk
source $::env(TOP_DIR)/clock_trunk.tcl
