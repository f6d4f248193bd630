# ECO on the routed tile: port buffers on bare outputs, then an incremental route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental

# Bare output ports
# Chains whose scan_out had no port buffer before stitching end on a flop's QN that
# runs straight to the pin. Each gets a buffer beside the pin, as every other port has.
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

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]]} {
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
detailed_route -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
utl::info FLW 991 "ECO touched [llength $touched] nets"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
