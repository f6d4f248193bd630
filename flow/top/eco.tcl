# ECO on the routed top

# The first form of this stage only swapped Vt flavours, which moves no wire. On run
# top_grt_3's database it changed five cells and left the worst setup path at -36.4 ps,
# because the misses are clock-gate enables already on SL.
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
set touched {}

# SRAM clocks
# Every SRAM is clocked by clk in cgra_top's RTL, so one whose clock pin sits on a leaf
# of another port's tree moves to the nearest ungated register leaf of clk. Run
# signoff_top_2 found the context image's SRAM on a reg_clk leaf, since mended in
# cts_post.tcl.
proc root_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] > 0 ? [[lindex $ports 0] getName] : ""}]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return "" }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}
proc drives_registers {net} {
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "CLK" &&
            [regexp {^(DFF|SDF)} [[[$pin getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
    if {[drives_registers $net] && [root_port $net] eq "clk"} {
        lappend leaves [list $net [[$driver getInst] getLocation]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net ne "NULL" && [root_port $net] eq "clk"} continue
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf candidate location
        lassign $location bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} { utl::error FLW 930 "no register leaf of clk found" }
    $pin disconnect
    $pin connect $best
    if {$net ne "NULL"} { lappend touched $net }
    lappend touched $best
    utl::info FLW 931 [format "%s clk moved from %s to %s, %.1f um from its buffer" [$inst getName] \
        [expr {$net eq "NULL" ? "nothing" : [$net getName]}] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Sign-off's constraints and extraction
# Repair reads the SDC as sign-off does (test inputs held, not live as in the flow),
# after the tree, with sign-off's extraction of this database per corner.
set ::env(CGRA_FLOW) 0
set ::clock_tree_built 1
source $::env(TOP_SDC)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min

# Slew repair, 15% under the limit
# Run signoff_top_2 found 206 pins over 200 ps at SS, tile inputs at the ends of long
# broadcasts. The margin is smaller than the flow's SLEW_MARGIN of 35% because it
# applies to sign-off's extraction of the routed database, not to an estimate.
# It runs only if a pin misses its slew or capacitance limit on that extraction,
# which sign-off judges too; with none, an ECO of threshold swaps keeps every
# routed wire (below). Run signoff_top_7 read 171.9 ps at worst (limit 200 ps).
#
# Its buffers are BUFx6f and larger. In run top_eco_3 it put BUFx2 cells on spine nets
# of up to 133 um, which it judged on wire estimates (EST-0027); routed, their loads
# read up to 258.7 ps at SS in the final report, against 208.5 ps before the ECO.
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
utl::info FLW 937 "$slew_misses slew and $cap_misses capacitance misses on sign-off's extraction"
if {$slew_misses + $cap_misses > 0} {
    set small_buffers [get_lib_cells {*/BUFx2_* */BUFx3_* */BUFx4_* */BUFx4f_* */BUFx5_*}]
    set_dont_use $small_buffers
    repair_design -slew_margin 15 -cap_margin 10 -verbose
    unset_dont_use $small_buffers
    set_dont_use $::env(DONT_USE_CELLS)
}

# Setup repair
# The fifth pass's final report read -18 ps at SS from the input writer to the east
# feeders' SRAMs, a path of some 500 um that shares its first hold buffers with the
# west SRAMs' branch. Threshold swaps come first, as in the tile's ECO, since they
# keep every cell's footprint and pins; sizing and buffering follow only if swaps
# leave setup short of the 5 ps margin. On run top_grt_3's database swaps alone left
# -36.4 ps, because those misses were clock-gate enables already on SL.
repair_timing -setup -setup_margin 5 -sequence vt_swap -verbose
report_worst_slack -max
if {[sta::worst_slack -max] < 5} {
    repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
}

# Hold repair
# Run signoff_top_2 missed hold from in_data and on scan inputs. Pin swaps, clones and
# removed buffers are off, because they rewire nets of cells that keep their master,
# which the reroute below would miss. It runs only where hold is within 1 ps of a
# miss on sign-off's extraction, so that an ECO of threshold swaps alone keeps the
# routed wires. This stage's timing and sign-off's read the same extraction and
# differed by 0.19 ps on hold (run top_eco_4 ended at +8.21 ps here, and sign-off read
# +8.4 ps). At 2 ps, the sixth pass's +1.87 ps (record rebuild_2) would have cost three
# hold buffers and a route over the whole die.
if {[sta::worst_slack -min] < 1} {
    repair_timing -hold -hold_margin 8 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
}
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
utl::info FLW 932 "[llength $changed] cells added or resized"

# Swaps alone
# With no other change, flow/common/eco_swaps.py applies the swaps to the routed
# database outside any router, so every wire stays, as in the tile's ECO stage
# (run tile_eco_3). The whole-die route otherwise takes about 1 h 40 min (run top_eco_4).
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
utl::info FLW 933 "ECO touched [llength $touched] nets"

# Hand-over to the bounded route (eco_route.py), which routes only these nets on
# these guides and writes 6_1_fill.odb
set names [open $::env(RESULTS_DIR)/eco_nets.txt w]
foreach net $touched { puts $names [$net getName] }
close $names
write_guides $::env(RESULTS_DIR)/eco.guide
orfs_write_db $::env(RESULTS_DIR)/eco_placed.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
