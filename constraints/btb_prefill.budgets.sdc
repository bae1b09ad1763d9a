# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Cache fill and retire come from the die edge through the top's port buffer
# rows, which take 45 ps beyond the 450 ps and 495 ps of the core outside.
set fill_inputs [get_ports fill_* -filter "direction == input"]
set_input_delay {*}$clk_outside -max 495 $fill_inputs
set_input_delay {*}$clk_outside -min 0 $fill_inputs
set_output_delay {*}$clk_outside -max 495 [get_ports fill_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports fill_ready]

set ret_inputs [get_ports ret_* -filter "direction == input"]
set_input_delay {*}$clk_outside -max 540 $ret_inputs
set_input_delay {*}$clk_outside -min 0 $ret_inputs

# Prefill writes and credits, BIST, counters, reset and scan meet slices or
# the top's logic in one cycle, with the slices' split: 150 ps from an output
# register to its pin and 120 ps from a pin to an input register. Their hold
# budget is the slices' 30 ps each way.
set core_inputs [get_ports {pw_credit* bist_* rst_n scan_*} -filter "direction == input"]
set core_outputs [get_ports {ret_merged* ret_dropped* pw_* bist_* scan_*} -filter "direction == output"]
set_input_delay {*}$clk_outside -max 753.9 $core_inputs
set_input_delay {*}$clk_outside -min 30 $core_inputs
set_output_delay {*}$clk_outside -max 723.9 $core_outputs
set_output_delay {*}$clk_outside -min -30 $core_outputs
