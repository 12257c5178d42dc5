name,figure,value
bukoba_rx,bench_cycles_per_codeword,680
bukoba_rx,cell_area_um2,244394
bukoba_rx,core_area_um2,883671
bukoba_rx,die_area_um2,6.54665e+06
bukoba_rx,excepted_endpoints,636
bukoba_rx,exceptions,14
bukoba_rx,hold_slack_ns,0.082877
bukoba_rx,max_delays_ns,7.299
bukoba_rx,period_ns,7.299
bukoba_rx,power_mw,134.635
bukoba_rx,setup_slack_ns,0.476065
bukoba_rx,synth_cells,10555
bukoba_rx,timed_endpoints,9777
bukoba_rx,wire_length_um,1.07317e+06
bukoba_rx_150,bench_cycles_per_codeword,692
bukoba_rx_150,cell_area_um2,245133
bukoba_rx_150,core_area_um2,883671
bukoba_rx_150,die_area_um2,6.54665e+06
bukoba_rx_150,excepted_endpoints,636
bukoba_rx_150,exceptions,14
bukoba_rx_150,hold_slack_ns,0.079437
bukoba_rx_150,max_delays_ns,6.666
bukoba_rx_150,period_ns,6.666
bukoba_rx_150,power_mw,145.633
bukoba_rx_150,setup_slack_ns,0.641328
bukoba_rx_150,synth_cells,10655
bukoba_rx_150,timed_endpoints,9777
bukoba_rx_150,wire_length_um,1.05406e+06
bukoba_rx_eco,bench_cycles_per_codeword,680
bukoba_rx_eco,cell_area_um2,244394
bukoba_rx_eco,core_area_um2,883671
bukoba_rx_eco,die_area_um2,6.54665e+06
bukoba_rx_eco,excepted_endpoints,636
bukoba_rx_eco,exceptions,14
bukoba_rx_eco,hold_slack_ns,0.082877
bukoba_rx_eco,max_delays_ns,7.299
bukoba_rx_eco,period_ns,7.299
bukoba_rx_eco,power_mw,133.474
bukoba_rx_eco,setup_slack_ns,0.476065
bukoba_rx_eco,synth_cells,10555
bukoba_rx_eco,timed_endpoints,9777
bukoba_rx_eco,wire_length_um,1.07317e+06
ldpc_dec,bench_decode_interval_cycles,2747
ldpc_dec,cell_area_um2,501500
ldpc_dec,core_area_um2,1.32771e+06
ldpc_dec,die_area_um2,1.34755e+06
ldpc_dec,excepted_endpoints,0
ldpc_dec,exceptions,2
ldpc_dec,hold_slack_ns,0.052145
ldpc_dec,period_ns,7.299
ldpc_dec,power_mw,30.118
ldpc_dec,setup_slack_ns,0.677084
ldpc_dec,synth_cells,18999
ldpc_dec,timed_endpoints,21932
ldpc_dec,wire_length_um,1.33296e+06
ldpc_dec_150,bench_decode_interval_cycles,2747
ldpc_dec_150,cell_area_um2,504207
ldpc_dec_150,core_area_um2,1.32771e+06
ldpc_dec_150,die_area_um2,1.34755e+06
ldpc_dec_150,excepted_endpoints,0
ldpc_dec_150,exceptions,2
ldpc_dec_150,hold_slack_ns,0.064723
ldpc_dec_150,period_ns,6.666
ldpc_dec_150,power_mw,32.5808
ldpc_dec_150,setup_slack_ns,0.617024
ldpc_dec_150,synth_cells,18950
ldpc_dec_150,timed_endpoints,21932
ldpc_dec_150,wire_length_um,1.34986e+06
ldpc_dec_eco,bench_decode_interval_cycles,2747
ldpc_dec_eco,cell_area_um2,501500
ldpc_dec_eco,core_area_um2,1.32771e+06
ldpc_dec_eco,die_area_um2,1.34755e+06
ldpc_dec_eco,excepted_endpoints,0
ldpc_dec_eco,exceptions,2
ldpc_dec_eco,hold_slack_ns,0.052813
ldpc_dec_eco,period_ns,7.299
ldpc_dec_eco,power_mw,29.8278
ldpc_dec_eco,setup_slack_ns,0.678003
ldpc_dec_eco,synth_cells,18924
ldpc_dec_eco,timed_endpoints,21932
ldpc_dec_eco,wire_length_um,1.3399e+06
