set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
source $flow_dir/kit.tcl
source $flow_dir/levels/$level.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs $partition_lefs] {
  read_lef $file
}
read_def $::env(DEF)

# PLACED CELLS
# Supply rails and straps are hidden, since on M1 and M2 they would cover
# every row.
set hidden {{{Nets/Power} false} {{Nets/Ground} false}}
set options {}
foreach option $hidden {
  lappend options -display_option $option
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)

# CONGESTION
# The estimate is the placement's wire demand (RUDY) over each bin.
if {[info exists ::env(CONGESTION_IMAGE)]} {
  save_image -width $::env(IMAGE_WIDTH) {*}$options \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $::env(CONGESTION_IMAGE)
}
