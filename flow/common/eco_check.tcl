# Router's rule check of a database in one box (flow/common/eco_check.sh runs it on
# each box of an ECO's bounded route, for the database before the ECO and after it)
#
# ECO_CHECK_ODB is checked with drt::check_drc in ECO_CHECK_BOX ("x0 y0 x1 y1" in
# database units), and the markers go to ECO_CHECK_RPT. A check that writes no
# report stops the step. One box a session, since each call of drt::check_drc loads
# the whole design again and keeps it: a loop over run top_eco_3's 32 boxes had grown
# to 30 GB by its sixteenth box.
foreach name {ECO_CHECK_ODB ECO_CHECK_BOX ECO_CHECK_RPT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_check.tcl: $name is not set"
    }
}
set box $::env(ECO_CHECK_BOX)
if {[llength $box] != 4} { error "eco_check.tcl: box not understood: $box" }
foreach value $box {
    if {![string is integer -strict $value]} { error "eco_check.tcl: box not understood: $box" }
}
file delete -force $::env(ECO_CHECK_RPT) $::env(ECO_CHECK_RPT).part
read_db $::env(ECO_CHECK_ODB)
set started [clock seconds]
drt::check_drc -box $box -output_file $::env(ECO_CHECK_RPT).part
if {![file exists $::env(ECO_CHECK_RPT).part]} { error "eco_check.tcl: the check of $box wrote no report" }
file rename $::env(ECO_CHECK_RPT).part $::env(ECO_CHECK_RPT)
utl::info FLW 940 "rule check of [file tail $::env(ECO_CHECK_ODB)] in $box: [expr {[clock seconds] - $started}] s"
