# Early congestion estimate of the placed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/top_congestion.rpt
write_guides $::env(OBJECTS_DIR)/top_congestion.guide
estimate_parasitics -global_routing
report_wns
report_tns
