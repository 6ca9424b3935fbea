# The line-memory SRAM macro of the compact derivative: its abstract as the flow writes it, the
# project's quiet model, and the bank rules' checks at its pins, bound into every instance
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v", "tests/models/sram_bank_rules.sv"]
