name,figure,value
dtp_quad,bench_events_per_cycle,4
dtp_quad,bench_sweep_cycles,1073
dtp_quad,cell_area_um2,157735
dtp_quad,core_area_um2,932747
dtp_quad,die_area_um2,974529
dtp_quad,excepted_endpoints,0
dtp_quad,exceptions,2
dtp_quad,hold_slack_ns,0.086168
dtp_quad,period_ns,8.695
dtp_quad,power_mw,20.0075
dtp_quad,setup_slack_ns,0.700258
dtp_quad,synth_cells,4461
dtp_quad,timed_endpoints,6380
dtp_quad,wire_length_um,456726
dtp_top,bench_events_per_cycle,4
dtp_top,bench_sweep_cycles,1073
dtp_top,cell_area_um2,545089
dtp_top,core_area_um2,5.85913e+06
dtp_top,die_area_um2,6.07041e+06
dtp_top,excepted_endpoints,414
dtp_top,exceptions,6
dtp_top,hold_slack_ns,0.075094
dtp_top,max_delays_ns,8
dtp_top,period_ns,8.695
dtp_top,power_mw,115.257
dtp_top,setup_slack_ns,0.259795
dtp_top,synth_cells,14552
dtp_top,timed_endpoints,24749
dtp_top,wire_length_um,2.16762e+06
dtp_top_1_4,bench_events_per_cycle,4
dtp_top_1_4,bench_sweep_cycles,1073
dtp_top_1_4,cell_area_um2,560731
dtp_top_1_4,core_area_um2,5.85913e+06
dtp_top_1_4,die_area_um2,6.07041e+06
dtp_top_1_4,excepted_endpoints,1886
dtp_top_1_4,exceptions,6
dtp_top_1_4,hold_slack_ns,0.072596
dtp_top_1_4,max_delays_ns,8
dtp_top_1_4,period_ns,8.695
dtp_top_1_4,power_mw,115.812
dtp_top_1_4,setup_slack_ns,0.227018
dtp_top_1_4,synth_cells,15344
dtp_top_1_4,timed_endpoints,24961
dtp_top_1_4,wire_length_um,2.2713e+06
dtp_top_counter_clear,bench_events_per_cycle,4
dtp_top_counter_clear,bench_sweep_cycles,1073
dtp_top_counter_clear,cell_area_um2,554058
dtp_top_counter_clear,core_area_um2,5.85913e+06
dtp_top_counter_clear,die_area_um2,6.07041e+06
dtp_top_counter_clear,excepted_endpoints,1886
dtp_top_counter_clear,exceptions,6
dtp_top_counter_clear,hold_slack_ns,0.075088
dtp_top_counter_clear,max_delays_ns,8
dtp_top_counter_clear,period_ns,8.695
dtp_top_counter_clear,power_mw,115.283
dtp_top_counter_clear,setup_slack_ns,0.249099
dtp_top_counter_clear,synth_cells,15256
dtp_top_counter_clear,timed_endpoints,24743
dtp_top_counter_clear,wire_length_um,2.21692e+06
