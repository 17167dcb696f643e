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
beas_rre_eco1,bench_round_cycles,17241
beas_rre_eco1,bench_slot_cycles,1078
beas_rre_eco1,cell_area_um2,552087
beas_rre_eco1,core_area_um2,6.07734e+06
beas_rre_eco1,die_area_um2,6.18342e+06
beas_rre_eco1,excepted_endpoints,1926
beas_rre_eco1,exceptions,8
beas_rre_eco1,hold_slack_ns,0.058635
beas_rre_eco1,max_delays_ns,116.026
beas_rre_eco1,period_ns,13.333
beas_rre_eco1,power_mw,117.985
beas_rre_eco1,setup_slack_ns,0.164755
beas_rre_eco1,synth_cells,40588
beas_rre_eco1,timed_endpoints,41477
beas_rre_eco1,wire_length_um,3.57394e+06
beas_rre_f83,bench_round_cycles,17241
beas_rre_f83,bench_slot_cycles,1078
beas_rre_f83,cell_area_um2,546330
beas_rre_f83,core_area_um2,6.07734e+06
beas_rre_f83,die_area_um2,6.18342e+06
beas_rre_f83,excepted_endpoints,1942
beas_rre_f83,exceptions,8
beas_rre_f83,hold_slack_ns,0.014307
beas_rre_f83,max_delays_ns,112.083
beas_rre_f83,period_ns,12.019
beas_rre_f83,power_mw,108.043
beas_rre_f83,setup_slack_ns,0.929099
beas_rre_f83,synth_cells,42109
beas_rre_f83,timed_endpoints,41493
beas_rre_f83,wire_length_um,3.33953e+06
beas_rre_revb,bench_round_cycles,17241
beas_rre_revb,bench_slot_cycles,1078
beas_rre_revb,cell_area_um2,539638
beas_rre_revb,core_area_um2,6.07734e+06
beas_rre_revb,die_area_um2,6.18342e+06
beas_rre_revb,excepted_endpoints,1942
beas_rre_revb,exceptions,8
beas_rre_revb,hold_slack_ns,0.013173
beas_rre_revb,max_delays_ns,116.026
beas_rre_revb,period_ns,13.333
beas_rre_revb,power_mw,100.797
beas_rre_revb,setup_slack_ns,0.608496
beas_rre_revb,synth_cells,41219
beas_rre_revb,timed_endpoints,41493
beas_rre_revb,wire_length_um,3.35799e+06
beas_rre_revc,bench_round_cycles,17241
beas_rre_revc,bench_slot_cycles,1078
beas_rre_revc,cell_area_um2,562063
beas_rre_revc,core_area_um2,6.07734e+06
beas_rre_revc,die_area_um2,6.18342e+06
beas_rre_revc,excepted_endpoints,1942
beas_rre_revc,exceptions,8
beas_rre_revc,hold_slack_ns,0.015091
beas_rre_revc,max_delays_ns,112.083
beas_rre_revc,period_ns,12.019
beas_rre_revc,power_mw,107.666
beas_rre_revc,setup_slack_ns,0.629837
beas_rre_revc,synth_cells,42109
beas_rre_revc,timed_endpoints,41493
beas_rre_revc,wire_length_um,3.4299e+06
beas_rre_revc1,bench_round_cycles,17241
beas_rre_revc1,bench_slot_cycles,1078
beas_rre_revc1,cell_area_um2,562063
beas_rre_revc1,core_area_um2,6.07734e+06
beas_rre_revc1,die_area_um2,6.18342e+06
beas_rre_revc1,excepted_endpoints,1948
beas_rre_revc1,exceptions,8
beas_rre_revc1,hold_slack_ns,0.014773
beas_rre_revc1,max_delays_ns,112.083
beas_rre_revc1,period_ns,12.019
beas_rre_revc1,power_mw,107.666
beas_rre_revc1,setup_slack_ns,0.629837
beas_rre_revc1,synth_cells,42114
beas_rre_revc1,timed_endpoints,41493
beas_rre_revc1,wire_length_um,3.43035e+06
beas_rre_revc_metal,bench_round_cycles,17241
beas_rre_revc_metal,bench_slot_cycles,1078
beas_rre_revc_metal,cell_area_um2,562063
beas_rre_revc_metal,core_area_um2,6.07734e+06
beas_rre_revc_metal,die_area_um2,6.18342e+06
beas_rre_revc_metal,excepted_endpoints,1942
beas_rre_revc_metal,exceptions,8
beas_rre_revc_metal,hold_slack_ns,0.016486
beas_rre_revc_metal,max_delays_ns,112.083
beas_rre_revc_metal,period_ns,12.019
beas_rre_revc_metal,power_mw,107.667
beas_rre_revc_metal,setup_slack_ns,0.629834
beas_rre_revc_metal,synth_cells,42109
beas_rre_revc_metal,timed_endpoints,41493
beas_rre_revc_metal,wire_length_um,3.43126e+06
