# Clock domain crossings and asynchronous resets of the fast grade

# Each level of the register port handshake passes a two-flop synchronizer, and the holding
# registers stay stable while the other side samples them, so one core period (11.111 ns at
# 90 MHz) bounds these paths.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
# clk_reg and clk are asynchronous, so no hold relation exists from clk_reg to clk.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
# The acknowledge level and the read data hold cross back the same way and get the same bound.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
# The clocks are asynchronous, so no hold relation exists from clk to clk_reg either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# rst_n and rst_reg_n are asynchronous and each enters a two-flop reset synchronizer, so only a
# bound of one core period applies to them.
set_max_delay 11.111 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
# The resets are asynchronous, so a hold check at the first synchronizer stage has no meaning.
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]
