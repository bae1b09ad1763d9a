create_clock -name clk -period 900.9 [get_ports clk]
set_input_delay -clock clk -max 400 [get_ports a]
set_input_delay -clock clk -min 0 [get_ports a]
source handoff_budgets.sdc
