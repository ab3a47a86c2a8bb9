# expect: setup WNS -
# the clock is defined again at 0.5 ns
create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [all_clocks]
