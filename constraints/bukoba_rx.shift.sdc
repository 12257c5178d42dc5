# clocks, all at the scan shift rate
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fe -period 40.0 [get_ports clk_fe]
create_clock -name clk_apb -period 40.0 [get_ports clk_apb]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_fe clk_apb}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fe clk_apb}]

# shift mode holds both test controls high
set_case_analysis 1 [get_ports {test_mode scan_en}]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# front-end bus, clk_fe
set front_end [at_mean_arrival clk_fe]
set front_end_inputs [get_ports {fe_valid fe_start fe_data[*]}]
set_input_delay {*}$front_end -max 4.0 $front_end_inputs
set_input_delay {*}$front_end -min 0.0 $front_end_inputs

# mac stream, clk_core
set core [at_mean_arrival clk_core]
set mac_outputs [get_ports {mac_valid mac_data[*] mac_last mac_status[*]}]
set_output_delay {*}$core -max 2.9 $mac_outputs
set_output_delay {*}$core -min 0.0 $mac_outputs
set_input_delay {*}$core -max 2.9 [get_ports mac_ready]
set_input_delay {*}$core -min 0.0 [get_ports mac_ready]

# apb, clk_apb
set bus [at_mean_arrival clk_apb]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$bus -max 8.0 $apb_inputs
set_input_delay {*}$bus -min 0.0 $apb_inputs
set_output_delay {*}$bus -max 8.0 $apb_outputs
set_output_delay {*}$bus -min 0.0 $apb_outputs

# The scan ports are counted against the core clock. The top's own chains in
# clk_fe and clk_apb are reached through them too, so those paths keep the
# crossing bound of 7.299 ns below, and 4.0 ns leaves them the port buffer and
# the wire.
set test_budget 4.0
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max $test_budget $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# In shift mode test_mode bypasses the reset synchronizers and the tester
# drives each reset on its own domain's shift clock, so each reset is an
# input of that clock, with the test ports' budget and a hold check.
set_input_delay {*}$core -max $test_budget [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$front_end -max $test_budget [get_ports rst_fe_n]
set_input_delay {*}$front_end -min 0.0 [get_ports rst_fe_n]
set_input_delay {*}$bus -max $test_budget [get_ports rst_apb_n]
set_input_delay {*}$bus -min 0.0 [get_ports rst_apb_n]

# The LLR FIFO pointers, the configuration handshakes and the status transfers
# cross between the three asynchronous clocks through two-flop synchronizers.
# Each direction is bounded to one core period so that a Gray pointer or held
# word settles before the synchronized qualifier lets it be read.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
# llr fifo read pointer and status acknowledge, clk_core to clk_fe
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
# configuration into the core domain, clk_apb to clk_core
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# status and counters to the register file, clk_core to clk_apb
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# configuration into the front-end domain, clk_apb to clk_fe
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_fe]
# status and counters to the register file, clk_fe to clk_apb
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_apb]
# The synchronizers make hold between the asynchronous clocks meaningless, so
# it is not checked in either direction of any pair.
set_false_path -hold -from [get_clocks {clk_fe clk_apb}] -to [get_clocks clk_core]
# hold across the crossings into clk_fe, see above
set_false_path -hold -from [get_clocks {clk_core clk_apb}] -to [get_clocks clk_fe]
# hold across the crossings into clk_apb, see above
set_false_path -hold -from [get_clocks {clk_core clk_fe}] -to [get_clocks clk_apb]
