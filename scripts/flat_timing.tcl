# Tile-boundary slack of cgra_top, flat or on models (sta)

foreach name {FLAT_VIEW FLAT_CORNER FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_OUT FLAT_REFERENCE_OUT PLATFORM_DIR PROJECT_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat_timing.tcl: $name is not set"
    }
}
set view $::env(FLAT_VIEW)
if {$view eq "flat"} {
    set needed {FLAT_TILE_NETLIST FLAT_TILE_SPEF}
} elseif {$view eq "model"} {
    set needed {FLAT_TILE_LIB}
} else {
    error "flat_timing.tcl: FLAT_VIEW is $view, not flat or model"
}
foreach name $needed {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "flat_timing.tcl: $name is not set or missing"
    }
}
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# Cells of one corner
set process [dict get {ss SS tt TT ff FF} $::env(FLAT_CORNER)]
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach vt {LVT RVT SLVT} {
        read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
    }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Netlists
# Flat: the tile's netlist module sits inside the top. Model: the tile is a cell.
if {$view eq "flat"} {
    read_verilog $::env(FLAT_TILE_NETLIST)
} else {
    read_liberty $::env(FLAT_TILE_LIB)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design cgra_top

# Parasitics of each level
read_spef $::env(FLAT_TOP_SPEF)
if {$view eq "flat"} {
    foreach tile $tiles {
        read_spef -path $tile $::env(FLAT_TILE_SPEF)
    }
}
report_parasitic_annotation

# Clock reconvergence pessimism removal is off in both views. With it on, the
# pins' own slack beyond a tile output read 60 to 70 ps above the worst path
# through them, and timing 800 outputs as paths took hours flat. Both views lose
# the same credit, since a boundary path's common clock path lies in the top's tree.
set ::sta_crpr_enabled 0

# Constraints as sign-off reads them after the tree
set ::env(CGRA_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/cgra_top.sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { set_propagated_clock $clock }
}

# Array clock tree
# Flat, latency and skew are the whole array's. Early and late arrivals are
# written too, for the tiles' insertion delay.
proc extreme {vertex edge side clock} {
    set found {}
    dict for {key seconds} [::clock_arrival::edges $vertex $edge $side] {
        if {[lindex $key 0] eq $clock} { lappend found $seconds }
    }
    if {![llength $found]} { return none }
    return [format %.2f [expr {[tcl::mathfunc::$side {*}$found] * 1e12}]]
}

if {$view eq "flat"} {
    set clock_out [open $::env(FLAT_CLOCK_OUT) w]
    puts $clock_out "clock\tpin\tlatency\tearly\tlate"
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            set vertex [lindex [$pin vertices] 0]
            set edge [::clock_arrival::active_edge $vertex]
            set early [extreme $vertex $edge min $clock]
            set late [extreme $vertex $edge max $clock]
            dict for {corner seconds} $corners {
                puts $clock_out "$clock\t[get_full_name $pin]\t[format %.2f [expr {$seconds * 1e12}]]\t$early\t$late"
            }
        }
    }
    close $clock_out
}

# Clock references
# The top's port delays count from the register nearest the mean clock arrival,
# which the flat view takes over the tiles' registers too. Each view writes its
# reference, and the models each tile's clock pin, so the comparison can take the
# difference out and check each tile's insertion delay against its registers
# in the flat view.
proc arrivals {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
            lassign $key name corner edge
            if {$name eq $clock && $edge eq "rise"} { lappend found [format %.3f [expr {$seconds * 1e12}]] }
        }
    }
    if {[llength $found] != 2} {
        error "flat_timing.tcl: [get_full_name $pin] has [llength $found] rising arrivals of $clock"
    }
    lappend found [format %.3f [get_property $pin slew_max_rise]]
    return $found
}

set reference_out [open $::env(FLAT_REFERENCE_OUT) w]
puts $reference_out "kind\tclock\tpin\tearly\tlate\tslew"
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin $::clock_arrival::chosen($key)
    puts $reference_out "reference\t$clock\t[get_full_name $pin]\t[join [arrivals $pin $clock] \t]"
}
if {$view eq "model"} {
    foreach tile $tiles {
        puts $reference_out "clock_pin\tclk\t$tile/clk\t[join [arrivals [get_pins $tile/clk] clk] \t]"
    }
}
close $reference_out

