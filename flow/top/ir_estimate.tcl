# Static IR drop of the placed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
# Power: each tile its share of the tiles' total, each SRAM 3 mW, the cells the rest by area
set total_mw [expr {[info exists ::env(TOP_POWER_MW)] ? $::env(TOP_POWER_MW) : 100.0}]
set tiles_mw [expr {[info exists ::env(TILES_POWER_MW)] ? $::env(TILES_POWER_MW) : 73.0}]
set sram_mw 3.0

set block [ord::get_db_block]
set cells {}
set cell_area 0.0
set tiles 0
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "cgra_tile"} {
    incr tiles
  } elseif {[$master isBlock]} {
    incr srams
  } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    lappend cells $inst
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set cells_mw [expr {$total_mw - $tiles_mw - $srams * $sram_mw}]
utl::info FLW 970 [format "power: %d tiles %.1f mW, %d SRAMs %.1f mW, %d cells %.1f mW" \
  $tiles $tiles_mw $srams [expr {$srams * $sram_mw}] [llength $cells] $cells_mw]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "cgra_tile"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tiles_mw / $tiles * 1e-3}]
  } elseif {[$master isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_mw * 1e-3}]
  }
}
foreach inst $cells {
  set master [$inst getMaster]
  set share [expr {double([$master getWidth]) * [$master getHeight] / $cell_area}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cells_mw * $share * 1e-3}]
}

# Sources at the bumps
# PSM takes an octagonal bump by its edge length, so a pad 16 um across has an edge
# of 16 / (1 + sqrt 2) um.
source $::env(TOP_DIR)/geometry.tcl
array set box [top_geometry::compute $::env(TILE_LEF) $::env(SRAM_LEF)]
set edge [expr {$top_geometry::bump_pad / (1.0 + sqrt(2.0))}]
foreach {net volts} {VDD 0.7 VSS 0.0} {
  set sources $::env(OBJECTS_DIR)/bumps_$net.loc
  set listing [open $sources w]
  foreach bump [top_geometry::bumps] {
    lassign $bump bump_net x y
    if {$bump_net eq $net} {
      puts $listing [format "%.3f, %.3f, %.3f, %.3f" $x $y $edge $volts]
    }
  }
  close $listing
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $sources -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}
