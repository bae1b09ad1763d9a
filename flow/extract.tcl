set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
source $flow_dir/kit.tcl
source $flow_dir/levels/$level.tcl

# DESIGN
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs $partition_lefs] {
  read_lef $file
}
read_def $::env(DEF)

# PARASITICS
# The kit has one set of extraction rules, so every corner reads this file.
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
