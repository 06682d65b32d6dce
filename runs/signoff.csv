name,figure,value
ctp_part,bench_power_from_ns,44463
ctp_part,bench_power_to_ns,119853
ctp_part,bench_segment_cycles,2048
ctp_part,cell_area_um2,668565
ctp_part,core_area_um2,1.74836e+06
ctp_part,die_area_um2,1.80575e+06
ctp_part,excepted_endpoints,0
ctp_part,exceptions,6
ctp_part,hold_slack_ns,0.092059
ctp_part,period_ns,7.142
ctp_part,power_mw,59.0029
ctp_part,setup_slack_ns,0.799636
ctp_part,synth_cells,27691
ctp_part,timed_endpoints,46631
ctp_part,wire_length_um,1.51695e+06
ctp_top,bench_segment_cycles,2048
ctp_top,cell_area_um2,673899
ctp_top,core_area_um2,8.43021e+06
ctp_top,die_area_um2,8.59113e+06
ctp_top,excepted_endpoints,16924
ctp_top,exceptions,23
ctp_top,hold_slack_ns,0.129425
ctp_top,max_delays_ns,7.142
ctp_top,period_ns,7.142
ctp_top,power_mw,233.762
ctp_top,setup_slack_ns,0.103275
ctp_top,synth_cells,20136
ctp_top,timed_endpoints,58895
ctp_top,wire_length_um,3.6134e+06
ctp_top_eco,bench_segment_cycles,2048
ctp_top_eco,cell_area_um2,673899
ctp_top_eco,core_area_um2,8.43021e+06
ctp_top_eco,die_area_um2,8.59113e+06
ctp_top_eco,excepted_endpoints,16928
ctp_top_eco,exceptions,23
ctp_top_eco,hold_slack_ns,0.130049
ctp_top_eco,max_delays_ns,7.142
ctp_top_eco,period_ns,7.142
ctp_top_eco,power_mw,233.765
ctp_top_eco,setup_slack_ns,0.091247
ctp_top_eco,synth_cells,20127
ctp_top_eco,timed_endpoints,58900
ctp_top_eco,wire_length_um,3.61639e+06
ctp_top_eco14,bench_power_from_ns,44463
ctp_top_eco14,bench_power_to_ns,119853
ctp_top_eco14,bench_segment_cycles,2048
ctp_top_eco14,cell_area_um2,673899
ctp_top_eco14,core_area_um2,8.43021e+06
ctp_top_eco14,die_area_um2,8.59113e+06
ctp_top_eco14,excepted_endpoints,16928
ctp_top_eco14,exceptions,23
ctp_top_eco14,hold_slack_ns,0.130049
ctp_top_eco14,max_delays_ns,7.142
ctp_top_eco14,period_ns,7.142
ctp_top_eco14,power_mw,264.081
ctp_top_eco14,setup_slack_ns,0.091283
ctp_top_eco14,synth_cells,20144
ctp_top_eco14,timed_endpoints,58796
ctp_top_eco14,wire_length_um,3.61881e+06
