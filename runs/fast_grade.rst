Fast grade closure
==================

The fast grade is the metal revision's function at a 90 MHz core clock, laid out again from
RTL in the base revision's outline (*Romansh-VSE specification*, section "Fast grade"). Run
fast-signoff is the whole sign-off of the layout that ``make layout_fast`` builds at commit
1a152e9, which is run fast-t3's; run fast-s1 on the same layout wrote the figures into
``runs/signoff.csv`` with ``--record``, and fast-signoff compared 18 of 18 with them. The runs
before it are listed below and in ``runs/runs.csv``. Every figure is at ss_100C_1v60 with
sign-off's extraction unless a corner is named.

Sign-off's verdict on fast-signoff::

    SIGNOFF OPEN romansh_vse_fast (not signed off): 26 passed; open: bench, coverage, mutants,
      gatesim; not applicable: frozen, rebuilt, levels, faults

Every layout, timing, logic, power and goal check passed. The four open checks are the one
bench item that the locked testbench fails at 11.111 ns on the fast and the metal RTL alike,
and the three checks that need every bench run to pass (section "Function" below).

.. image:: ../doc/fast_layout.png

The picture is the routed fast grade (run fast-t3), drawn by ``flow/picture.tcl``: the same
rows of SRAMs and pins as every revision, with the logic band between them.

Runs
----

fast-t0
    The metal function written into ``rtl_fast/`` as ordinary RTL, with no other change,
    synthesized and laid out at 11.111 ns. Synthesis estimated the clock met with 0.04 ns to
    spare; placement met it with +0.27 ns by the flow's estimate, and the routed layout
    passed sign-off's slack and electrical checks with +0.327 ns of setup and +0.067 ns of
    hold. Its netlist after scan with the spare sets took 380,214 um2, 48.007% of the
    placeable area, just over the limit of 48%.
fast-t1
    The counters with their event as an enable, and the blender's and boundary unit's depth
    tests restructured. Setup +0.453 ns, hold +0.060 ns. Its netlist took 259 um2 more than
    fast-t0's. Two more syntheses split the cost: the counters alone added 425 um2, and the
    compares alone saved 189 um2 (378,283 um2 after scan without spares). The counter change
    was dropped.
fast-t2
    The compares alone, with the stall bit's flop in the east region. Setup +0.201 ns, hold
    +0.084 ns, but the electrical check failed on one net::

      fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew5436/A 3.741 ns (at most 1.5),
        ANTENNA_88/DIODE 3.741 ns (at most 1.5)

    The net (``net5073``) joins a repair buffer to its load 210 um away, but its detailed
    route ran from 633 to 1,732 um along the band. The buffer came from the third and last
    repair round of the routed layout, which left two violations.
fast-t3
    Two more repair rounds for the fast grade (``eco_rounds`` 5). The fourth round cleared
    the net, and slack and electrical passed: setup +0.201 ns, hold +0.084 ns.
fast-s1
    The whole sign-off of fast-t3 with ``--record``, at commit 1f59fd8. It failed on
    coverage, mutants and gatesim, which could not run past the open bench item before their
    own rows stood in ``signoff/pending``; every other check passed.

Path classes
------------

``scripts/path_classes.tcl`` sorted every endpoint of the metal layout (run fast-baseline,
*run record "Where 75 MHz stops"*) and of fast-t3 by class.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Class
     - Metal layout at the fast limits
     - Fast grade (fast-t3)
     - Worst path on fast-t3
   * - Step enable (stall) to clock gates
     - -1.588 ns, 6 failing
     - +2.197 ns
     - ``u_output.spare_valid`` to a right window slot gate
   * - Disparity multipliers
     - -1.319 ns, 8 failing
     - +0.201 ns
     - ``stored_word[21]`` to ``scaled[8]`` (right view), 17 levels
   * - Hole and frame counters
     - -1.303 ns, 13 failing
     - +0.589 ns
     - ``frame_done`` to ``frame_count[31]``, 39 levels
   * - Blender
     - -0.906 ns, 31 failing
     - +0.302 ns
     - ``weight_copy[2]`` to ``scaled_2[21]``, 24 levels
   * - Warp window
     - -0.344 ns, 3 failing
     - +1.563 ns
     - ``step_count[0]`` to ``target[58]`` (right view)
   * - Boundary marks
     - -0.252 ns, 2 failing
     - +0.614 ns
     - the threshold setting to ``jump_2`` (left view)
   * - Scan output (functional mode)
     - -0.177 ns, 1 failing
     - +2.148 ns
     - a window slot flop to ``scan_out[3]``
   * - East ports
     - +0.049 ns in, +0.009 ns out
     - +0.433 ns in, +0.325 ns out
     - ``out_ready`` to ``hole_done``; ``u_rst_sync.stage2`` to ``out_valid``
   * - West ports
     - +0.798 ns
     - +0.951 ns
     - ``u_rst_sync.stage2`` to ``right_ready``
   * - Register port crossings (11.111 ns bound)
     - +0.025 ns
     - +4.583 ns
     - ``hold_addr[6]`` to ``status[7]``
   * - SRAM read data to capture flops
     - +4.189 ns
     - +4.162 ns
     - left view, bank 3

