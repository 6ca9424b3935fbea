# The line-memory SRAM macro of every revision with four banks a view: its abstract as the flow
# writes it and the project's quiet model
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
