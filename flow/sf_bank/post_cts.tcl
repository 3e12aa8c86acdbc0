source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] .. reports.tcl]

read_db $::env(OUT_DIR)/tree.odb

# PROPAGATED CLOCKS
read_scenes_after_tree [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
foreach mode {shift func} {
    set_mode $mode
    check_constrained
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*DC*}

# REPAIR
# Limits first, since the copied clock gates share their enables and the scan enable reaches every flop.
# Then setup, which the slow corner sets, and hold, which the fast corner sets, in both modes. Hold keeps
# 8 ps in hand, a little over the ECO stage's 6 ps on sign-off's parasitics, which in turn are what flat timing
# at the top reads 4 to 6 ps worse. The SRAM inputs need about 50 ps of hold at every corner.
estimate_parasitics -placement
with_port_free scan_en {func 0 shift 1} { repair_design -slew_margin 10 }
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 8 -hold_missed_only
detailed_placement
check_placement -verbose

# RESULTS
estimate_parasitics -placement
stage_reports $::env(OUT_DIR)/cts
write_db $::env(OUT_DIR)/cts.odb
write_def $::env(OUT_DIR)/cts.def
