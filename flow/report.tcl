# CELLS
# Counted as sign-off counts placed cells: taps, endcaps, fill and decap
# are left out, and taps are reported on their own.
set block [ord::get_db_block]
set cells 0
set taps 0
set slvt 0
set scan_flops 0
set macros 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type in {CORE_SPACER} || [string match DECAP* [$master getName]]} {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match SDFH* [$master getName]]} {
      incr scan_flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
set die [$block getDieArea]
puts [format "REPORT die %.2f x %.2f um, core %.1f um2" \
  [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] $core_area]
puts [format "REPORT placed cells %d (%.1f um2), scan flops %d, taps and endcaps %d (%.1f um2), macros %d (%.1f um2)" \
  $cells $cell_area $scan_flops $taps $tap_area $macros $macro_area]
puts [format "REPORT utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts [format "REPORT SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]

# MACROS AND SUPPLIES
# A macro must lie inside the die, on the manufacturing grid, apart from
# every other macro, and each of its supply pins must be on a supply net.
set faults {}
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || \
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro [$inst getName] lies outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $blocks {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend blocks $inst
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend faults "supply net [$net getName] reaches nothing"
  }
}
puts [format "REPORT macro and supply faults %d" [llength $faults]]
foreach fault $faults {
  puts "FAULT $fault"
}

# TIMING
# Stages before routing time on estimated wires; the finished database
# brings its extracted parasitics.
if {![info exists parasitics_read]} {
  estimate_parasitics -placement
}
report_worst_slack -max -digits 1
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WORST PATHS
# For the worst endpoints: start, end, slack, logic depth, and how the data
# delay splits between cells and wires. Port paths and paths between
# registers are listed apart, since their authors differ.
proc report_paths {title paths} {
  foreach path $paths {
    set cell_delay 0.0
    set wire_delay 0.0
    set depth 0
    set previous ""
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      set pin [get_property $point pin]
      if {$previous ne ""} {
        set step [expr {$arrival - $previous}]
        if {[get_property $pin direction] eq "input"} {
          set wire_delay [expr {$wire_delay + $step}]
        } else {
          set cell_delay [expr {$cell_delay + $step}]
          incr depth
        }
      }
      set previous $arrival
    }
    puts [format "PATH %-9s %8.1f ps  %-48s -> %-48s  depth %2d  cells %6.1f  wires %6.1f" \
      $title [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] \
      $depth $cell_delay $wire_delay]
  }
}

set registers_in [all_registers -edge_triggered -data_pins]
set registers_out [all_registers -edge_triggered -clock_pins]
report_paths ports [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -from [all_inputs]]
report_paths ports [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -to [all_outputs]]
report_paths registers [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -from $registers_out -to $registers_in]

# Every path into or out of an SRAM must keep 45 ps.
set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
if {[llength $srams] > 0} {
  report_paths sram-in [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -to [get_pins -of_objects $srams -filter "direction == input"]]
  report_paths sram-out [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -through [get_pins -of_objects $srams -filter "direction == output"]]
}

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
