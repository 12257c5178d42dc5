name,figure,value
bukoba_rx,bench_cycles_per_codeword,680
bukoba_rx,cell_area_um2,246408
bukoba_rx,core_area_um2,883671
bukoba_rx,die_area_um2,6.54665e+06
bukoba_rx,excepted_endpoints,884
bukoba_rx,exceptions,22
bukoba_rx,hold_slack_ns,0.082819
bukoba_rx,max_delays_ns,7.299
bukoba_rx,period_ns,7.299
bukoba_rx,power_mw,159.912
bukoba_rx,setup_slack_ns,0.03084
bukoba_rx,synth_cells,10616
bukoba_rx,timed_endpoints,9923
bukoba_rx,wire_length_um,1.07294e+06
ldpc_dec,bench_decode_interval_cycles,2747
ldpc_dec,cell_area_um2,489567
ldpc_dec,core_area_um2,1.32771e+06
ldpc_dec,die_area_um2,1.34755e+06
ldpc_dec,excepted_endpoints,0
ldpc_dec,exceptions,2
ldpc_dec,hold_slack_ns,0.078614
ldpc_dec,period_ns,7.299
ldpc_dec,power_mw,36.0869
ldpc_dec,setup_slack_ns,0.868413
ldpc_dec,synth_cells,17269
ldpc_dec,timed_endpoints,22200
ldpc_dec,wire_length_um,1.2943e+06
