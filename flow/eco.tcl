source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# PARASITICS
# The routed wires are extracted, and both corners read them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extraction_options
write_spef $build/eco_before.spef
foreach analysis_corner $corners {
  read_spef -corner $analysis_corner $build/eco_before.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON EXTRACTED WIRES
# Hold buffers placed before routing were sized on estimates; what routing
# changed is mended here, with setup at SS kept in view, and setup is
# repaired after, each to the level's ECO margins.
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
regsub {\.func\.sdc$} $::env(SDC) .shift.sdc shift_sdc
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1 \
  {*}$detailed_route_options
check_antennas

save_stage eco
