source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# GLOBAL ROUTE
# A level with listed overflow is routed on, so that the detailed router's
# markers show where; any other overflow stops the run.
if {$route_allow_congestion} {
  global_route -congestion_report_file $build/route_congestion.rpt -allow_congestion -verbose
} else {
  global_route -congestion_report_file $build/route_congestion.rpt -verbose
}

# REPAIR ON GLOBAL ROUTES
# Setup at SS; hold was repaired at FF before routing and is read again on
# the extracted parasitics.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_all_modes
repair_setup $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repair.rpt
report_worst_slack -max -digits 1

# ANTENNAS
check_antennas

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $route_iterations -verbose 1 \
  {*}$detailed_route_options
check_antennas

save_stage route
