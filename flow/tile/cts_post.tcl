# Repair after the clock tree

set ::clock_tree_built 1
source $::env(TILE_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup, then hold
# Setup repair is capped at TILE_CTS_SETUP_ITERATIONS, because after the tree it
# wandered between -20 and -37 ps for 40 minutes, and hold repair must still follow.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -max_iterations $::env(TILE_CTS_SETUP_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
