name,figure,value
llucmajor_trg,bench_ops_per_frame,27
llucmajor_trg,bench_trigger_cycles,16.82
llucmajor_trg,cell_area_um2,1.3293e+06
llucmajor_trg,core_area_um2,3.5009e+06
llucmajor_trg,die_area_um2,6.71846e+06
llucmajor_trg,excepted_endpoints,284
llucmajor_trg,exceptions,17
llucmajor_trg,hold_slack_ns,0.12143
llucmajor_trg,max_delays_ns,7.407
llucmajor_trg,multicycles,3
llucmajor_trg,period_ns,7.407
llucmajor_trg,power_mw,74.5402
llucmajor_trg,setup_slack_ns,0.382479
llucmajor_trg,synth_cells,71641
llucmajor_trg,timed_endpoints,61710
llucmajor_trg,wire_length_um,6.24897e+06
