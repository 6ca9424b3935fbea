# Logic of the metal patch, in the cell kinds of the spare sets
#
# Each signal is an expression over the start's registers (R, by RTL name), ports (P) and
# other signals; N inverts and EQ compares a register bus with a constant. The patch stage
# taps the start net that carries it. A gate input is a signal, another gate, "old:REG" (the
# start's next-state net of a changed register), "reg:REG" (the new register's output), or "0",
# which stays on the set's tie.

# A new wire of more than 300 um breaks the met3 antenna ratio or the slew limit.
max_run_um = 300

[signals]
core_reset = "R('u_rst_sync.stage2')"
read_disable = "N(R('u_crossing.u_req_sync.stage2') & N(R('u_crossing.u_core.ack_level')) & N(core_reset) & N(R('u_crossing.u_port.hold_write')))"
id_selected = "EQ('u_crossing.u_port.hold_addr', 8, 0x00)"
status_selected = "EQ('u_crossing.u_port.hold_addr', 8, 0x10)"
status_write = "R('u_crossing.u_req_sync.stage2') & N(R('u_crossing.u_core.ack_level')) & N(core_reset) & R('u_crossing.u_port.hold_write') & status_selected"
write_bit7 = "R('u_crossing.u_port.hold_wdata[7]')"
not_stalled = "N(P('out_valid') & N(P('out_ready')))"

# STATUS bit 7: set by a stall, kept unless a write of 1 clears it, 0 in a core reset
#
# out_ready arrives late in the cycle, so the register and its next-state gates stay beside
# the output unit (weight 64). The clear comes from the register file and the register's
# output goes back to the read data, each about 1.4 mm. Both run through buffers at most
# about 300 um apart, which holds the met3 antenna ratio and the slew limit. The register's
# first buffer sits beside it, so that its output pin drives little wire.
[register]
name = "u_regs.status[7]"
kind = "dfxtp_1"
scan_mux = "mux2_1"
d = "status_next"
weight = 64

[[gate]]
name = "clear_n"
kind = "nand2_1"
inputs = { A = "status_write", B = "write_bit7" }
weight = 4

[[gate]]
name = "clear_repeat_1"
kind = "buf_2"
inputs = { A = "clear_n" }

[[gate]]
name = "clear_repeat_2"
kind = "buf_2"
inputs = { A = "clear_repeat_1" }

[[gate]]
name = "clear_repeat_3"
kind = "buf_2"
inputs = { A = "clear_repeat_2" }

[[gate]]
name = "clear_repeat_4"
kind = "buf_2"
inputs = { A = "clear_repeat_3" }

[[gate]]
name = "clear_repeat_5"
kind = "buf_2"
inputs = { A = "clear_repeat_4" }

# The run ends on a pair of inverters in the output unit's row. The climb from the other row
# is about 190 um of met2, which breaks the met2 antenna ratio on the small input of a buffer
# or of the next-state gate but not on the larger input of an inverter.
[[gate]]
name = "clear_repeat_6"
kind = "inv_2"
inputs = { A = "clear_repeat_5" }

[[gate]]
name = "clear_repeat_7"
kind = "inv_2"
inputs = { A = "clear_repeat_6" }
weight = 64

[[gate]]
name = "stall"
kind = "inv_2"
inputs = { A = "not_stalled" }
weight = 64

[[gate]]
name = "status_keep_n"
kind = "a21oi_1"
inputs = { A1 = "reg:u_regs.status[7]", A2 = "clear_repeat_7", B1 = "stall" }
weight = 64

[[gate]]
name = "status_next"
kind = "nor2_1"
inputs = { A = "core_reset", B = "status_keep_n" }
weight = 64

[[gate]]
name = "status_repeat_1"
kind = "buf_2"
inputs = { A = "reg:u_regs.status[7]" }
weight = 64

[[gate]]
name = "status_repeat_2"
kind = "buf_2"
inputs = { A = "status_repeat_1" }

# Pairs of inverters serve as repeaters where the buffers run out.
[[gate]]
name = "status_repeat_3"
kind = "inv_2"
inputs = { A = "status_repeat_2" }

[[gate]]
name = "status_repeat_4"
kind = "inv_2"
inputs = { A = "status_repeat_3" }

[[gate]]
name = "status_repeat_5"
kind = "inv_2"
inputs = { A = "status_repeat_4" }

[[gate]]
name = "status_repeat_6"
kind = "inv_2"
inputs = { A = "status_repeat_5" }

[[gate]]
name = "status_repeat_7"
kind = "buf_2"
inputs = { A = "status_repeat_6" }

# Read data hold bit 7: bit 7 of a STATUS read. The select and the read enable are taken
# through inverters of their own, so that their start nets keep their loads.
[[gate]]
name = "status_deselected"
kind = "inv_2"
inputs = { A = "status_selected" }
weight = 4

[[gate]]
name = "status_bit7"
kind = "mux2_1"
inputs = { A0 = "status_repeat_7", A1 = "0", S = "status_deselected" }

[[gate]]
name = "read_enable_copy"
kind = "inv_2"
inputs = { A = "read_disable" }
weight = 4

[[gate]]
name = "read_bit7"
kind = "a22o_1"
inputs = { A1 = "read_enable_copy", A2 = "status_bit7", B1 = "old:u_crossing.u_core.rdata_hold[7]", B2 = "old:u_crossing.u_core.rdata_hold[7]" }
drives = "end:u_crossing.u_core.rdata_hold[7]"

# Read data hold bit 0: 1 in an ID read, for revision 0x03
[[gate]]
name = "read_bit0"
kind = "a22o_1"
inputs = { A1 = "read_enable_copy", A2 = "id_selected", B1 = "old:u_crossing.u_core.rdata_hold[0]", B2 = "old:u_crossing.u_core.rdata_hold[0]" }
drives = "end:u_crossing.u_core.rdata_hold[0]"
