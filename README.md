# Romansh-VSE

Romansh-VSE is the view synthesis engine of a 720p60 free-viewpoint 3D TV processor. It takes
the left and right camera streams, each with a depth map, and warps both into one virtual
viewpoint between them: a line memory per view, boundary detection and dilation, disparity
scaling, a forward-warp window per view with a depth test, a blender and a 4:2:2 output with a
hole flag, at one output pixel per core clock cycle, with a 25 MHz register port. The block is
`romansh_vse`, flat, in sky130 (sky130_fd_sc_hd) with eight 512x32 SRAMs. The revisions up to
the fast grade share one outline, pins and SRAM places; the fast grade runs the metal
revision's function at 90 MHz (720p at 72 frames per second), the others at 75 MHz. The
compact derivative keeps the metal revision's function at 75 MHz with six SRAMs, three a view,
in an outline of its own with 15.9% less die area.

![Routed layout of the compact derivative](doc/compact_layout.png)

The compact derivative of run compact-d: the left view's three SRAMs north and the right
view's south, none turned, the logic band between them, video inputs west and outputs east.

## Status

Every configuration is signed off. Release 1.5 (commit 7d94433) adds the compact derivative,
`romansh_vse_compact`: the metal revision's function at 75 MHz with each view's line memory in
three SRAMs (a ring of 1,281 words in memory steps), laid out from RTL in a 2,349.68 x 1,253.92
um outline, 2.946 mm2 against 3.503 mm2 before. Run compact-s1 (commit cf2b821, which wrote its
figures, 29 items) and the release run (30 items, `--release` included) give SIGNOFF PASS:
+0.411 ns of setup slack, +0.076 ns of hold, 70.35 mW against 74 mW (logic 32.20 mW against 34
mW), 45.69% utilization and 3.235 ns of clock insertion delay at ss, with every port equal to
the metal revision's in every cycle of the 12 bench runs (record
[runs/compact_derivative.rst](runs/compact_derivative.rst)). `make signoff` from a clean
checkout of 7d94433 gave SIGNOFF PASS on all seven configurations, the six earlier layouts
byte-equal to release 1.4.1's (`runs/release_1_5.rst`). The thin margins are listed in the
plan's compact derivative section.

Earlier releases, each in [doc/release.rst](doc/release.rst):

- 1.4.1 (commit 7e6ec60): the fast grade signed off at its own 11.111 ns clock on the layout of
  release 1.4.
- 1.4 (commit 066624f): the fast grade at 90 MHz, laid out and released with its bench item
  open at 11.111 ns.
- 1.3 (commit 18f7de4): the metal revision, an output stall bit on 25 spare cells and met1 to
  met3 alone.
- 1.2 (commit 438a00f): the low-power revision, 80.9 mW against 102.2 mW.
- 1.1 (commit 00d7810): the ECO revision, a programmable fill limit patched on the routed
  final revision.
- 1.0 (commit cd83e3e): the base revision, which flags holes, and the final revision, which
  also fills runs of up to 32 holes.

