# Tile abstract, netlist and facts

foreach name {VIEWS_ODB VIEWS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "abstract.tcl: $name is not set"
    }
}
set out $::env(VIEWS_OUT)
file mkdir $out
read_db $::env(VIEWS_ODB)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [format %.4f [expr {double($value) / $::dbu}]] }
set ::dbu $dbu

# Band keep-out
# The tile's M6 keep-out over the band is removed, since the top routes its buses
# there.
set band {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    if {[$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} continue
    lappend band [list [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
}
if {[llength $band] != 1} {
    error "abstract.tcl: expected one M6 keep-out across the tile, found [llength $band]"
}
lassign [lindex $band 0] band_low band_high

# Abstract
# Default bloat, because covering whole layers would close the band
write_abstract_lef $out/cgra_tile.lef

# Netlist for flat timing
write_verilog $out/cgra_tile.v

# Facts from the database
set facts [open $out/cgra_tile.facts w]
puts $facts "source [file normalize $::env(VIEWS_ODB)]"
puts $facts "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $facts "band M6 [um $band_low] [um $band_high]"
foreach bterm [$block getBTerms] {
    set type [[$bterm getNet] getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $facts [list pin [$bterm getName] [string tolower [$bterm getIoType]] $type \
                [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
}
close $facts
puts "abstract written from [$block getName]: [um [$die dx]] x [um [$die dy]] um, band [um $band_low] to [um $band_high] um"
