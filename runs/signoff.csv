name,figure,value
ganymede_pto,bench_ack_per_cycle,2
ganymede_pto,bench_arith_report_cycles,21
ganymede_pto,bench_crowd_ack_per_cycle,1.989
ganymede_pto,bench_crowd_last_report_cycles,25549
ganymede_pto,bench_crowd_latest_ticks,1
ganymede_pto,bench_crowd_reports,1878
ganymede_pto,bench_crowd_sweep_cycles,15646
ganymede_pto,bench_cycles,47988
ganymede_pto,bench_latency_due_cycles,10
ganymede_pto,bench_latency_tick_cycles,32
ganymede_pto,bench_wheel_cycles_per_tick,2.61
ganymede_pto,bench_wheel_out_of_order_reports,16
ganymede_pto,bench_window_end_ns,56964
ganymede_pto,bench_window_start_ns,36484
ganymede_pto,cell_area_um2,16481.8
ganymede_pto,core_area_um2,53840.6
ganymede_pto,die_area_um2,56471.1
ganymede_pto,excepted_endpoints,1152
ganymede_pto,exceptions,18
ganymede_pto,hold_slack_ns,0.003131
ganymede_pto,max_delays_ns,1.25
ganymede_pto,multicycles,3
ganymede_pto,period_ns,1.25
ganymede_pto,power_mw,87.4207
ganymede_pto,setup_slack_ns,0.013978
ganymede_pto,synth_cells,103651
ganymede_pto,timed_endpoints,84876
ganymede_pto,wire_length_um,1.09205e+06
ganymede_pto_trim,bench_ack_per_cycle,2
ganymede_pto_trim,bench_arith_report_cycles,21
ganymede_pto_trim,bench_crowd_ack_per_cycle,1.989
ganymede_pto_trim,bench_crowd_last_report_cycles,25549
ganymede_pto_trim,bench_crowd_latest_ticks,1
ganymede_pto_trim,bench_crowd_reports,1878
ganymede_pto_trim,bench_crowd_sweep_cycles,15646
ganymede_pto_trim,bench_cycles,47988
ganymede_pto_trim,bench_latency_due_cycles,10
ganymede_pto_trim,bench_latency_tick_cycles,32
ganymede_pto_trim,bench_wheel_cycles_per_tick,2.61
ganymede_pto_trim,bench_wheel_out_of_order_reports,16
ganymede_pto_trim,bench_window_end_ns,56964
ganymede_pto_trim,bench_window_start_ns,36484
ganymede_pto_trim,cell_area_um2,16641.4
ganymede_pto_trim,core_area_um2,47813.7
ganymede_pto_trim,die_area_um2,50514.7
ganymede_pto_trim,excepted_endpoints,1150
ganymede_pto_trim,exceptions,18
ganymede_pto_trim,hold_slack_ns,0.003324
ganymede_pto_trim,max_delays_ns,1.25
ganymede_pto_trim,multicycles,3
ganymede_pto_trim,period_ns,1.25
ganymede_pto_trim,power_mw,88.2111
ganymede_pto_trim,setup_slack_ns,0.002784
ganymede_pto_trim,synth_cells,103651
ganymede_pto_trim,timed_endpoints,84886
ganymede_pto_trim,wire_length_um,1.16501e+06
