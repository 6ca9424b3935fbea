# Romansh-VSE

Romansh-VSE is the view synthesis engine of a 720p60 free-viewpoint 3D TV processor. It takes
the left and right camera streams, each with a depth map, and warps both into one virtual
viewpoint between them: a line memory per view, boundary detection and dilation, disparity
scaling, a forward-warp window per view with a depth test, a blender and a 4:2:2 output with a
hole flag. It runs on one 75 MHz core clock at one output pixel per cycle, with a 25 MHz
register port. The block is `romansh_vse`, flat, in sky130 (sky130_fd_sc_hd) with eight
512x32 SRAMs, in revisions that share one outline: the base revision flags holes, the final
revision also fills runs of up to 32 holes, the ECO revision (release 1.1) is the final
revision with a programmable fill limit, patched on its routed layout, the low-power
revision (release 1.2) has the ECO revision's function from its own RTL, with finer clock
gates and spare cells, at 80.9 mW against 102.2 mW, and the metal revision (release 1.3) adds
an output stall bit to the low-power revision with 25 of its spare cells and new wiring on
met1 to met3 alone.

![Routed layout of the final revision](doc/layout.png)

The picture is the routed final revision of run route-a4, drawn by `flow/picture.tcl`: the
left view's SRAMs north and the right view's south, each row with one macro turned on its
side at opposite ends, the logic band between them, video inputs west and outputs east, the
register port north and the clock, reset and scan pins south.

## Status

The metal revision is **signed off**, and this is release 1.3 (commit 18f7de4, see
[doc/release.rst](doc/release.rst)). `make signoff` from a clean checkout of that commit gave
SIGNOFF PASS on all five configurations, every own check, cycle comparison and view check
passed, and `signoff run --release` gave SIGNOFF PASS on the metal configuration (record
`runs/release_1_3.rst`). `signoff/pending` is empty. Run metal-signoff gave SIGNOFF PASS with 30 items, no cell
added, removed, moved or resized, 73 nets routed again on met1 to met3, and the base layers
and the via3, met4, via4 and met5 masks of release 1.2 kept. Its own checks, the comparison of
its GDS below mcon with the low-power revision's, the cycle comparison with the low-power
revision over every bench run and its views pass. The figures are in the table's metal
column and the record is [runs/metal_eco.rst](runs/metal_eco.rst).

![Routed nets of the metal patch](doc/metal_patch.png)

The picture is drawn by `flow/metal_picture.tcl` from the metal revision of run metal-c: the
patch's 73 routed nets in yellow over the band between the register file (left) and the
output unit (right), the clear run along the upper spare row and the read-back run along the
lower one.

Release 1.2 (commit 438a00f) signed off the low-power revision. `make signoff` from a clean checkout of that commit gave
SIGNOFF PASS on the base, final, ECO and low-power configurations, with both power goals met
(80.9 mW against 84 mW, 32.7 mW of logic against 34 mW), the project's own checks, the cycle
comparisons and the views of all four passed, and `signoff run --release` gave SIGNOFF PASS
on the low-power configuration (record `runs/release_1_2.rst`).
Its figures are in the table's low-power column, from run lp-signoff, and
[runs/power_recovery.rst](runs/power_recovery.rst) records the measures: gated SRAM banks and
capture flops, block delays in place of two shift registers, and fewer clock gate copies.
Its margins are thin: 3.410 ns of clock insertion delay against 3.5 ns, and 47.96% of
utilization against 48% with the spare cells.

