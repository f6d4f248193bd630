# Top power grid

source $::env(TOP_DIR)/geometry.tcl
array set box [top_geometry::compute $::env(TILE_LEF) $::env(SRAM_LEF)]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps under the bumps
# VDD bumps sit on multiples of 10 um from the die's centre and VSS bumps 5 um east of
# them, so one 10 um pair pitch serves both rails. pdngen takes the offset to the
# first strap's centre.
set m9_width 1.6
set m9_pitch 10.0
lassign $box(core) core_x0 core_y0
set first_vdd [expr {$box(centre_x) - $m9_pitch * floor(($box(centre_x) - $core_x0 - $m9_width) / $m9_pitch)}]
set m9_offset [expr {$first_vdd - $core_x0}]

# No M6 strap of the top may cross a tile, whose middle third on M6 is the top's bus
# band. These obstructions come off again after pdngen (pdn_post.tcl).
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cgra_tile"} continue
  set outline [$inst getBBox]
  odb::dbObstruction_create $block $m6 \
    [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
}

# Standard cells and mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: M7 lands on the tile's M6 supply pins in its outer thirds
define_pdn_grid -name tile -macro -cells cgra_tile -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# SRAMs: dense M5 straps over the M4 supply pins
# The drop analysis draws a macro's whole current from one node near its centre, so the
# straps over an SRAM stand 2.5 times closer than the cells' own (2.16 um against 5.4 um).
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
