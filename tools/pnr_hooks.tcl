# CLOCK TREE
# The payload registers of a partition port sit behind a clock gate that
# the port's valid enables in the same cycle. Copies of that gate, each
# close to its registers, keep the gate's clock near the registers' own,
# so the enable path keeps the port budget.
lappend clock_tree_options -clone_clock_gates

# DETAILED ROUTE
# A level routed on with listed overflow gets ten minutes of detailed route,
# which is enough to show where its violations are.
if {$route_allow_congestion} {
  lappend detailed_route_options -droute_time_limit 600
}

# HOLD REPAIR
# Only the ends that miss get hold cells. By default the repair also pads
# ends that meet hold narrowly, which put 577 buffers on four failing
# prefill ends in shift mode and cost 25 ps of setup at the ports.
lappend hold_repair_options -hold_missed_only
