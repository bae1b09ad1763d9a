# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
# Every pin meets the top's steering or BIST logic in one cycle. The slice
# keeps 150 ps from an output register to its pin and 120 ps from a pin to an
# input register, and the top has the rest of the cycle after the uncertainty.
# For hold, a signal between partitions changes no earlier than 30 ps after
# the mean clock edge at either end: the sender holds its pin that long, and
# the receiver counts on it.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$clk_outside -max 753.9 $inputs
set_input_delay {*}$clk_outside -min 30 $inputs
set_output_delay {*}$clk_outside -max 723.9 [all_outputs]
set_output_delay {*}$clk_outside -min -30 [all_outputs]
