# GRADE
# One text serves the 800 MHz part and its 900 MHz speed grade. SF_GRADE, 800 or 900, comes from the flow's
# environment or from a sign-off configuration's vars and sets the core period, which bounds the crossings between the clocks; the text stops without it.
if {[info exists SF_GRADE]} {
  set grade $SF_GRADE
} elseif {[info exists ::env(SF_GRADE)]} {
  set grade $::env(SF_GRADE)
} else {
  error "SF_GRADE is not set: 800 or 900"
}
set periods {800 1250 900 1111}
if {![dict exists $periods $grade]} { error "SF_GRADE $grade: 800 or 900" }
set period [dict get $periods $grade]

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# MODE
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# The core reset is held inactive while the chains shift. Its only port-to-port path, rst_n to req<i>_ready, carries
# no traffic in this mode and could not fit 5 ns in and 5 ns out of the 10 ns period.
set_case_analysis 1 [get_ports rst_n]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they carry 10% wherever their views are loaded (flat timing).
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells]} {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# PORT REFERENCES
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# CLK: ALL PORTS BUT THE RING
set core_inputs [get_ports {rst_n req?_valid req?_flit* rsp?_ready binv_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_outputs [get_ports {req?_ready rsp?_valid rsp?_flit* binv_valid binv_flit* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RING_CLK: RING PORTS AND SCAN CHAIN 5
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data* scan_in[5]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[5]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# CLOCK CROSSINGS
# clk and ring_clk stay asynchronous in shift. A functional path between them is a level into a two-flop synchronizer
# or data held stable behind one, so it keeps the bound of the functional mode, one core period. Hold has no meaning
# between the two clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
