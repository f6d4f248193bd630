# cgra_top re-timed on the hand-off views (sta)

foreach name {RETIME_DIR RETIME_MODE RETIME_CORNER PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_retime.tcl: $name is not set"
    }
}
set corner [string tolower $::env(RETIME_CORNER)]
set mode $::env(RETIME_MODE)
if {$corner ni {ss tt ff} || $mode ni {func shift}} {
    error "handoff_retime.tcl: corner $corner or mode $mode unknown"
}
set top $::env(RETIME_DIR)/cgra_top
set tile $::env(RETIME_DIR)/cgra_tile
set views [list $tile/cgra_tile_$corner.lib $top/cgra_top.v $top/cgra_top_$corner.spef $top/cgra_top_${mode}_$corner.sdc]
foreach path $views {
    if {![file isfile $path]} { error "handoff_retime.tcl: $path is missing" }
}

# Cells of the corner, the SRAM's typical view and the tile model
#
# The kit's clock gates (ICG*) put the condition "(ENA) + (!ENA * SE)" on their
# CLK to GCLK timing arc. With scan_en held at 1 in shift, OpenSTA then passes no
# rising edge through a gate, and every register behind one has no clock: 3,983 of
# the top's 6,675 register clock pins at SS on the scan ECO's views, which left half
# the shift endpoints untimed. The arc is the gate's delay whenever it passes the
# clock, so the SEQ libraries are read from run-time copies (RETIME_LIBERTY, by
# default build/handoff_retime/liberty) without that condition on the timing arc;
# their power groups keep it. RETIME_STOCK_ICG=1 reads the kit's files unchanged,
# which the clock check below must then fail in shift (make handoff-retime-self-test).
proc icg_unconditioned {source folder} {
    set copy [file join $folder [regsub {\.gz$} [file tail $source] {}]]
    set in [open $source rb]
    if {[string match *.gz $source]} { zlib push gunzip $in }
    fconfigure $in -translation auto
    set text [read $in]
    close $in
    set cells [regexp -all -line {^\s*cell \(ICG} $text]
    set lines {}
    set dropped 0
    set previous ""
    foreach line [split $text \n] {
        if {[regexp {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $line]
            && [regexp {^\s*timing_type : combinational} $previous]} {
            incr dropped
            set previous $line
            continue
        }
        lappend lines $line
        set previous $line
    }
    if {$cells == 0 || $dropped != $cells} {
        error "handoff_retime.tcl: [file tail $source] has $cells clock-gate cells and $dropped conditioned clock arcs; expected one arc a cell"
    }
    file mkdir $folder
    set out [open $copy.part w]
    puts -nonewline $out [join $lines \n]
    close $out
    file rename -force $copy.part $copy
    return $copy
}
set liberty_copies [expr {[info exists ::env(RETIME_LIBERTY)] && $::env(RETIME_LIBERTY) ne "" ? $::env(RETIME_LIBERTY) : "build/handoff_retime/liberty"}]
set stock_icg [expr {[info exists ::env(RETIME_STOCK_ICG)] && $::env(RETIME_STOCK_ICG) eq "1"}]
set process [string toupper $corner]
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach vt {LVT RVT SLVT} {
        set library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
        if {$group eq "SEQ" && !$stock_icg} {
            set library [icg_unconditioned $library $liberty_copies]
        }
        read_liberty $library
    }
}
if {$stock_icg} { puts "retime: clock gates as the kit's Liberty conditions them (RETIME_STOCK_ICG=1)" }
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_liberty $tile/cgra_tile_$corner.lib

read_verilog $top/cgra_top.v
if {![link_design cgra_top]} {
    error "handoff_retime.tcl: cgra_top does not link on these views"
}

# Parasitics
# Every driver of a net must be annotated, since a net without parasitics would be
# timed as a bare pin. The clock tree's dummy loads (clkload*) drive no net.
read_spef $top/cgra_top_$corner.spef
sta::with_output_to_variable annotation_report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation_report]} {
    error "handoff_retime.tcl: no count of unannotated drivers in:\n$annotation_report"
}
set unannotated {}
set floating 0
foreach line [split $annotation_report \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Found* $pin]} continue
    set object [get_pins -quiet $pin]
    if {$object eq "" || [$object net] ne "NULL"} {
        lappend unannotated $pin
    } else {
        incr floating
    }
}
if {[llength $unannotated]} {
    error "handoff_retime.tcl: [llength $unannotated] drivers without parasitics from [file tail $top/cgra_top_$corner.spef], first [lrange $unannotated 0 2]"
}
puts "retime: every driven net annotated, $floating driver pins without a net"

# Sign-off's constraints and settings
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $top/cgra_top_${mode}_$corner.sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Clocks
# Every edge-triggered register, the tiles and SRAMs included, must see both edges
# of its clock at its clock pin; one without is left untimed, which no slack shows.
set clock_pins 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    incr clock_pins
    foreach property {arrival_max_rise arrival_max_fall} {
        set arrival [get_property $pin $property]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend unclocked [get_full_name $pin]
            break
        }
    }
}
if {$clock_pins == 0} {
    error "handoff_retime.tcl: no register clock pin found"
}
if {[llength $unclocked]} {
    error "handoff_retime.tcl: [llength $unclocked] of $clock_pins register clock pins see no rising or no falling clock edge in $mode at $process, first [lrange $unclocked 0 2]"
}
puts "retime: all $clock_pins register clock pins see both clock edges"

# Results
set endpoints [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]]
if {$endpoints == 0} {
    error "handoff_retime.tcl: no timed endpoint"
}
proc ps {value} { format %.1f [expr {$value * 1e12}] }
proc violations {side} {
    llength [find_timing_paths -path_delay $side -slack_max -1e-6 -group_path_count 1000000 -endpoint_path_count 1]
}
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
puts [format "retime %-5s %s  setup worst %8s ps, TNS %9s ps on %d endpoints  hold worst %8s ps, TNS %9s ps on %d endpoints  (%d endpoints timed for setup)" \
    $mode $process [ps $setup_wns] [ps $setup_tns] [violations max] [ps $hold_wns] [ps $hold_tns] [violations min] $endpoints]
