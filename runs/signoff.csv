name,figure,value
bukoba_rx,bench_cycles_per_codeword,680
bukoba_rx,cell_area_um2,244387
bukoba_rx,core_area_um2,883671
bukoba_rx,die_area_um2,6.54665e+06
bukoba_rx,excepted_endpoints,656
bukoba_rx,exceptions,14
bukoba_rx,hold_slack_ns,0.017275
bukoba_rx,max_delays_ns,7.299
bukoba_rx,period_ns,7.299
bukoba_rx,power_mw,136.358
bukoba_rx,setup_slack_ns,0.494673
bukoba_rx,synth_cells,10586
bukoba_rx,timed_endpoints,9777
bukoba_rx,wire_length_um,1.08418e+06
bukoba_rx_eco,bench_cycles_per_codeword,680
bukoba_rx_eco,cell_area_um2,244387
bukoba_rx_eco,core_area_um2,883671
bukoba_rx_eco,die_area_um2,6.54665e+06
bukoba_rx_eco,excepted_endpoints,656
bukoba_rx_eco,exceptions,14
bukoba_rx_eco,hold_slack_ns,0.017275
bukoba_rx_eco,max_delays_ns,7.299
bukoba_rx_eco,period_ns,7.299
bukoba_rx_eco,power_mw,135.261
bukoba_rx_eco,setup_slack_ns,0.494673
bukoba_rx_eco,synth_cells,10586
bukoba_rx_eco,timed_endpoints,9777
bukoba_rx_eco,wire_length_um,1.08418e+06
ldpc_dec,bench_decode_interval_cycles,2747
ldpc_dec,cell_area_um2,524367
ldpc_dec,core_area_um2,1.32771e+06
ldpc_dec,die_area_um2,1.34755e+06
ldpc_dec,excepted_endpoints,0
ldpc_dec,exceptions,2
ldpc_dec,hold_slack_ns,0.059124
ldpc_dec,period_ns,7.299
ldpc_dec,power_mw,30.5322
ldpc_dec,setup_slack_ns,0.618316
ldpc_dec,synth_cells,20398
ldpc_dec,timed_endpoints,21928
ldpc_dec,wire_length_um,1.36409e+06
ldpc_dec_eco,bench_decode_interval_cycles,2747
ldpc_dec_eco,cell_area_um2,524367
ldpc_dec_eco,core_area_um2,1.32771e+06
ldpc_dec_eco,die_area_um2,1.34755e+06
ldpc_dec_eco,excepted_endpoints,0
ldpc_dec_eco,exceptions,2
ldpc_dec_eco,hold_slack_ns,0.059154
ldpc_dec_eco,period_ns,7.299
ldpc_dec_eco,power_mw,30.258
ldpc_dec_eco,setup_slack_ns,0.611272
ldpc_dec_eco,synth_cells,20319
ldpc_dec_eco,timed_endpoints,21928
ldpc_dec_eco,wire_length_um,1.38288e+06
