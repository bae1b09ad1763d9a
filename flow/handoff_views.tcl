# MODEL CONSTRAINTS
# The hand-off model is written from the level's own func constraints with
# two changes. The port drivers are left out, since they would add to every
# arc, and the scan ports are left free, so that scan_en keeps its arcs.
set model_sdc $::env(BUILD_DIR)/handoff_model_$::env(CORNER).sdc
set input [open $::env(SDC)]
set output [open $model_sdc w]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*set_driving_cell} $line]} {
    continue
  }
  if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+scan_(en|mode)\]} $line]} {
    continue
  }
  puts $output $line
}
close $input
close $output
set ::env(SDC) $model_sdc

source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# VIEWS
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
write_timing_model -library_name ${level}_[string tolower $corner] $::env(LIBERTY)
