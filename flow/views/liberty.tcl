# Tile timing model at one corner

foreach name {VIEWS_ODB VIEWS_OUT VIEWS_CORNER PLATFORM_DIR PROJECT_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "liberty.tcl: $name is not set"
    }
}
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
set stem $out/cgra_tile_$corner
file mkdir $out

# One corner's cells
# Only this corner is loaded, because with several every view got the slow corner's
# clock-to-output.
set process [dict get {ss SS tt TT ff FF} $corner]
# Releases as the platform names them, since the FF corner holds a second SIMPLE RVT
set libraries {}
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach vt {LVT RVT SLVT} {
        set found [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            error "liberty.tcl: expected one $group $vt $process library, found [llength $found]"
        }
        lappend libraries [lindex $found 0]
    }
}
foreach library $libraries { read_liberty $library }
read_db $::env(VIEWS_ODB)

# Parasitics
# Before routing, the placement estimate stands in and the source file says so.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
    set parasitics "read from $::env(VIEWS_SPEF)"
    read_spef $::env(VIEWS_SPEF)
    file copy -force $::env(VIEWS_SPEF) $stem.spef
} elseif {$routed} {
    set parasitics "extracted with $::env(PLATFORM_DIR)/rcx_patterns.rules"
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $stem.spef
    read_spef $stem.spef
} else {
    set parasitics "estimated from placement (no routing in the database)"
    source $::env(PROJECT_ROOT)/flow/tile/rc.tcl
    estimate_parasitics -placement -spef_file $stem.spef
}

# Constraints
# CGRA_VIEWS drops the clock pin's driving cell, which the model would count into
# every arc. The derates come off, because liberty_tables.tcl times the data arcs
# with them. scan_en stays free as in the flow, so the view keeps the arcs from
# scan_in to each chain's first flop, which the top needs to time the hops between
# tiles in shift from this one view.
set ::env(CGRA_VIEWS) 1
set ::env(CGRA_FLOW) 1
set ::env(CGRA_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/cgra_tile.sdc
unset_timing_derate
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Model
write_timing_model -library_name cgra_tile_$corner -cell_name cgra_tile $stem.raw.lib

set source [open $stem.source w]
puts $source "database $::env(VIEWS_ODB)"
puts $source "corner $corner"
puts $source "parasitics $parasitics"
puts $source "mode func, clock without driving cell, no derates, source latency 0"
foreach library $libraries { puts $source "library [file tail $library]" }
close $source
puts "cgra_tile $corner model written, parasitics $parasitics"
