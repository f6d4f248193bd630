# Detailed route of a scratch session (flow/common/eco_route.py, flow/top/trunk_route.py)
#
# The scratch design comes as DEF (SCRATCH_DEF) with every net that is not to be
# routed made special. The route runs here, in a Tcl session, because the detailed
# router of a design opened from Python kept to one thread (run top_eco_2: pin access
# 4 min 35 s of CPU in 4 min 35 s). With SCRATCH_GUIDES the nets follow those guides;
# without, they are routed globally first, alone.
file delete -force $::env(SCRATCH_DRC) $::env(SCRATCH_OUT)
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(SCRATCH_DEF)
# The flow's layers bound the detailed router too (set_routing_layers, since the
# router's own -top_routing_layer is refused as deprecated, DRT-0510): left to itself it took M8 and V8
# for three nets of run top_eco_3, above the top's M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(SCRATCH_GUIDES)] && $::env(SCRATCH_GUIDES) ne ""} {
    read_guides $::env(SCRATCH_GUIDES)
} else {
    global_route -verbose
}
# SCRATCH_END_ITER bounds the router's iterations (64 by default)
set end_iter [expr {[info exists ::env(SCRATCH_END_ITER)] ? $::env(SCRATCH_END_ITER) : 64}]
detailed_route -droute_end_iter $end_iter -verbose 1 -output_drc $::env(SCRATCH_DRC)
write_db $::env(SCRATCH_OUT)
