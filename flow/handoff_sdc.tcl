# CONSTRAINTS AS WRITTEN
# The mode's constraints with the project's own files copied in line. A
# file sourced by an absolute path is left out, since the hand-off must not
# need it.
proc commands_of {path} {
  set commands {}
  set input [open $path]
  set pending ""
  while {[gets $input line] >= 0} {
    append pending $line
    if {![info complete $pending] || [regexp {\\$} $line]} {
      append pending \n
      continue
    }
    if {[regexp {^\s*source\s+(\S+)\s*$} $pending -> sourced]} {
      if {[file pathtype $sourced] eq "relative"} {
        lappend commands {*}[commands_of $sourced]
      }
    } else {
      lappend commands $pending
    }
    set pending ""
  }
  close $input
  if {$pending ne ""} {
    error "$path ends inside a command"
  }
  return $commands
}

set mode $::env(MODE)
set mode_sdc $::env(SDC)
set commands [commands_of $mode_sdc]

# MEASURING SESSION
# The layout is read with the budgets counted from the clock source, which
# leaves the clock trees as they are.
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}
set measure_sdc $::env(BUILD_DIR)/handoff_${mode}_$::env(CORNER).measure.sdc
set output [open $measure_sdc w]
puts $output [join $commands \n]
close $output
set ::env(SDC) $measure_sdc

source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# MEAN CLOCK ARRIVAL
# The mean of the late arrivals at the rising-edge registers of a clock
# sets the maximum delays and the mean of the early arrivals the minimum
# ones. Macros, partitions and clock gates are not sinks of the tree and
# are left out.
proc mean_arrival {clock} {
  set clock_object [lindex [get_clocks $clock] 0]
  set edge [sta::time_sta_ui [lindex [$clock_object waveform] 0]]
  set early 0.0
  set late 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    set pin_early [get_property $pin arrival_min_rise]
    set pin_late [get_property $pin arrival_max_rise]
    if {![string is double -strict $pin_early] || ![string is double -strict $pin_late]} {
      continue
    }
    set early [expr {$early + $pin_early - $edge}]
    set late [expr {$late + $pin_late - $edge}]
    incr count
  }
  if {$count == 0} {
    error "clock $clock reaches no register"
  }
  set early [expr {$early / $count}]
  set late [expr {$late / $count}]

  # The timer adds a generated clock's own source latency, the arrival at
  # its source pin, to every port delay on that clock, so the mean counts
  # from that pin.
  if {[get_property $clock_object is_generated]} {
    set source [lindex [get_property $clock_object sources] 0]
    set early [expr {$early - ([get_property $source arrival_min_rise] - $edge)}]
    set late [expr {$late - ([get_property $source arrival_max_rise] - $edge)}]
  }
  puts [format "REPORT mean arrival %s %s %s early %.2f late %.2f ps over %d registers" \
    $::mode $::corner $clock $early $late $count]
  return [dict create -min $early -max $late]
}

# RESOLVED CONSTRAINTS
# Every budget given from a clock's mean arrival becomes a plain delay
# against the clock source at this corner. Inputs arrive later by the mean
# arrival and outputs are required earlier by it.
set clock_of {}
set arrival_of {}
set resolved {}
foreach command $commands {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> variable clock]} {
    dict set clock_of $variable $clock
    if {![dict exists $arrival_of $clock]} {
      dict set arrival_of $clock [mean_arrival $clock]
    }
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/} $command]} {
    error "cannot resolve: $command"
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.*)$} \
      $command -> indent delay_command variable bound budget objects]} {
    if {![dict exists $clock_of $variable] || ![string is double -strict $budget]} {
      error "cannot resolve: $command"
    }
    set clock [dict get $clock_of $variable]
    set arrival [dict get $arrival_of $clock $bound]
    set value [expr {$delay_command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    lappend resolved [format "%s%s -clock %s %s %.2f %s" $indent $delay_command $clock $bound $value $objects]
    continue
  }
  foreach variable [dict keys $clock_of] {
    if {[string first "\$$variable" $command] >= 0} {
      error "cannot resolve: $command"
    }
  }
  lappend resolved $command
}

# HAND-OFF FILE
set output [open $::env(OUT) w]
set database [file join [file tail [file dirname $::env(IN_DB)]] [file tail $::env(IN_DB)]]
puts $output "# $level in $mode mode at $corner, written by flow/handoff_sdc.tcl from $database."
puts $output "# Port budgets count from these mean clock arrivals at the registers, a generated"
puts $output "# clock's from its source pin:"
dict for {clock arrival} $arrival_of {
  puts $output [format "#   %s early %.2f ps, late %.2f ps" $clock [dict get $arrival -min] [dict get $arrival -max]]
}
puts $output ""
puts $output [join $resolved \n]
puts $output ""
puts $output "# CLOCK TREES"
puts $output "# The layout has its clock trees, whose latency the budgets above assume."
puts $output "set_propagated_clock \[all_clocks\]"
close $output
puts "REPORT wrote $::env(OUT)"
