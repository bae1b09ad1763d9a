source [file join [file dirname [info script]] open.tcl]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
if {$supply_pin_layer eq ""} {
  define_pdn_grid -name core -voltage_domains CORE
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}
foreach connect $strap_connects {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# MACRO GRIDS
# Each macro grid joins the macros' own supply pins to the straps above
# them. A hardened partition is joined from the layer over its pins.
foreach grid $macro_grids {
  lassign $grid name masters lower upper cut_pitch
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid $name -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid $name -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage power
