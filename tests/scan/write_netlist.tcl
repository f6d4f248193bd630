# Netlist of a placed or routed database, and the chain lengths stored by the stitch
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)

if {[info exists ::env(SCAN_PROPERTIES)]} {
    set property [odb::dbStringProperty_find [ord::get_db_block] cgra_scan_chains]
    set file [open $::env(SCAN_PROPERTIES) w]
    puts $file [expr {$property eq "NULL" ? "" : [$property getValue]}]
    close $file
}
exit
