# Checks and settings shared by every revision of romansh_vse; the paths come from the
# including configuration's [vars], the constraints' folder too

[files]
synth = "$synth/romansh_vse.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["$constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/shift.sdc"]

# The kit's SRAM view limits the address inputs to a 0.04 ns slew, which no cell of
# sky130_fd_sc_hd drives; they are held to the SDC's design limit (see the constraints).
[[timing.macro_pin]]
name = ["*.u_sram.u_macro/addr0[*]"]
reason = "the kit's 0.04 ns slew limit on the SRAM address inputs is met by no cell of the library at any corner"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan; the RTL ties scan_out low"

# Scan ports: the tester's budgets, the specification's choice for shift (see the constraints)
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# The functional budgets hold in shift too, at its 40 ns period
[[timing.port]]
name = ["left_*", "right_*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Clocks, resets and scan enable come from the chip's buffers
[[timing.port]]
name = ["clk", "clk_reg", "rst_n", "rst_reg_n", "scan_en"]
driver = "sky130_fd_sc_hd__buf_2"

# The register file uses data bits 9:0 at most; the upper bits of a write have no register
[[allow]]
what = "unread_input"
names = ["reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the map has a field above bit 9, so the upper write data bits are read by nothing"

# Clock crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1"]
modes = ["func"]
reason = "the core reset is an outside asynchronous pin and enters a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_rst_reg_sync.stage1"]
modes = ["func"]
reason = "the register port reset is an outside asynchronous pin and enters a two-flop synchronizer on clk_reg"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.u_port.req_level", "u_crossing.u_core.ack_level"]
reason = "the request and acknowledge levels of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.u_port.hold_write", "u_crossing.u_port.hold_addr", "u_crossing.u_port.hold_wdata"]
reason = "the request holds load only while the port is idle and are read by the core only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.u_core.rdata_hold"]
to = ["u_crossing.u_port.reg_rdata"]
reason = "the read data hold is loaded before the acknowledge level rises and is taken by the port only once the synchronized acknowledge is high"
