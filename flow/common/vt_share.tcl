# Threshold-voltage mix of a database

read_db $::env(CHECK_ODB)

set counts {L 0 R 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} continue
    dict incr counts $vt
    incr total
}
if {$total == 0} {
    utl::error FLW 940 "no standard cells in $::env(CHECK_ODB)"
}
dict for {vt count} $counts {
    puts [format "VT %-3s %7d cells %6.2f%%" $vt $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "SLVT share %.2f%% of %d cells (limit 28%%)" $share $total]
if {$share > 28.0} {
    utl::error FLW 941 [format "SLVT share %.2f%% is over 28%%" $share]
}
