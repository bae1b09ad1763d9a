source constraints/btb_slice.clocks.sdc

# MODE
# Functional mode: scan is off, and every path, BIST included, runs at speed.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/btb_slice.budgets.sdc
