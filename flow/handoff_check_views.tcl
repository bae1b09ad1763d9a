source [file join [file dirname [file normalize [info script]]] kit.tcl]
set level $::env(LEVEL)
set corner $::env(CORNER)
set check $::env(CHECK)
set ports_file $::env(PORTS)
set faults {}

# LIBRARIES
set libraries [concat [corner_libs $corner] [macro_libs $corner] $::env(PARTITION_LIBS)]
set lefs [concat $cell_lefs $macro_lefs $::env(PARTITION_LEFS)]
if {$check eq "views"} {
  lappend libraries $::env(LIBERTY)
  lappend lefs $::env(LEF)
}
foreach file [concat $libraries $lefs] {
  if {![file exists $file]} {
    error "missing view $file"
  }
}
foreach file $libraries {
  read_liberty $file
}
read_lef $tech_lef
foreach file $lefs {
  read_lef $file
}

# A pin is timed when a cell arc of the timer starts or ends at it. Wires
# are edges of the timer too, and are not counted.
proc arc_count {pin} {
  set count 0
  foreach edge [concat [get_timing_edges -from $pin] [get_timing_edges -to $pin]] {
    set from [get_cells -quiet -of_objects [get_property $edge from_pin]]
    set to [get_cells -quiet -of_objects [get_property $edge to_pin]]
    if {$from ne "" && [get_full_name $from] eq [get_full_name $to]} {
      incr count
    }
  }
  return $count
}

# PORTS OF THE NETLIST
# An input is used when it reaches a register, a checked pin or an output,
# and an output when a register or an input reaches it. A port that reaches
# only unused partition pins or nothing needs no arc in the model.
proc port_used {port} {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only]
  } else {
    set ends [get_fanin -to $port -startpoints_only]
  }
  foreach end $ends {
    if {[get_ports -quiet [get_full_name $end]] ne "" && [get_full_name $end] ne [get_full_name $port]} {
      return 1
    }
    if {[get_pins -quiet [get_full_name $end]] ne "" && [arc_count $end] > 0} {
      return 1
    }
  }
  return 0
}

if {$check eq "ports"} {
  read_verilog $::env(NETLIST)
  link_design $level
  set output [open $ports_file w]
  set unused 0
  foreach port [get_ports *] {
    set used [port_used $port]
    if {!$used} {
      incr unused
    }
    puts $output "[get_full_name $port] [get_property $port direction] [expr {$used ? "used" : "unused"}]"
  }
  close $output
  puts "REPORT $level netlist ports [llength [get_ports *]], unused $unused"
  exit 0
}

# WRAPPER
# The level is placed once in a netlist of its own, every pin on a net, so
# that the timer links its LEF and Liberty together.
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "the LEF has no macro $level"
}
set lef_pins {}
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  lappend lef_pins $name
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  } else {
    dict set buses $name {}
  }
}
set connections {}
set nets {}
set net_index 0
dict for {base indices} $buses {
  if {[llength $indices] == 0} {
    lappend nets "n$net_index"
    lappend connections ".$base\(n$net_index\)"
    incr net_index
    continue
  }
  set indices [lsort -integer -decreasing $indices]
  if {[lindex $indices 0] - [lindex $indices end] + 1 != [llength $indices]} {
    lappend faults "LEF bus $base has gaps"
    continue
  }
  set bits {}
  foreach index $indices {
    lappend nets "n$net_index"
    lappend bits "n$net_index"
    incr net_index
  }
  lappend connections ".$base\(\{[join $bits {, }]\}\)"
}
set wrapper $::env(WORK)/${level}_wrapper.v
set output [open $wrapper w]
puts $output "module ${level}_wrapper;"
foreach net $nets {
  puts $output "  wire $net;"
}
puts $output "  $level u_level ([join $connections {, }]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design ${level}_wrapper

# LEF AND LIBERTY PINS
set liberty_pins {}
foreach lib_pin [get_lib_pins -quiet */$level/*] {
  lappend liberty_pins [get_property $lib_pin name]
}
if {[llength $liberty_pins] == 0} {
  lappend faults "the Liberty has no cell $level"
}
foreach name $lef_pins {
  if {$name ni $liberty_pins} {
    lappend faults "LEF pin $name is not in the Liberty"
  }
}
foreach name $liberty_pins {
  if {$name ni $lef_pins} {
    lappend faults "Liberty pin $name is not in the LEF"
  }
}

# ARCS
set usage {}
set input [open $ports_file]
while {[gets $input line] >= 0} {
  if {[scan $line "%s %s %s" name direction used] != 3} {
    lappend faults "unread line in $ports_file: $line"
    continue
  }
  dict set usage $name $used
}
close $input
set timed 0
set unused_free 0
foreach name $lef_pins {
  if {![dict exists $usage $name]} {
    lappend faults "LEF pin $name is not a port of the netlist"
    continue
  }
  set pin [get_pins -quiet "u_level/$name"]
  set arcs [expr {$pin eq "" ? 0 : [arc_count $pin]}]
  if {$arcs > 0} {
    incr timed
  } elseif {[dict get $usage $name] eq "unused"} {
    incr unused_free
  } else {
    lappend faults "port $name has no timing arc"
  }
}
foreach name [dict keys $usage] {
  if {$name ni $lef_pins} {
    lappend faults "port $name of the netlist is not in the LEF"
  }
}

puts "REPORT $level $corner pins [llength $lef_pins], with arcs $timed, unused without arcs $unused_free"
foreach fault $faults {
  puts "FAIL $level $corner $fault"
}
if {[llength $faults]} {
  error "[llength $faults] faults in the views of $level at $corner"
}
puts "PASS $level $corner LEF and Liberty"
