source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# One corner a session: setup is read at SS and hold at FF.
read_spef $build/final_$corner.spef
set parasitics_read 1

if {$corner eq "FF"} {
  report_worst_slack -min -digits 1
  report_tns -min
  report_checks -path_delay min -group_path_count 10 -digits 1
} else {
  source $flow_dir/report.tcl
}
report_clock_skew
