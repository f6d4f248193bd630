# Tile and SRAM placement

source $::env(TOP_DIR)/geometry.tcl
top_geometry::compute $::env(TILE_LEF) $::env(SRAM_LEF)

set block [ord::get_db_block]

proc instances_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Tiles by instance name
set tiles [instances_of $block cgra_tile]
if {[llength $tiles] != 8} {
  utl::error FLW 940 "expected 8 cgra_tile instances, found [llength $tiles]"
}
foreach {name column row orient} [top_geometry::tile_slots] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst ni $tiles} {
    utl::error FLW 941 "no cgra_tile instance named $name"
  }
  place_macro -macro_name $name -location [top_geometry::tile_location $column $row] -orientation $orient
}

# SRAMs by role
set srams [instances_of $block fakeram_256x64]
if {[llength $srams] != 7} {
  utl::error FLW 942 "expected 7 fakeram_256x64 instances, found [llength $srams]"
}
foreach {role pattern} $top_geometry::sram_roles {
  set matched {}
  foreach inst $srams {
    # Flattened names carry escapes before brackets, which the patterns leave out.
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend matched $inst
    }
  }
  if {[llength $matched] != 1} {
    utl::error FLW 943 "SRAM role $role matches [llength $matched] instances: [lmap inst $matched {$inst getName}]"
  }
  set role_inst($role) [lindex $matched 0]
}
if {[llength [lsort -unique [lmap {role inst} [array get role_inst] {set inst}]]] != 7} {
  utl::error FLW 944 "two SRAM roles share one instance"
}

foreach {role side band orient} [top_geometry::sram_slots] {
  set name [$role_inst($role) getName]
  place_macro -macro_name $name -location [top_geometry::sram_location $side $band] -orientation $orient
  utl::info FLW 945 "$role $name at [top_geometry::sram_location $side $band] $orient"
}
