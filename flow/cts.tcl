source [file join [file dirname [info script]] open.tcl]

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# CLOCK TREE
# The skew bound keeps the port registers of a partition together, since
# its budgets count from their mean clock arrival.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -max_skew $clock_max_skew {*}$clock_tree_options

# CONSTRAINTS AFTER THE TREE
# The port delays count from the registers' mean clock arrival, which the
# constraints can read only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[llength $partition_lefs]} {
  source $flow_dir/balance.tcl
  estimate_parasitics -placement
  balance_partition_clocks $clock_balance_tolerance {estimate_parasitics -placement}
}
detailed_placement

# REPAIR
# Setup is repaired here at SS, and hold in a session of its own at FF,
# since with both corners loaded a generated clock (aclk at the top) takes
# the slow corner's latency up to its gate at the fast corner too.
estimate_parasitics -placement
repair_design_all_modes
repair_setup $setup_margin
detailed_placement
check_placement -verbose

save_stage cts
report_clock_skew
report_clock_latency
source $flow_dir/report.tcl
