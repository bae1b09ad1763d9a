set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/kit.tcl
sta::set_thread_count $::env(THREADS)
set top $::env(TOP)
set mode $::env(MODE)
set corner $::env(CORNER)
set parasitics $::env(PARASITICS)

# LIBRARIES
# Partitions come as their netlists, so no partition view is read.
# The kit's clock gates give their falling-only CLK to GCLK arc the
# condition "ENA or SE", and the timer then passes no rising edge through a
# gate that case analysis holds open. In shift that dropped aclk's latency
# through its gate to 114 ps, against 288 ps in the flow's timer. The
# sequential libraries are read from copies without that one condition, as
# sign-off reads them.
set copies $::env(LIBERTY_COPIES)
file mkdir $copies
proc unconditioned_gates {file} {
  global copies
  if {![string match *_SEQ_* [file tail $file]]} {
    return $file
  }
  set copy $copies/[file tail $file]
  set input [open $file]
  set output [open $copy w]
  set previous ""
  while {[gets $input line] >= 0} {
    if {!([regexp {combinational_fall;} $previous]
          && [regexp {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $line])} {
      puts $output $line
    }
    set previous $line
  }
  close $input
  close $output
  return $copy
}
foreach file [concat [corner_libs $corner] [macro_libs $corner]] {
  read_liberty [unconditioned_gates $file]
}

# DESIGN
foreach file $::env(NETLISTS) {
  read_verilog $file
}
link_design $top

# PARASITICS
# A partition's file is read once for each of its instances. The timer
# joins each net that crosses a partition pin from the top's part and the
# partition's part, which name the pin on both sides.
set partitions {}
foreach {instance file} $::env(SPEF_FILES) {
  if {![file exists $file]} {
    error "no parasitics file $file"
  }
  if {$instance eq "top"} {
    read_spef $file
  } else {
    read_spef -path $instance $file
    lappend partitions $instance
  }
}
puts "REPORT parasitics $parasitics"
report_parasitic_annotation

# CONSTRAINTS
# Port budgets count from the registers' mean clock arrival, which the
# constraints read only once they know that the trees are built.
if {$parasitics eq "extracted"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# The SRAMs have only a typical view and take 10% each way, as the
# partitions' own constraints give them.
set sram_cells [get_lib_cells -quiet {*/fakeram*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# In bist the top holds its select register at 1, and with it each
# partition's copy of the select, registered at its bist_sel pin.
if {$mode eq "bist"} {
  foreach partition $partitions {
    set_case_analysis 0 [get_pins -of_objects [get_cells $partition/bist_sel_q*] -filter "direction == output"]
  }
}

# Extracted layouts have their clock trees. Placed ones are timed on ideal
# clocks, as the placement reports are.
if {$parasitics eq "extracted"} {
  set_propagated_clock [all_clocks]
}

# Path objects last only until the next timing query, so each is read at once.
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# SLACK
proc slack_figure {kind} {
  global mode corner
  set min_max [expr {$kind eq "setup" ? "max" : "min"}]
  set worst [worst_slack -path_delay $min_max]
  if {$worst eq "none"} {
    error "no $kind path in $mode at $corner"
  }
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
  puts [format "FIGURE %s %s %s wns %.1f tns %.1f" $kind $mode $corner $worst $total]
}

# PATHS ACROSS PARTITION PINS
# A path crosses when it starts and ends in different instances of the
# hierarchy, the top counting as one.
proc partition_of {pin} {
  global partitions
  set name [get_full_name $pin]
  foreach partition $partitions {
    if {[string match $partition/* $name]} {
      return $partition
    }
  }
  return top
}

proc crossing_paths {kind count} {
  global mode corner
  set min_max [expr {$kind eq "setup" ? "max" : "min"}]
  set listed 0
  foreach path [find_timing_paths -path_delay $min_max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[partition_of $start] eq [partition_of $end]} {
      continue
    }
    puts [format "PATH %s %s %s %.1f %s -> %s" $kind $mode $corner \
      [get_property $path slack] [get_full_name $start] [get_full_name $end]]
    if {[incr listed] == $count} {
      break
    }
  }
  puts "REPORT crossing $kind paths $listed"
}

# SRAM PINS
# For each macro, the worst path into its input pins and out of its
# outputs, and how many input pins and endpoints keep less than the margin.
proc sram_slack {margin} {
  set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
  foreach macro $macros {
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set figures {}
    foreach {side option pins} [list in -to $inputs out -through $outputs] {
      set slack [worst_slack -path_delay max $option $pins]
      set under [llength [find_timing_paths -path_delay max $option $pins -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1]]
      lappend figures $side $slack $under
    }
    puts "SRAM [get_full_name $macro] [get_property $macro ref_name] $figures"
  }
  puts "REPORT srams [llength $macros]"
}

# CLOCK TREES
# Insertion delay of each clock to the registers of every partition
# instance and of the top's own: the mean of early and late arrivals, the
# earliest and latest late arrival, and the skew between these two, which
# leaves the derates' spread out.
proc clock_tree_table {} {
  global mode corner
  set groups {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend groups [list [partition_of $pin] [get_name $clock]] [list $early $late]
    }
  }
  puts [format "%-6s %-10s %-8s %6s %8s %8s %8s %8s" clocks group clock pins mean first last skew]
  foreach key [lsort [dict keys $groups]] {
    lassign $key group clock
    set arrivals [dict get $groups $key]
    set earlies [lmap pair $arrivals { lindex $pair 0 }]
    set lates [lmap pair $arrivals { lindex $pair 1 }]
    set mean [expr {([tcl::mathop::+ {*}$earlies] + [tcl::mathop::+ {*}$lates]) / (2.0 * [llength $arrivals])}]
    set first [tcl::mathfunc::min {*}$lates]
    set last [tcl::mathfunc::max {*}$lates]
    puts [format "CLOCK %s %s %-10s %-8s %6d %8.1f %8.1f %8.1f %8.1f" $mode $corner $group $clock \
      [llength $arrivals] $mean $first $last [expr {$last - $first}]]
  }
}

foreach report $::env(REPORTS) {
  switch $report {
    slack {
      slack_figure setup
      slack_figure hold
    }
    crossing {
      crossing_paths setup 10
      crossing_paths hold 10
    }
    sram {
      sram_slack 45.0
    }
    clocks {
      clock_tree_table
    }
    power {
      foreach {run files} $::env(ACTIVITY) {
        foreach file $files {
          source $file
        }
        puts "REPORT power $run"
        report_activity_annotation
        report_power -digits 6
        if {[llength $partitions] > 0} {
          report_power -instances [get_cells $partitions] -digits 6
        }
      }
    }
  }
}
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
