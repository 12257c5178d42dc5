name,figure,value
bukoba_rx,bench_cycles_per_codeword,680
bukoba_rx,cell_area_um2,242964
bukoba_rx,core_area_um2,883671
bukoba_rx,die_area_um2,6.54665e+06
bukoba_rx,excepted_endpoints,636
bukoba_rx,exceptions,14
bukoba_rx,hold_slack_ns,0.07546
bukoba_rx,max_delays_ns,7.299
bukoba_rx,period_ns,7.299
bukoba_rx,power_mw,132.836
bukoba_rx,setup_slack_ns,0.848862
bukoba_rx,synth_cells,10614
bukoba_rx,timed_endpoints,9781
bukoba_rx,wire_length_um,1.07505e+06
bukoba_rx_150,bench_cycles_per_codeword,692
bukoba_rx_150,cell_area_um2,245982
bukoba_rx_150,core_area_um2,883671
bukoba_rx_150,die_area_um2,6.54665e+06
bukoba_rx_150,excepted_endpoints,636
bukoba_rx_150,exceptions,14
bukoba_rx_150,hold_slack_ns,0.09022
bukoba_rx_150,max_delays_ns,6.666
bukoba_rx_150,period_ns,6.666
bukoba_rx_150,power_mw,144.035
bukoba_rx_150,setup_slack_ns,0.127026
bukoba_rx_150,synth_cells,10620
bukoba_rx_150,timed_endpoints,9781
bukoba_rx_150,wire_length_um,1.09159e+06
bukoba_rx_eco,bench_cycles_per_codeword,680
bukoba_rx_eco,cell_area_um2,242964
bukoba_rx_eco,core_area_um2,883671
bukoba_rx_eco,die_area_um2,6.54665e+06
bukoba_rx_eco,excepted_endpoints,636
bukoba_rx_eco,exceptions,14
bukoba_rx_eco,hold_slack_ns,0.07546
bukoba_rx_eco,max_delays_ns,7.299
bukoba_rx_eco,period_ns,7.299
bukoba_rx_eco,power_mw,131.305
bukoba_rx_eco,setup_slack_ns,0.848862
bukoba_rx_eco,synth_cells,10614
bukoba_rx_eco,timed_endpoints,9781
bukoba_rx_eco,wire_length_um,1.07505e+06
ldpc_dec,bench_decode_interval_cycles,2748
ldpc_dec,cell_area_um2,521740
ldpc_dec,core_area_um2,1.32771e+06
ldpc_dec,die_area_um2,1.34755e+06
ldpc_dec,excepted_endpoints,0
ldpc_dec,exceptions,2
ldpc_dec,hold_slack_ns,0.052815
ldpc_dec,period_ns,7.299
ldpc_dec,power_mw,29.6693
ldpc_dec,setup_slack_ns,0.817288
ldpc_dec,synth_cells,20988
ldpc_dec,timed_endpoints,21922
ldpc_dec,wire_length_um,1.38243e+06
ldpc_dec_150,bench_decode_interval_cycles,2748
ldpc_dec_150,cell_area_um2,519454
ldpc_dec_150,core_area_um2,1.32771e+06
ldpc_dec_150,die_area_um2,1.34755e+06
ldpc_dec_150,excepted_endpoints,0
ldpc_dec_150,exceptions,2
ldpc_dec_150,hold_slack_ns,0.021685
ldpc_dec_150,period_ns,6.666
ldpc_dec_150,power_mw,32.1519
ldpc_dec_150,setup_slack_ns,0.458377
ldpc_dec_150,synth_cells,20901
ldpc_dec_150,timed_endpoints,21922
ldpc_dec_150,wire_length_um,1.39721e+06
ldpc_dec_eco,bench_decode_interval_cycles,2748
ldpc_dec_eco,cell_area_um2,521740
ldpc_dec_eco,core_area_um2,1.32771e+06
ldpc_dec_eco,die_area_um2,1.34755e+06
ldpc_dec_eco,excepted_endpoints,0
ldpc_dec_eco,exceptions,2
ldpc_dec_eco,hold_slack_ns,0.05317
ldpc_dec_eco,period_ns,7.299
ldpc_dec_eco,power_mw,29.2865
ldpc_dec_eco,setup_slack_ns,0.816424
ldpc_dec_eco,synth_cells,20910
ldpc_dec_eco,timed_endpoints,21922
ldpc_dec_eco,wire_length_um,1.38946e+06
