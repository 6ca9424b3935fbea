# Romansh-VSE fast grade: every limit of the block, with the core clock at 90 MHz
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
max_delay_ns = 11.111

# Core clock at 90 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 11.111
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

# The video ports keep their share of the core period at 75 MHz: 45% outside on the west edge
# (6.0 of 13.333 ns) and 65.25% on the east edge (8.7 of 13.333 ns). The register port keeps
# its 16 ns, since its clock is unchanged.

# Video inputs, west edge
[[timing.port]]
name = ["left_*", "right_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Video output, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 7.25]
output_ns = [0.0, 7.25]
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

# The outline of every revision
[[goal]]
figure = "die_area_um2"
min = 3350000
max = 3600000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.8
max = 2.2

# The low-power revision's goal at 90 MHz: the 40 mW assumed for the eight SRAMs stays, and the
# rest of its 84 mW (44 mW of SRAM Liberty and logic power) scales with the clock to 52.8 mW
[[goal]]
figure = "power_mw"
max = 92.8
