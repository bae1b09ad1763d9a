# OUTLINE
# The die is the sum of the partitions, the spine and the channels, each
# origin on the placement grid so that copies keep their rows and tracks.
# The shorter of the slice stack and the prefill is centred on the other.
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc plan_outline {cell_area macro_area} {
  global edge_rows spine central_channel prefill_channel partition_origin
  set db [ord::get_db]
  set slice [$db findMaster btb_slice]
  set prefill [$db findMaster btb_prefill]
  set slice_width [expr {[$slice getWidth] / 1000.0}]
  set slice_height [expr {[$slice getHeight] / 1000.0}]
  set prefill_width [expr {[$prefill getWidth] / 1000.0}]
  set prefill_height [expr {[$prefill getHeight] / 1000.0}]

  set west [snap $edge_rows 0.054]
  set east_slices [snap [expr {$west + $slice_width + $spine}] 0.054]
  # The prefill's pins sit on its M3 and M6 tracks, so its origin is also a
  # multiple of those pitches (36 and 64 nm), which keeps the pins on the
  # top's tracks.
  set prefill_x [snap [expr {$east_slices + $slice_width + $prefill_channel}] 0.108]
  # The slices' rows lie on 2.16 um, which is also a multiple of the M4
  # pitch. With slices an odd number of 1.08 um steps high, the M4 pins of
  # the copies flipped north to south land on the top's tracks too.
  if {abs(fmod($slice_height + 1.08, 2.16)) > 1e-3 && abs(fmod($slice_height + 1.08, 2.16) - 2.16) > 1e-3} {
    error "the slice is $slice_height um high, not an odd multiple of 1.08 um"
  }
  set bottom [snap $edge_rows 2.16]
  set stack [expr {2 * $slice_height + $central_channel}]
  set south [snap [expr {$bottom + max(0.0, ($prefill_height - $stack) / 2)}] 2.16]
  set north_slices [snap [expr {$south + $slice_height + $central_channel}] 2.16]
  set prefill_y [snap [expr {$bottom + max(0.0, ($stack - $prefill_height) / 2)}] 8.64]

  set partition_origin [dict create \
    u_slice0 [list $west $north_slices] \
    u_slice1 [list $east_slices $north_slices] \
    u_slice2 [list $west $south] \
    u_slice3 [list $east_slices $south] \
    u_prefill [list $prefill_x $prefill_y]]
  set width [snap [expr {$prefill_x + $prefill_width + $edge_rows}] 0.054]
  set height [snap [expr {max($south + $stack, $prefill_y + $prefill_height) + $edge_rows}] 0.27]
  return [list $width $height]
}

# PARTITIONS
proc plan_macros {} {
  global partition_origin partition_places
  foreach {name orientation} $partition_places {
    place_macro -macro_name $name -location [dict get $partition_origin $name] \
      -orientation $orientation -exact
  }
}
