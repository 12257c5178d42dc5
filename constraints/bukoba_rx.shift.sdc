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

# Scan ports. The tester shifts every chain on the clock pin of its own
# domain, so each scan input and output is timed against the clock of its
# chain: the partitions' chains 0 to 63 and the top's 67 to 69 on clk_core,
# 64 to 66 on clk_fe, and 70 and 71 on clk_apb. The 4.0 ns budget leaves the
# port buffer and the wire.
set test_budget 4.0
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

# In shift mode test_mode bypasses the reset synchronizers and the tester
# drives each reset on its own domain's shift clock, so each reset is an
# input of that clock, with the test ports' budget and a hold check.
set_input_delay {*}$core -max $test_budget [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$front_end -max $test_budget [get_ports rst_fe_n]
set_input_delay {*}$front_end -min 0.0 [get_ports rst_fe_n]
set_input_delay {*}$bus -max $test_budget [get_ports rst_apb_n]
set_input_delay {*}$bus -min 0.0 [get_ports rst_apb_n]

# The tester runs the three shift clocks at one period and phase, so paths
# between them are timed as single-cycle paths. Only the crossing receivers
# below lose their hold check.

# Crossing receivers: the first stage of every synchronizer, the words that
# the configuration and status handshakes hold, and the FIFO's read word. In
# shift mode each of these flops takes its scan input and never its data
# input, whose other-domain launch is timed against a tree of another clock.
# Their data inputs keep the setup check and lose only hold.
set crossing_receivers [get_pins {*_sync.stage1*/D u_cfg_sync.u_*_receive.data*/D u_stat_sync.u_*_receive.data*/D u_llr_fifo.rd_data*/D}]
set_false_path -hold -to $crossing_receivers
