source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]

read_db $::env(OUT_DIR)/spares.odb
read_checked_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*}

# With the chains stitched, every endpoint is now timed.
check_constrained

# PORT BUFFERS
# Each port gets a buffer of its own, so the top sees one small pin load and one known driver, and later
# repairs keep it. scan_en is held by case analysis, which buffer_ports passes over, so it gets its buffer
# by hand.
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net scan_en -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# PLACEMENT AFTER STITCHING
# The chains add one short net per flop and the port buffers are new, so placement goes on from where it
# stood.
global_placement -incremental -timing_driven -density 0.68 -pad_left 1 -pad_right 1

# REPAIR
# Slew, capacitance and fan-out first (scan_en reaches every flop), then setup on the estimated wires.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# RESULTS
write_db $::env(OUT_DIR)/placed.odb
write_def $::env(OUT_DIR)/placed.def
write_verilog $::env(OUT_DIR)/placed.v
