Metal-only ECO of the low-power revision
========================================

The metal revision adds ``STATUS`` bit 7 (``OUT_STALL``) and revision 0x03 to the
low-power revision, on the routed low-power layout with its spare cells and met1 to met3
alone (*Romansh-VSE specification*, section "Metal revision"). Run metal-signoff is the
whole sign-off with ``--record`` of the layout that ``make layout_metal`` built at commit
4b52eb0, which is run metal-c's. The runs before it are trials of the patch stage while its scripts were
written, on the same start and patched netlist, and are listed in ``runs/runs.csv``.


.. image:: ../doc/metal_patch.png

The picture is drawn by ``flow/metal_picture.tcl`` from run metal-c: the patch's 73 routed
nets in yellow over the band between the register file (left) and the output unit (right),
the clear run along the upper spare row and the read-back run along the lower one.
Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Low-power revision (release 1.2, lp-signoff)
     - Metal revision (metal-signoff)
     - Limit or goal
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
     - 0 each
   * - Nets routed again (``nets_rerouted``)
     -
     - 73
     - at most 120
   * - Masks changed
     -
     - met1, met2, met3, mcon, via, via2
     - via3 to met5 and every base layer kept
   * - Setup slack at ss
     - +0.657 ns
     - +0.633 ns
     - 0 or more
   * - Hold slack (worst corner)
     - +0.075 ns
     - +0.075 ns
     - 0 or more
   * - Insertion delay at ss, ff (own check)
     - 3.410, 1.248 ns
     - 3.413, 1.249 ns
     - at most 3.5 ns
   * - ``power_mw``, ``logic_power_mw``
     - 80.92, 32.72 mW
     - 80.94, 32.74 mW
     - at most 84, 34
   * - Utilization after scan (own check)
     - 48.0 % (47.96 %)
     - 48.0 %, the same cells
     - at most 48 %
   * - Scan chains (own check)
     - 8 x 1,397 to 1,398, 1 x 58
     - chain 7 from 1,397 to 1,398, the rest unchanged
     - every chain shifts
   * - Spare sets with no used cell
     - 24
     - 11 (0_0, 0_1, 1_0, 1_1, 2_0, 8_1, 9_1, 10_0, 10_1, 11_0, 11_1)
     -
   * - Antenna, DRC, LVS
     - clean
     - clean
     - clean

Sign-off gave SIGNOFF PASS with 30 items passing (rebuilt, levels, faults and record not
applicable, record written). Its frozen check passed all 9 items: base layers (cells and fill
in place), placement, pins, pin order, outline, and the via3, met4, via4 and met5 shapes
against ``build/flow_lp/final.def``. The own checks passed (``make own_checks_metal``), and
so did the base-layer comparison of the two GDS files, on all 33 layers below mcon in 69 s::

    PASS li1.drawing 67/20: shapes 6011016 and 6011041, xor 0 shapes 0.000 um2
    PASS base layers: 33 of 33 alike, 19 metal layers not compared (69 s)

The 25 more li1 shapes are the new contacts' li1 pads, which lie inside the cells' own li1,
so the li1 mask is the same.

Spare cells used
----------------

The patch takes 25 of the 264 spare cells, in 13 of the 24 sets. The distance is from the
cell to the nearest pin of each net that it taps.

============ ===================================== ========================================
Set          Cells used (role)                     Distance to the logic it joins
============ ===================================== ========================================
spare_9_0    dfxtp_1 (``status[7]``), mux2_1       27 um to the output unit's
             (scan), a21oi_1, nor2_1, inv_2        ``~(out_valid & ~out_ready)``, 149 um to
             (stall), inv_2 (clear), buf_2         the nearest core reset copy, leaf buffer
             (read-back)                           2.7 um, chain flop 4.6 um
