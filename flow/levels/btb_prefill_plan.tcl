# OUTLINE
proc plan_outline {cell_area macro_area} {
  global utilization core_margin slice_floorplan central_channel
  global bitmap_master tag_master min_channel min_south_band macro_stack_gap
  set file [open $slice_floorplan]
  regexp {DIEAREA \( 0 0 \) \( [0-9]+ ([0-9]+) \)} [read $file] -> slice_height
  close $file
  set outline_height [expr {2 * $slice_height / 1000.0 + $central_channel}]
  set master [[ord::get_db] findMaster $bitmap_master]
  set macro_width [expr {[$master getWidth] / 1000.0}]
  set tag [[ord::get_db] findMaster $tag_master]
  set column [expr {2 * ([$master getHeight] + [$tag getHeight]) / 1000.0 + 3 * $macro_stack_gap + $min_south_band}]
  set core_height [expr {floor(($outline_height - 2 * $core_margin) / 0.27) * 0.27}]
  if {$core_height < $column} {
    set core_height [expr {ceil($column / 0.27) * 0.27}]
  }
  set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
  set least [expr {2 * $macro_width + $min_channel}]
  if {$core_width < $least} {
    set core_width $least
  }
  set core_width [expr {ceil($core_width / 0.054) * 0.054}]
  return [list [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
}

# MACROS
# From the north: bitmap and tag of the column's first way, then tag and
# bitmap of its second way. West macros are mirrored so that the pins of
# both columns face the channel, and the narrow tag macros stand against it.
proc plan_macros {} {
  global bitmap_master tag_master macro_stack_gap
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set left [expr {[$core xMin] / 1000.0}]
  set right [expr {[$core xMax] / 1000.0}]
  set top [expr {[$core yMax] / 1000.0}]
  set bitmaps [ways_of $bitmap_master]
  set tags [ways_of $tag_master]

  foreach way {0 1 2 3} {
    set east [expr {$way < 2}]
    set first [expr {$way % 2 == 0}]
    set bitmap [lindex $bitmaps $way]
    set tag [lindex $tags $way]
    set bitmap_width [expr {[[$bitmap getMaster] getWidth] / 1000.0}]
    set bitmap_height [expr {[[$bitmap getMaster] getHeight] / 1000.0}]
    set tag_width [expr {[[$tag getMaster] getWidth] / 1000.0}]
    set tag_height [expr {[[$tag getMaster] getHeight] / 1000.0}]
    if {$east} {
      set bitmap_x [expr {$right - $bitmap_width}]
      set tag_x $bitmap_x
      set orientation R0
    } else {
      set bitmap_x $left
      set tag_x [expr {$left + $bitmap_width - $tag_width}]
      set orientation MY
    }
    set pair_height [expr {$bitmap_height + $tag_height + 2 * $macro_stack_gap}]
    if {$first} {
      set bitmap_y [expr {$top - $bitmap_height}]
      set tag_y [expr {$bitmap_y - $macro_stack_gap - $tag_height}]
    } else {
      set tag_y [expr {$top - $pair_height - $tag_height}]
      set bitmap_y [expr {$tag_y - $macro_stack_gap - $bitmap_height}]
    }
    place_macro -macro_name [$bitmap getName] -location [list $bitmap_x $bitmap_y] -orientation $orientation
    place_macro -macro_name [$tag getName] -location [list $tag_x $tag_y] -orientation $orientation
  }
}
