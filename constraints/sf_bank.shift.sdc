# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Scan shift: every flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs carry 10% instead of 5%, and so does their setup check.
# An early derate on the hold check would shrink it, so that check keeps its library value.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# PORT BUDGETS
# In shift the data ports have half of the 10 ns period outside the bank, with the functional mode's minimum
# delays, since the clock tree is the same. The scan ports' delays come from flat timing like the functional
# budgets: bank 0's chains start at the top's scan inputs and bank 7's end at its scan outputs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset and data inputs from the foot
set data_inputs [get_ports {rst_n req_valid req_data* rsp_credit binv_credit}]
set_input_delay {*}$outside -max 5000 $data_inputs
set_input_delay {*}$outside -min 30 [get_ports rst_n]
set_input_delay {*}$outside -min 25 [get_ports {req_valid req_data*}]
set_input_delay {*}$outside -min 30 [get_ports {rsp_credit binv_credit}]

# Data outputs to the foot and the ring nodes, with the minimum delays of the functional mode
set_output_delay {*}$outside -max 5000 [get_ports {req_credit rsp_valid rsp_data* binv_valid binv_data* clear_done events*}]
set_output_delay {*}$outside -min 70 [get_ports req_credit]
set_output_delay {*}$outside -min 15 [get_ports {rsp_valid rsp_data*}]
set_output_delay {*}$outside -min 5 [get_ports {binv_valid binv_data*}]
set_output_delay {*}$outside -min 0 [get_ports {clear_done events*}]

# Scan chains
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 5250 [get_ports scan_in*]
set_input_delay {*}$outside -min -15 [get_ports scan_in*]
set_output_delay {*}$outside -max 5450 [get_ports scan_out*]
set_output_delay {*}$outside -min 55 [get_ports scan_out*]
