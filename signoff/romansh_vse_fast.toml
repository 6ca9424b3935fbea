# Sign-off configuration of the fast grade of romansh_vse: the metal revision's function from its
# own RTL at a 90 MHz core clock, laid out through the whole flow in the base revision's outline
include = ["signoff/romansh_vse_fast.limits.toml", "signoff/romansh_vse.common.toml", "signoff/romansh_vse.sram.toml"]
name = "romansh_vse_fast"
design = "$design"

[vars]
design = "designs/romansh_vse_fast.json"
synth = "build/synth_fast"
flow = "build/flow_fast"
constraints = "constraints/fast"
