# Romansh-VSE compact derivative: every limit of the block at 75 MHz, with three SRAMs a view in
# a smaller outline
kind = "block"
kit = "sky130hd"

# Ceiling of twice the planned 36,000 cells
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# 5 mW for each SRAM in the static drop; power in the functional mode at the typical corner,
# as for every earlier revision
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0 }
mode = "func"
corner = "tt_025C_1v80"

# Crossings and asynchronous resets within one core period
[timing]
max_delay_ns = 13.333

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

# Scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Register port clock, asynchronous to clk
[[timing.clock]]
name = "clk_reg"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [1.0, 1.0]

# Video inputs, west edge
[[timing.port]]
name = ["left_*", "right_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Video output, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Register port, north edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# One output pixel per cycle in the workload run
[[goal]]
figure = "bench_out_pixels_per_cycle"
min = 0.999

# At least 15% under the 3,503,270 um2 of every earlier revision
[[goal]]
figure = "die_area_um2"
max = 2977000

# A rectangle of about 2:1
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.8
max = 2.2

# The low-power revision's 84 mW less the 5 mW assumed for each of the two SRAMs that go
[[goal]]
figure = "power_mw"
max = 74

# The logic's share, without the SRAMs' Liberty power and the 5 mW assumed for each, as in the
# low-power revision
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 34
