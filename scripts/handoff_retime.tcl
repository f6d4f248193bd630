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
set process [string toupper $corner]
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach vt {LVT RVT SLVT} {
        read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
    }
}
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
