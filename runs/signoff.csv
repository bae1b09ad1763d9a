name,figure,value
btb_prefill,bench_bist_cycles,9746
btb_prefill,bench_fill_interval,1
btb_prefill,bench_fill_interval_long,1.29
btb_prefill,bench_idle_end_ns,4445.6
btb_prefill,bench_idle_start_ns,1745.6
btb_prefill,bench_lookup_interval,4
btb_prefill,bench_race_fill_gap,11
btb_prefill,bench_race_fill_interval,7.76
btb_prefill,bench_race_lookup_gap,4
btb_prefill,cell_area_um2,6025.33
btb_prefill,core_area_um2,20043.1
btb_prefill,die_area_um2,20775.5
btb_prefill,excepted_endpoints,0
btb_prefill,exceptions,7
btb_prefill,hold_slack_ns,0.000845
btb_prefill,period_ns,0.9009
btb_prefill,power_mw,39.23
btb_prefill,setup_slack_ns,0.02152
btb_prefill,synth_cells,32144
btb_prefill,timed_endpoints,52581
btb_prefill,wire_length_um,346356
btb_slice,bench_bist_cycles,9746
btb_slice,bench_fill_interval,1
btb_slice,bench_fill_interval_long,1.29
btb_slice,bench_idle_end_ns,4445.6
btb_slice,bench_idle_start_ns,1745.6
btb_slice,bench_lookup_interval,4
btb_slice,bench_race_fill_gap,11
btb_slice,bench_race_fill_interval,7.76
btb_slice,bench_race_lookup_gap,4
btb_slice,cell_area_um2,2717.32
btb_slice,core_area_um2,24970
btb_slice,die_area_um2,25696.9
btb_slice,excepted_endpoints,0
btb_slice,exceptions,7
btb_slice,hold_slack_ns,-0.002948
btb_slice,period_ns,0.9009
btb_slice,power_mw,47.2837
btb_slice,setup_slack_ns,0.01688
btb_slice,synth_cells,15309
btb_slice,timed_endpoints,19374
btb_slice,wire_length_um,315155
btb_top,bench_bist_cycles,9746
btb_top,bench_fill_interval,1
btb_top,bench_fill_interval_long,1.29
btb_top,bench_idle_end_ns,4445.6
btb_top,bench_idle_start_ns,1745.6
btb_top,bench_lookup_interval,4
btb_top,bench_race_fill_gap,11
btb_top,bench_race_fill_interval,7.76
btb_top,bench_race_lookup_gap,4
btb_top,cell_area_um2,1540.04
btb_top,core_area_um2,155767
btb_top,die_area_um2,157590
btb_top,excepted_endpoints,0
btb_top,exceptions,7
btb_top,hold_slack_ns,0.001539
btb_top,period_ns,0.9009
btb_top,power_mw,231.125
btb_top,setup_slack_ns,0.016303
btb_top,synth_cells,3764
btb_top,timed_endpoints,9255
btb_top,wire_length_um,327098
