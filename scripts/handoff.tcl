# Hand-off views and manifest (tclsh)

package require json

foreach name {HANDOFF_BUILD HANDOFF_OUT PROJECT_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff.tcl: $name is not set"
    }
}
set build [file normalize $::env(HANDOFF_BUILD)]
set out $::env(HANDOFF_OUT)
set root [file normalize $::env(PROJECT_ROOT)]
set corners {SS TT FF}
set modes {func shift}

# Old hand-off removed first, so a failed run leaves none
file delete -force $out

# Sign-off runs
# The GDS, LEF and Liberty come from the paths in each level's report.json and must
# still match its sha256, so a view rebuilt since the run is refused.
proc read_report {level} {
    set path $::build/signoff/$level/report.json
    if {![file exists $path]} {
        error "handoff.tcl: no sign-off run of $level: $path is missing"
    }
    set channel [open $path]
    set report [json::json2dict [read $channel]]
    close $channel
    dict set report path $path
    return $report
}

proc judged {report pattern} {
    set found [lsearch -all -inline -glob [dict keys [dict get $report inputs]] $pattern]
    if {[llength $found] != 1} {
        error "handoff.tcl: [dict get $report path] lists [llength $found] inputs like $pattern, not one"
    }
    return [lindex $found 0]
}

proc sha256 {path} {
    lindex [exec sha256sum $path] 0
}

set reports [dict create]
foreach level {cgra_tile cgra_top} {
    dict set reports $level [read_report $level]
}
set tile_report [dict get $reports cgra_tile]
set top_report [dict get $reports cgra_top]

# File table: level, name, source, hashing report or none, description, basis
set files {}
set tile_gds [judged $tile_report build/flow_tile/*/6_final.gds]
lappend files [list cgra_tile cgra_tile.lef [judged $top_report build/views/*/cgra_tile.lef] cgra_top \
    "tile abstract: signal pins on M4 and M5, supply on M6, M6 open over the middle third" measured]
