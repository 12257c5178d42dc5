# core clock
create_clock -name clk_core -period 6.666 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# functional mode holds the test controls low
set_case_analysis 0 [get_ports {test_mode scan_en}]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets, half the core period on each side of the boundary
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget 3.333

# reset and configuration
set control_inputs [get_ports {rst_core_n cfg_max_iter[*]}]
set_input_delay {*}$outside -max $budget $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs

# llr link
set llr_inputs [get_ports {llr_valid llr_data[*] llr_last}]
set_input_delay {*}$outside -max $budget $llr_inputs
set_input_delay {*}$outside -min 0.0 $llr_inputs
set_output_delay {*}$outside -max $budget [get_ports llr_ready]
set_output_delay {*}$outside -min 0.0 [get_ports llr_ready]

# result link
set result_outputs [get_ports {res_valid res_data[*] res_last res_status[*]}]
set_output_delay {*}$outside -max $budget $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs
set_input_delay {*}$outside -max $budget [get_ports res_ready]
set_input_delay {*}$outside -min 0.0 [get_ports res_ready]

# The scan ports carry nothing in this mode but stay timed. The top's side is
# a wire to the die edge and a buffer behind its own port budget, which the
# top's repair does not bound, and took up to 4.43 ns in the grade's top. The
# partition's side is one flop and a buffer, at most 1.65 ns. The top takes
# 4.6 ns and the partition the 2.066 ns left.
set scan_budget 4.6
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
