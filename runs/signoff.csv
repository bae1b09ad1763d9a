name,figure,value
btb_slice,bench_bist_cycles,9746
btb_slice,bench_fill_interval,1
btb_slice,bench_fill_interval_long,1.29
btb_slice,bench_idle_end_ns,4448.3
btb_slice,bench_idle_start_ns,1748.3
btb_slice,bench_lookup_interval,4
btb_slice,bench_race_fill_gap,11
btb_slice,bench_race_fill_interval,7.76
btb_slice,bench_race_lookup_gap,4
btb_slice,cell_area_um2,4938.48
btb_slice,core_area_um2,24730.5
btb_slice,die_area_um2,25455
btb_slice,synth_cells,26719
btb_slice,wire_length_um,506703
