lassign $argv level out_dir sdc
set sources [lrange $argv 3 end]

set_thread_count 4

# LIBRARIES
# Standard cells come first because the first library sets the units. Only LVT
# is read, so that the layout's repair is left the SLVT share.
set platform $::env(FLOW_HOME)/platforms/asap7
read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $::env(SRAM_VIEWS)/${macro}_SS.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

# CELLS
# DFFHQx4 has no scan twin, so every flop must be a DFFHQN that the layout can
# swap for an SDFH. Scan flops, latches and the other clock gates come later or
# not at all. The weakest sizes are barred as in the platform.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
    ICGx1_* ICGx2p* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# DESIGN
if {$level eq "btb_top"} {
    read_rtl -top $level -blackbox btb_slice -blackbox btb_prefill {*}$sources
} else {
    read_rtl -top $level {*}$sources
}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# The partitions bring their own root and payload gates. Only the top gets
# gates from its register enables.
if {$level eq "btb_top"} {
    set_clock_gating -cells ICGx2_ASAP7_75t_L
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival once the tree is
# built. A zero latency keeps the tree's depth out of the port paths here too.
set_clock_latency 0 [all_clocks]

# Gates of the RTL stay as written, also one whose enable turns out constant.
set_dont_touch [get_cells *u_icg]

# BUILD
# A timing look asks for the buffer trees that layout builds on wide nets, so
# that the paths it lists are those of the logic.
if {[info exists ::env(SYNTH_BUFFER_TREES)]} {
    set_layout_estimate -figures {pin_trees 4}
}

synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/hints

# REPORTS
report_results
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 1000 > $out_dir/synth_paths.txt

write_netlist $out_dir/synth.v