| target (the specification's) | base revision | final revision | ECO revision | low-power revision | metal revision | fast grade | compact derivative | run |
|---|---|---|---|---|---|---|---|---|
| core clock 13.333 ns at ss 1.60 V 100 C, 5% OCV, 0.4 ns setup uncertainty | +0.553 ns worst setup slack, extracted, both modes | +0.654 ns | +0.705 ns | +0.657 ns | +0.633 ns | +0.201 ns at 11.111 ns (90 MHz), both modes | +0.411 ns, both modes | route-a4, eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| hold at ss and ff, 50 ps uncertainty | +0.071 ns worst (ff_n40C_1v95) | +0.033 ns | +0.033 ns | +0.075 ns | +0.075 ns | +0.084 ns | +0.076 ns | route-a4, eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| register port clock 25 MHz, 1.0 ns uncertainty | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | route-a4, eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| core clock insertion delay at most 3.5 ns | 3.137 ns latest, 2.878 ns mean at ss; 1.162 ns at ff | 3.294 ns latest, 2.984 ns mean at ss; 1.214 ns at ff | 3.299 ns latest, 2.989 ns mean at ss; 1.216 ns at ff | 3.410 ns latest, 3.098 ns mean at ss; 1.248 ns at ff | 3.413 ns latest, 3.099 ns mean at ss; 1.249 ns at ff | 3.381 ns latest, 3.171 ns mean at ss; 1.246 ns at ff | 3.235 ns latest, 2.964 ns mean at ss; 1.190 ns at ff (root above the clock pin) | route-a4, own check, eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| port budgets 6.0 / 8.7 / 16 ns from the mean clock arrival | met; port registers within 0.182 ns of the mean | met; within 0.190 ns of the mean | met | met; within 0.235 ns of the mean | met; within 0.234 ns of the mean | 5.0 / 7.25 / 16 ns met; port registers within 0.174 ns of the mean | met; within 0.134 ns of the mean | route-a4, eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| one output pixel per cycle (limit 0.999) | 1.0000 in the workload run | 1.0000 | 1.0000 | 1.0000 | 1.0000 | 1.0000 | 1.0000 | bench, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| about 36,000 cells | 20,320 synthesized at MAX_DISP 64, 26,840 placed with tree and repair; the plan's figure is corrected to the measured one and nothing is added | 21,650 synthesized, 29,055 placed | 21,828 synthesized; 134 cells added to the final revision, 15 removed, none moved | 22,113 synthesized, 29,384 in the layout with 264 spare cells | 22,117 synthesized; no cell added, removed, moved or resized: 25 spare cells used | 22,341 synthesized; 264 spare cells | 22,246 synthesized; 264 spare cells | synth-64, route-a4, eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| outline about 2:1 (die 1.8 to 2.2, 3.35 to 3.60 mm2), fixed at RTL freeze | die 2,746.20 x 1,275.68 um, 2.153:1, 3.503 mm2 | the same outline | the same outline | the same outline | the same outline | the same outline | own outline: die 2,349.68 x 1,253.92 um, 1.874:1, 2.946 mm2 against at most 2.977 mm2, 15.9% under the 3.503 mm2 of the others | floorplan-a, route-a4, eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| base netlist at 44%, final at most 48% (after scan, over the placeable area) | 43.5% | 46.8% | 47.0% | 48.0% (47.96%) with the spare cells | 48.0%, the same cells | 47.983% (380,025 um2) with the spare cells | 45.69% (379,143 um2) with the spare cells; band fixed at 46% before rounding | own check, eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| every pin and SRAM at the same place in every revision | 189 pins, 8 SRAMs, die and core the same |  | the same as the base revision | the same as the base revision | the same as the base revision | the same as the base revision | 187 pins on the metal revision's edges in its order, new coordinates; 6 SRAMs | own check, eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| routing met1 to met5, grid on met4 and met5 | signals on met1 to met4, clock and grid up to met5; no antenna net, no DRC marker, LVS clean | the same: no antenna net, no DRC marker, LVS clean | no antenna net, no DRC marker, LVS clean | no antenna net, no DRC marker, LVS clean | 73 nets routed again on met1 to met3; no antenna net, no DRC marker, LVS clean | no antenna net, no DRC marker, LVS clean | no antenna net, no DRC marker, LVS clean | route-a4, eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| slew, capacitance, fanout | no pin over | no pin over | no pin over | no pin over | no pin over | no pin over | no pin over | route-a4, eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| static IR drop within 3% per rail, 5 mW per SRAM | 0.057% (1.0 mV) | 0.057% (1.0 mV) | 0.057% (1.0 mV) | 0.049% (0.9 mV) | 0.049% (0.9 mV) | 0.050% (0.9 mV) | 0.05% (0.9 mV) | route-a4, eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| scan: eight clk chains, one clk_reg chain | 8 x 1,274 to 1,275 flops, 1 x 58; every chain shifts | 8 x 1,371 to 1,372, 1 x 58; every chain shifts | 8 x 1,371 to 1,378, 1 x 58; every chain shifts | 8 x 1,397 to 1,398, 1 x 58; every chain shifts | chain 7 grows to 1,398; every chain shifts | 8 x 1,397 to 1,398, 1 x 58; every chain shifts | 8 x 1,391 to 1,392, 1 x 58; every chain shifts | own check, eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| no control output unknown after reset | passes on RTL and netlist | passes on RTL and netlist | passes on RTL and netlist | passes on RTL and netlist | passes on RTL and netlist | passes on RTL and netlist | passes on RTL and netlist | own check, eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| power on the workload | 96.4 mW (56.3 mW of it in the SRAMs, an estimate) | 102.1 mW (56.3 mW in the SRAMs) | 102.2 mW (56.3 mW in the SRAMs) | 80.9 mW (48.2 mW in the SRAMs); logic 32.7 mW against the goal of 34 mW, total against 84 mW | 80.9 mW (48.2 mW in the SRAMs); logic 32.7 mW | 89.0 mW at 90 MHz (49.8 mW in the SRAMs); logic 39.2 mW against 40.8 mW, total against 92.8 mW | 70.4 mW (38.2 mW in the SRAMs, 30 mW of it assumed); logic 32.2 mW against 34 mW, total against 74 mW | route-a4, eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |

The figures come from the whole sign-off runs route-a4 (base and final, commit 6524956),
eco-fill, lp-signoff (commit 6216d1c), metal-signoff (commit 4b52eb0), fast-ratio-signoff
(commit a82747b, on the layout of fast-t3) and compact-d and compact-s1 (commits c6bc82c and
cf2b821, one layout), with the project's own checks on the same layouts. Runs are listed in
[runs/runs.csv](runs/runs.csv) with a record of each in `runs/`, and the sign-off figures of
every revision are in `runs/signoff.csv`. Timing through the SRAMs rests on their
typical-only view and is an estimate.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers and what is seen at them.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/release.rst](doc/release.rst): releases 1.0 to 1.5, what each holds, how to rebuild it
  and its pictures.
