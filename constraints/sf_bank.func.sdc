# GRADE
# One text serves the 800 MHz part and its 900 MHz speed grade. SF_GRADE, 800 or 900, comes from the flow's
# environment or from a sign-off configuration's vars and sets the core period and the port
# budgets below; the text stops without it.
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

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Scan shift is off in functional mode, so the scan multiplexers and the clock gates' test enables hold still.
set_case_analysis 0 [get_ports scan_en]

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
# Every bank port is a register at the foot and a register in the bank, so each crossing is one
# register-to-register wire. The delays outside come from flat timing of the routed top with all eight banks,
# the largest at SS plus 100 ps and the smallest at either corner less 25 ps, over both orientations. The
# maximum delays are set for each grade, and no 900 MHz budget leaves the bank more time inside than the
# 800 MHz one, so a bank built on them meets both. The minimum delays do not depend on the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set budgets {
  800 {rst_n 875 request 750 req_credit 550 response 1000 credit 675 binv 875 status 500 scan 850}
  900 {rst_n 750 request 650 req_credit 475 response 875 credit 575 binv 775 status 450 scan 750}
}
set budget [dict get $budgets $grade]

# Reset from stage 2 of the foot's reset pipeline, registered once on entry
set_input_delay {*}$outside -max [dict get $budget rst_n] [get_ports rst_n]
set_input_delay {*}$outside -min 30 [get_ports rst_n]

# Requests from the foot's per-bank crossbar register, credits back to its counter
set request_inputs [get_ports {req_valid req_data*}]
set_input_delay {*}$outside -max [dict get $budget request] $request_inputs
set_input_delay {*}$outside -min 25 $request_inputs
set_output_delay {*}$outside -max [dict get $budget req_credit] [get_ports req_credit]
set_output_delay {*}$outside -min 70 [get_ports req_credit]

# Responses into the foot's response buffer, credits from it
set response_outputs [get_ports {rsp_valid rsp_data*}]
set_output_delay {*}$outside -max [dict get $budget response] $response_outputs
set_output_delay {*}$outside -min 15 $response_outputs
set_input_delay {*}$outside -max [dict get $budget credit] [get_ports rsp_credit]
set_input_delay {*}$outside -min 30 [get_ports rsp_credit]

# Back-invalidations into the foot's binv registers, credits from the binv port handshake
set binv_outputs [get_ports {binv_valid binv_data*}]
set_output_delay {*}$outside -max [dict get $budget binv] $binv_outputs
set_output_delay {*}$outside -min 5 $binv_outputs
set_input_delay {*}$outside -max [dict get $budget credit] [get_ports binv_credit]
set_input_delay {*}$outside -min 30 [get_ports binv_credit]

# Status to the foot's all-done flag and event pulses to the ring nodes' counters, all registered there
set status_outputs [get_ports {clear_done events*}]
set_output_delay {*}$outside -max [dict get $budget status] $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Scan chains, timed like data so that no chain end is left unconstrained in this mode. The neighbour
# on a chain is the previous bank's last flop or the top's scan port.
set_input_delay {*}$outside -max [dict get $budget scan] [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max [dict get $budget scan] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
