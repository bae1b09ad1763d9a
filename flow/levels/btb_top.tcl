# PARTITIONS
# Each partition comes as the abstract and the timing model written from
# its placed database.
set partition_root [file dirname $::env(BUILD_DIR)]
set partition_lefs {}
set partition_libs {}
foreach partition {btb_slice btb_prefill} {
  lappend partition_lefs $partition_root/$partition/$partition.lef
  lappend partition_libs $partition_root/$partition/${partition}_SS.lib
}

# OUTLINE
# Port-buffer rows along every die edge, the spine between the west and
# east slices, the central channel between north and south slices, and a
# plain channel between the slices and the prefill partition.
set core_margin 1.08
set edge_rows 6.0
set spine 20.0
set central_channel 11.88               ;# the step of the slices' 2.16 um grid nearest 12 um
set prefill_channel 10.0
set plain_channel_limit 12.0
set plain_channels {{u_slice1 u_prefill} {u_slice3 u_prefill}}
set macro_halo 1.0
set row_min_width 0

# PARTITION PLACES
# The master slice (u_slice1) is R0, with its pins on the west edge of its
# logic band. Its copies are mirrored so that the pins of all four slices
# face the spine, on either side of the central channel.
set partition_places {
  u_slice0 MY
  u_slice1 R0
  u_slice2 R180
  u_slice3 MX
  u_prefill R0
}

# PINS
# Fractions of each edge: the fetch unit's ports sit over the spine, the
# retire ports under the prefill partition, and the control ports where the
# central channel meets the west edge. Both readies take rst_n straight
# from its pin, so the three pins share the north-east corner, where the
# 64 ps left between the reset's and fill_ready's budgets can be met.
set pin_groups {
  {ftq_redir_ready top 0.965 0.985}
  {rst_n right 0.975 0.99}
  {fill_ready right 0.96 0.975}
  {ftq_* top 0.37 0.41}
  {fill_* right 0.04 0.955}
  {ret_* bottom 0.81 0.97}
  {* left 0.30 0.70}
}

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M3

# POWER
# The grid runs up to M9, which carries only power. M6 straps join the
# slices' M5 supply pins and M7 straps the prefill's M6 pins. Vias from M6
# up and from M8 to M9 get a wider cut pitch to keep the cut spacing rule.
# M8 and M9 are at 10.8 um, the M7 pitch, since at 21.6 um each M8 to M9
# stack over a slice carried 1.2 mA and the drop reached 2.3% of the supply.
# Every M9 strap is a supply pin, so the feeds follow the die's width.
set supply_pin_layer M9
set straps {
  {M5 0.12 0.072 5.4 0.3}
  {M6 0.288 0.096 5.4 0.513}
  {M7 0.544 0.096 10.8 1.0}
  {M8 1.6 1.0 10.8 2.0}
  {M9 1.6 1.0 10.8 2.0}
}
set strap_connects {
  {M1 M2}
  {M2 M5}
  {M5 M6}
  {M6 M7 {0.078 0.078}}
  {M7 M8}
  {M8 M9 {0.114 0.114}}
}
set macro_grids {
  {slices btb_slice M5 M6}
  {prefill btb_prefill M6 M7 {0.078 0.078}}
}

# PLACEMENT
set port_registers prefill_scan_tail*   ;# the prefill's chain ends, across the die from their pins
set place_density 0.6
set setup_margin 0
set max_fanout 24

# ROUTING
set route_adjustment 0.25

# SCAN
set scan_chains 2

# CLOCK TREE
set clock_max_skew 25
set clock_balance_tolerance 8           ;# partitions' registers against the top's own, ps
set hold_margin 10

# ROUTING STAGES
set route_allow_congestion 0
set route_iterations 64