spare_8_0    buf_2 (read-back), inv_2 (clear)      repeaters
spare_7_0    inv_2 (read-back)                     repeater
spare_6_0    inv_2 (read-back)                     repeater
spare_5_0    inv_2 (read-back)                     repeater
spare_4_0    inv_2 (read-back)                     repeater
spare_3_0    buf_2 (read-back)                     repeater
spare_7_1    buf_2 (clear)                         repeater
spare_6_1    buf_2 (clear)                         repeater
spare_5_1    buf_2 (clear)                         repeater
spare_4_1    buf_2 (clear)                         repeater
spare_3_1    a22o_1 (read data bit 0), buf_2       111 um to ``id_selected``
             (clear)
spare_2_1    nand2_1 (clear), mux2_1 and a22o_1    33 um to the ``STATUS`` write decode,
             (read data bit 7), 2 inv_2 (select    12 um to the ``STATUS`` select, 48 um to
             and read enable copies)               the read enable
============ ===================================== ========================================

The repeater runs are about 230 um a hop, the longest hop about 320 um (spare_3_0 to the
mux2_1 of spare_2_1).

Nets and masks changed
----------------------

The patch changes the pins of 50 nets: the 25 new nets on the used cells' outputs, the tie
nets of the 13 used sets, the 7 tapped nets, the clock leaf, the scan enable, the scan link
from ``u_output.out_y[5]``, and the old next-state nets of ``rdata_hold[0]`` and
``rdata_hold[7]``, which now feed the a22o_1 cells in place of the registers. The stage routes them
and the 23 signal nets whose met1 crossed a used spare pin, 73 in all, on met1 to met3; sign-off
counts the same 73. Every other net, the clock nets among them, is held as fixed wiring while
the router works. The masks that change are met1, met2 and met3 with mcon, via and via2. The
li1 shapes that the new contacts bring lie inside the cells' li1, and every other layer below
mcon, via3, met4, via4 and met5 are those of release 1.2.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - What changed
     - Outcome
   * - metal-t1
     - First plan, all cells nearest the logic, no repeaters
     - The router found no way into a spare mux2_1 output shut in by held met1
   * - metal-t2
     - Global routing allowed one track of overflow in a busy set
     - Routed, but the router's antenna cure added four cells; its cure is now left out
       and the stage checks antennas itself
   * - metal-t3
     - Spare pins crossed by nets on the held masks passed over
     - Half of the sets passed over, the patch spread over 1.5 mm: setup -11.1 ns, 40
       electrical and 4 antenna violations
   * - metal-t4
     - Only outputs passed over, and only where the router fails; the status register
       beside the register file
     - Setup -7.0 ns: ``out_ready`` arrives 8.7 ns into the cycle and crossed the die to the
       register
   * - metal-t5
     - The register and its next state beside the output unit, two repeaters a run
     - Setup +0.56 ns, but 25 slew and load violations and 5 antenna violations on hops of
       up to 560 um
   * - metal-a
     - Hops of at most about 300 um as a cost, repeater runs placed as a whole
     - No electrical violation; one antenna violation (534 against 400 on met2) where the
       clear run climbed 190 um between the rows onto the a21oi. Sign-off's frozen,
       equivalence, slack, electrical and routing checks passed on it
   * - metal-t6
     - The clear run's last buffer in the output unit's row
     - Two antenna violations: the climb now ended on the buffer's small input, and the
       run had one hop of 451 um
   * - metal-b
     - The clear run ends on two inverters in the output unit's row
     - No violation; a gated clock leaf crossing a used pin was routed again (+16 ps at its
       sinks, design review M1)
   * - metal-c
     - Clock nets held like nets on the held masks
     - No violation: setup +0.562 ns, hold +0.088 ns in the stage's timing; 73 nets routed
   * - metal-signoff
     - Whole sign-off of metal-c's layout with ``--record``
     - SIGNOFF PASS, 30 items

Not done
--------

The patch logic is written by hand in the spare kinds, not computed by a tool; the planning
script checks it against the patched netlist on random values, and sign-off's equivalence
and RTL checks prove it. The 300 um hop bound is a cost, not a rule, and one hop is about
320 um. DRC and LVS were run by sign-off on the final layout only, not on the trial layouts.
