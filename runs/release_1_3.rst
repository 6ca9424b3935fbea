Release run of 1.3
==================

``make signoff`` ran once on commit 18f7de4, from a fresh clone with an empty ``build/``
folder, on this machine, with every thread count as the scripts pin it. It built and signed
off all five configurations: the base and final revisions of release 1.0, the ECO revision of
release 1.1, the low-power revision of release 1.2 and the metal revision. It exited 0 after
83 minutes. All five routed layouts came out byte-equal in their DEF to those of the working
build: route-a4 and route-a4-final for 1.0, eco-fill for 1.1, lp-signoff for 1.2 and
metal-c for the metal revision. The metal revision's scripts therefore left the earlier
layouts as they were, and the figures of those runs are the release's.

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
low-power           SIGNOFF PASS romansh_vse_low_power: 30 passed; not applicable: frozen,
                    rebuilt, levels, faults
metal               SIGNOFF PASS romansh_vse_metal: 31 passed; not applicable: rebuilt,
                    levels, faults
=================== ====================================================================

On the metal revision ``goals`` passed 12 of 12 items (no cell added, removed, moved or
resized, 73 nets rerouted against 120, and both power goals), ``frozen`` passed 9 of 9, and
``record`` passed 19 of 19 against ``runs/signoff.csv``::

    figures: ... power_mw=80.936 period_ns=13.333 setup_slack_ns=0.63341 hold_slack_ns=0.074959 ... logic_power_mw=32.738

``signoff run signoff/romansh_vse_metal.toml --release`` then gave SIGNOFF PASS with the same
31 items.

Own checks, comparisons and views
---------------------------------

The own checks passed on all five. Those of the metal revision::

    PASS scan shift: 9 chains, 11236 flops, each pattern out after exactly its chain's length
    PASS reset x: build/synth_metal/romansh_vse.v: checked 4039 clk and 1348 clk_reg cycles after the resets, 2560 output pixels, 0 unknown samples
    PASS clock latency ss_100C_1v60: insertion delay 3.413 ns within 3.5 ns, mean 3.099 ns, skew 0.484 ns
    PASS clock latency ff_n40C_1v95: insertion delay 1.249 ns within 3.5 ns, mean 1.161 ns, skew 0.144 ns
    PASS metal utilization: 48.0 % (379823 um2 of 22381 cells after scan in the same outline), at most 48 %, +10.1 % on the base
    PASS pins: 189 the same in both
    PASS base layers: 33 of 33 alike, 19 metal layers not compared (65 s)

The base-layer comparison also failed on a copy of the low-power GDS with one flop moved, as
it should. The cycle comparisons passed::

    PASS cycle compare: low_power against eco, 12 of 12 runs alike; BENCH PASS in 12 of 12 low_power runs and 12 of 12 eco runs; 46 s
    PASS cycle compare: eco against final, 11 of 11 runs alike; BENCH PASS in 0 of 11 eco runs and 11 of 11 final runs; 43 s
    PASS cycle compare: metal against low_power, 12 of 12 runs alike, 10 driven apart by the bench and replayed; BENCH PASS in 12 of 12 metal runs and 0 of 12 low_power runs; 147 s

The first two are the comparisons of release 1.2, now also counting each side's bench
verdict; the ECO and metal revisions fail the other revision's bench by design (``ID`` and
bit 7). The views of the base and final revisions passed 13 of 13 items each, and those of
the ECO, low-power and metal revisions 14 of 14. The metal revision's abstract equals the
low-power revision's in size, pins and obstructions::

    PASS lef reference: size and 189 pins equal to romansh_vse.lef; obstructions equal

Not run
-------

The release run does not repeat CI's checks of the bad inputs other than the GDS comparison's,
nor the trial runs of the patch stage, whose records are in ``runs/metal_eco.rst``.

CI
--

``.ci/run`` (``make ci``, with the metal revision's lint, bench, mutants and cycle comparison
with its bad input added) passed from a clean clone with an empty ``HOME`` in 20 minutes 29
seconds on commit b4e0b56, the last commit before the release that changes a build file, and
in 19 minutes 35 seconds on commit cff9d08, which adds this record.
