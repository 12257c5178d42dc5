name,figure,value
bukoba_rx,bench_cycles_per_codeword,680
bukoba_rx,cell_area_um2,241684
bukoba_rx,core_area_um2,883671
bukoba_rx,die_area_um2,6.54665e+06
bukoba_rx,excepted_endpoints,656
bukoba_rx,exceptions,14
bukoba_rx,hold_slack_ns,0.022874
bukoba_rx,max_delays_ns,7.299
bukoba_rx,period_ns,7.299
bukoba_rx,power_mw,134.607
bukoba_rx,setup_slack_ns,0.711792
bukoba_rx,synth_cells,10566
bukoba_rx,timed_endpoints,9777
bukoba_rx,wire_length_um,1.06017e+06
bukoba_rx_eco,bench_cycles_per_codeword,680
bukoba_rx_eco,cell_area_um2,241684
bukoba_rx_eco,core_area_um2,883671
bukoba_rx_eco,die_area_um2,6.54665e+06
bukoba_rx_eco,excepted_endpoints,656
bukoba_rx_eco,exceptions,14
bukoba_rx_eco,hold_slack_ns,0.022874
bukoba_rx_eco,max_delays_ns,7.299
bukoba_rx_eco,period_ns,7.299
bukoba_rx_eco,power_mw,133.451
bukoba_rx_eco,setup_slack_ns,0.711792
bukoba_rx_eco,synth_cells,10566
bukoba_rx_eco,timed_endpoints,9777
bukoba_rx_eco,wire_length_um,1.06017e+06
ldpc_dec,bench_decode_interval_cycles,2747
ldpc_dec,cell_area_um2,509249
ldpc_dec,core_area_um2,1.32771e+06
ldpc_dec,die_area_um2,1.34755e+06
ldpc_dec,excepted_endpoints,0
ldpc_dec,exceptions,2
ldpc_dec,hold_slack_ns,0.067087
ldpc_dec,period_ns,7.299
ldpc_dec,power_mw,30.1433
ldpc_dec,setup_slack_ns,0.772487
ldpc_dec,synth_cells,18999
ldpc_dec,timed_endpoints,21932
ldpc_dec,wire_length_um,1.34633e+06
ldpc_dec_eco,bench_decode_interval_cycles,2747
ldpc_dec_eco,cell_area_um2,509249
ldpc_dec_eco,core_area_um2,1.32771e+06
ldpc_dec_eco,die_area_um2,1.34755e+06
ldpc_dec_eco,excepted_endpoints,0
ldpc_dec_eco,exceptions,2
ldpc_dec_eco,hold_slack_ns,0.067123
ldpc_dec_eco,period_ns,7.299
ldpc_dec_eco,power_mw,29.8544
ldpc_dec_eco,setup_slack_ns,0.77162
ldpc_dec_eco,synth_cells,18924
ldpc_dec_eco,timed_endpoints,21932
ldpc_dec_eco,wire_length_um,1.35353e+06
