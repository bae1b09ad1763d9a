source [file join [file dirname [info script]] open.tcl]

# PARASITICS
# One corner a session: setup is read at SS and hold at FF. Each mode's
# constraints are read after the parasitics, so that its port delays count
# from the registers' mean clock arrival on the extracted wires. The
# parasitics are read again after the constraints, because a load set after
# an arrival was asked for does not reach the nets' reduced models.
set spef $build/final_$corner.spef
read_spef $spef
set parasitics_read 1
set ::clock_tree_built 1

proc read_mode {sdc} {
  global spef
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
}

proc report_mode {mode} {
  puts "MODE $mode"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# TEST MODES
# Shift and BIST come first and function last, since the BIST mode's case
# analysis on the select register is not undone by the other files.
regsub {\.func\.sdc$} $::env(SDC) .shift.sdc shift_sdc
read_mode $shift_sdc
report_mode shift
report_checks -path_delay min -digits 1

# FUNCTION
read_mode $::env(SDC)
report_mode func
if {$corner eq "FF"} {
  report_tns -min
  report_checks -path_delay min -group_path_count 10 -digits 1
} else {
  source $flow_dir/report.tcl
}
report_clock_skew

regsub {\.func\.sdc$} $::env(SDC) .bist.sdc bist_sdc
if {[file exists $bist_sdc]} {
  read_mode $bist_sdc
  report_mode bist
  report_checks -path_delay min -digits 1
}