![Spare cells in the low-power revision's band](doc/low_power_spares.png)

The picture is drawn by `flow/spares_picture.tcl` from the low-power revision of run
lp-signoff, with its 24 spare sets highlighted in two staggered rows across the band.

Release 1.1 (commit 00d7810) signed off the ECO revision. `make signoff` from a clean
checkout of that commit gave SIGNOFF PASS on the base, final and ECO configurations, the
project's own checks and the views of all three passed, and `signoff run --release` gave
SIGNOFF PASS on the ECO configuration (record `runs/release_1_1.rst`). Its figures are in
the table's ECO column, from run eco-fill, and
[runs/eco_fill_limit.rst](runs/eco_fill_limit.rst) records the change: 134 cells added, 15
removed, none moved.

![ECO cells in the band between the register file and the filler](doc/eco_patch.png)

The picture is drawn by `flow/patch_picture.tcl` from the ECO revision of run eco-fill, with
the patch's cells highlighted: the register unit beside the register file (left) and the
filler unit beside the run counter (right).

Release 1.0 (commit cd83e3e) signed off the base and final revisions. `make signoff` from a
clean checkout of that commit gave
SIGNOFF PASS on the base and the final revision with every item passing, the project's own
checks passed on both, and `signoff run --release` gave SIGNOFF PASS on each (record
`runs/release_1_0.rst`). `signoff/pending` is empty. The known limits of the release (SRAM
figures on a typical-only view, the antenna repair's margin, the margins left) are listed in
the release notes.

| target (the specification's) | base revision | final revision | ECO revision | low-power revision | metal revision | run |
|---|---|---|---|---|---|---|
| core clock 13.333 ns at ss 1.60 V 100 C, 5% OCV, 0.4 ns setup uncertainty | +0.553 ns worst setup slack, extracted, both modes | +0.654 ns | +0.705 ns | +0.657 ns | +0.633 ns | route-a4, eco-fill, lp-signoff, metal-signoff |
| hold at ss and ff, 50 ps uncertainty | +0.071 ns worst (ff_n40C_1v95) | +0.033 ns | +0.033 ns | +0.075 ns | +0.075 ns | route-a4, eco-fill, lp-signoff, metal-signoff |
| register port clock 25 MHz, 1.0 ns uncertainty | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | route-a4, eco-fill, lp-signoff, metal-signoff |
| core clock insertion delay at most 3.5 ns | 3.137 ns latest, 2.878 ns mean at ss; 1.162 ns at ff | 3.294 ns latest, 2.984 ns mean at ss; 1.214 ns at ff | 3.299 ns latest, 2.989 ns mean at ss; 1.216 ns at ff | 3.410 ns latest, 3.098 ns mean at ss; 1.248 ns at ff | 3.413 ns latest, 3.099 ns mean at ss; 1.249 ns at ff | route-a4, own check, eco-fill, lp-signoff, metal-signoff |
| port budgets 6.0 / 8.7 / 16 ns from the mean clock arrival | met; port registers within 0.182 ns of the mean | met; within 0.190 ns of the mean | met | met; within 0.235 ns of the mean | met; within 0.234 ns of the mean | route-a4, eco-fill, lp-signoff, metal-signoff |
| one output pixel per cycle (limit 0.999) | 1.0000 in the workload run | 1.0000 | 1.0000 | 1.0000 | 1.0000 | bench, lp-signoff, metal-signoff |
| about 36,000 cells | 20,320 synthesized at MAX_DISP 64, 26,840 placed with tree and repair; the plan's figure is corrected to the measured one and nothing is added | 21,650 synthesized, 29,055 placed | 21,828 synthesized; 134 cells added to the final revision, 15 removed, none moved | 22,113 synthesized, 29,384 in the layout with 264 spare cells | 22,117 synthesized; no cell added, removed, moved or resized: 25 spare cells used | synth-64, route-a4, eco-fill, lp-signoff, metal-signoff |
| outline about 2:1 (die 1.8 to 2.2, 3.35 to 3.60 mm2), fixed at RTL freeze | die 2,746.20 x 1,275.68 um, 2.153:1, 3.503 mm2 | the same outline | the same outline | the same outline | the same outline | floorplan-a, route-a4, eco-fill, lp-signoff, metal-signoff |
| base netlist at 44%, final at most 48% (after scan, over the placeable area) | 43.5% | 46.8% | 47.0% | 48.0% (47.96%) with the spare cells | 48.0%, the same cells | own check, eco-fill, lp-signoff, metal-signoff |
| every pin and SRAM at the same place in every revision | 189 pins, 8 SRAMs, die and core the same |  | the same as the base revision | the same as the base revision | the same as the base revision | own check, eco-fill, lp-signoff, metal-signoff |
| routing met1 to met5, grid on met4 and met5 | signals on met1 to met4, clock and grid up to met5; no antenna net, no DRC marker, LVS clean | the same: no antenna net, no DRC marker, LVS clean | no antenna net, no DRC marker, LVS clean | no antenna net, no DRC marker, LVS clean | 73 nets routed again on met1 to met3; no antenna net, no DRC marker, LVS clean | route-a4, eco-fill, lp-signoff, metal-signoff |
| slew, capacitance, fanout | no pin over | no pin over | no pin over | no pin over | no pin over | route-a4, eco-fill, lp-signoff, metal-signoff |
| static IR drop within 3% per rail, 5 mW per SRAM | 0.057% (1.0 mV) | 0.057% (1.0 mV) | 0.057% (1.0 mV) | 0.049% (0.9 mV) | 0.049% (0.9 mV) | route-a4, eco-fill, lp-signoff, metal-signoff |
| scan: eight clk chains, one clk_reg chain | 8 x 1,274 to 1,275 flops, 1 x 58; every chain shifts | 8 x 1,371 to 1,372, 1 x 58; every chain shifts | 8 x 1,371 to 1,378, 1 x 58; every chain shifts | 8 x 1,397 to 1,398, 1 x 58; every chain shifts | chain 7 grows to 1,398; every chain shifts | own check, eco-fill, lp-signoff, metal-signoff |
| no control output unknown after reset | passes on RTL and netlist | passes on RTL and netlist | passes on RTL and netlist | passes on RTL and netlist | passes on RTL and netlist | own check, eco-fill, lp-signoff, metal-signoff |
| power on the workload | 96.4 mW (56.3 mW of it in the SRAMs, an estimate) | 102.1 mW (56.3 mW in the SRAMs) | 102.2 mW (56.3 mW in the SRAMs) | 80.9 mW (48.2 mW in the SRAMs); logic 32.7 mW against the goal of 34 mW, total against 84 mW | 80.9 mW (48.2 mW in the SRAMs); logic 32.7 mW | route-a4, eco-fill, lp-signoff, metal-signoff |

The base and final figures come from the whole sign-off runs of route-a4 (commit 6524956)
and the project's own checks on the same layouts; the ECO figures from run eco-fill (the
commit that adds `runs/eco_fill_limit.rst`) and its own checks; the low-power figures from run
lp-signoff (commit 6216d1c) and its own checks, recorded in
[runs/power_recovery.rst](runs/power_recovery.rst); the metal figures from run metal-signoff
(commit 4b52eb0) and its own checks, recorded in [runs/metal_eco.rst](runs/metal_eco.rst).
Runs are listed in [runs/runs.csv](runs/runs.csv),
with a record of each in `runs/`; the sign-off figures of every revision are in
`runs/signoff.csv`. Timing through the SRAMs rests on their typical-only view and is an
estimate.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers and what is seen at them.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/release.rst](doc/release.rst): releases 1.0 to 1.3, what each holds and how to rebuild
  it.
- [tools/README.rst](tools/README.rst): the synthesis, layout, simulation and equivalence
  tools, their versions and which step each runs.

## Building and testing

The build needs the tools listed in `tools/README.rst`, OpenROAD, KLayout (the GDS merge),
Verilator, Python 3, ImageMagick (`make picture` scales the README's picture), the sky130A
kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off: only its SIGNOFF
PASS signs the design off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the lint, the bench with mutants and coverage through `signoff` for the base, ECO,
low-power and metal revisions, the block delay's check against a shift register, the cycle
comparisons of the low-power revision's ports with the ECO revision's and of the metal
revision's with the low-power revision's over every bench run, each with its bad input, the
base synthesis, the low-power revision's flow through placement with the floorplan check,
the project's own checks on their bad inputs, the equivalence of the placed netlist, and the
early sign-off on the placed DEF. CI leaves to `make signoff` what needs a routed layout: the
routed revisions themselves, the metal patch stage on the routed low-power layout, every
whole sign-off, the own checks of the routed layouts, the GDS comparison below mcon and its
bad input, and the views.

`make signoff` builds the five revisions (base, final, ECO, low-power and metal) from a clean
checkout to their routed layouts, runs one whole sign-off on each, then the project's own
checks (scan shift through every chain, the four-state reset check and the clock insertion
delay at each corner of each revision, the utilization of each, the comparison of their
layouts with the base, and the metal revision's GDS below mcon against the low-power
revision's), the cycle comparisons of the ECO revision with the final, of the low-power
revision with the ECO and of the metal revision with the low-power, and the hand-off views of
each (`make views`, `make views_final`, `make views_eco`, `make views_lp`, `make views_metal`).
`make layout`, `make layout_final`, `make layout_eco`, `make layout_lp` and
`make layout_metal` stop at the routed layouts, `make flow` at placement, `make cases`
regenerates the test cases from the reference model, and `make bench_final`, `make bench_eco`,
`make bench_lp` and `make bench_metal` run the bench on the other revisions (`rtl_final/`, the
patches in `eco/`, `rtl_low_power/`, the patches in `eco/metal/`, each listed by its file in
`designs/`). `make picture`
redraws the README's pictures. `build/` holds every result.
