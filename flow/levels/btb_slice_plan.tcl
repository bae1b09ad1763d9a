# OUTLINE
proc plan_outline {cell_area macro_area} {
  global utilization core_margin core_aspect macro_master macro_channel
  global macro_halo min_logic_band
  set master [[ord::get_db] findMaster $macro_master]
  set macro_width [expr {[$master getWidth] / 1000.0}]
  set macro_height [expr {[$master getHeight] / 1000.0}]
  set pairs [expr {int(ceil([llength [ways_of $macro_master]] / 4.0))}]

  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [expr {sqrt($core_area / $core_aspect)}]
  set least [expr {2 * ($macro_height + $macro_halo) + $min_logic_band}]
  if {$core_height < $least} {
    set core_height $least
  }
  # An odd number of 1.08 um steps, so that a copy flipped north to south
  # keeps its M4 pins on the top's M4 tracks (48 nm from 12 nm).
  set core_height [expr {1.08 + ceil(($core_height - 1.08) / 2.16 - 1e-6) * 2.16}]

  set core_width [expr {$core_area / $core_height}]
  set least [expr {$pairs * (2 * $macro_width + $macro_channel)}]
  if {$core_width < $least} {
    set core_width $least
  }
  set core_width [expr {ceil($core_width / 0.054) * 0.054}]
  return [list [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
}

# MACROS
# The pairs divide the core width evenly. In each pair the west column is
# mirrored so that its pins face the east one across the channel.
proc pair_layout {} {
  global macro_master
  set master [[ord::get_db] findMaster $macro_master]
  set width [expr {[$master getWidth] / 1000.0}]
  set core [[ord::get_db_block] getCoreArea]
  set left [expr {[$core xMin] / 1000.0}]
  set pairs [expr {int(ceil([llength [ways_of $macro_master]] / 4.0))}]
  set pair_width [expr {floor(([$core xMax] - [$core xMin]) / 1000.0 / $pairs / 0.054) * 0.054}]
  return [list $left $width $pairs $pair_width [expr {$pair_width - 2 * $width}]]
}

proc plan_macros {} {
  global macro_master
  set master [[ord::get_db] findMaster $macro_master]
  set height [expr {[$master getHeight] / 1000.0}]
  set core [[ord::get_db_block] getCoreArea]
  set top [expr {[$core yMax] / 1000.0}]
  set bottom [expr {[$core yMin] / 1000.0}]
  lassign [pair_layout] left width pairs pair_width channel
  puts [format "%d pairs of %.3f um, channels of %.3f um" $pairs $pair_width $channel]

  foreach inst [ways_of $macro_master] {
    set way [way_index $inst]
    set pair [expr {$way / 4}]
    set north [expr {$way % 4 < 2}]
    set east [expr {$way % 2}]
    set x [expr {$left + $pair * $pair_width + ($east ? $width + $channel : 0)}]
    if {$north} {
      set y [expr {$top - $height}]
      set orientation [expr {$east ? "R0" : "MY"}]
    } else {
      set y $bottom
      set orientation [expr {$east ? "MX" : "R180"}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
}

# CHANNEL BLOCKAGES
# The channels between facing columns are kept free of logic by global
# placement, in both rows, so that their tracks carry the macros' pins to
# the band rather than logic that the placer draws toward them. With
# channel_max_density the blockages are partial, and steer global placement
# only; otherwise they are soft. Buffers that repair adds later, and the
# taps, may stand in either.
proc plan_blockages {} {
  global macro_master macro_halo channel_blockages channel_max_density
  if {![info exists channel_blockages] || !$channel_blockages} {
    return
  }
  if {[info exists channel_max_density] && $channel_max_density > 0} {
    set kind [list -max_density $channel_max_density]
  } else {
    set kind -soft
  }
  set master [[ord::get_db] findMaster $macro_master]
  set height [expr {[$master getHeight] / 1000.0}]
  set core [[ord::get_db_block] getCoreArea]
  set top [expr {[$core yMax] / 1000.0}]
  set bottom [expr {[$core yMin] / 1000.0}]
  lassign [pair_layout] left width pairs pair_width channel
  set band_top [expr {$top - $height - $macro_halo}]
  set band_bottom [expr {$bottom + $height + $macro_halo}]
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set x [expr {$left + $pair * $pair_width + $width}]
    create_blockage -region [list $x $band_top [expr {$x + $channel}] $top] {*}$kind
    create_blockage -region [list $x $bottom [expr {$x + $channel}] $band_bottom] {*}$kind
  }
}