# Boundary pins
# A pin's worst path is the worst over the pins beyond it, inside the tile for an
# input (on the models, the pin itself) and outside for an output. A sample in two
# tiles is timed as paths through the pin too, and must agree.
proc vertex_slack {pins side} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {$slack eq "INF" || abs($slack) > 1e20} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

proc path_slack {pin side {from {}}} {
    if {[llength $from]} {
        set ends [find_timing_paths -from $from -through $pin -path_delay $side]
    } else {
        set ends [find_timing_paths -through $pin -path_delay $side]
    }
    return [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
}

proc connected {net} {
    set pins {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} { lappend pins [$iterator next] }
    $iterator finish
    return $pins
}

# Source of a net through buffers and inverters: "port", a register, or ""
proc source_of {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach pin [connected $net] {
            if {[$pin is_top_level_port] && [get_property $pin direction] eq "input"} { return port }
            if {[$pin is_leaf] && [get_property $pin direction] eq "output"} { set driver $pin }
        }
        if {$driver eq ""} { return "" }
        set inputs {}
        foreach pin [get_pins -of_objects [$driver instance]] {
            if {[get_property $pin is_register_clock]} { return [$driver instance] }
            if {[get_property $pin direction] eq "input"} { lappend inputs $pin }
        }
        if {[llength $inputs] != 1} { return "" }
        set net [get_nets -quiet -of_objects [lindex $inputs 0]]
        if {$net eq "" || $net eq "NULL"} { return "" }
    }
    return ""
}

set out [open $::env(FLAT_OUT) w]
puts $out "tile\tpin\tdirection\tport\tpins\tsetup\thold"
set count 0
set mismatches 0
foreach tile $tiles {
    set sampled {}
    foreach pin [get_pins $tile/*] {
        set name [get_property $pin name]
        set direction [get_property $pin direction]
        # The model lists the supply pins as plain inputs, and the netlist has none
        if {$name in {clk VDD VSS} || $direction ni {input output}} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            puts $out "$tile\t$name\t$direction\t0\t0\tnone\tnone"
            incr count
            continue
        }
        set beyond {}
        foreach other [connected $net] {
            if {[$other is_top_level_port]} {
                if {$direction eq "output" && [get_property $other direction] eq "output"} { lappend beyond $other }
                continue
            }
            if {![$other is_leaf] || [get_property $other direction] ne "input"} continue
            set inside [expr {[string first "$tile/" [get_full_name $other]] == 0}]
            if {($direction eq "input") == $inside} { lappend beyond $other }
        }
        set source [source_of $net]
        set port [expr {$source eq "port"}]
        set slacks [list [vertex_slack $beyond max] [vertex_slack $beyond min]]
        puts $out "$tile\t$name\t$direction\t$port\t[llength $beyond]\t[join $slacks \t]"
        incr count

        # Sample: the first constrained pin of each direction in two tiles
        if {$tile in {u_tile0 u_tile5} && $direction ni $sampled && [lindex $slacks 0] ne "none"} {
            lappend sampled $direction
            set from [expr {$source eq "port" ? {} : $source}]
            set paths [list [path_slack $pin max $from] [path_slack $pin min $from]]
            foreach side {setup hold} by_pin $slacks by_path $paths {
                set agree [expr {$by_pin ne "none" && $by_path ne "none" && abs($by_pin - $by_path) < 0.5}]
                puts "sample $tile/$name $side pins $by_pin path $by_path [expr {$agree ? "agree" : "DIFFER"}]"
                if {!$agree && !($by_pin eq "none" && $by_path eq "none")} { incr mismatches }
            }
        }
    }
}
close $out
if {$mismatches} {
    error "flat_timing.tcl: $mismatches sampled slacks differ from the worst path through the pin"
}
puts "$view $::env(FLAT_CORNER): $count boundary pins written to $::env(FLAT_OUT)"
