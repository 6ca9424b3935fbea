# Sign-off configuration of the flat level romansh_vse
include = ["signoff/romansh_vse.limits.toml", "signoff/romansh_vse.common.toml", "signoff/romansh_vse.sram.toml"]
name = "romansh_vse$suffix"
design = "$design"

# The base revision by default. The final revision takes
# -D suffix=-final -D design=designs/romansh_vse_final.json -D synth=build/synth_final -D flow=build/flow_final
[vars]
suffix = ""
design = "design.json"
synth = "build/synth"
flow = "build/flow"
constraints = "constraints"
