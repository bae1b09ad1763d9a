source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage final

# PARASITICS
# The kit has one set of extraction rules, so every corner reads the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extraction_options
foreach analysis_corner $corners {
  write_spef $build/final_$analysis_corner.spef
}
