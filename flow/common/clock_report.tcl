# Tile clock latency and skew

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Flop latency per corner
set misses 0
dict for {clock pins} [::clock_arrival::latencies] {
    set by_corner {}
    dict for {pin corners} $pins {
        dict for {corner seconds} $corners { dict lappend by_corner $corner [expr {$seconds * 1e12}] }
    }
    dict for {corner values} $by_corner {
        set sorted [lsort -real $values]
        set low [lindex $sorted 0]
        set high [lindex $sorted end]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set skew [expr {$high - $low}]
        puts [format "%s %-5s %5d sinks  latency %6.1f to %6.1f ps (mean %6.1f)  skew %5.1f ps" \
            $clock $corner [llength $values] $low $high $mean $skew]
        if {$high > 350.0 || $skew > 80.0} { incr misses }
    }
}
puts [expr {$misses ? "clock tree misses 350 ps latency or 80 ps skew" : "clock tree within 350 ps latency and 80 ps skew"}]
