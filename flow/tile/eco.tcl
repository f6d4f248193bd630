# ECO on the routed tile

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
# The flow's stages each set the don't-use list; loading a database does not. Without
# it, repair in run top_eco_2 buffered long spine nets with HB1xp67 delay cells (23 of
# them, up to 561 ps of slew at SS in the final report).
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Masters before the ECO
set routed_masters {}
foreach inst [$block getInsts] { dict set routed_masters [$inst getName] [[$inst getMaster] getName] }

remove_fillers
global_route -start_incremental

# Bare output ports
# A chain whose scan_out had no port buffer before stitching ends on a flop's QN
# wired straight to the pin. It gets the buffer that every other port has.
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set touched {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [[$driver getInst] getMaster]
    if {[string match BUF* [$cell getName]]} continue

    set stem [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $master "eco_port_buffer_$stem"]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $margin)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set port_net [odb::dbNet_create $block "eco_port_$stem"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lappend touched $net
    utl::info FLW 990 "[$bterm getName]: port buffer [$buffer getName] after [[$driver getInst] getName]"
}
global_connect

# Setup repair on the final extraction
# The flow's final report read -7.06 ps at SS in one tile run (spine_q[3] to
# west_out[20]) and +2.97 ps in another, and sign-off lands within a few ps of it,
# so repair works on that SPEF with a 5 ps margin. The SPEF is read because
# extracting again here left wires that the router could not read (923,725
# violations, then a crash on the clock net).
read_spef $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -max
report_worst_slack -min

# Threshold swaps first: they keep every cell's footprint and pins. Sizing and
# buffering follow only if swaps alone leave setup short of the margin. In run
# tile_eco_3 a cell sized up beside spine_q[76]'s flop left its SI pin without
# access point (DRT-1231) in both routes over the whole tile. The swaps run inside
# the incremental global route, which takes the wires of their nets (224 nets for
# 76 swaps in that run; outside it, the global router's callback crashed on the
# first swap), so those nets are routed again below. Pin swaps, clones and removed
# buffers rewire nets of cells that keep their master, which the reroute would miss,
# so they stay off.
repair_timing -setup -setup_margin 5 -sequence vt_swap -verbose
report_worst_slack -max
if {[sta::worst_slack -max] < 5} {
    repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
}
report_worst_slack -max
report_worst_slack -min

# Slew repair, 10% under the limit
# Sign-off of the rebuilt tile read 202.6 to 202.8 ps on six pins (limit 200 ps)
# where the flow's own check found none over.
# It works on placement estimates: on the tile with port buffers at stitching (run
# tile_route_3) it stopped on the first net with RSZ-0074, since net3818's global
# route, loaded for the incremental route, reached 2 of its 11 pins.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -verbose
report_worst_slack -max
report_worst_slack -min

# New and resized cells
# A swap between threshold flavours keeps the cell's footprint, pins and blockages
# (the kit's three cell LEFs differ only in the implant layers' names), so it keeps
# its place and is not legalized again; its nets go to the route only if the
# incremental global route took their wires (below). In run tile_eco_3's first
# repair, 69 of 76 resized cells were such swaps.
set changed {}
set swapped 0
set swaps [open $::env(RESULTS_DIR)/eco_swaps.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $routed_masters $name] && [dict get $routed_masters $name] eq $master} continue
    if {[dict exists $routed_masters $name] &&
        [regsub {_ASAP7_75t_(L|R|SL)$} [dict get $routed_masters $name] {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]} {
        incr swapped
        puts $swaps "$name [dict get $routed_masters $name] $master"
        continue
    }
    lappend changed $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} { lappend touched $net }
    }
}
close $swaps
utl::info FLW 934 "$swapped cells swapped to another threshold flavour in place"
utl::info FLW 992 "[llength $changed] cells added or resized"

# Swaps alone
# With no other change, flow/common/eco_swaps.py applies the swaps to the routed
# database outside any router, so every wire stays. Inside the incremental global
# route below the swaps cost 224 nets their wires (run tile_eco_3), and their route
# stopped twice on a pin without access point (DRT-1231 on spine_q[76]'s SI).
file delete -force $::env(RESULTS_DIR)/eco_swaps_only
if {[llength $changed] == 0 && [llength $touched] == 0} {
    close [open $::env(RESULTS_DIR)/eco_swaps_only w]
    utl::info FLW 936 "only threshold swaps: the routed wires stand (eco_swaps.py)"
}

# Legalize changed cells only
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# Nets that the incremental global route left without wires (it takes them from every
# cell whose master changed inside it) are routed too
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2 || $net in $touched} continue
    lappend touched $net
    incr unwired
}
utl::info FLW 935 "$unwired more nets without wires join the route"

# Fill before the route, so the route sees the final placement
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
utl::info FLW 991 "ECO touched [llength $touched] nets"

# Hand-over to the bounded route (flow/common/eco_route.py), which routes only these
# nets on these guides and writes 6_1_fill.odb. The whole-tile incremental route
# that stood here stopped on DRT-1231 in run tile_route_3: no access point on
# spine_q[76]'s SI, a net that the ECO had not touched.
set names [open $::env(RESULTS_DIR)/eco_nets.txt w]
foreach net $touched { puts $names [$net getName] }
close $names
write_guides $::env(RESULTS_DIR)/eco.guide
orfs_write_db $::env(RESULTS_DIR)/eco_placed.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
