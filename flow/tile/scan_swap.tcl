# Scan flop swap

# SI stays open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
    utl::error FLW 910 "no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
        if {[[$inst getMaster] isSequential]} { lappend plain "[$inst getName] ($name)" }
        continue
    }
    set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_${vt}]
    if {$twin eq "NULL"} {
        utl::error FLW 911 "[$inst getName]: $name has no scan twin"
    }

    # Recreated under its name, since the twin has more pins
    set flop [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $flop]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
}

# Clock gates stay as they are
set plain [lsearch -all -inline -not -regexp $plain {\(ICG}]
if {[llength $plain]} {
    utl::error FLW 912 "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
utl::info FLW 913 "$swapped flops swapped to scan flops"
