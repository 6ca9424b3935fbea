Release run of 1.4
==================

``make signoff`` ran once on commit 066624f, from a fresh clone with an empty ``build/``
folder, on this machine, with every thread count as the scripts pin it. It built and signed
off all six configurations: the base and final revisions of release 1.0, the ECO revision of
release 1.1, the low-power revision of release 1.2, the metal revision of release 1.3 and the
fast grade. It exited 0 after 111 minutes. The five earlier routed layouts came out
byte-equal in their DEF to those of release 1.3's run, so the fast grade's changes to the
shared scripts (the constraints' folder, single registers by name in the global placement,
the clock latency report) left them as they were. The fast grade's DEF is byte-equal to run
fast-t3's.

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
fast                SIGNOFF OPEN romansh_vse_fast (not signed off): 26 passed; open:
                    bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt,
                    levels, faults
=================== ====================================================================

Every figure of the fast grade equals run fast-signoff's, and ``record`` passed 18 of 18
against ``runs/signoff.csv``::

    figures: ... power_mw=88.947 period_ns=11.111 setup_slack_ns=0.20139 hold_slack_ns=0.084315 ...

The open checks are those of ``signoff/pending``: the locked bench's core-reset sweep fails
one item of ``+test=registers,out_stall`` at 11.111 ns, and coverage, mutants and gatesim need
every run to pass. The stand-in run with the bench at 13.333 ns
(``signoff/romansh_vse_fast_at_75.toml``) passed bench, coverage, mutants and gatesim::

    SIGNOFF PARTIAL romansh_vse_fast_at_75 (not signed off): 4 passed; ...

``signoff run signoff/romansh_vse_fast.toml --release`` then gave SIGNOFF FAIL, since the
release bars admit nothing open::

    SIGNOFF FAIL romansh_vse_fast (not signed off): 26 passed; failed: bench, coverage, mutants,
      gatesim; not applicable: frozen, rebuilt, levels, faults

Own checks, comparisons and views
---------------------------------

The own checks passed on all six. Those of the fast grade::

    PASS scan shift: 9 chains, 11236 flops, each pattern out after exactly its chain's length
    PASS reset x: build/synth_fast/romansh_vse.v: checked 4039 clk and 1348 clk_reg cycles after the resets, 2560 output pixels, 0 unknown samples
    PASS clock latency ss_100C_1v60: insertion delay 3.381 ns within 3.5 ns, mean 3.171 ns, skew 0.384 ns
    PASS clock latency ff_n40C_1v95: insertion delay 1.246 ns within 3.5 ns, mean 1.179 ns, skew 0.121 ns
    PASS fast utilization: 47.983 % (380025 um2 of 22605 cells after scan in the same outline), at most 48 % (380159 um2), +10.2 % on the base
    PASS pins: 189 the same in both

The utilization check now compares unrounded; the low-power and metal revisions read 47.955 %
and 47.958 %. The base-layer comparison of the metal revision passed 33 of 33 layers and
failed on a copy of the low-power GDS with one flop moved, as it should. The four cycle
comparisons passed::

    PASS cycle compare: low_power against eco, 12 of 12 runs alike; BENCH PASS in 12 of 12 low_power runs and 12 of 12 eco runs; 49 s
    PASS cycle compare: eco against final, 11 of 11 runs alike; BENCH PASS in 0 of 11 eco runs and 11 of 11 final runs; 43 s
    PASS cycle compare: metal against low_power, 12 of 12 runs alike, 10 driven apart by the bench and replayed; BENCH PASS in 12 of 12 metal runs and 0 of 12 low_power runs; 165 s
    PASS cycle compare: fast against metal, 12 of 12 runs alike; BENCH PASS in 11 of 12 fast runs and 11 of 12 metal runs; 55 s

The views of the base and final revisions passed 13 of 13 items each, and those of the ECO,
low-power, metal and fast revisions 14 of 14. The fast grade's abstract has the size and the
189 pins of the low-power revision's, and its obstructions on met1 to met4 follow its own
wires::

    PASS lef reference: size and 189 pins equal to romansh_vse.lef; obstructions differ on met1 (11 rectangles against 15, -809.4 um2 covered), met2 (1154 rectangles against 1185, -2824.3 um2 covered), met3 (902 rectangles against 901, -23291.7 um2 covered), met4 (643 rectangles against 658, -5857.6 um2 covered), where the routed wires differ

Not run
-------

The release run does not repeat CI's checks of the bad inputs other than the GDS
comparison's, nor the trial layouts of the fast grade, whose records are in
``runs/fast_grade.rst``, nor ``make fast_baseline``.

CI
--

``.ci/run`` (``make ci``) passed from a clean clone with an empty ``HOME`` in 28 minutes 9
seconds on commit d90ac32, with the fast grade's checks added. The ECO and low-power
revisions' bench and mutant runs then moved to ``make signoff`` (commit 066624f), and CI
passed in 19 minutes 36 seconds on commit 2d7a6e4, while the release run's views and its
``--release`` run went on beside it, and in 19 minutes 4 seconds on commit 851cdaa, which adds
this record.
