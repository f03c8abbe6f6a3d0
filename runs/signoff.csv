name,figure,value
llucmajor_trg,cell_area_um2,1.31509e+06
llucmajor_trg,core_area_um2,3.48666e+06
llucmajor_trg,die_area_um2,6.69774e+06
llucmajor_trg,hold_slack_ns,-0.01456
llucmajor_trg,period_ns,7.407
llucmajor_trg,setup_slack_ns,-0.190128
llucmajor_trg,wire_length_um,6.31835e+06
