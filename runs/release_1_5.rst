Release run of 1.5
==================

``make signoff`` ran once on commit 7d94433, from a fresh clone with an empty ``build/``
folder, on this machine, with every thread count as the scripts pin it. It built and signed
off all seven configurations and exited 0 after 147 minutes (10:01:53 to 12:29:11); for the
first 22 minutes a CI run of the same commit shared the machine. The six earlier routed
layouts came out byte-equal in their DEF to those of release 1.4.1's run, and the compact
derivative's to the one of runs compact-d and compact-s1:

=============== ==================================================================
configuration   DEF (SHA-256, first 16 digits)
=============== ==================================================================
base            516386df1ace7982, equal to release 1.4.1's
final           a638c595f4c24d87, equal to release 1.4.1's
ECO             62680bee71654ed1, equal to release 1.4.1's
low-power       66d9107c0cc2385f, equal to release 1.4.1's
metal           718944e595899e9f, equal to release 1.4.1's
fast            a35783a3901b478a, equal to release 1.4.1's
compact         26bfcef1d43a8863, equal to run compact-s1's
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
compact             SIGNOFF PASS romansh_vse_compact: 30 passed; not applicable: frozen,
                    rebuilt, levels, faults
=================== ====================================================================

The compact derivative's ``record`` passed 19 of 19 against the figures that run compact-s1
wrote::

    figures: ... die_area_um2=2.9463e+06 ... power_mw=70.354 period_ns=13.333 setup_slack_ns=0.41087
      hold_slack_ns=0.075656 ... die_aspect=1.8739 logic_power_mw=32.198

``signoff run signoff/romansh_vse_compact.toml --release`` then passed the release bars in 16
minutes (12:29:11 to 12:44:45)::

    SIGNOFF PASS romansh_vse_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks, comparisons and views
---------------------------------

The own checks passed on all seven. The compact derivative's::

    PASS scan shift: 9 chains, 11192 flops, each pattern out after exactly its chain's length
    PASS reset x: RTL under .: checked 4039 clk and 1348 clk_reg cycles after the resets (rst_n low for 16 cycles of 13.333 ns), 2560 output pixels, 0 unknown samples
    PASS reset x: build/synth_compact/romansh_vse.v: checked 4039 clk and 1348 clk_reg cycles after the resets (rst_n low for 16 cycles of 13.333 ns), 2560 output pixels, 0 unknown samples
    PASS clock latency ss_100C_1v60: insertion delay 3.235 ns within 3.5 ns, mean 2.964 ns, skew 0.441 ns
    PASS clock latency ff_n40C_1v95: insertion delay 1.190 ns within 3.5 ns, mean 1.097 ns, skew 0.154 ns
    PASS compact utilization: 45.686 % (379143 um2 of 22510 cells after scan in the same outline), at most 48 % (398345 um2), +0.5 % on the base
    PASS pin edges: 187 pins on the reference's edges in its order (north 77, east 25, south 21, west 64); die 2349.68 x 1253.92 um

The pin-edges check failed on the compact DEF with two west pins swapped, and the bank rules
at the SRAM pins fired on both of their bad copies, as they should. The base-layer comparison
of the metal revision passed 33 of 33 layers and failed on a copy of the low-power GDS with
one flop moved, as it should. The five cycle comparisons passed::

    PASS cycle compare: low_power against eco, 12 of 12 runs alike; BENCH PASS in 12 of 12 low_power runs and 12 of 12 eco runs; 58 s
    PASS cycle compare: eco against final, 11 of 11 runs alike; BENCH PASS in 0 of 11 eco runs and 11 of 11 final runs; 53 s
    PASS cycle compare: metal against low_power, 12 of 12 runs alike, 10 driven apart by the bench and replayed; BENCH PASS in 12 of 12 metal runs and 0 of 12 low_power runs; 162 s
    PASS cycle compare: fast against metal, 12 of 12 runs alike; BENCH PASS in 12 of 12 fast runs and 12 of 12 metal runs; 65 s
    PASS cycle compare: compact against metal, 12 of 12 runs alike; BENCH PASS in 12 of 12 compact runs and 12 of 12 metal runs; 58 s

The views passed 13 of 13 items for the base, final and compact configurations (which have
no reference abstract) and 14 of 14 for the ECO, low-power, metal and fast ones.

CI
--

CI (``make ci`` through ``.ci/run`` from a clean clone with an empty ``HOME``) passed on
7d94433 in 22 minutes 23 seconds while the release run shared the machine, and on dc77606,
the record's first commit, in 20 minutes 11 seconds with nothing else running. It holds the
compact derivative's bench (16 of 16), coverage and mutants, its cycle comparison with the
metal revision and its line-memory, drain-step and ring-pointer checks with their bad inputs,
and its flow through placement with the floorplan check, the own checks' bad inputs, the
placed equivalence and the early sign-off.
