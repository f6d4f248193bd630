# Tile timing tables at one corner

foreach name {VIEWS_ODB VIEWS_OUT VIEWS_CORNER PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "liberty_tables.tcl: $name is not set"
    }
}
set corner $::env(VIEWS_CORNER)
set stem $::env(VIEWS_OUT)/cgra_tile_$corner
if {![file exists $stem.spef]} {
    error "liberty_tables.tcl: $stem.spef is missing (liberty.tcl writes it)"
}

# One corner's cells, as for the model
set process [dict get {ss SS tt TT ff FF} $corner]
set libraries {}
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach vt {LVT RVT SLVT} {
        set found [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            error "liberty_tables.tcl: expected one $group $vt $process library, found [llength $found]"
        }
        lappend libraries [lindex $found 0]
    }
}
foreach library $libraries { read_liberty $library }
read_db $::env(VIEWS_ODB)
set_cmd_units -time ps -capacitance fF

# Constraints
# Ideal edges at time 0 on clk and every data pin, and no uncertainty. The setup
# slack at an input is then the period less its setup value, the hold slack the
# negative hold value, and an output's slacks give its latest and earliest
# clock-to-output. The derates are both levels' own, so the input checks carry the
# OCV inside as flat timing sees it. test_mode and scan_en are set as for the model.
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set late 1.05
set early 0.95
set_timing_derate -early $early -cell_delay
set_timing_derate -late $late -cell_delay
set_timing_derate -early $early -net_delay
set_timing_derate -late $late -net_delay
set_case_analysis 0 [get_ports test_mode]
set_false_path -from [get_ports scan_en]

set inputs {}
foreach port [all_inputs -no_clocks] { lappend inputs [get_full_name $port] }
set outputs {}
foreach port [all_outputs] { lappend outputs [get_full_name $port] }
set inputs [lsort $inputs]
set outputs [lsort $outputs]
set_input_delay 0 -clock clk [get_ports $inputs]
set_output_delay 0 -clock clk [get_ports $outputs]

# Grid
# The ranges reach past what the top's tree and wires give at the tile's pins.
set clock_slews {5 20 40 80 160}
set data_slews {5 15 30 60 120 240 480}
set loads {1 3 6 12 24 48 96}
if {[llength $data_slews] != [llength $loads]} {
    error "liberty_tables.tcl: the data slew and load axes must have the same length"
}

# Timed pins are found once by their paths, because a pin that reaches no check (no
# load, case analysis, false path) reads slack 0 rather than none.
proc timed {port side} {
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    return [expr {[llength [find_timing_paths $option $port -path_delay $side]] > 0}]
}

proc value {object property} {
    global untimed
    set side [lindex [split $property _] 1]
    if {[dict exists $untimed [get_full_name $object] $side]} { return none }
    set found [get_property $object $property]
    if {$found eq "INF" || $found eq "-INF" || abs($found) > 1e20} { return none }
    return [format %.4f $found]
}

read_spef $stem.spef
set untimed {}
foreach pin [concat $inputs $outputs] {
    foreach side {max min} {
        if {![timed [get_ports $pin] $side]} { dict set untimed $pin $side 1 }
    }
}

# Clock insertion delay
# Earliest and latest arrival at the registers, derates taken out
set registers [all_registers -clock_pins]
set tree [open $stem.clock.tsv w]
puts $tree "clock_slew\tmin_rise\tmax_rise\tmin_fall\tmax_fall"
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    set row [list $clock_slew]
    foreach rf {rise fall} offset [list 0 [expr {$period / 2.0}]] {
        set earliest ""
        set latest ""
        foreach pin $registers {
            set early_arrival [expr {([get_property $pin arrival_min_$rf] - $offset) / $early}]
            set late_arrival [expr {([get_property $pin arrival_max_$rf] - $offset) / $late}]
            if {$earliest eq "" || $early_arrival < $earliest} { set earliest $early_arrival }
            if {$latest eq "" || $late_arrival > $latest} { set latest $late_arrival }
        }
        lappend row [format %.4f $earliest] [format %.4f $latest]
    }
    puts $tree [join $row \t]
}
close $tree

# Tables
# Outputs are written without derates, because the top derates the model's arcs as a
# cell's (max by the late, min by the early factor), as the path inside is here.
set table [open $stem.tables.tsv w]
puts $table "direction\tpin\tclock_slew\tdata_slew_or_load\tsetup_rise\tsetup_fall\thold_rise\thold_fall\tmax_rise\tmax_fall\tmin_rise\tmin_fall\tmax_rise_slew\tmax_fall_slew\tmin_rise_slew\tmin_fall_slew"
foreach data_slew $data_slews load $loads {
    # SPEF read again, since OpenSTA mistimes a load set after the parasitics until then
    set_input_transition $data_slew [get_ports $inputs]
    set_load $load [get_ports $outputs]
    read_spef $stem.spef
    foreach clock_slew $clock_slews {
        set_input_transition $clock_slew [get_ports clk]
        foreach pin $inputs {
            set port [get_ports $pin]
            set row [list input $pin $clock_slew $data_slew]
            foreach rf {rise fall} {
                set slack [value $port slack_max_$rf]
                lappend row [expr {$slack eq "none" ? "none" : [format %.4f [expr {$period - $slack}]]}]
            }
            foreach rf {rise fall} {
                set slack [value $port slack_min_$rf]
                lappend row [expr {$slack eq "none" ? "none" : [format %.4f [expr {-$slack}]]}]
            }
            puts $table [join [concat $row {none none none none none none none none}] \t]
        }
        foreach pin $outputs {
            set port [get_ports $pin]
            set row [list output $pin $clock_slew $load none none none none]
            foreach rf {rise fall} {
                set slack [value $port slack_max_$rf]
                lappend row [expr {$slack eq "none" ? "none" : [format %.4f [expr {($period - $slack) / $late}]]}]
            }
            foreach rf {rise fall} {
                set slack [value $port slack_min_$rf]
                lappend row [expr {$slack eq "none" ? "none" : [format %.4f [expr {$slack / $early}]]}]
            }
            foreach side {max min} {
                foreach rf {rise fall} { lappend row [value $port slew_${side}_$rf] }
            }
            puts $table [join $row \t]
        }
        flush $table
        puts "clock slew $clock_slew, data slew $data_slew, load $load done"
    }
}
close $table

set source [open $stem.tables.source w]
puts $source "tables from $::env(VIEWS_ODB) with $stem.spef"
puts $source "clock slews $clock_slews ps, data slews $data_slews ps, loads $loads fF"
puts $source "derates early $early late $late on cells and nets, outputs written without them"
close $source
puts "cgra_tile $corner tables written: [llength $inputs] inputs, [llength $outputs] outputs, [llength $registers] registers"
