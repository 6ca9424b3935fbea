# Sign-off configuration of the metal revision of romansh_vse: the low-power revision with the
# output stall bit and revision 0x03, made on its routed database with spare cells and metal
# alone
include = ["signoff/romansh_vse_low_power.limits.toml", "signoff/romansh_vse.common.toml", "signoff/romansh_vse.sram.toml"]
name = "romansh_vse_metal"
design = "$design"

[vars]
design = "designs/romansh_vse_metal.json"
synth = "build/synth_metal"
flow = "build/flow_metal"
constraints = "constraints"

# The routed low-power layout is the start. Only met1 to met3 and the vias below via3 may change,
# so that the chip reuses the base layers and the via3, met4, via4 and met5 masks of release 1.2.
[frozen]
start = "build/flow_lp/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch joins 25 spare cells to the start's nets, which changes the pins of 50 nets, and the
# 23 signal nets whose met1 crosses a used spare pin are routed again with them: 73 nets on run
# metal-c. The bound leaves room for a plan that takes other spare sets.
[[goal]]
figure = "nets_rerouted"
max = 120
