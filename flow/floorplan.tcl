source [file join [file dirname [info script]] open.tcl]
source $flow_dir/levels/${level}_plan.tcl

# CELL AREA
# Flops are counted at the area of their scan twins, which replace them
# right after this stage.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_master [scan_twin $master]
  if {$scan_master ne ""} {
    set master $scan_master
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# OUTLINE
lassign [plan_outline $cell_area $macro_area] die_width die_height
set core_box [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area $core_box
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, %.1f%% of the core is cells and macros" \
  $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / (($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin))}]]

# MACROS
plan_macros
if {[llength [info procs plan_blockages]]} {
  plan_blockages
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $row_min_width

# PINS
# Each port goes to the first group whose pattern matches its name.
set group_pins [dict create]
foreach port [get_ports *] {
  set name [get_name $port]
  foreach group $pin_groups {
    if {[string match [lindex $group 0] $name]} {
      dict lappend group_pins [lindex $group 0] $name
      break
    }
  }
}
foreach group $pin_groups {
  lassign $group pattern edge from to
  set length [expr {$edge eq "left" || $edge eq "right" ? $die_height : $die_width}]
  set_io_pin_constraint -pin_names [dict get $group_pins $pattern] \
    -region $edge:[expr {$from * $length}]-[expr {$to * $length}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

save_stage floorplan
