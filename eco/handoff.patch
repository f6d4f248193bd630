--- a/scripts/handoff.tcl
+++ b/scripts/handoff.tcl
@@ -18,9 +18,13 @@
 
 # Sign-off runs
 # The GDS, LEF and Liberty come from the paths in each level's report.json and must
-# still match its sha256, so a view rebuilt since the run is refused.
+# still match its sha256, so a view rebuilt since the run is refused. The top comes
+# from the scan ECO's run.
+set runs {cgra_tile cgra_tile cgra_top cgra_top-scan}
+set top_run [dict get $runs cgra_top]
+
 proc read_report {level} {
-    set path $::build/signoff/$level/report.json
+    set path $::build/signoff/[dict get $::runs $level]/report.json
     if {![file exists $path]} {
         error "handoff.tcl: no sign-off run of $level: $path is missing"
     }
@@ -76,18 +80,18 @@
     }
 }
 lappend files [list cgra_top cgra_top.gds [judged $top_report build/flow_top/*/6_final.gds] cgra_top \
-    "top layout with the eight tiles and the SRAMs as empty cells" layout]
-lappend files [list cgra_top cgra_top.v build/signoff/cgra_top/layout/final.v none \
+    "top layout after the scan ECO, with the eight tiles and the SRAMs as empty cells" layout]
+lappend files [list cgra_top cgra_top.v build/signoff/$top_run/layout/final.v none \
     "top netlist as sign-off exported it, scan stitched, tiles and SRAMs as cells" measured]
 foreach corner $corners {
     set lower [string tolower $corner]
-    lappend files [list cgra_top cgra_top_$lower.spef build/signoff/cgra_top/parasitics/$corner.spef none \
+    lappend files [list cgra_top cgra_top_$lower.spef build/signoff/$top_run/parasitics/$corner.spef none \
         "top parasitics at $corner from sign-off's extraction, tiles excluded" measured]
 }
 foreach mode $modes {
     foreach corner $corners {
         set lower [string tolower $corner]
-        lappend files [list cgra_top cgra_top_${mode}_$lower.sdc build/signoff/cgra_top/timing/$mode/$corner/effective.sdc none \
+        lappend files [list cgra_top cgra_top_${mode}_$lower.sdc build/signoff/$top_run/timing/$mode/$corner/effective.sdc none \
             "top constraints in $mode as sign-off applied them at $corner, units ns and fF" sram]
     }
 }
@@ -171,7 +175,7 @@
 puts $manifest "Checkout:  $checkout"
 puts $manifest "Build:     $build"
 puts $manifest ""
-puts $manifest "Sign-off runs (report.json of each level)"
+puts $manifest "Sign-off runs (report.json of each level; the top's is the scan ECO's, $top_run)"
 puts $manifest [format "  %-10s %-8s %-8s %-20s %s" level verdict signoff "report written" "report.json sha256"]
 dict for {level report} $reports {
     set written [clock format [file mtime [dict get $report path]] -format {%Y-%m-%d %H:%M:%S} -gmt 1]
