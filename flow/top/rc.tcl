# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 get a resistance, since the platform leaves them without one, which
# stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clocks route on M4 to M7 (MIN_CLK_ROUTING_LAYER), whose resistance is far below
# the platform's clock estimate. M6 stands for them.
set_wire_rc -clock -layer M6
