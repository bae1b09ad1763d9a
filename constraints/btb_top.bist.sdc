source constraints/btb_top.clocks.sdc

# MODE
# BIST mode: scan is off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The controller's select register holds every partition's collars on their
# BIST inputs, and only the March paths are reported. Holding QN at 0 holds
# the select at 1, since ASAP7 flops have only an inverted output.
set_case_analysis 0 [get_pins -of_objects [get_cells u_bist.bist_sel*] -filter "direction == output"]

source constraints/btb_top.budgets.sdc
