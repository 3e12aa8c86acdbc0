source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]

read_db $::env(OUT_DIR)/pdn.odb
read_checked_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl

# CELL CHOICE
# Repair may size and buffer, but adds no flop that lacks a scan twin.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*}

# GLOBAL PLACEMENT
# Timing-driven, at a target density a little above the starting utilization so the compare channel and
# the area by the ports are not packed to the full.
global_placement -timing_driven -density 0.68 -pad_left 1 -pad_right 1

write_db $::env(OUT_DIR)/global.odb
write_def $::env(OUT_DIR)/global.def
