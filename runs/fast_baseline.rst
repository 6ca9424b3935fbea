Where 75 MHz stops
==================

Run fast-baseline times the routed metal revision (release 1.3, layout metal-c) against the
fast grade's limits: ``clk`` at 11.111 ns, the video ports at 5.0 and 7.25 ns outside, the
crossings and resets bounded by 11.111 ns. ``make fast_baseline`` runs sign-off's timing
group on ``signoff/romansh_vse_fast_baseline.toml``, which is the metal revision's layout
and netlist with the fast limits and ``constraints/fast/``, and then
``scripts/path_classes.tcl`` on the same database with sign-off's slow-corner extraction. The
script sorts every endpoint's worst setup path into a class by its start and end, and gives
the logic levels, the share of the delay spent on wires between a driver and the next input,
and the slack. The figures below are from commit 4bb7e24's limits and the scripts of the
commit that adds this record.

Sign-off's verdict
------------------

Parasitics, corners and electrical pass. Slack fails on one item only::

    FAIL  slack        35 of 36 items passed, 63 s
      fail setup/func/ss_100C_1v60: -1.5886 ns (at least 0),
        u_output.spare_valid$_DFFE_PP_/Q to u_right_view.u_window.g_slot[61].u_slot_gate.u_cell_copy1/GATE;
        63 of 23409 endpoints miss, by 31.55 ns in all

Hold passes at every corner (+0.075 ns at ff, the metal revision's figure). Shift at 40 ns
passes with 2.73 ns to spare at ss, and the scan output in the functional mode
(``capture[17]`` to ``scan_out[0]``) passes sign-off's output check with +0.027 ns.

Setup by path class at ss
-------------------------

The script counts 64 failing endpoints; the extra one is ``scan_out[0]``, which it times
against the SDC's output delay while sign-off judges ports in an item of their own.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 12 8 8 24

   * - Class
     - Failing
     - Worst (ns)
     - Total (ns)
     - Levels
     - Wires
     - Worst path
   * - Step enable (stall) to clock gates
     - 6
     - -1.588
     - -4.57
     - 16
     - 7 %
     - ``u_output.spare_valid`` to the right window's slot 61 gate
   * - Disparity multipliers
     - 8
     - -1.319
     - -7.23
     - 15
     - 0 %
     - ``factor_copy[0]`` to ``scaled[8]`` (left view)
   * - Hole counters in the register file
     - 13
     - -1.303
     - -9.75
     - 40
     - 5 %
     - ``u_output.hole_done`` to ``last_frame_holes[31]``
   * - Blender (weight multiply, depth compare)
     - 31
     - -0.906
     - -9.07
     - 23
     - 0 %
     - ``weight_copy[2]`` to ``scaled_2[10]``
   * - Warp window emit
     - 3
     - -0.344
     - -0.47
     - 11
     - 1 %
     - ``step_count[4]`` to ``cand[25]`` (right view)
   * - Boundary marks
     - 2
     - -0.252
     - -0.49
     - 16
     - 0 %
     - ``depth_1[0]`` to ``jump_2`` (left view)
   * - Scan output in the functional mode
     - 1
     - -0.177
     - -0.18
     - 9
     - 2 %
     - ``capture[17]`` to ``scan_out[0]``
   * - East ports (``out_ready`` in, ``out_*`` out)
     - 0
     - +0.049, +0.009
     -
     - 8, 6
     -
     - ``out_ready`` to ``out_eol``; ``u_rst_sync.stage2`` to ``out_valid``
   * - Register port crossings (11.111 ns bound)
     - 0
     - +0.025
     -
     - 15
     - 1 %
     - ``hold_addr[5]`` to the stall bit's spare flop
   * - West ports
     - 0
     - +0.798
     -
     -
     -
     - ``u_rst_sync.stage2`` to ``right_ready``
   * - Hole filler and fill limit
     - 0
     - +1.813
     -
     - 20
     -
     - ``u_fill.run_length[1]`` to ``line_c[313]``
   * - SRAM read data to capture flops
     - 0
     - +4.189
     -
     -
     -
     - bank 0 of the left view, ``dout0[3]`` to ``capture[3]``
   * - Other clock gate enables
     - 0
     - +4.057
     -
     -
     -
     - the synchronized reset to the right line memory's live gate

The wire share counts only the time between a driver's output and the next input. The
extra load of a long wire shows up in the driving cell's delay and is not counted there.

Causes
------

The layout was sized and buffered for 13.333 ns, and most of the misses show that more than
their logic. The stall path runs from the output skid buffer at the east edge to the
window's slot gates in the right view's row, and four of its stages are repair buffers
with slews of 1.0 to 1.3 ns (``load_slew3720``, ``load_slew3883``, ``load_slew4373``) that
met the slower clock. Its logic is seven levels.

The other misses are logic depth. The disparity unit and the blender each multiply in one
stage (8 by 8 bits and 11 by 9 bits, 15 to 23 levels, 10.3 to 10.4 ns of path), and the
blender's first stage forms the depth gap by a compare, a subtraction and a select before it
compares the gap with the threshold (21 levels). The boundary unit's left-neighbour test
has the same gap-then-compare shape. The hole counters in the register file add
``hole_done`` as the carry-in of a 32-bit adder, so the event that arrives from the output
unit at the east edge ripples through all 32 bits (40 levels). The window's emit selects one
of 66 slots by the binary step count.

The east ports and the crossing bound pass, but with less than 0.05 ns. The crossing path
is the metal patch's stall bit, whose spare flop sits at the output unit, 1.4 mm from the
register port. The SRAM read path keeps 4.2 ns at 11.111 ns.

The changes for each class are planned in the specification's section "Fast grade".

Not covered
-----------

Only setup, hold and the electrical checks were run on the metal layout. Its power at
90 MHz was not measured here. The SRAM paths rest on the macro's typical view with a 1.10
derate, as in every revision.
