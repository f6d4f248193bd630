# Tile clock latency and skew

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# A routed tile is judged on sign-off's own extraction, one SPEF for each of the
# flow's corners, so a missing file stops the check.
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"}]
if {$routed} {
    set spef_dir $::env(CLOCK_SPEF_DIR)
    foreach {corner file} {slow SS.spef fast FF.spef} {
        if {![file readable $spef_dir/$file]} {
            puts "clock_report: $spef_dir/$file is missing"
            exit 1
        }
        read_spef -corner $corner $spef_dir/$file
    }
    set parasitics "sign-off's extraction in $spef_dir"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "parasitics: $parasitics"

# Flop latency per corner
set latency_limit 350.0
set skew_limit 80.0
set misses 0
set corners_seen 0
dict for {clock pins} [::clock_arrival::latencies] {
    set by_corner {}
    dict for {pin corners} $pins {
        dict for {corner seconds} $corners { dict lappend by_corner $corner [expr {$seconds * 1e12}] }
    }
    dict for {corner values} $by_corner {
        incr corners_seen
        set sorted [lsort -real $values]
        set low [lindex $sorted 0]
        set high [lindex $sorted end]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set skew [expr {$high - $low}]
        set verdict ok
        if {$high > $latency_limit || $skew > $skew_limit} {
            set verdict MISS
            incr misses
        }
        puts [format "%s %-5s %5d sinks  latency %6.1f to %6.1f ps (mean %6.1f)  skew %5.1f ps  %s" \
            $clock $corner [llength $values] $low $high $mean $skew $verdict]
    }
}

# An empty report is no pass
if {$corners_seen == 0} {
    puts "clock_report: no register clock pin with a latency"
    exit 1
}
if {$misses} {
    puts "clock tree FAILS: $misses clock and corner pairs over $latency_limit ps latency or $skew_limit ps skew"
    exit 1
}
puts "clock tree within $latency_limit ps latency and $skew_limit ps skew"
