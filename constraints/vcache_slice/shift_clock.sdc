# scan shift clock
create_clock -name shift_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]
