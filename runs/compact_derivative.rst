Compact derivative closure
==========================

The compact derivative, ``romansh_vse_compact``, is the metal revision's function at 75 MHz
with each view's line memory in three SRAMs, laid out from RTL in an outline of its own
(*Romansh-VSE specification*, section "Compact derivative"). This record gives the runs that
decided its outline, spare sets, repair rounds and clock tree. Every figure is at
ss_100C_1v60 with sign-off's extraction unless a corner is named; the clock insertion delay
comes from the project's clock latency check on sign-off's parasitics.

.. image:: ../doc/compact_layout.png

The picture is the routed compact derivative of run compact-d, drawn by ``flow/picture.tcl``:
the left view's three SRAMs north and the right view's south, none turned, the logic band
between them, video inputs west, outputs east, the register port in the north row's control
channel and the clock, reset and scan pins in the south row's tie channel.

Runs
----

synth-compact
    The first form of the compact line memory, with two free-running pointers, synthesized
    with the metal revision's sources: 22,312 cells, 11,214 flops, 308,089 um2, and 378,244
    um2 after scan replacement. With the 24 spare sets (1,742 um2) this is the 379,985 um2 on
    which the band was fixed once, at 46% before the rounding (45.8% after it). The form was
    replaced before its commit by the one with the read pointer derived from the write
    pointer (review row D3, commit 38832c7): 22,246 cells, 11,192 flops, 377,401 um2 after
    scan, 45.69% of the placeable area with the spare sets.
compact-a
    The first placement, with the spare sets' pitch at the core width over 12 (194.1 um) and
    the earlier offsets of a quarter and three quarters of a pitch. The spare stage stopped::

      spares: a point of the band is 167.1 um from the nearest set, more than 155.0

    The farthest point was the band's north-west corner; in the earlier outline a turned
    macro takes the corners that lie farthest from the staggered rows. The pitch became the
    core width over 11.65 (200.0 um) with the two rows centred on the core and a set that
    would run past the core's east edge ending at it: 141.5 um on the stage's 10 um grid,
    145.4 um at the exact corners.
compact-b
    The first routed layout, on the first form of the RTL, with the three repair rounds of
    the earlier revisions. The whole sign-off was stopped after its netlist runs, with two
    faults::

      fail slew/func/ss_100C_1v60: 6 pins over; worst load_slew5005/A 1.668 ns (at most 1.5)
      fail capacitance/func/ss_100C_1v60: 1 pins over; worst rebuffer589/Y 229.1 fF (at most 209.7)
      error model/sky130_sram_2kbyte_1rw1r_32x512_8: the model cannot be read

    The first is one rebuffered net of the left line memory that the third repair round's
    own detailed route had lengthened, as on the fast grade's run fast-t2. The second is the
    first form of the bank rules' checker at the macro's pins, whose upward reference to the
    block's ports does not compile with the model alone; the checker now reads the pins only.
    Power on the workload was 71.1 mW, 32.94 mW of it in the logic.
compact-c
    The committed RTL (commit 38832c7) and five repair rounds (commit 06a87ce). Repair left
    no electrical violation after its second round. The whole sign-off passed 29 items and
    failed only on its record, which has no row for a new configuration until a run with
    ``--record``. The project's clock latency check failed::

      FAIL clock latency ss_100C_1v60: insertion delay 3.587 ns is over 3.5 ns (skew 0.403 ns)

    270 registers were later than 3.5 ns: window slots, the right line memory's capture flops
    and the left window's source and candidate registers. The trunk from the ``clk`` pin to
    the root at the band's centre took 1.04 ns against 0.83 ns on the metal revision, since
    the pin lies in the south row's tie channel 341 um east of the centre, which the middle
    macro covers; the tree below the root had five buffer levels where the metal revision
    has four, and the gate copies of the window slots two levels below them.
compact-cts
    Five trials of the tree stage alone on compact-c's placement, judged by the tree
    builder's own estimate of the latest sink (table below). The root straight above the pin
    and gate copies spanning at most 300 um were taken.
compact-d
    The clock root at the band's mid-height above the pin and gate copies over at most 300 um
    of registers (commit c6bc82c). The whole sign-off passed 29 items and failed only on its
    record. The constraints limit the transition on every pin, clock pins included, to
    1.5 ns and set no tighter limit on the clock path, so sign-off's electrical check, which
    passed, is the clock slew's check; the static drop was 0.05% (0.9 mV). Every own check passed: insertion delay 3.235 ns at ss and 1.190 ns at ff, scan
    shift through all nine chains, the four-state reset check on the RTL and the netlist,
    utilization 45.69%, the pins' edges and order against the metal revision's DEF. The views
    passed their 13 checks.

Tree trials on compact-c's placement
------------------------------------

=============================================== ============== =============== ============
Trial                                           Latest sink    Earliest sink   Leaf buffers
=============================================== ============== =============== ============
root at the band's centre (compact-c)           3.138 ns       2.894 ns        1,565
the same, sink clustering switched on           3.138 ns       2.894 ns        1,565
a repeater where the trunk enters the band      3.283 ns       3.072 ns        1,604
root above the pin                              3.030 ns       2.783 ns        1,604
root above the pin, copies over at most 300 um  2.926 ns       2.675 ns        1,555
the same with 12 registers a copy, not 16       3.524 ns       3.313 ns        1,608
=============================================== ============== =============== ============

The builder's estimate runs about 0.45 ns under the routed figure (3.138 against 3.587 ns on
compact-c, 2.926 against 3.235 ns on compact-d).

Before and after
----------------

================================== ================== ==================
Figure                             compact-c          compact-d
================================== ================== ==================
setup slack, worst of both modes   +0.390 ns          +0.411 ns
hold slack                         +0.052 ns          +0.076 ns
insertion delay at ss (mean, skew) 3.587 ns (3.323,   3.235 ns (2.964,
                                   0.403)             0.441)
insertion delay at ff              1.330 ns           1.190 ns
clock buffers of ``clk``           2,324              2,282
gate copies                        429                435
power on the workload, tt          70.42 mW           70.35 mW
logic power                        32.26 mW           32.20 mW
die area, aspect                   2.946 mm2, 1.874      2.946 mm2, 1.874
utilization after scan, spares     45.69%             45.69%
================================== ================== ==================

The goals are 74 mW in all and 34 mW in the logic; the logic has 1.80 mW to spare.

compact-s1
    The whole sign-off of compact-d's layout with ``--record`` at commit cf2b821, whose RTL
    and settings differ from c6bc82c in comments only (netlist and DEF byte-equal). It wrote
    the 17 figures of ``romansh_vse_compact`` into ``runs/signoff.csv``::

      SIGNOFF PASS romansh_vse_compact: 29 passed; not applicable: frozen, rebuilt, levels,
        faults, record

    Setup +0.411 ns, hold +0.076 ns, 70.354 mW (logic 32.198 mW), die 2,946,310 um2 at
    1.874:1. Coverage 99.2% of lines and 99.3% of branches; mutants 29 of 30 and 17 of 20 in
    control logic, the survivors 29, 99, 100 and 107 (testbench notes of the compact checks).
