# PARTITIONS
set partition_lefs {}
set partition_libs {}

# OUTLINE
# The height spans both slices and the 12 um central channel between them,
# so it is taken from the slice's floorplan, unless the macro columns need
# more. The width follows from the cell area at the target utilization.
set utilization 0.62
set utilization_band 0.04
set core_margin 1.08
set slice_floorplan [file dirname $::env(BUILD_DIR)]/btb_slice/floorplan.def
set central_channel 11.88               ;# the top's, on its 2.16 um grid
set edge_rows 6.0                       ;# the top's port-buffer rows
set macro_halo 2.0
set macro_stack_gap 0.54                ;# two rows between stacked macros, so wires reach the lowest pin of the upper one
set row_min_width 14.0                ;# narrower row pieces beside a macro get no tap
set macro_channel 12.0                  ;# least channel between a tag column and its bitmaps

# MACROS
# The bitmap macros stand in two columns against the west and east edges,
# ways 0 and 1 in the east column and 2 and 3 in the west. The four tag
# macros stand back to back in the middle of the channel, each column of
# tags facing its own bitmaps. Every column is centred on the core's middle
# and its lower macro is flipped, so that all read data leaves near the
# middle, beside the compare logic.
set bitmap_master fakeram_256x128
set tag_master fakeram7_256x32
set macro_orientations {R0 MY MX R180}

# PINS
# Fill data enters on the east edge and crosses the east column on M6.
# Prefill writes and BIST face the slices on the west edge.
set pin_groups {
  {fill_* right 0.02 0.98}
  {ret_* bottom 0.25 0.75}
  {* left 0.02 0.98}
}

# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_horizontal M6
set pin_layer_vertical M3

# POWER
set supply_pin_layer M6
set straps {
  {M5 0.12 0.072 5.4 0.3}
  {M6 0.288 0.096 5.4 0.513}
}
set strap_connects {
  {M1 M2}
  {M2 M5}
  {M5 M6}
}
set macro_grids {
  {sram {fakeram_256x128 fakeram7_256x32} M4 M5}
}

# PLACEMENT
set place_density 0.62
set setup_margin 0
set max_fanout 24

# ROUTING
set route_adjustment 0.25

# SCAN
set scan_chains 15

# CLOCK TREE
set clock_max_skew 25
set hold_margin 10

# ROUTING STAGES
set route_allow_congestion 0
set route_iterations 64
