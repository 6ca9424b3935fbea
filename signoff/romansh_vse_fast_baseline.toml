# The routed metal revision timed against the fast grade's limits: where 75 MHz stops. Only its
# timing group is run (make fast_baseline); the layout was closed at 13.333 ns, so the other
# checks belong to the metal revision's own configuration.
include = ["signoff/romansh_vse_fast.limits.toml", "signoff/romansh_vse.common.toml", "signoff/romansh_vse.sram.toml"]
name = "romansh_vse_fast_baseline"
design = "$design"

[vars]
design = "designs/romansh_vse_metal.json"
synth = "build/synth_metal"
flow = "build/flow_metal"
constraints = "constraints/fast"
