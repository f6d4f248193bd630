# Hold buffers of a database by cause (openroad -exit scripts/hold_buffers.tcl, HOLD_ODB=...)
#
# A run of repair's hold buffers is followed forward to the pins that it feeds and
# back to the pin that drives it. It serves a chain hop if it feeds scan inputs alone,
# a port if it starts at an input port or its buffer or ends at an output port or its
# buffer, and is other logic otherwise.
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc is_hold {inst} {
    return [regexp {^hold\d+$} [$inst getName]]
}

proc is_port_buffer {inst} {
    return [regexp {^(input|output)\d+$} [$inst getName]]
}

# Loads of a net beyond hold buffers, as instance/pin names, and whether a port is among them
proc far_loads {net} {
    set loads {}
    set port 0
    if {[llength [$net getBTerms]]} { set port 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_hold $inst]} {
            lassign [far_loads [[$inst findITerm Y] getNet]] more more_port
            lappend loads {*}$more
            set port [expr {$port || $more_port}]
        } else {
            lappend loads [list $inst [[$iterm getMTerm] getName]]
            if {[is_port_buffer $inst]} { set port 1 }
        }
    }
    return [list $loads $port]
}

set counts [dict create hops 0 ports 0 other 0]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    # The run's first buffer and its driver
    set first $inst
    while {1} {
        set driver [[[$first findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![is_hold [$driver getInst]]} break
        set first [$driver getInst]
    }
    set input_net [[$first findITerm A] getNet]
    set from_port [expr {[llength [$input_net getBTerms]] > 0 || ($driver ne "NULL" && [is_port_buffer [$driver getInst]])}]
    lassign [far_loads [[$inst findITerm Y] getNet]] loads to_port
    set hop 1
    foreach load $loads {
        lassign $load cell pin
        if {!([string match SDF* [[$cell getMaster] getName]] && $pin eq "SI")} { set hop 0 }
    }
    if {[llength $loads] && $hop} {
        dict incr counts hops
    } elseif {$from_port || $to_port} {
        dict incr counts ports
    } else {
        dict incr counts other
    }
}
puts "hold buffers: $total in [llength [$block getInsts]] instances; chain hops [dict get $counts hops], ports [dict get $counts ports], other [dict get $counts other]"
