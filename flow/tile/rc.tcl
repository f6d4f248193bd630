# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Clocks route on M4 to M6 (MIN_CLK_ROUTING_LAYER), whose resistance is far below
# the platform's clock estimate. M5 stands for them.
set_wire_rc -clock -layer M5
