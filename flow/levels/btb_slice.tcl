# PARTITIONS
set partition_lefs {}
set partition_libs {}

# OUTLINE
# The width holds the facing pairs of macro columns, one column for every
# two ways. The height follows from the cell area at the target utilization.
set utilization 0.62
set utilization_band 0.04
set core_margin 1.08
set macro_channel 22.0
set macro_halo 2.0
set macro_stack_gap 0.54                ;# two rows between stacked macros, so wires reach the lowest pin of the upper one
set row_min_width 14.0                ;# narrower row pieces beside a macro get no tap
set min_logic_band 26.0                ;# the band routes without violation at 26 um, not at 20 (R8)

# MACROS
# One 256x64 macro a way, in one row at the north edge, in columns of two.
# Each pair of columns faces a channel with its pins (MY west, R0 east).
set macro_master fakeram_256x64
set macro_rows 2
set macro_orientations {R0 MY}

# PINS
# Every port leaves from the west half of the south edge, which the
# mirrored copies bring to the middle of the top.
set pin_groups {
  {* bottom 0.0 0.5}
}

# LAYERS
set signal_layers M2-M5
set clock_layers M4-M5
set pin_layer_horizontal M4
set pin_layer_vertical M3

# POWER
set supply_pin_layer M5
set straps {
  {M5 0.12 0.072 5.4 0.3}
}
set strap_connects {
  {M1 M2}
  {M2 M5}
}
set macro_grids {
  {sram fakeram_256x64 M4 M5}
}

# PLACEMENT
set channel_blockages 1
set place_density 0.62
set setup_margin 0
set max_fanout 24

# ROUTING
set route_adjustment 0.25

# SCAN
set scan_chains 7

# CLOCK TREE
set clock_max_skew 25
set hold_margin 10

# ROUTING STAGES
set route_allow_congestion 0
set route_iterations 64
