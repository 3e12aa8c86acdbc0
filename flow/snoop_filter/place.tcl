source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] bus.tcl]

read_db $::env(RESULTS)/spares.odb
read_checked_sdc $::env(SDC_FUNC)

# WIRES
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# CELLS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}

# With the chains stitched, every endpoint is now timed.
check_constrained

# PLACEMENT AFTER STITCHING
# The chains add one short net per flop, so placement goes on from where it stood, still with the spine
# region, and is legalized inside it again. Then the region goes, and repair and legalization place freely.
global_placement -incremental -timing_driven -routability_driven -density 0.45 -pad_left 1 -pad_right 1 \
    -keep_resize_below_overflow 0
detailed_placement
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# buffer_ports leaves out scan_en, which is held by case analysis in both modes, so it gets its own.
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_input -net_name scan_en_input

# BANK BUSES
plan_bus_repeaters 120 BUFx6f_ASAP7_75t_R
repair_design
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
puts [format "before setup repair: worst slack %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKPOINT
write_db $::env(RESULTS)/placed.odb
write_def $::env(RESULTS)/placed.def
write_verilog $::env(RESULTS)/placed.v
