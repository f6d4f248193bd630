# Netlist and estimated SPEF of a placed database

foreach name {VIEWS_ODB VIEWS_OUT VIEWS_NAME VIEWS_CORNER PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "placed_parasitics.tcl: $name is not set"
    }
}
set out $::env(VIEWS_OUT)
file mkdir $out

# Corner cells and macro views
set process [dict get {ss SS tt TT ff FF} $::env(VIEWS_CORNER)]
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach vt {LVT RVT SLVT} {
        read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
    }
}
foreach library [split [expr {[info exists ::env(VIEWS_LIBS)] ? $::env(VIEWS_LIBS) : ""}]] {
    if {$library ne ""} { read_liberty $library }
}
read_db $::env(VIEWS_ODB)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $out/$::env(VIEWS_NAME)_$::env(VIEWS_CORNER).spef
write_verilog $out/$::env(VIEWS_NAME).v
puts "$::env(VIEWS_NAME): netlist and placement estimate written from $::env(VIEWS_ODB)"
