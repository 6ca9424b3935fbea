# Sign-off configuration of the metal revision of romansh_vse: the low-power revision with the
# output stall bit and revision 0x03, made on its routed database with spare cells and metal
# alone
include = ["signoff/romansh_vse_low_power.limits.toml", "signoff/romansh_vse.common.toml"]
name = "romansh_vse_metal"
design = "$design"

[vars]
design = "designs/romansh_vse_metal.json"
synth = "build/synth_metal"
flow = "build/flow_metal"
