# OUTLINE
proc plan_outline {cell_area macro_area} {
  global utilization core_margin slice_floorplan central_channel edge_rows
  global bitmap_master tag_master macro_channel macro_stack_gap
  set file [open $slice_floorplan]
  regexp {DIEAREA \( 0 0 \) \( [0-9]+ ([0-9]+) \)} [read $file] -> slice_height
  close $file
  # The top puts the slices on its 2.16 um grid and the prefill on its
  # 8.64 um pin grid, both above the port-buffer rows. The prefill is
  # shortened by the difference, so that it ends level with the slice stack.
  set lift [expr {ceil($edge_rows / 8.64) * 8.64 - ceil($edge_rows / 2.16) * 2.16}]
  set outline_height [expr {2 * $slice_height / 1000.0 + $central_channel - $lift}]
  set bitmap [[ord::get_db] findMaster $bitmap_master]
  set bitmap_width [expr {[$bitmap getWidth] / 1000.0}]
  set column [expr {2 * [$bitmap getHeight] / 1000.0 + $macro_stack_gap}]

  set core_height [expr {floor(($outline_height - 2 * $core_margin) / 0.27) * 0.27}]
  if {$core_height < $column} {
    set core_height [expr {ceil($column / 0.27) * 0.27}]
  }
  set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
  set least [expr {3 * $bitmap_width + 2 * $macro_channel}]
  if {$core_width < $least} {
    set core_width $least
  }
  set core_width [expr {ceil($core_width / 0.054) * 0.054}]
  return [list [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
}

# MACROS
# Ways 0 and 1 east, 2 and 3 west; the first way of each column above the
# middle, the second below it and flipped.
proc plan_macros {} {
  global bitmap_master tag_master macro_stack_gap
  set core [[ord::get_db_block] getCoreArea]
  set left [expr {[$core xMin] / 1000.0}]
  set right [expr {[$core xMax] / 1000.0}]
  set middle [expr {round(([$core yMin] + [$core yMax]) / 2000.0 / 0.27) * 0.27}]
  set bitmaps [ways_of $bitmap_master]
  set tags [ways_of $tag_master]
  set bitmap_master_db [[ord::get_db] findMaster $bitmap_master]
  set tag_master_db [[ord::get_db] findMaster $tag_master]
  set bitmap_width [expr {[$bitmap_master_db getWidth] / 1000.0}]
  set bitmap_height [expr {[$bitmap_master_db getHeight] / 1000.0}]
  set tag_width [expr {[$tag_master_db getWidth] / 1000.0}]
  set tag_height [expr {[$tag_master_db getHeight] / 1000.0}]
  set centre [expr {round(($left + $right) / 2 / 0.054) * 0.054}]
  set upper [expr {$middle + $macro_stack_gap / 2}]

  foreach way {0 1 2 3} {
    set east [expr {$way < 2}]
    set first [expr {$way % 2 == 0}]
    if {$east} {
      set bitmap_x [expr {$right - $bitmap_width}]
      set tag_x $centre
      set orientation [expr {$first ? "R0" : "MX"}]
      set tag_orientation [expr {$first ? "MY" : "R180"}]
    } else {
      set bitmap_x $left
      set tag_x [expr {$centre - $tag_width}]
      set orientation [expr {$first ? "MY" : "R180"}]
      set tag_orientation [expr {$first ? "R0" : "MX"}]
    }
    if {$first} {
      set bitmap_y $upper
      set tag_y $upper
    } else {
      set bitmap_y [expr {$upper - $macro_stack_gap - $bitmap_height}]
      set tag_y [expr {$upper - $macro_stack_gap - $tag_height}]
    }
    place_macro -macro_name [[lindex $bitmaps $way] getName] \
      -location [list $bitmap_x $bitmap_y] -orientation $orientation
    place_macro -macro_name [[lindex $tags $way] getName] \
      -location [list $tag_x $tag_y] -orientation $tag_orientation
  }
}
