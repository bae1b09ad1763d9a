source [file join [file dirname [info script]] open.tcl]

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# Clocks stay ideal until the tree is built, so slack here is read against
# the constraints' uncertainty alone.
global_placement -timing_driven -density $place_density

# Partial blockages steer global placement alone: legalization would take
# the taps under them for faults.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# SCAN CHAINS
source $flow_dir/stitch.tcl

# REPAIR
# The fanout bound gives scan_en and the wide enables a buffer tree.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design_all_modes
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage place
source $flow_dir/report.tcl
