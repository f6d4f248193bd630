# Stand-in clock tree on a copy of the placed top, for flat timing

foreach name {VIEWS_ODB VIEWS_SDC VIEWS_TILE_LIB VIEWS_OUT PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "top_tree_standin.tcl: $name is not set"
    }
}

foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach vt {LVT RVT SLVT} {
        read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib*]
    }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(VIEWS_TILE_LIB)
read_db $::env(VIEWS_ODB)
read_sdc $::env(VIEWS_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count 4
clock_tree_synthesis -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_skew
write_db $::env(VIEWS_OUT)
