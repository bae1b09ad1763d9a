# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# A partition whose timing view is of one corner only takes 10% each way.
set partition_cells [get_lib_cells -quiet {*/btb_slice */btb_prefill}]
if {[llength $partition_cells]} {
    set_timing_derate -early -cell_delay 0.90 $partition_cells
    set_timing_derate -late -cell_delay 1.10 $partition_cells
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# Fetch target queue (north)
set ftq_inputs [get_ports ftq_* -filter "direction == input"]
set ftq_outputs [get_ports ftq_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max 360 $ftq_inputs
set_input_delay {*}$clk_outside -min 0 $ftq_inputs
set_output_delay {*}$clk_outside -max 360 $ftq_outputs
set_output_delay {*}$clk_outside -min 0 $ftq_outputs

# Cache fill (east)
set fill_inputs [get_ports fill_* -filter "direction == input"]
set fill_outputs [get_ports fill_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max 450 $fill_inputs
set_input_delay {*}$clk_outside -min 0 $fill_inputs
set_output_delay {*}$clk_outside -max 450 $fill_outputs
set_output_delay {*}$clk_outside -min 0 $fill_outputs

# Retire (south)
set ret_inputs [get_ports ret_*]
set_input_delay {*}$clk_outside -max 495 $ret_inputs
set_input_delay {*}$clk_outside -min 0 $ret_inputs

# Control (west, on aclk)
set ctl_inputs [get_ports ctl_* -filter "direction == input"]
set ctl_outputs [get_ports ctl_* -filter "direction == output"]
set_input_delay {*}$aclk_outside -max 810 $ctl_inputs
set_input_delay {*}$aclk_outside -min 0 $ctl_inputs
set_output_delay {*}$aclk_outside -max 810 $ctl_outputs
set_output_delay {*}$aclk_outside -min 0 $ctl_outputs

# Reset, clock phase and scan (west)
set west_inputs [get_ports {rst_n aclk_en scan_en scan_mode scan_in*}]
set_input_delay {*}$clk_outside -max 360 $west_inputs
set_input_delay {*}$clk_outside -min 0 $west_inputs
set_output_delay {*}$clk_outside -max 360 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]
