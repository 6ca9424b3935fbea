# Sign-off configuration of the ECO revision of romansh_vse: the final revision of release 1.0
# with the fill limit, patched on its routed database
include = ["signoff/romansh_vse.limits.toml", "signoff/romansh_vse.common.toml", "signoff/romansh_vse.sram.toml"]
name = "romansh_vse-eco"
design = "$design"

[vars]
suffix = "-eco"
design = "designs/romansh_vse_eco.json"
synth = "build/synth_eco"
flow = "build/flow_eco"
constraints = "constraints"

# The routed final revision of release 1.0 is the start. The patch removes the cells that it
# leaves without loads; every other start cell keeps its place.
[frozen]
start = "build/flow_final/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
# The read data hold's D logic for bits 5 to 0, which the patch replaces with its own, and the
# buffer that served it
except = ["rebuffer1620", "u_crossing.u_core._170_", "u_crossing.u_core._171_", "u_crossing.u_core._172_", "u_crossing.u_core._173_", "u_crossing.u_core._175_", "u_crossing.u_core._176_", "u_crossing.u_core._178_", "u_crossing.u_core._179_", "u_crossing.u_core._180_", "u_crossing.u_core._189_", "u_crossing.u_core._197_", "u_crossing.u_core._205_", "u_crossing.u_core._213_", "u_crossing.u_core._221_"]
reason = "a functional ECO on the routed final revision keeps its outline, its pins and the place of every start cell; the cells under except are the old read data logic of rdata_hold[5:0], which the patch leaves without loads and removes"

# The ECO's own targets. The bound on added cells is the patched synthesis's growth over the
# final revision's (21,836 against 21,650 cells, +186); repair buffers and delay cells count
# in it too.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 15

[[goal]]
figure = "cells_added"
max = 186

# The patch changes the pins of about 290 nets; the router also moves wires of their
# neighbours, which sign-off counts as rerouted too (886 on run eco-fill).
[[goal]]
figure = "nets_rerouted"
max = 1000
