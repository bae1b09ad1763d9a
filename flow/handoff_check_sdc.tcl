source [file join [file dirname [file normalize [info script]]] kit.tcl]
set level $::env(LEVEL)
set corner $::env(CORNER)
set sdc $::env(SDC)
set faults {}

foreach file [concat $sdc $::env(NETLIST) $::env(PARTITION_LIBS) $::env(SPEF)] {
  if {![file exists $file]} {
    error "missing file $file"
  }
}

# SELF-CONTAINED
# The file must read without any other file of the project or of a tool.
set input [open $sdc]
set number 0
while {[gets $input line] >= 0} {
  incr number
  if {[regexp {^\s*(source|read_sdc|load|package)\M} $line]} {
    lappend faults "line $number reads another file: [string trim $line]"
  }
}
close $input

# DESIGN
foreach file [concat [corner_libs $corner] [macro_libs $corner] $::env(PARTITION_LIBS)] {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $level
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
if {[catch {read_sdc $sdc} message]} {
  lappend faults "the constraints do not read: $message"
}

# SETUP
with_output_to_variable check_text {check_setup -verbose}
# Warnings that SETUP_NOTES matches are passed on as notes.
set notes [expr {[info exists ::env(SETUP_NOTES)] ? $::env(SETUP_NOTES) : ""}]
foreach line [split $check_text \n] {
  set line [string trim $line]
  if {$notes ne "" && [regexp -- $notes $line]} {
    puts "NOTE $level $::env(MODE) $corner $line"
  } elseif {$line ne ""} {
    lappend faults "check_setup: $line"
  }
}
if {[llength [all_clocks]] == 0} {
  lappend faults "no clock"
}

# SLACK
foreach {kind min_max} {setup max hold min} {
  set paths [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    lappend faults "no $kind path"
    continue
  }
  set path [lindex $paths 0]
  puts [format "FIGURE %s %s %s %s slack %.1f ps at %s" $level $::env(MODE) $corner $kind \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

foreach fault $faults {
  puts "FAIL $level $::env(MODE) $corner $fault"
}
if {[llength $faults]} {
  error "[llength $faults] faults in $sdc"
}
puts "PASS $level $::env(MODE) $corner $sdc"
