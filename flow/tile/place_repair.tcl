# Setup repair after detailed placement

# ORFS repairs setup only after the tree. Repairing here too brings the placed
# tile's slow-corner slack near its final value.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 50 -verbose
detailed_placement
optimize_mirroring
utl::info FLW 950 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_tns
report_wns
