name,figure,value
btb_prefill,bench_bist_cycles,9767
btb_prefill,bench_fill_interval,1
btb_prefill,bench_fill_interval_long,1
btb_prefill,bench_fill_interval_short,1
btb_prefill,bench_idle_end_ns,4346.6
btb_prefill,bench_idle_start_ns,1646.6
btb_prefill,bench_load_end_ns,4466.3
btb_prefill,bench_load_start_ns,1420.7
btb_prefill,bench_lookup_interval,4
btb_prefill,bench_race_fill_gap,7
btb_prefill,bench_race_fill_interval,5.03
btb_prefill,bench_race_lookup_gap,4
btb_prefill,bench_stall_end_ns,7113.2
btb_prefill,bench_stall_start_ns,4413.2
btb_prefill,bench_sweep_late_fill_ready,259
btb_prefill,bench_sweep_late_redir_ready,261
btb_prefill,bench_sweep_quiet_fill_ready,259
btb_prefill,bench_sweep_quiet_redir_ready,261
btb_prefill,bench_sweep_random_fill_ready,259
btb_prefill,bench_sweep_random_redir_ready,261
btb_prefill,bench_sweep_steady_fill_ready,259
btb_prefill,bench_sweep_steady_redir_ready,261
btb_prefill,cell_area_um2,5986.33
btb_prefill,core_area_um2,20024.4
btb_prefill,die_area_um2,20737.8
btb_prefill,excepted_endpoints,0
btb_prefill,exceptions,7
btb_prefill,hold_slack_ns,0.002004
btb_prefill,period_ns,0.9009
btb_prefill,power_mw,38.4326
btb_prefill,setup_slack_ns,0.015442
btb_prefill,synth_cells,32122
btb_prefill,timed_endpoints,52611
btb_prefill,wire_length_um,394109
btb_slice,bench_bist_cycles,9767
btb_slice,bench_fill_interval,1
btb_slice,bench_fill_interval_long,1
btb_slice,bench_fill_interval_short,1
btb_slice,bench_idle_end_ns,4346.6
btb_slice,bench_idle_start_ns,1646.6
btb_slice,bench_load_end_ns,4466.3
btb_slice,bench_load_start_ns,1420.7
btb_slice,bench_lookup_interval,4
btb_slice,bench_race_fill_gap,7
btb_slice,bench_race_fill_interval,5.03
btb_slice,bench_race_lookup_gap,4
btb_slice,bench_stall_end_ns,7113.2
btb_slice,bench_stall_start_ns,4413.2
btb_slice,bench_sweep_late_fill_ready,259
btb_slice,bench_sweep_late_redir_ready,261
btb_slice,bench_sweep_quiet_fill_ready,259
btb_slice,bench_sweep_quiet_redir_ready,261
btb_slice,bench_sweep_random_fill_ready,259
btb_slice,bench_sweep_random_redir_ready,261
btb_slice,bench_sweep_steady_fill_ready,259
btb_slice,bench_sweep_steady_redir_ready,261
btb_slice,cell_area_um2,2521.44
btb_slice,core_area_um2,4319.03
btb_slice,die_area_um2,17692.1
btb_slice,excepted_endpoints,0
btb_slice,exceptions,7
btb_slice,hold_slack_ns,0.000639
btb_slice,period_ns,0.9009
btb_slice,power_mw,34.7175
btb_slice,setup_slack_ns,0.025647
btb_slice,synth_cells,14903
btb_slice,timed_endpoints,18644
btb_slice,wire_length_um,193590
btb_top,bench_bist_cycles,9767
btb_top,bench_fill_interval,1
btb_top,bench_fill_interval_long,1
btb_top,bench_fill_interval_short,1
btb_top,bench_idle_end_ns,4346.6
btb_top,bench_idle_start_ns,1646.6
btb_top,bench_load_end_ns,4466.3
btb_top,bench_load_start_ns,1420.7
btb_top,bench_lookup_interval,4
btb_top,bench_race_fill_gap,7
btb_top,bench_race_fill_interval,5.03
btb_top,bench_race_lookup_gap,4
btb_top,bench_stall_end_ns,7113.2
btb_top,bench_stall_start_ns,4413.2
btb_top,bench_sweep_late_fill_ready,259
btb_top,bench_sweep_late_redir_ready,261
btb_top,bench_sweep_quiet_fill_ready,259
btb_top,bench_sweep_quiet_redir_ready,261
btb_top,bench_sweep_random_fill_ready,259
btb_top,bench_sweep_random_redir_ready,261
btb_top,bench_sweep_steady_fill_ready,259
btb_top,bench_sweep_steady_redir_ready,261
btb_top,cell_area_um2,1238.19
btb_top,core_area_um2,109704
btb_top,die_area_um2,111179
btb_top,die_aspect,1.59122
btb_top,excepted_endpoints,0
btb_top,exceptions,7
btb_top,hold_slack_ns,0.00125
btb_top,period_ns,0.9009
btb_top,power_mw,179.238
btb_top,setup_slack_ns,0.006412
btb_top,synth_cells,3724
btb_top,timed_endpoints,9282
btb_top,wire_length_um,247441
