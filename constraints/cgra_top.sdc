# cgra_top constraints (ps, fF)

# Mode: SIGNOFF_MODE, else CGRA_MODE, else func
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(CGRA_MODE)] && $::env(CGRA_MODE) ne ""} {
    set mode $::env(CGRA_MODE)
}
if {$mode ni {func shift}} {
    error "cgra_top.sdc: unknown mode '$mode' (func or shift)"
}

# clk: core
set clk_period [dict get {func 1017.25 shift 10000.0} $mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# reg_clk: register port
# While shifting, the tester drives both clocks in phase at the same rate.
set reg_clk_period [dict get {func 4069.0 shift 10000.0} $mode]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Electrical limits
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# Test controls
# Held at 0 in functional operation and at 1 while shifting, in the flow too. The
# scan flops keep their SI checks with scan_en held, so the flow still repairs
# hold on the chains in func, and test_mode's bypass of the reset synchronizers,
# which fans out to every synchronous reset, is never timed at the core period.
set test_level [dict get {func 0 shift 1} $mode]
if {[info exists ::env(CGRA_FLOW)] && $::env(CGRA_FLOW) eq "1"} {
    # Flow only: scan_en and test_mode stay live nets so that repair buffers their
    # fan-out, scan_en to every scan flop and clock gate, test_mode across the die
    # to the eight tiles and the reset synchronizers (held as a constant, test_mode
    # reached the tiles unbuffered at a 1.8 ns slew). Both are static in each mode,
    # so their paths are false here; sign-off holds them by case analysis instead.
    set_false_path -from [get_ports {scan_en test_mode}]
} else {
    set_case_analysis $test_level [get_ports {scan_en test_mode}]
}

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Resets
# rst_n and reg_rst_n are asserted asynchronously and released through reset
# synchronizers, so only a bound of one period applies. rst_n also feeds the
# register port's synchronizer on reg_clk, and takes clk's period, the shorter.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $reg_clk_period -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between clk and reg_clk
# Asynchronous in func. The request and acknowledge pass two-stage synchronizers,
# and the held address, write data and read data are used only once the
# synchronized request or acknowledge has arrived, two or more destination edges
# after it was launched. Bounding every crossing to one destination period keeps
# the held words settled a full period before they are used. Hold has no meaning
# across unrelated clocks.
if {$mode eq "func"} {
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
    set_max_delay -ignore_clock_latency $reg_clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

    # Register reads through the group registers. register_read, cf_read and spine_read
    # in u_control load every clk cycle, and only read_data takes them, in READ_WAIT. The
    # held address is launched on reg_clk together with the request level. Let the
    # request synchronizer's first stage take the level at clk edge e (at the earliest
    # just after the launch). The second stage has it at e+1, access_valid rises, the
    # control enters READ_WAIT at e+2, and read_data takes at e+3 what the group registers
    # loaded at e+2. The address therefore has two clk periods from its launch to that
    # load, less the clock skew between the first stage and the group registers (at most
    # 160 ps at SS in the second pass's tree) and the first stage's setup window, and it
    # holds until the acknowledge has come back. The bound is one and a half periods;
    # the other held-word crossings keep the one-period bound above. Run top_grt_2 missed
    # the one-period bound by 7.8 ps here, and hold repair on the same D pins held back.
    set read_groups [get_cells {u_control.register_read* u_control.cf_read* u_control.spine_read*}]
    set_max_delay -ignore_clock_latency [expr {1.5 * $clk_period}] \
        -from [get_cells u_regport.access_addr*] -to $read_groups
} else {
    # In shift the tester drives both clocks in phase at 10 ns, so every path between
    # them is timed as within one clock, for setup and hold. Each chain passes from its
    # last clk flop to the register port's flops on reg_clk, whose tree reaches them
    # 200 ps or more ahead of clk's at the top's flops, so that hop holds by about that
    # much. The chain then leaves through a lockup latch on reg_clk, and that hop to
    # scan_out is timed too. Hold from reg_clk is not checked at the D pins of clk's
    # flops and the enables of its clock gates: scan_en, held at 1 here, drives every
    # scan flop's SE and every clock gate's SE, so each flop takes SI and each gate is
    # open, and neither pin is read in this mode. Those are the only reg_clk to clk
    # paths besides the chains' exits; without this exception they miss hold by up to
    # 208 ps at FF (u_regport.request to the first stage of its synchronizer).
    set clk_flops [all_registers -clock clk -cells]
    set clock_gates [get_cells -filter "ref_name =~ ICG*"]
    set_false_path -hold -from [get_clocks reg_clk] \
        -to [concat [get_pins -of_objects $clk_flops -filter "name == D"] \
                    [get_pins -of_objects $clock_gates -filter "name == ENA"]]
}

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# The clk inputs' minimum delay is 0 in the flow too. An extra 25 ps there once
# covered a gap between the flow's and sign-off's mean arrival, but it made the flow's
# hold on in_data 25 ps optimistic: run top_route_4 met 15 ps of margin in the flow
# and missed by 10.2 ps in sign-off.
set clk_in_min 0

# sample input
set stream_in [get_ports {in_valid in_data[*]}]
set_input_delay {*}$clk_outside -max 500 $stream_in
set_input_delay {*}$clk_outside -min $clk_in_min $stream_in
set_output_delay {*}$clk_outside -max 450 [get_ports in_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports in_ready]

# sample output
set_input_delay {*}$clk_outside -max 500 [get_ports out_ready]
set_input_delay {*}$clk_outside -min $clk_in_min [get_ports out_ready]
set stream_out [get_ports {out_valid out_data[*]}]
set_output_delay {*}$clk_outside -max 450 $stream_out
set_output_delay {*}$clk_outside -min 0 $stream_out

# register port
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clk_outside -max 1600 $register_in
set_input_delay {*}$reg_clk_outside -min 0 $register_in
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clk_outside -max 1600 $register_out
set_output_delay {*}$reg_clk_outside -min 0 $register_out

# scan
# The tester gets 40% of the shift period on each side. The rest carries the
# chain from the pin into u_tile0 and from the top's own segment out, on clk. In
# func the scan ports share the streams' budgets.
set test_in_delay [dict get {func 500 shift 4000.0} $mode]
set test_out_delay [dict get {func 450 shift 4000.0} $mode]
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$clk_outside -max $test_in_delay $test_in
set_input_delay {*}$clk_outside -min $clk_in_min $test_in
set test_out [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -max $test_out_delay $test_out
set_output_delay {*}$clk_outside -min 0 $test_out
