set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/kit.tcl
set_thread_count $::env(THREADS)

# DESIGN
foreach file [concat [corner_libs SS] [macro_libs SS] $::env(PARTITION_LIBS)] {
  read_liberty $file
}
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs $::env(PARTITION_LEFS)] {
  read_lef $file
}
read_def $::env(DEF)
set_kit_rc

# WIRES
# The kit has one set of wire values, so the same file serves every corner.
estimate_parasitics -placement -spef_file $::env(SPEF)
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
  error "no parasitics written to $::env(SPEF)"
}
puts "REPORT estimated parasitics of [file tail $::env(DEF)] in $::env(SPEF)"
