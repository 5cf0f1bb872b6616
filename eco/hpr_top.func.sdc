# core_clk at 1.5 GHz
set core_period 666.7
source constraints/hpr_top.func.sdc

# the specification's setup uncertainty stays at 20.8 ps, the 3% of the
# frozen 694.4 ps period, since 3% of the new period would be less
set_clock_uncertainty -setup 20.8 [get_clocks core_clk]
