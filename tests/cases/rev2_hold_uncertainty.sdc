# Functional constraints with 100 ps of hold uncertainty on core_clk, more than any path of the change has
source constraints/alkaid_rob_func.sdc
set_clock_uncertainty -hold 100 [get_clocks core_clk]
