# OUTLINE
proc plan_outline {cell_area macro_area} {
  global utilization core_margin macro_master macro_rows macro_channel
  global macro_halo min_logic_band macro_stack_gap
  set master [[ord::get_db] findMaster $macro_master]
  set macro_width [expr {[$master getWidth] / 1000.0}]
  set macro_height [expr {[$master getHeight] / 1000.0}]
  set ways [llength [ways_of $macro_master]]
  set pairs [expr {int(ceil($ways / (2.0 * $macro_rows)))}]
  set core_width [expr {ceil($pairs * (2 * $macro_width + $macro_channel) / 0.054) * 0.054}]
  set core_height [expr {($cell_area + $macro_area) / $utilization / $core_width}]
  set least [expr {$macro_rows * $macro_height + ($macro_rows - 1) * $macro_stack_gap + $macro_halo + $min_logic_band}]
  if {$core_height < $least} {
    set core_height $least
  }
  set core_height [expr {ceil($core_height / 0.27) * 0.27}]
  return [list [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
}

# MACROS
# Way w sits in column w / 2, the even way on top. Columns come in facing
# pairs: the first of a pair is mirrored so that its pins face the second.
proc plan_macros {} {
  global macro_master macro_rows macro_channel macro_stack_gap
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $macro_master]
  set width [expr {[$master getWidth] / 1000.0}]
  set height [expr {[$master getHeight] / 1000.0}]
  set core [$block getCoreArea]
  set left [expr {[$core xMin] / 1000.0}]
  set top [expr {[$core yMax] / 1000.0}]
  set pair_width [expr {2 * $width + $macro_channel}]

  foreach inst [ways_of $macro_master] {
    set way [way_index $inst]
    set column [expr {$way / $macro_rows}]
    set row [expr {$way % $macro_rows}]
    set x [expr {$left + ($column / 2) * $pair_width}]
    if {$column % 2 == 1} {
      set x [expr {$x + $width + $macro_channel}]
      set orientation R0
    } else {
      set orientation MY
    }
    set y [expr {$top - ($row + 1) * $height - $row * $macro_stack_gap}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
}

# CHANNEL BLOCKAGES
# Each channel between a facing pair of columns is kept free of logic by
# global placement above the logic band, so that its tracks carry the
# macros' pins down to the band rather than logic that the placer draws
# toward them. With channel_max_density the blockages are partial, and
# steer global placement only; otherwise they are soft. Buffers that repair
# adds later, and the taps, may stand in either.
proc plan_blockages {} {
  global macro_master macro_rows macro_channel macro_halo channel_blockages
  global channel_max_density
  if {![info exists channel_blockages] || !$channel_blockages} {
    return
  }
  if {[info exists channel_max_density] && $channel_max_density > 0} {
    set kind [list -max_density $channel_max_density]
  } else {
    set kind -soft
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $macro_master]
  set width [expr {[$master getWidth] / 1000.0}]
  set core [$block getCoreArea]
  set left [expr {[$core xMin] / 1000.0}]
  set top [expr {[$core yMax] / 1000.0}]
  set band_top $top
  foreach inst [ways_of $macro_master] {
    set y [expr {[[$inst getBBox] yMin] / 1000.0 - $macro_halo}]
    if {$y < $band_top} {
      set band_top $y
    }
  }
  set pairs [expr {int(ceil([llength [ways_of $macro_master]] / (2.0 * $macro_rows)))}]
  set pair_width [expr {2 * $width + $macro_channel}]
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set x [expr {$left + $pair * $pair_width + $width}]
    create_blockage -region [list $x $band_top [expr {$x + $macro_channel}] $top] {*}$kind
  }
}
