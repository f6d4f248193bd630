# Synthesis mapped on LVT alone

# SLVT and RVT are kept out of mapping, so SLVT comes only from timing repair on
# failing paths. ABC picks the fastest flavour for each gate, and with all three it
# put 29% of the placed cells on SLVT (limit 28%). Without SLVT it left 41% on the
# slow RVT. RVT stays loaded for the RTL's clock gates.
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) *_ASAP7_75t_SL *_ASAP7_75t_R"
source $::env(SCRIPTS_DIR)/synth.tcl
