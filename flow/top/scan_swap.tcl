# Scan flop swap

# SI stays open until scan_stitch.tcl links the top's segments into the tiles' chains
# after global placement. The register port's flops on reg_clk are swapped too, and a
# property marks them for the ends of the segments. The reset synchronizers' flops
# stay out: they have an asynchronous reset and no scan twin, and test_mode bypasses
# them. We leave out every flop with an asynchronous reset rather than a list of
# names, because cgra_reset_sync is the only module with one, so every instance of
# it is caught wherever it sits.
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

# Clock port behind a clock pin
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set input $iterm; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

set swapped(clk) 0
set swapped(reg_clk) 0
set async {}
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {![[$inst getMaster] isSequential] || [string match ICG* $name]} continue
    if {[string match DFFASR* $name]} {
        lappend async [$inst getName]
        continue
    }
    if {![regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
        lappend plain "[$inst getName] ($name)"
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source ni {clk reg_clk}} {
        utl::error FLW 914 "[$inst getName]: clock traced to '$source', not a clock port"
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
    if {$source eq "reg_clk"} {
        odb::dbStringProperty_create $inst cgra_scan_clock reg_clk
    }
    incr swapped($source)
}

if {[llength $plain]} {
    utl::error FLW 912 "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
utl::info FLW 913 "$swapped(clk) flops on clk and $swapped(reg_clk) on reg_clk swapped to scan flops; [llength $async] with an asynchronous reset left out ([join [lsort $async] {, }])"
