source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# HOLD REPAIR
# Only the fast corner is loaded, as sign-off reads hold. Shift mode comes
# second, for the scan paths that functional mode does not time.
estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

regsub {\.func\.sdc$} $::env(SDC) .shift.sdc shift_sdc
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
report_worst_slack -min -digits 1

save_stage hold