- [tools/README.rst](tools/README.rst): the synthesis, layout, simulation and equivalence
  tools, their versions and which step each runs.

## Building and testing

The build needs the tools listed in `tools/README.rst`, OpenROAD, KLayout (the GDS merge),
Verilator, Python 3, ImageMagick (`make picture` scales the README's picture), the sky130A
kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off: only its SIGNOFF
PASS signs the design off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the lint of the low-power, metal, fast and compact RTL; the bench through `signoff`
for the base and metal revisions, the fast grade (at 11.111 ns) and the compact derivative,
with coverage and mutants for the metal revision and the compact derivative; the block
delay's check against a shift register; the cycle comparisons (low-power against ECO, metal
against low-power, fast against metal at 11.111 ns, compact against metal) over every bench
run, each with its bad input; the compact line memory's assertions on their bad inputs, its
drain-step bench and ring-pointer bench with theirs; the base synthesis; the compact
derivative's flow through placement with the floorplan check, the project's own checks on
their bad inputs, the equivalence of its placed netlist and its early sign-off on the placed
DEF. CI leaves to `make signoff` what needs a routed layout (the routed revisions themselves,
the metal patch stage, every whole sign-off, the netlist runs, the own checks of the routed
layouts, the GDS comparison below mcon, the bank rules at the SRAM pins and the pin-edges
check on their bad inputs, and the views), and the coverage and mutant runs of the base, ECO,
low-power and fast configurations, whose RTL and benches are those of releases 1.0 to 1.4.1;
each whole sign-off in `make signoff` runs them.

`make signoff` builds the seven configurations (base, final, ECO, low-power, metal, fast and
compact) from a clean checkout to their routed layouts, runs one whole sign-off on each, then the
project's own checks (scan shift through every
chain, the four-state reset check and the clock insertion delay at each corner of each
revision, the utilization of each, the comparison of their layouts with the base, and the
metal revision's GDS below mcon against the low-power revision's, and the compact
derivative's pins against the metal revision's and its bank rules at the SRAM pins, each with
its bad input), the five cycle comparisons, and the hand-off views of each (`make views`,
`make views_final`, `make views_eco`, `make views_lp`, `make views_metal`, `make views_fast`,
`make views_compact`). `make layout`, `make layout_final`, `make layout_eco`,
`make layout_lp`, `make layout_metal`, `make layout_fast` and `make layout_compact` stop at the
routed layouts, `make flow` at placement, `make cases`
regenerates the test cases from the reference model, and `make bench_final`,
`make bench_eco`, `make bench_lp`, `make bench_metal`, `make bench_fast` and
`make bench_compact` run the bench on the other revisions (`rtl_final/`, the patches in
`eco/`, `rtl_low_power/`, the patches in `eco/metal/`, `rtl_fast/`, `rtl_compact/`, each
listed by its file in `designs/`). `make fast_baseline` times
the metal layout against the fast grade's limits, and `make picture` redraws the pictures.
`build/` holds every result.
