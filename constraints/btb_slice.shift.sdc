# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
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

# PORT BUDGETS
# The 30 ps hold budget at a partition edge holds in every mode, since the
# same clock trees time both sides.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$clk_outside -max 3000 $inputs
set_input_delay {*}$clk_outside -min 30 $inputs
set_output_delay {*}$clk_outside -max 3000 [all_outputs]
set_output_delay {*}$clk_outside -min -30 [all_outputs]
