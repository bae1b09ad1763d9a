source [file join [file dirname [info script]] open.tcl]

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# Clocks stay ideal until the tree is built, so slack here is read against
# the constraints' uncertainty alone.
global_placement -timing_driven -density $place_density

# Partial blockages steer global placement alone: legalization would take
# the taps under them for faults.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# PORT REGISTERS
# Registers named in port_registers drive an output port through a chain of
# single buffers, and are moved next to that port with them; their
# input side has the whole cycle. Legalization follows with the repairs.
proc port_of_register {inst} {
  set trail {}
  set current $inst
  for {set depth 0} {$depth < 10} {incr depth} {
    set net ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return {}
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [lindex $bterms 0] $trail]
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1} {
      return {}
    }
    set current [lindex $loads 0]
    lappend trail $current
  }
  return {}
}
if {[info exists port_registers]} {
  set core [[ord::get_db_block] getCoreArea]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $port_registers [$inst getName]]} {
      continue
    }
    set found [port_of_register $inst]
    if {![llength $found]} {
      continue
    }
    lassign $found bterm trail
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2000, ([$box yMin] + [$box yMax]) / 2))}]
    foreach cell [concat [list $inst] $trail] {
      $cell setLocation $x $y
    }
    incr moved
  }
  puts "$moved port registers moved to their ports"
}

# SCAN CHAINS
source $flow_dir/stitch.tcl

# REPAIR
# The fanout bound gives scan_en and the wide enables a buffer tree.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design_all_modes
repair_setup $setup_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage place
source $flow_dir/report.tcl
