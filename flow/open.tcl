set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source $flow_dir/kit.tcl
source $flow_dir/levels/$level.tcl

set_thread_count $::env(THREADS)

# LIBRARIES
# Timing is at SS unless a stage asks for another corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach file [corner_libs $corner] {
  read_liberty $file
}
foreach file $macro_libs {
  read_liberty $file
}
foreach file $partition_libs {
  read_liberty $file
}

# DESIGN
if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs $partition_lefs] {
    read_lef $file
  }
  read_verilog $::env(NETLIST)
  link_design $level
}

read_sdc $::env(SDC)
set_kit_rc
set_dont_use $dont_use

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  write_verilog $build/$name.v
}
