source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage final
