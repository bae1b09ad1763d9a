foreach pin [get_pins -hierarchical *u_icg/GCLK] {
  set_power_activity -pins $pin -density [expr {2.0 / 900.9}] -duty 0.5
}
