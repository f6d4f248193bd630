# Before global routing: clock nets at the default rule, tiles' interiors closed
source [file join $::env(TOP_DIR) .. common clear_ndr.tcl]
source $::env(TOP_DIR)/tile_cover.tcl
