source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# PARASITICS
# The routed wires come extracted as sign-off extracts them, and both
# corners read them. The constraints are read after, so that the port delays
# count from the mean clock arrival on these wires, and the parasitics once
# more, for the loads that the constraints set.
proc read_extracted {} {
  global corners build
  foreach analysis_corner $corners {
    read_spef -corner $analysis_corner $build/route.spef
  }
}
proc read_mode {sdc} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
read_extracted
read_mode $::env(SDC)
read_extracted
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON EXTRACTED WIRES
# Hold buffers placed before routing were sized on estimates; what routing
# changed is mended here, with setup at SS kept in view, and setup is
# repaired after, each to the level's ECO margins. The extracted file is not
# read again after a repair, since it would undo the estimates of the nets
# that the repair changed.
global_route -start_incremental
if {[llength $partition_lefs]} {
  source $flow_dir/balance.tcl
  balance_partition_clocks $clock_balance_tolerance {}
}
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
regsub {\.func\.sdc$} $::env(SDC) .shift.sdc shift_sdc
read_mode $shift_sdc
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
read_mode $::env(SDC)
repair_setup $eco_setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1 \
  {*}$detailed_route_options
check_antennas

save_stage eco
