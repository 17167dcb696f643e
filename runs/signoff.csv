name,figure,value
beas_rre,bench_round_cycles,17241
beas_rre,bench_slot_cycles,1078
beas_rre,cell_area_um2,507892
beas_rre,core_area_um2,6.07734e+06
beas_rre,die_area_um2,6.18342e+06
beas_rre,excepted_endpoints,1926
beas_rre,exceptions,8
beas_rre,hold_slack_ns,0.062761
beas_rre,max_delays_ns,116.026
beas_rre,period_ns,13.333
beas_rre,power_mw,113.796
beas_rre,setup_slack_ns,1.06302
beas_rre,synth_cells,37111
beas_rre,timed_endpoints,39521
beas_rre,wire_length_um,3.23971e+06
