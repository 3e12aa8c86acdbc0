# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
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
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128}]
if {[llength $sram_cells]} {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# PORT REFERENCES
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# CLK: REQUEST PORTS
set_input_delay {*}$core -max 440 [get_ports {req?_valid req?_flit*}]
set_input_delay {*}$core -min 0 [get_ports {req?_valid req?_flit*}]
set_output_delay {*}$core -max 500 [get_ports req?_ready]
set_output_delay {*}$core -min 0 [get_ports req?_ready]

# CLK: RESPONSE PORTS
set_input_delay {*}$core -max 440 [get_ports rsp?_ready]
set_input_delay {*}$core -min 0 [get_ports rsp?_ready]
set_output_delay {*}$core -max 500 [get_ports {rsp?_valid rsp?_flit*}]
set_output_delay {*}$core -min 0 [get_ports {rsp?_valid rsp?_flit*}]

# CLK: BACK-INVALIDATION PORT
set_input_delay {*}$core -max 625 [get_ports binv_ready]
set_input_delay {*}$core -min 0 [get_ports binv_ready]
set_output_delay {*}$core -max 625 [get_ports {binv_valid binv_flit*}]
set_output_delay {*}$core -min 0 [get_ports {binv_valid binv_flit*}]

# CLK: RESET AND SCAN
set_input_delay {*}$core -max 440 [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

# RING_CLK: RING PORTS
set_input_delay {*}$ring -max 5000 [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# RING_CLK: SCAN CHAIN 5
set_input_delay {*}$ring -max 440 [get_ports {scan_in[5]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$ring -max 500 [get_ports {scan_out[5]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[5]}]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every path between them is a level into a two-flop synchronizer or data held
# stable behind one, so each is bounded to one core period: it settles before the receiving side can see the
# synchronized level, two of its edges later. Hold has no meaning between the two clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1250
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1250
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
