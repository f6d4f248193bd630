# Router's rule check of a database on the boxes of an ECO's bounded route
# (flow/common/eco_route.py writes the boxes, and compares two such reports)
#
# ECO_CHECK_ODB is checked with drt::check_drc on each box of ECO_CHECK_BOXES (one
# "x0 y0 x1 y1" in database units a line), and the markers of all boxes go to
# ECO_CHECK_RPT. A box whose check writes no report stops the step.
foreach name {ECO_CHECK_ODB ECO_CHECK_BOXES ECO_CHECK_RPT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_check.tcl: $name is not set"
    }
}
file delete -force $::env(ECO_CHECK_RPT)
read_db $::env(ECO_CHECK_ODB)
set boxes {}
set source [open $::env(ECO_CHECK_BOXES)]
foreach line [split [read $source] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 4 || ![string is integer -strict [lindex $line 0]]} {
        error "eco_check.tcl: box line not understood: $line"
    }
    lappend boxes $line
}
close $source
if {[llength $boxes] == 0} { error "eco_check.tcl: no box in $::env(ECO_CHECK_BOXES)" }

set sink [open $::env(ECO_CHECK_RPT).part w]
set started [clock seconds]
set index 0
foreach box $boxes {
    incr index
    set part $::env(ECO_CHECK_RPT).box
    file delete -force $part
    drt::check_drc -box $box -output_file $part
    if {![file exists $part]} { error "eco_check.tcl: box $index ($box) wrote no report" }
    set report [open $part]
    puts -nonewline $sink [read $report]
    close $report
    file delete $part
}
close $sink
file rename -force $::env(ECO_CHECK_RPT).part $::env(ECO_CHECK_RPT)
utl::info FLW 940 "rule check of [file tail $::env(ECO_CHECK_ODB)] on [llength $boxes] boxes in [expr {[clock seconds] - $started}] s"