Sign-off's own items on fast-t3 (run fast-signoff, commit 1a152e9)::

    slack setup/func/ss_100C_1v60 0.20139 ns (at least 0),
      u_right_view.u_memory.stored_word[21]$_DFF_P_/Q to u_right_view.u_disparity.scaled[8]$_DFF_P_/D
    slack output_setup/func/ss_100C_1v60 0.53402 ns (at least 0), u_rst_sync.stage2$_DFF_P_/Q to out_valid
    slack pulse_width/func/ss_100C_1v60 4.4526 ns (at least 0), u_left_view.u_memory.g_bank[1].u_sram.u_macro/clk0
    clocks port_skew/func/ss_100C_1v60/clk 0.17364 ns (at most 0.5); 0 of 171 port registers over

The stall class was a layout effect: placed and buffered for 11.111 ns, the step broadcast
keeps more than 2 ns. The multipliers and the counters pass on sizing alone, with the
thinnest margins of the grade (+0.20 to +0.59 ns), and the disparity multiply's slack moved
between +0.20 and +1.09 ns over the four layouts with placement alone. The stall bit's flop
in the east region took ``out_ready`` to ``status[7]`` from +0.453 ns (fast-t1) off the
worst list.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Fast grade (fast-signoff)
     - Limit or goal
   * - Setup slack at ss, both modes
     - +0.201 ns
     - 0 or more at 11.111 ns
   * - Hold slack (worst corner)
     - +0.084 ns
     - 0 or more
   * - Insertion delay at ss and ff (own check)
     - 3.381 ns, mean 3.171 ns; 1.246 ns
     - at most 3.5 ns
   * - Port registers against the mean arrival at ss
     - -0.174 to -0.036 ns (154 registers, own check); 0.174 ns (sign-off)
     - within sign-off's 0.5 ns
   * - Power at tt on the workload
     - 88.95 mW, 39.16 mW of logic
     - at most 92.8 mW; the logic against 40.8 mW
   * - Static IR drop
     - 0.050 % (0.9 mV)
     - at most 3 %
   * - Utilization after scan with the spare sets
     - 47.983 % (380,025 um2 of 380,159 um2), 24 spare sets (264 cells)
     - at most 48 %
   * - Synthesized cells
     - 22,341
     - at most 72,000
   * - Scan chains
     - 8 x 1,397 to 1,398 flops on ``clk``, 1 x 58 on ``clk_reg``; each shifts
     - eight ``clk`` chains and one ``clk_reg`` chain
   * - Pins, SRAMs, die and core
     - equal to the base revision's (189 pins, 8 SRAMs)
     - the base coordinates

The power is sign-off's on the workload run at 11.111 ns; the logic share is
``scripts/power_table.py`` on its per-instance table, the total less the SRAMs' Liberty power
(9.79 mW) and their assumed 40 mW. The clock network takes 15.68 mW and the flops 15.58 mW.

Function
--------

The fast RTL is proved equal to the metal revision's synthesized netlist in every state
(``make equiv_fast_metal``), and the same proof fails on a blender whose depth test wraps in
8 bits (``make equiv_fast_metal_bad``). ``make compare_fast`` runs both revisions on every run
of the metal bench at 11.111 ns: all 12 runs are alike at every port in every cycle, and the
first ``out_valid`` leaves in the same cycle in both (0 cycles of latency added).
``make compare_fast_bad`` fails on a blender without its rounding.

At 11.111 ns the locked bench fails one item of one run on the fast RTL and on the metal RTL
alike: its sweep of a core reset during a read counts 24 core cycles to the request at the
eighth ``clk_reg`` edge, which holds at 13.333 ns only. Sign-off's coverage, mutant and netlist
checks need every run to pass, so they cannot judge the grade at its own clock. The bench
row and those three checks stand in ``signoff/pending`` with that reason, and
``signoff/romansh_vse_fast_at_75.toml`` runs the same checks on the same RTL and netlists with
the bench at 13.333 ns: every run passes, lines 99.1 % and branches 99.3 % covered, mutants
29 of 30 and 17 of 20 (the low-power revision's four known survivors, 7, 100, 101 and 108).

Not covered
-----------

The bench does not play a core reset of 18 cycles, the fast grade's minimum; it holds 16. The
stand-in checks run the bench at 13.333 ns, so the clock ratio of the grade is covered only
by the bench and ``compare_fast`` at 11.111 ns. The SRAM paths rest on the macro's typical
view with a 1.10 derate. The reserve for the blender (a recoded weight) was not built.
