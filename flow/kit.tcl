# LIBRARIES
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Only LVT and SLVT are loaded, so repair can never pick RVT or SRAM-Vt cells.
set corner_tags {SS}
proc corner_libs {corner} {
  global lib_dir
  set files {}
  foreach vt {LVT SLVT} {
    lappend files {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_2*.lib.gz]]
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# The kit models each SRAM at TT alone. Its SS and FF views are derived
# from that one by the kit's own corner ratios (scripts/sram_views.py), so
# every SRAM path timed at SS or FF is an estimate.
set macros {fakeram_256x64 fakeram_256x128 fakeram7_256x32}
set sram_views [expr {[info exists ::env(SRAM_VIEWS)] ? $::env(SRAM_VIEWS)
  : "[file dirname [file dirname [file normalize [info script]]]]/build/sram_views"}]
set macro_lefs {}
foreach macro $macros {
  lappend macro_lefs $platform/lef/$macro.lef
}
proc macro_libs {corner} {
  global macros lib_dir sram_views
  set files {}
  foreach macro $macros {
    if {$corner eq "TT"} {
      lappend files $lib_dir/$macro.lib
    } else {
      lappend files $sram_views/${macro}_$corner.lib
    }
  }
  return $files
}

# CELL CHOICES
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* *DC_ASAP7*}

# WIRES
proc set_kit_rc {} {
  global platform
  source $platform/setRC.tcl
}

# SCAN FLOPS
# Every DFFHQN flop has a scan twin (SDFH) of the same size and Vt, with
# the same CLK, D and QN pins and SE and SI beside them.
proc scan_twin {master} {
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> size vt]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_$vt]
}

# MACRO INSTANCES
# Instances of a macro, in the order of the way number in their names.
proc way_index {inst} {
  regexp {([0-9]+)} [$inst getName] -> way
  return $way
}

proc ways_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[way_index $a] - [way_index $b]}}}} $found]
}

# CLOCK TREE
# Clock wires are estimated on M5, the slices' top layer, whose resistance
# is far below the platform's default clock estimate. SLVT buffers took the
# slice's tree from twelve levels and 350 ps to nine and 250 ps at SS, and
# with it the part of each port budget that the derates take from latency.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_wire_layer M5
set clock_tree_options {}

# ROUTING
set detailed_route_options {}

# EXTRACTION
# The technology LEF gives the cut layers no resistance, so extraction would
# take every via as a short. Each cut gets the kit's via resistance (ohms,
# as in the platform's RC settings) before the routed wires are extracted.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
proc set_cut_resistance {} {
  global cut_resistance
  set tech [[ord::get_db] getTech]
  dict for {layer ohms} $cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# HOLD REPAIR
set hold_repair_options {}
set eco_hold_margin 2
set eco_setup_margin 2

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set tie_high TIEHIx1_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L
