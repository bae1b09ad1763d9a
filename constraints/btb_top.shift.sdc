# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# With scan_en high the aclk gate is open, so aclk follows every clk pulse.
create_generated_clock -name aclk -source [get_ports clk] -divide_by 1 \
    [get_pins u_aclk_gate.u_icg/GCLK]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: test mode on and every clock gate open through its test enable.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

set clk_inputs [delete_from_list [all_inputs] [get_ports {clk ctl_*}]]
set clk_outputs [delete_from_list [all_outputs] [get_ports ctl_*]]
set_input_delay {*}$clk_outside -max 3000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

set ctl_inputs [get_ports ctl_* -filter "direction == input"]
set ctl_outputs [get_ports ctl_* -filter "direction == output"]
set_input_delay {*}$aclk_outside -max 3000 $ctl_inputs
set_input_delay {*}$aclk_outside -min 0 $ctl_inputs
set_output_delay {*}$aclk_outside -max 3000 $ctl_outputs
set_output_delay {*}$aclk_outside -min 0 $ctl_outputs
