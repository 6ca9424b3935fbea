# Romansh-VSE

Romansh-VSE is the view synthesis engine of a 720p60 free-viewpoint 3D TV processor. It takes
the left and right camera streams, each with a depth map, and warps both into one virtual
viewpoint between them: a line memory per view, boundary detection and dilation, disparity
scaling, a forward-warp window per view with a depth test, a blender and a 4:2:2 output with a
hole flag, at one output pixel per core clock cycle, with a 25 MHz register port. The block is
`romansh_vse`, flat, in sky130 (sky130_fd_sc_hd) with eight 512x32 SRAMs, four a view, at a
75 MHz core clock. The base revision flags holes for the inpainter downstream, and the final
revision also fills runs of up to 32 holes in the same outline. The ECO, low-power and metal
revisions and the fast grade, which runs the metal revision's function at 90 MHz, keep that
outline with every pin and SRAM in place. The compact derivative runs the metal revision's
function at 75 MHz with three SRAMs a view in an outline of its own.

![Routed layout of romansh_vse](doc/layout.png)

The final revision as routed in run route-a4 (commit 6524956), in the outline that every configuration but the compact derivative shares.

## Status

Every configuration is signed off. `make signoff` from a clean checkout of commit cdc7974
(run scan-guards-c, 157 minutes) exited 0: SIGNOFF PASS on the base, final, ECO, low-power,
metal, fast and compact configurations with the lock judged, and the project's own checks,
cycle comparisons and view checks passed (record [runs/scan_guards.rst](runs/scan_guards.rst)).
Since release 1.5 (7d94433) the RTL's assertions hold only while `scan_en` is 0, which changes
no netlist: the seven synthesized netlists and DEFs of that run are byte-equal to release
1.5's, and those are byte-equal to the runs named in the tables, so the figures hold. Timing
through the SRAMs rests on their typical-only view and is an estimate. The fast grade's
synthesis reads its own constraint files but not the shared ones they source, while its
layout and sign-off read them all (*Romansh-VSE releases 1.0 to 1.5*, release 1.5, "Open
items"). The open items and thin margins of each release are
listed in [doc/release.rst](doc/release.rst).

## Targets and results

The specification's two revisions:

| target (the specification's) | base revision | final revision | run |
|---|---|---|---|
| core clock 13.333 ns at ss 1.60 V 100 C, 5% OCV, 0.4 ns setup uncertainty | +0.553 ns worst setup slack, extracted, both modes | +0.654 ns | route-a4 |
| hold at ss and ff, 50 ps uncertainty | +0.071 ns worst (ff_n40C_1v95) | +0.033 ns | route-a4 |
| register port clock 25 MHz, 1.0 ns uncertainty | met in both modes | met in both modes | route-a4 |
| core clock insertion delay at most 3.5 ns | 3.137 ns latest, 2.878 ns mean at ss, 1.162 ns at ff | 3.294 ns latest, 2.984 ns mean at ss, 1.214 ns at ff | route-a4 (sign-off and own check) |
| port budgets 6.0 / 8.7 / 16 ns from the mean clock arrival | met, port registers within 0.182 ns of the mean | met, within 0.190 ns of the mean | route-a4 |
| one output pixel per cycle (limit 0.999) | 1.0000 in the workload run | 1.0000 | route-a4 (bench) |
| about 36,000 cells | 20,320 synthesized at MAX_DISP 64, 26,840 placed with tree and repair, the specification's planned size is corrected to the measured count (section Sizing) and nothing is added to reach 36,000 | 21,650 synthesized, 29,055 placed | synth-64, route-a4 |
| outline about 2:1 (die 1.8 to 2.2, 3.35 to 3.60 mm2), fixed at RTL freeze | die 2,746.20 x 1,275.68 um, 2.153:1, 3.503 mm2 | the same outline | floorplan-a, route-a4 |
| base netlist at 44%, final at most 48% (after scan, over the placeable area) | 43.5% | 46.8% | route-a4 (own check) |
| every pin and SRAM at the same place in every revision | 189 pins, 8 SRAMs, die and core the same | the same as the base revision | route-a4 (own check) |
| routing met1 to met5, grid on met4 and met5 | signals on met1 to met4, clock and grid up to met5, no antenna net, no DRC marker, LVS clean | the same, no antenna net, no DRC marker, LVS clean | route-a4 |
| slew, capacitance, fanout | no pin over | no pin over | route-a4 |
| static IR drop within 3% per rail, 5 mW per SRAM | 0.057% (1.0 mV) | 0.057% (1.0 mV) | route-a4 |
| scan: eight clk chains, one clk_reg chain | 8 x 1,274 to 1,275 flops, 1 x 58, every chain shifts | 8 x 1,371 to 1,372, 1 x 58, every chain shifts | route-a4 (own check) |
| no control output unknown after reset | passes on RTL and netlist | passes on RTL and netlist | route-a4 (own check) |
| power on the workload | 96.4 mW (56.3 mW of it in the SRAMs, an estimate) | 102.1 mW (56.3 mW in the SRAMs) | route-a4 |

Both revisions were signed off in run route-a4 at commit 6524956 (rows route-a4 and
route-a4-final of the run table), and the project's own checks ran on the same layouts.

The later revisions:

| target (the specification's) | ECO revision | low-power revision | metal revision | fast grade | compact derivative | run |
|---|---|---|---|---|---|---|
| core clock 13.333 ns at ss 1.60 V 100 C, 5% OCV, 0.4 ns setup uncertainty | +0.705 ns | +0.657 ns | +0.633 ns | +0.201 ns at 11.111 ns (90 MHz), both modes | +0.411 ns, both modes | eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| hold at ss and ff, 50 ps uncertainty | +0.033 ns | +0.075 ns | +0.075 ns | +0.084 ns | +0.076 ns | eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| register port clock 25 MHz, 1.0 ns uncertainty | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| core clock insertion delay at most 3.5 ns | 3.299 ns latest, 2.989 ns mean at ss, 1.216 ns at ff | 3.410 ns latest, 3.098 ns mean at ss, 1.248 ns at ff | 3.413 ns latest, 3.099 ns mean at ss, 1.249 ns at ff | 3.381 ns latest, 3.171 ns mean at ss, 1.246 ns at ff | 3.235 ns latest, 2.964 ns mean at ss, 1.190 ns at ff (root above the clock pin) | eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| port budgets 6.0 / 8.7 / 16 ns from the mean clock arrival | met | met, within 0.235 ns of the mean | met, within 0.234 ns of the mean | 5.0 / 7.25 / 16 ns met, port registers within 0.174 ns of the mean | met, within 0.134 ns of the mean | eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| one output pixel per cycle (limit 0.999) | 1.0000 | 1.0000 | 1.0000 | 1.0000 | 1.0000 | eco-fill (bench), lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| about 36,000 cells | 21,828 synthesized, 134 cells added to the final revision, 15 removed, none moved | 22,113 synthesized, 29,384 in the layout with 264 spare cells | 22,117 synthesized, no cell added, removed, moved or resized, 25 spare cells used | 22,341 synthesized, 264 spare cells | 22,246 synthesized, 264 spare cells | eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| outline about 2:1 (die 1.8 to 2.2, 3.35 to 3.60 mm2), fixed at RTL freeze | the same outline | the same outline | the same outline | the same outline | own outline, die 2,349.68 x 1,253.92 um, 1.874:1, 2.946 mm2 against at most 2.977 mm2, 15.9% under the 3.503 mm2 of the others | eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| base netlist at 44%, final at most 48% (after scan, over the placeable area) | 47.0% | 48.0% (47.96%) with the spare cells | 48.0%, the same cells | 47.983% (380,025 um2) with the spare cells | 45.69% (379,143 um2) with the spare cells, band fixed at 46% before rounding | eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| every pin and SRAM at the same place in every revision | the same as the base revision | the same as the base revision | the same as the base revision | the same as the base revision | 187 pins on the metal revision's edges in its order, new coordinates, 6 SRAMs | eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| routing met1 to met5, grid on met4 and met5 | no antenna net, no DRC marker, LVS clean | no antenna net, no DRC marker, LVS clean | 73 nets routed again on met1 to met3, no antenna net, no DRC marker, LVS clean | no antenna net, no DRC marker, LVS clean | no antenna net, no DRC marker, LVS clean | eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| slew, capacitance, fanout | no pin over | no pin over | no pin over | no pin over | no pin over | eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| static IR drop within 3% per rail, 5 mW per SRAM | 0.057% (1.0 mV) | 0.049% (0.9 mV) | 0.049% (0.9 mV) | 0.050% (0.9 mV) | 0.05% (0.9 mV) | eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| scan: eight clk chains, one clk_reg chain | 8 x 1,371 to 1,378, 1 x 58, every chain shifts | 8 x 1,397 to 1,398, 1 x 58, every chain shifts | chain 7 grows to 1,398, every chain shifts | 8 x 1,397 to 1,398, 1 x 58, every chain shifts | 8 x 1,391 to 1,392, 1 x 58, every chain shifts | eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| no control output unknown after reset | passes on RTL and netlist | passes on RTL and netlist | passes on RTL and netlist | passes on RTL and netlist | passes on RTL and netlist | eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |
| power on the workload | 102.2 mW (56.3 mW in the SRAMs) | 80.9 mW (48.2 mW in the SRAMs), logic 32.7 mW against the goal of 34 mW, total against 84 mW | 80.9 mW (48.2 mW in the SRAMs), logic 32.7 mW | 89.0 mW at 90 MHz (49.8 mW in the SRAMs), logic 39.2 mW against 40.8 mW, total against 92.8 mW | 70.4 mW (38.2 mW in the SRAMs, 30 mW of it assumed), logic 32.2 mW against 34 mW, total against 74 mW | eco-fill, lp-signoff, metal-signoff, fast-ratio-signoff, compact-d |

The figures come from the whole sign-off runs eco-fill (commit 6fdb422), lp-signoff
(6216d1c), metal-signoff (4b52eb0), fast-ratio-signoff (a82747b, on the layout of fast-t3),
and compact-d and compact-s1 (c6bc82c and cf2b821, one layout), and from the project's own
checks on the same layouts. Every run is in [runs/runs.csv](runs/runs.csv) with a record in
`runs/`. The figures that the recording runs wrote are in
[runs/signoff.csv](runs/signoff.csv), for the fast grade those of run fast-s1 on the same
layout (88.9 mW against fast-ratio-signoff's 89.0 mW).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers and what is seen at them.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them.
- [doc/release.rst](doc/release.rst): releases 1.0 to 1.5, with their contents, open items and
  pictures.
- [doc/building.rst](doc/building.rst): what `make ci` and `make signoff` run, and every make
  target.
- [tools/README.rst](tools/README.rst): the synthesis, layout, simulation and equivalence
  tools, their versions and which step each runs.
- [tests/tb/README.rst](tests/tb/README.rst), [tests/compact/README.rst](tests/compact/README.rst)
  and [model/README.rst](model/README.rst): the testbench, the compact derivative's checks and
  the reference model.

## Building and testing

The build needs the tools of [tools/README.rst](tools/README.rst), OpenROAD, KLayout with its
Python module, Verilator, Python 3, ImageMagick, the sky130A kit in `$PDK_ROOT`, the
OpenROAD flow scripts' platforms in `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off. Only its SIGNOFF PASS signs a configuration off. The times below are those
of run release-1.5.

    make ci        # the test command, which CI runs through .ci/run (20 min 11 s on dc77606)
    make signoff   # all seven configurations from a clean checkout (147 min)

`make signoff` builds each configuration to its routed layout, runs one whole sign-off on
each, and then the own checks and the hand-off views. Results go to `build/`, the views to
`build/views/` and each GDS to `final.gds` in its layout folder.
[doc/integration.rst](doc/integration.rst) gives both for each configuration and which one
takes the place of which. [doc/building.rst](doc/building.rst) lists what `make ci` and
`make signoff` run and every other target.
