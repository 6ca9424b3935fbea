# Sign-off configuration of the compact derivative of romansh_vse: the metal revision's function
# with each view's line memory in three SRAMs, laid out through the whole flow in an outline of
# its own at 75 MHz
include = ["signoff/romansh_vse_compact.limits.toml", "signoff/romansh_vse.common.toml", "signoff/romansh_vse_compact.sram.toml"]
name = "romansh_vse_compact"
design = "$design"

[vars]
design = "designs/romansh_vse_compact.json"
synth = "build/synth_compact"
flow = "build/flow_compact"
constraints = "constraints"