lappend files [list cgra_tile cgra_tile.gds $tile_gds cgra_tile "tile layout after its ECO stage" measured]
foreach corner $corners {
    set lower [string tolower $corner]
    lappend files [list cgra_tile cgra_tile_$lower.lib [judged $top_report build/views/*/cgra_tile_$lower.lib] cgra_top \
        "tile timing model at $corner, input arcs with the tile's own OCV" measured]
}
lappend files [list cgra_tile cgra_tile.v build/signoff/cgra_tile/layout/final.v none \
    "tile netlist as sign-off exported it, scan stitched" measured]
foreach corner $corners {
    set lower [string tolower $corner]
    lappend files [list cgra_tile cgra_tile_$lower.spef build/signoff/cgra_tile/parasitics/$corner.spef none \
        "tile parasitics at $corner from sign-off's extraction" measured]
}
foreach mode $modes {
    foreach corner $corners {
        set lower [string tolower $corner]
        lappend files [list cgra_tile cgra_tile_${mode}_$lower.sdc build/signoff/cgra_tile/timing/$mode/$corner/effective.sdc none \
            "tile constraints in $mode as sign-off applied them at $corner, units ns and fF" measured]
    }
}
lappend files [list cgra_top cgra_top.gds [judged $top_report build/flow_top/*/6_final.gds] cgra_top \
    "top layout after its ECO stage, with the eight tiles and the SRAMs as empty cells" layout]
lappend files [list cgra_top cgra_top.v build/signoff/cgra_top/layout/final.v none \
    "top netlist as sign-off exported it, scan stitched, tiles and SRAMs as cells" measured]
foreach corner $corners {
    set lower [string tolower $corner]
    lappend files [list cgra_top cgra_top_$lower.spef build/signoff/cgra_top/parasitics/$corner.spef none \
        "top parasitics at $corner from sign-off's extraction, tiles excluded" measured]
}
foreach mode $modes {
    foreach corner $corners {
        set lower [string tolower $corner]
        lappend files [list cgra_top cgra_top_${mode}_$lower.sdc build/signoff/cgra_top/timing/$mode/$corner/effective.sdc none \
            "top constraints in $mode as sign-off applied them at $corner, units ns and fF" sram]
    }
}

# All sources present
set missing {}
foreach entry $files {
    lassign $entry level name source
    set path $build/[string range $source [string length build/] end]
    if {![file isfile $path]} { lappend missing $path }
}
if {[llength $missing]} {
    puts stderr "handoff.tcl: [llength $missing] files missing:"
    foreach path $missing { puts stderr "  $path" }
    exit 1
}

# Hashes unchanged since sign-off
set stale {}
foreach entry $files {
    lassign $entry level name source hashed_by
    if {$hashed_by eq "none"} continue
    set path $build/[string range $source [string length build/] end]
    set expected [dict get [dict get $reports $hashed_by] inputs $source]
    if {[sha256 $path] ne $expected} { lappend stale "$path (judged by $hashed_by's run as $expected)" }
}
if {[llength $stale]} {
    puts stderr "handoff.tcl: [llength $stale] files changed since the sign-off run that judged them:"
    foreach line $stale { puts stderr "  $line" }
    exit 1
}

# Copy
# Each SDC gets a set_units line, because sign-off writes ns, fF and kohm without
# saying so while the kit's Liberty is in ps. A timer with other units then refuses
# it instead of reading 1.017 ns as 1.017 ps.
foreach level {cgra_tile cgra_top} { file mkdir $out/$level }
foreach entry $files {
    lassign $entry level name source
    set path $build/[string range $source [string length build/] end]
    if {[file extension $name] eq ".sdc"} {
        set input [open $path]
        set output [open $out/$level/$name w]
        puts $output "# Generated by make handoff (scripts/handoff.tcl) from $source. Do not edit."
        puts $output "set_units -time ns -capacitance fF -resistance kohm"
        fcopy $input $output
        close $input
        close $output
    } else {
        file copy $path $out/$level/$name
    }
}

# Checkout and judged sources
set commit [exec git -C $root rev-parse HEAD]
set dirty [exec git -C $root status --porcelain --untracked-files=no]
set checkout [expr {$dirty eq "" ? "$commit, clean" : "$commit, with uncommitted changes"}]

proc source_match {report} {
    set equal 0
    set differ {}
    dict for {path digest} [dict get $report inputs] {
        if {[string match build/* $path]} continue
        if {[file exists $::root/$path] && [sha256 $::root/$path] eq $digest} {
            incr equal
        } else {
            lappend differ $path
        }
    }
    set total [expr {$equal + [llength $differ]}]
    if {![llength $differ]} { return "all $total equal to the checkout" }
    return "$equal of $total equal to the checkout; differ: [join $differ {, }]"
}

# Manifest
set manifest [open $out/MANIFEST.txt w]
puts $manifest "# Generated by make handoff (scripts/handoff.tcl). Do not edit."
puts $manifest ""
puts $manifest "gaspeite-cgra hand-off views"
puts $manifest ""
puts $manifest "Checkout:  $checkout"
puts $manifest "Build:     $build"
puts $manifest ""
puts $manifest "Sign-off runs (report.json of each level)"
puts $manifest [format "  %-10s %-8s %-8s %-20s %s" level verdict signoff "report written" "report.json sha256"]
dict for {level report} $reports {
    set written [clock format [file mtime [dict get $report path]] -format {%Y-%m-%d %H:%M:%S} -gmt 1]
    puts $manifest [format "  %-10s %-8s %-8s %-20s %s" $level [dict get $report verdict] \
        [dict get $report version] $written [sha256 [dict get $report path]]]
}
puts $manifest ""
puts $manifest "Sources that each run judged:"
dict for {level report} $reports {
    puts $manifest "  $level: [source_match $report]"
}
puts $manifest ""
puts $manifest "Files"
foreach entry $files {
    lassign $entry level name source hashed_by what basis
    set mark [dict get {measured "" sram "estimate (1)" layout "see (2)"} $basis]
    puts $manifest [format "  %-32s %-12s %s" $level/$name $mark $what]
    puts $manifest [format "  %-32s %-12s from %s, sha256 %s" "" "" $source [string range [sha256 $out/$level/$name] 0 15]]
}
puts $manifest ""
puts $manifest "(1) The SRAM (fakeram_256x64) has a typical-only Liberty. Every timing figure of"
puts $manifest "    the top on a path through an SRAM rests on its typical arcs at all three"
puts $manifest "    corners, derated by 10% in these constraints, and is an estimate."
puts $manifest "(2) The kit has no SRAM layout, so the SRAMs are empty cells in the top's GDS"
puts $manifest "    and the memory's own layout must be merged in by name."
foreach level {cgra_tile cgra_top} {
    set digests [lsort -unique [lmap corner $corners { sha256 $out/$level/${level}_[string tolower $corner].spef }]]
    if {[llength $digests] == 1} {
        puts $manifest "The three SPEF files of $level are byte for byte equal: sign-off extracted the same parasitics at every corner."
    }
}
puts $manifest ""
puts $manifest "A verdict other than PASS means the level is not signed off. Its open items stand"
puts $manifest "in signoff/pending of the checkout."
close $manifest

puts "handoff: [llength $files] files in $out, manifest $out/MANIFEST.txt"
foreach level {cgra_tile cgra_top} {
    puts "handoff: $level sign-off verdict [dict get [dict get $reports $level] verdict]"
}
