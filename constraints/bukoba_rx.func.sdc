# clocks
create_clock -name clk_core -period 7.299 [get_ports clk_core]
create_clock -name clk_fe -period 8.012 [get_ports clk_fe]
create_clock -name clk_apb -period 20.0 [get_ports clk_apb]
set_clock_uncertainty -setup 0.219 [get_clocks clk_core]
set_clock_uncertainty -setup 0.2404 [get_clocks clk_fe]
set_clock_uncertainty -setup 0.6 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fe clk_apb}]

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

# Scan ports. Each scan input and output is counted against the clock of its
# chain, as in shift mode: the partitions' chains 0 to 63 and the top's 67 to
# 69 on clk_core, 64 to 66 on clk_fe, and 70 and 71 on clk_apb. Counted
# against clk_core, an input into a clk_fe or clk_apb chain was timed as a
# crossing under the one-period bound, a path that cannot occur with scan_en
# held low, and its hold was left unchecked.
set test_budget 2.9
set_input_delay {*}$core -max $test_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]

# clk_fe chains
set fe_scan_in [get_ports {scan_in[64] scan_in[65] scan_in[66]}]
set fe_scan_out [get_ports {scan_out[64] scan_out[65] scan_out[66]}]
set_input_delay {*}$front_end -max $test_budget $fe_scan_in
set_input_delay {*}$front_end -min 0.0 $fe_scan_in
set_output_delay {*}$front_end -max $test_budget $fe_scan_out
set_output_delay {*}$front_end -min 0.0 $fe_scan_out

# clk_apb chains
set apb_scan_in [get_ports {scan_in[70] scan_in[71]}]
set apb_scan_out [get_ports {scan_out[70] scan_out[71]}]
set_input_delay {*}$bus -max $test_budget $apb_scan_in
set_input_delay {*}$bus -min 0.0 $apb_scan_in
set_output_delay {*}$bus -max $test_budget $apb_scan_out
set_output_delay {*}$bus -min 0.0 $apb_scan_out

# clk_core chains, the rest
set core_chains {}
for {set index 0} {$index < 72} {incr index} {
  if {$index ni {64 65 66 70 71}} {
    lappend core_chains $index
  }
}
set core_scan_in [get_ports [lmap index $core_chains { format {scan_in[%d]} $index }]]
set core_scan_out [get_ports [lmap index $core_chains { format {scan_out[%d]} $index }]]
set_input_delay {*}$core -max $test_budget $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $test_budget $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# The reset inputs are asynchronous and pass a two-flop synchronizer in their
# own domain, so they are bounded to one core period and have no hold check.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n rst_apb_n}]
# hold is not checked on the asynchronous reset inputs, see the bound above
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n rst_apb_n}]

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
