# GRADE
# One text serves the 800 MHz part and its 900 MHz speed grade. SF_GRADE, 800 or 900, comes from the flow's
# environment or from a sign-off configuration's vars and sets the core period; the text stops without it.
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
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# MODE
# Functional mode: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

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
# Each port budget is a share of its clock's period, rounded up to 0.1 ps: 35.2% in and 40% out, 50% both ways on
# the back-invalidation port.
proc share {percent period} { return [expr {ceil($percent * $period * 0.1 - 1e-6) / 10.0}] }
set core_in [share 35.2 $period]
set core_out [share 40.0 $period]
set binv [share 50.0 $period]

# CLK: REQUEST PORTS
set_input_delay {*}$core -max $core_in [get_ports {req?_valid req?_flit*}]
set_input_delay {*}$core -min 0 [get_ports {req?_valid req?_flit*}]
set_output_delay {*}$core -max $core_out [get_ports req?_ready]
set_output_delay {*}$core -min 0 [get_ports req?_ready]

# CLK: RESPONSE PORTS
set_input_delay {*}$core -max $core_in [get_ports rsp?_ready]
set_input_delay {*}$core -min 0 [get_ports rsp?_ready]
set_output_delay {*}$core -max $core_out [get_ports {rsp?_valid rsp?_flit*}]
set_output_delay {*}$core -min 0 [get_ports {rsp?_valid rsp?_flit*}]

# CLK: BACK-INVALIDATION PORT
set_input_delay {*}$core -max $binv [get_ports binv_ready]
set_input_delay {*}$core -min 0 [get_ports binv_ready]
set_output_delay {*}$core -max $binv [get_ports {binv_valid binv_flit*}]
set_output_delay {*}$core -min 0 [get_ports {binv_valid binv_flit*}]

# CLK: RESET AND SCAN
set_input_delay {*}$core -max $core_in [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$core -max $core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

# RING_CLK: RING PORTS
set_input_delay {*}$ring -max 5000 [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# RING_CLK: SCAN CHAIN 5
# Chain 5 shifts on ring_clk, so its ports take the core ports' shares of that clock's period.
set_input_delay {*}$ring -max [share 35.2 10000] [get_ports {scan_in[5]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$ring -max [share 40.0 10000] [get_ports {scan_out[5]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[5]}]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every path between them is a level into a two-flop synchronizer or data held
# stable behind one, so each is bounded to one core period: it settles before the receiving side can see the
# synchronized level, two of its edges later. Hold has no meaning between the two clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
