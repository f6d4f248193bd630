# Tile timing report by mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)

set ::env(CGRA_MODE) [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"}]
set ::clock_tree_built [expr {[info exists ::env(TREE)] && $::env(TREE) eq "1"}]
read_sdc $::env(TILE_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
if {$routed} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

puts "mode $::env(CGRA_MODE), tree $::clock_tree_built"
foreach corner $::env(CORNERS) {
    set slacks {}
    foreach side {max min} {
        set path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
        lappend slacks [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
    }
    puts [format "corner %-5s setup WNS %8s  hold WNS %8s" $corner {*}$slacks]
}
report_tns -digits 1
report_wns -digits 1

# Worst setup paths
set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
    set levels 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr levels }
    }
    puts [format "%8.1f  %3d levels  %s -> %s" [get_property $path slack] $levels \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst hold paths
foreach path [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "hold %8.1f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay min -format full_clock_expanded -digits 1
