Release run of 1.2
==================

``make signoff`` ran once on commit 438a00f, from a fresh clone with an empty ``build/``
folder, on this machine, with every thread count as the scripts pin it. It built and signed
off all four configurations: the base and final revisions of release 1.0, the ECO revision
of release 1.1 and the low-power revision. It exited 0 after 68 minutes 47 seconds. All four
routed layouts came out byte-equal in their DEF to those of the working build: route-a4 and
route-a4-final for 1.0, eco-fill for 1.1 and lp-signoff (trial lp-b) for the low-power
revision. The scripts that the low-power revision changed therefore left the earlier
revisions' layouts as they were, and the figures of those runs are the release's.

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
=================== ====================================================================

On the low-power revision ``goals`` passed 7 of 7 items, with ``power_mw`` 80.917 against 84
and ``logic_power_mw`` 32.72 against 34, and ``record`` passed 19 of 19 against
``runs/signoff.csv``::

    figures: ... power_mw=80.917 period_ns=13.333 setup_slack_ns=0.65747 hold_slack_ns=0.075127 ... logic_power_mw=32.72

The bench ran its 12 runs on the low-power revision with the ECO revision's bench, and the
mutant check took 12 minutes of that sign-off.

Own checks, comparisons and views
---------------------------------

The own checks passed on all four. Those of the low-power revision::

    PASS scan shift: 9 chains, 11235 flops, each pattern out after exactly its chain's length
    PASS reset x: build/synth_lp/romansh_vse.v: checked 4039 clk and 1348 clk_reg cycles after the resets, 2560 output pixels, 0 unknown samples
    PASS clock latency ss_100C_1v60: insertion delay 3.410 ns within 3.5 ns, mean 3.098 ns, skew 0.480 ns
    PASS clock latency ff_n40C_1v95: insertion delay 1.248 ns within 3.5 ns, mean 1.160 ns, skew 0.143 ns
    PASS low-power utilization: 48.0 % (379800 um2 of 22377 cells after scan in the same outline), at most 48 %, +10.1 % on the base
    PASS pins: 189 the same in both

The cycle comparisons passed::

    PASS cycle compare: low_power against eco, 12 of 12 runs alike, 23 s
    PASS cycle compare: eco against final, 11 of 11 runs alike, 20 s

The second counts the reads of ``ID`` and of 0x08 as the only, expected differences. The
views of the base and final revisions passed 13 of 13 items each, and those of the ECO and
low-power revisions 14 of 14, each with its abstract against the final revision's::

    PASS lef reference: size and 189 pins equal to romansh_vse.lef; obstructions differ on met1 (15 rectangles against 11, +3615.1 um2 covered), met2 (1185 rectangles against 1250, -15662.2 um2 covered), met3 (901 rectangles against 963, -33073.8 um2 covered), met4 (658 rectangles against 702, -33087.6 um2 covered), where the routed wires differ

Release bars
------------

``signoff run signoff/romansh_vse_low_power.toml --release`` then ran in the same clone, in 12 minutes::

    SIGNOFF PASS romansh_vse_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars of the earlier revisions were judged on releases 1.0 and 1.1 (records
``runs/release_1_0.rst`` and ``runs/release_1_1.rst``) and were not run again here.

CI (``.ci/run`` with an empty ``HOME``, which runs ``make ci``, now with the low-power
revision's bench, mutants, coverage, block delay check, cycle comparison, flow to placement,
placed equivalence and early sign-off in place of the base revision's flow) passed on commit
9412d24 in a separate clean clone in 13 minutes 35 seconds. The commits from there to
438a00f change the documents, the tools notes and the ``signoff`` and ``clean`` targets, which
``make ci`` does not run.

CI passed again on commit bfc2d22, the release record's own commit, in a clean clone in 12
minutes 28 seconds.
