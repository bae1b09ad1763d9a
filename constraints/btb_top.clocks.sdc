# CLOCKS
create_clock -name clk -period 900.9 [get_ports clk]

# aclk is clk gated by the aclk_en port, which is high in every other cycle.
# The gate passes one clk pulse in two, as edges 1, 2 and 5 describe.
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_aclk_gate.u_icg/GCLK]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
