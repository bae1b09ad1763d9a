set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source $flow_dir/kit.tcl
source $flow_dir/levels/$level.tcl

set_thread_count $::env(THREADS)

# TOOL HOOKS
# Options that only the installed router understands come from a hook
# file of the tool set, so that these scripts keep to common commands.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# LIBRARIES
# Timing is at SS unless a stage asks for another corner. Stages that repair
# hold load SS and FF together as two corners, and read hold at FF.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
proc partition_corner_lib {file corner} {
  regsub {_SS\.lib$} $file "_$corner.lib" file
  return $file
}
if {[llength $corners] == 0} {
  foreach file [concat [corner_libs $corner] [macro_libs $corner]] {
    read_liberty $file
  }
  foreach file $partition_libs {
    read_liberty [partition_corner_lib $file $corner]
  }
} else {
  define_corners {*}$corners
  foreach analysis_corner $corners {
    foreach file [concat [corner_libs $analysis_corner] [macro_libs $analysis_corner]] {
      read_liberty -corner $analysis_corner $file
    }
    foreach file $partition_libs {
      read_liberty -corner $analysis_corner [partition_corner_lib $file $analysis_corner]
    }
  }
}

# DESIGN
if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs $partition_lefs] {
    read_lef $file
  }
  read_verilog $::env(NETLIST)
  link_design $level
}

# PORT DELAYS FROM A REFERENCE PIN
# The router's timer reads a reference pin unlike the sign-off's timer in
# two cases. It takes an output delay's reference pin as a capturing clock,
# early for setup and late for hold, where the sign-off takes the late
# arrival for setup and the early one for hold, which left the flow 17 ps
# (FF) to 22 ps (SS) short on every output. For a generated clock it also
# counts an input's reference arrival from the master clock on the wrong
# side, 22 ps (FF) to 33 ps (SS) short on the control inputs. These delays
# are therefore given from the clock itself, with the reference pin's
# arrival added (inputs) or taken off (outputs): the late one for -max and
# the early one for -min. A generated clock brings its own source latency
# to the port, so only the arrival beyond its source pin counts. With both
# corners loaded these are the slow corner's late and the fast corner's
# early arrivals, where setup and hold are judged.
proc delay_from_clock {command sign args} {
  set at [lsearch -exact $args -reference_pin]
  set clock_at [lsearch -exact $args -clock]
  if {$at < 0 || $clock_at < 0} {
    return [${command}_at_pin {*}$args]
  }
  set clock [get_clocks [lindex $args $clock_at+1]]
  if {$command eq "set_input_delay" && ![get_property $clock is_generated]} {
    return [${command}_at_pin {*}$args]
  }
  set pin [get_pins [lindex $args $at+1]]
  set args [lreplace $args $at $at+1]
  set sides [lmap side {-max -min} { if {$side ni $args} continue; set side }]
  if {[llength $sides] == 0} {
    set sides {-max -min}
    lappend args -add_delay
  }
  set delay [lindex $args end-1]
  foreach side $sides {
    set property [expr {$side eq "-max" ? "arrival_max_rise" : "arrival_min_rise"}]
    set arrival [get_property $pin $property]
    if {[get_property $clock is_generated]} {
      set arrival [expr {$arrival - [get_property [get_property $clock sources] $property]}]
    }
    set words [lreplace $args end-1 end-1 [expr {$delay + $sign * $arrival}]]
    if {$side ni $words} {
      set words [linsert $words 0 $side]
    }
    ${command}_at_pin {*}$words
  }
}
rename set_output_delay set_output_delay_at_pin
rename set_input_delay set_input_delay_at_pin
interp alias {} set_output_delay {} delay_from_clock set_output_delay -1
interp alias {} set_input_delay {} delay_from_clock set_input_delay 1

read_sdc $::env(SDC)
set_kit_rc
set_dont_use $dont_use

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  write_verilog $build/$name.v
}

# SETUP REPAIR
# Every path into or out of an SRAM must keep 45 ps at SS beyond the clock's
# uncertainty. Setup repair sees those paths through a maximum delay of the
# period less 45 ps, which is taken off again before any report, since the
# sign-off's constraints do not carry it.
proc repair_setup {margin} {
  set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
  set clock [get_clocks -quiet clk]
  if {[llength $srams] == 0 || [llength $clock] == 0} {
    repair_timing -setup -setup_margin $margin
    return
  }
  set limit [expr {[get_property $clock period] - 45.0}]
  set outputs [get_pins -of_objects $srams -filter "direction == output"]
  set inputs [get_pins -of_objects $srams -filter "direction == input && name != clk"]
  set_max_delay $limit -through $outputs
  set_max_delay $limit -to $inputs
  repair_timing -setup -setup_margin $margin
  unset_path_exceptions -through $outputs
  unset_path_exceptions -to $inputs
}

# ELECTRICAL REPAIR
# Every mode holds scan_en and scan_mode by case analysis, and repair
# leaves a constant net alone, so the scan_en tree would never be repaired
# for slew. Repair runs with the test ports free, and the constraints are
# then read again.
proc repair_design_all_modes {} {
  set held [get_ports -quiet {scan_en scan_mode}]
  if {[llength $held]} {
    unset_case_analysis $held
  }
  repair_design
  read_sdc $::env(SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
