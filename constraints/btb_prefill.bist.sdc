source constraints/btb_prefill.clocks.sdc

# MODE
# BIST mode: scan is off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The select register at the bist_sel pin hands every SRAM to its collar, so
# only the March paths are reported at the SRAM pins. Holding QN at 0 holds
# the select at 1, since ASAP7 flops have only an inverted output.
set_case_analysis 0 [get_pins -of_objects [get_cells bist_sel_q*] -filter "direction == output"]

source constraints/btb_prefill.budgets.sdc
