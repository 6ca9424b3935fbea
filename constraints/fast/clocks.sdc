# Core and register port clocks of the fast grade
# The core clock runs at 90 MHz in the functional mode; scan shift and the register port keep
# their clocks.

set clk_period [expr {$sdc_mode eq "shift" ? 40.0 : 11.111}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty 1.0 [get_clocks clk_reg]
