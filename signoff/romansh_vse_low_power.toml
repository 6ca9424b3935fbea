# Sign-off configuration of the low-power revision of romansh_vse: the ECO revision's function
# from its own RTL, laid out through the whole flow in the base revision's outline
include = ["signoff/romansh_vse_low_power.limits.toml", "signoff/romansh_vse.common.toml", "signoff/romansh_vse.sram.toml"]
name = "romansh_vse_low_power"
design = "$design"

[vars]
design = "designs/romansh_vse_low_power.json"
synth = "build/synth_lp"
flow = "build/flow_lp"
constraints = "constraints"
