Release run of 1.1
==================

``make signoff`` ran once on commit 00d7810, from a fresh clone with an empty ``build/``
folder, on this machine, with every thread count as the scripts pin it. It built and signed
off all three configurations: the base and final revisions of release 1.0 and the ECO
revision. It exited 0 after 50 minutes 28 seconds. All three routed layouts came out
byte-equal in their DEF to those of the working build: route-a4 and route-a4-final for
1.0, and eco-fill for the ECO revision. The figures of those runs are therefore the
release's.

Sign-off
--------

=================== ====================================================================
configuration       verdict
=================== ====================================================================
base                SIGNOFF PASS romansh_vse: 30 passed; not applicable: frozen,
                    rebuilt, levels, faults
final               SIGNOFF PASS romansh_vse-final: 30 passed; not applicable: frozen,
                    rebuilt, levels, faults
ECO                 SIGNOFF PASS romansh_vse-eco: 31 passed; not applicable: rebuilt,
                    levels, faults
=================== ====================================================================

On the ECO revision, ``frozen`` passed 5 of 5 items (pins, pin order, outline, placement
with the 15 removed cells under ``except``), ``goals`` 9 of 9 (among them cells moved 0,
cells removed 15, cells added 134 against 186, nets rerouted 886 against 1,000), and
``record`` 18 of 18 against ``runs/signoff.csv``. The bench ran 10 runs on the base revision,
11 on the final and 12 on the ECO revision. The mutant runs took 12 to 15 minutes of each
sign-off.

Own checks and views
--------------------

The project's own checks passed on all three, in this order in the log: base, final, ECO::

    PASS scan shift: 9 chains, 10253 flops, each pattern out after exactly its chain's length
    PASS clock latency ss_100C_1v60: insertion delay 3.137 ns within 3.5 ns, mean 2.878 ns, skew 0.392 ns
    PASS final utilization: 46.8 % (370744 um2 of 21650 cells after scan in the same outline), at most 48 %, +7.5 % on the base
    PASS scan shift: 9 chains, 11030 flops, each pattern out after exactly its chain's length
    PASS clock latency ss_100C_1v60: insertion delay 3.294 ns within 3.5 ns, mean 2.984 ns, skew 0.494 ns
    PASS scan shift: 9 chains, 11055 flops, each pattern out after exactly its chain's length
    PASS reset x: build/synth_eco/romansh_vse.v: checked 4039 clk and 1348 clk_reg cycles after the resets, 2560 output pixels, 0 unknown samples
    PASS clock latency ss_100C_1v60: insertion delay 3.299 ns within 3.5 ns, mean 2.989 ns, skew 0.494 ns
    PASS final utilization: 47.0 % (372108 um2 of 21828 cells after scan in the same outline), at most 48 %, +7.9 % on the base
    PASS pins: 189 the same in both

The last two lines are the ECO revision's utilization in the shared outline and its
comparison with the base revision. The views of the base and final revisions passed 13 of
13 items each, and those of the ECO revision 14 of 14, with the abstract against the final
revision's::

    PASS lef reference: size and 189 pins equal to romansh_vse.lef; obstructions differ on met2 (1248 rectangles against 1250, +175.9 um2 covered), met4 (697 rectangles against 702, +955.8 um2 covered), where the routed wires differ

Release bars
------------

``signoff run signoff/romansh_vse_eco.toml --release`` then ran in the same clone:

    SIGNOFF PASS romansh_vse-eco: 31 passed; not applicable: rebuilt, levels, faults

The release bars of the base and final revisions were judged by ``--release`` on release
1.0 (record ``runs/release_1_0.rst``) and were not run again here; this run's whole
sign-offs of both passed every item, ``record`` included.

CI (``.ci/run`` with an empty ``HOME``, which runs ``make ci``, now with the ECO revision's
bench, mutants and coverage) passed on the same commit in a separate clean clone in 9
minutes 9 seconds.

After the release commit, the make target of the ECO stage was renamed to its own database
(commit fb96984), which ended a warning of make in the ECO revision's view session and
changes no built file. Nothing else that a build step reads has changed since.
