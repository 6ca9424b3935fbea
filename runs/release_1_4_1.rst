Release run of 1.4.1
====================

``make signoff`` ran once on commit 7e6ec60, from a fresh clone with an empty ``build/``
folder, on this machine, with every thread count as the scripts pin it. It built and signed
off all six configurations and exited 0 after 107 minutes (05:27:51 to 07:14:52). All six
routed layouts came out byte-equal in their DEF to those of release 1.4's run, so the fast
grade is signed off on the layout of release 1.4 (run fast-t3):

=============== ==================================================================
configuration   DEF (SHA-256, first 16 digits), equal to release 1.4's
=============== ==================================================================
base            516386df1ace7982
final           a638c595f4c24d87
ECO             62680bee71654ed1
low-power       66d9107c0cc2385f
metal           718944e595899e9f
fast            a35783a3901b478a
=============== ==================================================================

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
fast                SIGNOFF PASS romansh_vse_fast: 30 passed; not applicable: frozen,
                    rebuilt, levels, faults
=================== ====================================================================

The five configurations at 13.333 ns run the new bench with their 16-cycle core reset and
pass as before. The fast grade's bench, coverage, mutants and gatesim now run at 11.111 ns and
pass, and every other figure equals run fast-signoff's but the power, whose workload run
starts from an 18-cycle reset; ``record`` passed 18 of 18 against ``runs/signoff.csv``::

    figures: ... power_mw=88.966 period_ns=11.111 setup_slack_ns=0.20139 hold_slack_ns=0.084315 ...

``signoff run signoff/romansh_vse_fast.toml --release`` then passed the release bars in 15
minutes::

    SIGNOFF PASS romansh_vse_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks, comparisons and views
---------------------------------

The own checks passed on all six. The four-state reset check now runs at each configuration's
clock, and the fast grade's at 11.111 ns with an 18-cycle core reset::

    PASS reset x: RTL under .: checked 4042 clk and 1124 clk_reg cycles after the resets (rst_n low for 18 cycles of 11.111 ns), 2560 output pixels, 0 unknown samples
    PASS reset x: build/synth_fast/romansh_vse.v: checked 4042 clk and 1124 clk_reg cycles after the resets (rst_n low for 18 cycles of 11.111 ns), 2560 output pixels, 0 unknown samples
    PASS clock latency ss_100C_1v60: insertion delay 3.381 ns within 3.5 ns, mean 3.171 ns, skew 0.384 ns
    PASS fast utilization: 47.983 % (380025 um2 of 22605 cells after scan in the same outline), at most 48 % (380159 um2), +10.2 % on the base

The base-layer comparison of the metal revision passed 33 of 33 layers and failed on a copy of
the low-power GDS with one flop moved, as it should. The four cycle comparisons passed, the
fast one with both revisions at 11.111 ns on the new bench::

    PASS cycle compare: low_power against eco, 12 of 12 runs alike; BENCH PASS in 12 of 12 low_power runs and 12 of 12 eco runs; 41 s
    PASS cycle compare: eco against final, 11 of 11 runs alike; BENCH PASS in 0 of 11 eco runs and 11 of 11 final runs; 36 s
    PASS cycle compare: metal against low_power, 12 of 12 runs alike, 10 driven apart by the bench and replayed; BENCH PASS in 12 of 12 metal runs and 0 of 12 low_power runs; 145 s
    PASS cycle compare: fast against metal, 12 of 12 runs alike; BENCH PASS in 12 of 12 fast runs and 12 of 12 metal runs; 52 s

In release 1.4's run the last line read 11 of 12 runs passing on each side, the failing one
being the ``registers,out_stall`` run. The views passed 13 of 13 items for the base and final
revisions and 14 of 14 for the ECO, low-power, metal and fast ones.

What the bench fix changed
--------------------------

The bench holds ``rst_n`` for 160 ns plus three ``clk`` cycles in whole cycles (16 at 13.333
ns, 18 at 11.111 ns) and counts the position of a core reset against a register access in
``clk`` edges from the request. At 13.333 ns it plays every reset position that release 1.4's
bench played, -22 to 34 in all eight groups, and the one position that release 1.4's missed
in one group; its outcomes and cycle counts there are unchanged. At 11.111 ns it plays -24 to
40, where release 1.4's bench reached about -27 to 30 with positions doubled and missed. Run
bench-ratio (``runs/bench_clock_ratio.rst``) gives the places where the bench relates the two
clocks, the full change and the position lists.

Not run
-------

The release run does not repeat CI's checks of the bad inputs other than the GDS
comparison's, nor the trial layouts of the fast grade, nor ``make fast_baseline``. The four
mutant survivors' comparisons of run bench-ratio are not part of ``make signoff``.

CI
--

``.ci/run`` (``make ci``) passed from a clean clone with an empty ``HOME`` in 18 minutes 34
seconds on commit 7e6ec60, while the release run went on beside it. It now runs the fast
grade's bench, coverage and mutants at 11.111 ns in place of the stand-in at 13.333 ns. On
commit 25850ef, which adds this record, it passed in 19 minutes 43 seconds with nothing else
running.
