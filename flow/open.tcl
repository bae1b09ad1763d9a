set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source $flow_dir/kit.tcl
source $flow_dir/levels/$level.tcl

set_thread_count $::env(THREADS)

# TOOL HOOKS
# Options that only the installed router understands come from a hook
# file of the tool set, so that these scripts keep to common commands.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# LIBRARIES
# Timing is at SS unless a stage asks for another corner. Stages that repair
# hold load SS and FF together as two corners, and read hold at FF.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
proc partition_corner_lib {file corner} {
  regsub {_SS\.lib$} $file "_$corner.lib" file
  return $file
}
if {[llength $corners] == 0} {
  foreach file [concat [corner_libs $corner] $macro_libs] {
    read_liberty $file
  }
  foreach file $partition_libs {
    read_liberty [partition_corner_lib $file $corner]
  }
} else {
  define_corners {*}$corners
  foreach analysis_corner $corners {
    foreach file [concat [corner_libs $analysis_corner] $macro_libs] {
      read_liberty -corner $analysis_corner $file
    }
    foreach file $partition_libs {
      read_liberty -corner $analysis_corner [partition_corner_lib $file $analysis_corner]
    }
  }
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

# ELECTRICAL REPAIR
# Every mode holds scan_en and scan_mode by case analysis, and repair
# leaves a constant net alone, so the scan_en tree would never be repaired
# for slew. Repair runs with the test ports free, and the constraints are
# then read again.
proc repair_design_all_modes {} {
  set held [get_ports -quiet {scan_en scan_mode}]
  if {[llength $held]} {
    unset_case_analysis $held
  }
  repair_design
  read_sdc $::env(SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
