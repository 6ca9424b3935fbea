=============================
Romansh-VSE integration notes
=============================

Romansh-VSE is delivered as one hard block, ``romansh_vse``, in revisions that share one
outline: the base revision, which flags holes, the final revision, which also fills runs of
up to 32 holes, (release 1.1) the ECO revision, the final revision with a programmable
fill limit, patched on its routed layout, (release 1.2) the low-power revision, and (release
1.3) the metal revision, the low-power revision with an output stall bit, made with metal
alone, and (release 1.4) the fast grade, the metal revision's function at 90 MHz. Every pin and
SRAM macro has the same coordinates in all of them, so the chip floorplan does not change
between them. The compact derivative (release 1.5), the metal revision's function with six
SRAMs in a smaller outline of its own, is a separate block for another chip (section "Compact
derivative"). The function and the floorplan are
given in *Romansh-VSE specification*, and the ports, registers and every outcome at them in
*Romansh-VSE interface*. The figures below come from the whole sign-off runs of route-a4 of the
base and final revisions, of eco-fill of the ECO revision, and the project's own checks on
those layouts (records in ``runs/``).


Outline and pins
================

The die is 2,746.20 x 1,275.68 um (3.503 mm2, 2.153:1) with the core 10.12 um in from the
west and east edges and 10.88 um from the south and north. The block routes signals on met1
to met4 and its clock tree and supply grid on met5 too, so the chip may route over it only
on layers above met5.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Interface
     - Pins
     - Edge and place (um from the die's lower left corner)
   * - ``left_*``
     - 32
     - west, met3, y 778.26 to 820.42 at a pitch of 1.36
   * - ``right_*``
     - 32
     - west, met3, y 723.86 to 766.02 at a pitch of 1.36
   * - ``out_*``
     - 25
     - east, met3, y 487.22 to 519.86 at a pitch of 1.36
   * - ``clk_reg``, ``rst_reg_n``, ``reg_*``
     - 77
     - north, met2, x 728.41 to 798.33 at a pitch of 0.92
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 21
     - south, met2, x 1,220.61 to 1,239.01 at a pitch of 0.92

The pin order view lists every pin with its side, order, layer and coordinates. The video
pins sit where the logic band between the two SRAM rows meets the west and east edges, so
the chip's video wiring should arrive in those strips (west 717.9 to 826.3 um, east 449.3 to
557.7 um).


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Input
     - What the chip provides
   * - ``clk``
     - 75 MHz (13.333 ns) in ``func`` and 25 MHz (40 ns) in ``shift``. It may run at its
       rated frequency or slower. The duty cycle must be close to 50%, because the line
       memories give their read data after the falling edge and the capture flops take it at
       the next rising edge.
   * - ``clk_reg``
     - 25 MHz (40 ns) in both modes, asynchronous to ``clk``. No phase relation is needed.
   * - ``rst_n``
     - Asynchronous, active low, at least 16 ``clk`` cycles (213 ns) with ``clk`` running.
   * - ``rst_reg_n``
     - Asynchronous, active low, at least 4 ``clk_reg`` cycles (160 ns) with ``clk_reg``
       running.

Both resets are synchronized inside the block, so they may be asserted and released at
any time, and either domain can be reset alone. A clock must run during its own reset,
because the reset acts on clock edges. When both resets are asserted together, at their
minimum lengths or longer, a register access that was in flight is not performed and gets
no ``reg_ack``. Only where ``rst_reg_n`` falls after ``rst_n`` can it still land once after
the core reset ends, without ``reg_ack``. The register master should drop its request and
repeat any access that it needs after the resets.

The clock insertion delay from the ``clk`` pin, read on the routed layouts with sign-off's
extraction and without OCV derates:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Revision and corner
     - Latest register
     - Mean arrival
     - Skew
   * - base, ss_100C_1v60
     - 3.137 ns
     - 2.878 ns
     - 0.392 ns
   * - base, ff_n40C_1v95
     - 1.162 ns
     - 1.085 ns
     - 0.132 ns
   * - final, ss_100C_1v60
     - 3.294 ns
     - 2.984 ns
     - 0.494 ns
   * - final, ff_n40C_1v95
     - 1.214 ns
     - 1.119 ns
     - 0.163 ns
   * - ECO, ss_100C_1v60
     - 3.299 ns
     - 2.989 ns
     - 0.494 ns
   * - ECO, ff_n40C_1v95
     - 1.216 ns
     - 1.120 ns
     - 0.164 ns

The latest register stays within the 3.5 ns that the neighbours' budgets assume. The port
budgets below count from the mean arrival, and every port register lies within
0.19 ns of it at ss (sign-off's port skew). A chip that times the block against a fixed
3.5 ns of insertion delay instead must take the difference to the mean into its own
budgets; the Liberty views carry the block's real arrivals. ``clk_reg`` reaches its
registers after about 0.7 ns at ss, with under 10 ps of skew.


Port budgets
============

The outside delays below are the specification's. They count from the mean clock arrival
at the block's registers, every input is assumed to be driven by a
``sky130_fd_sc_hd__buf_2``, and every output drives 20 fF. The minimum outside delay is
0 ns on every port.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Interface
     - Clock
     - Inputs
     - Outputs
     - Edge
   * - ``left_*``, ``right_*``
     - ``clk``
     - 6.0 ns
     - 6.0 ns (``left_ready``, ``right_ready``)
     - west
   * - ``out_*``
     - ``clk``
     - 8.7 ns (``out_ready``)
     - 8.7 ns
     - east
   * - ``reg_*``
     - ``clk_reg``
     - 16 ns
     - 16 ns
     - north
   * - ``scan_in``, ``scan_out``
     - chain clock
     - 4.0 ns
     - 4.0 ns
     - south

``rst_n``, ``rst_reg_n`` and the crossings inside the block are bounded by one core period
(13.333 ns). ``out_valid``, ``left_ready`` and ``right_ready`` are gated with the
synchronized core reset inside the block, which sign-off times within these budgets.


Register port
=============

The register port is a request and acknowledge handshake on ``clk_reg`` with an 8-bit
address and 32-bit data; *Romansh-VSE interface* gives the protocol, its latency in both
clocks, the register map and every outcome. A new request may start only after
``reg_ack`` has been seen low again, and ``reg_rdata`` is valid only in the cycle of
``reg_ack``.

The ECO revision adds ``FILL_LIMIT`` at 0x08 (6 bits, reset 32, staged like the other frame
settings) and reads ``ID`` [7:0] as 0x02. Every other register reads and behaves as in
release 1.0.


Scan
====

The block has full scan with nine chains. ``scan_in[7:0]`` and ``scan_out[7:0]`` are the
eight chains on ``clk``, and ``scan_in[8]`` and ``scan_out[8]`` the one chain on
``clk_reg``. No chain crosses clocks.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Chains
     - Base revision
     - Final revision
     - ECO revision
   * - 0 to 7, on ``clk``
     - 1,274 or 1,275 flops each (10,195 in all)
     - 1,371 or 1,372 flops each (10,972 in all)
     - 1,371 to 1,378 flops each (10,997 in all)
   * - 8, on ``clk_reg``
     - 58 flops
     - 58 flops
     - 58 flops

To shift, hold ``scan_en`` at 1 and run both clocks at 40 ns. ``scan_en`` opens every
clock gate, so each chain shifts one bit per edge of its clock. In ``func``, ``scan_en``
must be held at 0 and never toggles. The video inputs and ``out_ready`` are free while
``scan_en`` is 1. Shifting also clocks the SRAMs with random control, so their contents
are lost, which the function allows because no output depends on memory contents from
before a frame's row 0. Apply a core reset after a scan test before the block is used
again.


Power
=====

The block's supply pins are its horizontal met5 straps (``VPWR`` and ``VGND``, 27 shapes
each), and the chip grid connects to them from above. The SRAM macros take their supplies
``vccd1`` and ``vssd1`` from the block's own grid, so nothing inside the block needs
another supply connection. The turned macros are fed by met5 straps laid on their ring
sides.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base revision
     - Final revision
     - ECO revision
   * - power on the workload, tt_025C_1v80
     - 96.4 mW
     - 102.1 mW
     - 102.2 mW
   * - of it in the eight SRAMs
     - 56.3 mW
     - 56.3 mW
     - 56.3 mW
   * - static IR drop, each rail
     - 0.057% (1.0 mV)
     - 0.057% (1.0 mV)
     - 0.057% (1.0 mV)

The SRAMs' share rests on their Liberty view and the specification's 5 mW each and is an
estimate. The IR drop is the block's own, with its supply pins held ideal, against the
specification's 3% per rail. The chip's grid down to the met5 straps adds its own drop, so
the chip's budget must leave the block's share.


ECO revision
============

The ECO revision takes the place of the final revision of release 1.0 with no change to the
chip's floorplan: the die, the core, every pin (name, layer, shape and order) and every SRAM
are those of 1.0, and no cell of the final revision moved. Its views replace the final
revision's: the LEF differs from 1.0's only where the check of the views explains it, and
the Liberty models, netlist and parasitics are its own.

The chip must do the following to use it.

* Read ``ID`` and accept [7:0] = 0x02 (0x56534002), or treat 0x01 and 0x02 alike where the
  software only checks for the block.
* Leave ``FILL_LIMIT`` (0x08) at its reset value 32 to keep the behaviour of 1.0's final
  revision, cycle for cycle. Write it and then ``COMMIT`` to change the longest run that
  is filled from the next frame start; 0 turns filling off. The register is staged and
  committed like 0x02 to 0x07, and *Romansh-VSE interface* gives every outcome.
* Take the ECO revision's Liberty models, SPEF and netlist in place of the final
  revision's, and its GDS from ``build/flow_eco/final.gds``.
* Expect the scan chains to change in length (1,371 to 1,378 flops on the eight core
  chains against 1,371 or 1,372), which the test program must follow.


Low-power revision
==================

The low-power revision (release 1.2) takes the place of the ECO revision with no change the
chip can see: the same die, core, pins (name, layer, shape and order), SRAM places, register
map and ``ID`` (0x56534002), and from a reset the same value on every output port in every
cycle. It is laid out afresh from its own RTL, so every view is its own.

The chip must do the following to use it.

* Take its Liberty models, SPEF, netlist and SDC from ``build/views/low_power`` and its GDS
  from ``build/flow_lp/final.gds`` in place of the ECO revision's. The abstract LEF keeps the
  size and the 189 pins of the final revision's and differs in the obstructions on met1 to
  met4, where the routed wires differ, as the check of the views reports.
* Expect the scan chains to change in length: 1,397 or 1,398 flops on the eight core chains
  and 58 on the register chain, which the test program must follow.
* Budget about 81 mW on the workload in place of 102 mW (run lp-signoff).

.. list-table:: Low-power revision against the ECO revision (runs lp-signoff and eco-fill)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO revision
     - Low-power revision
   * - Insertion delay of ``clk`` at ss, latest and mean
     - 3.299 ns, 2.989 ns
     - 3.410 ns, 3.098 ns
   * - Insertion delay of ``clk`` at ff, latest and mean
     - 1.216 ns, 1.120 ns
     - 1.248 ns, 1.160 ns
   * - Port registers from the mean arrival at ss
     - within 0.19 ns
     - within 0.235 ns
   * - Power on the workload at tt (SRAMs' Liberty power)
     - 102.2 mW (16.3 mW)
     - 80.9 mW (8.2 mW)
   * - Static IR drop
     - 0.057%
     - 0.049% (0.875 mV)

Spare cells
-----------

The revision carries 24 sets of spare cells for later metal-only changes. A set holds
``dfxtp_1``, ``mux2_1``, ``a22o_1``, ``a21oi_1``, two ``nand2_1``, ``nor2_1``, two ``inv_2``,
``buf_2`` and a ``conb_1`` whose low output ties every input of the set, the flop's clock
and data included; the outputs are open. The cells are named
``spare_<column>_<row>_<index>_<cell>`` (the tie cell ``spare_<column>_<row>_tie``), so
``get_cells spare_*`` finds them, and they are fixed and marked don't-touch. A change that
uses the flop joins its clock pin to the nearest leaf of its clock and leaves it out of the
scan chains, or adds it to a chain as the 1.1 patch did.

The sets stand in two rows across the band, 227 um apart in each row, the rows staggered by
half that, so that every point of the band is within 146.6 um of a set. Where a row meets a
turned macro, its sets stand just past the macro's face towards the band. The places are
those of the tie cells (lower-left corner, um):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Column
     - Row 0 (x, y)
     - Row 1 (x, y)
   * - 0
     - 66.7, 728.96
     - 180.32, 731.68
   * - 1
     - 293.94, 728.96
     - 407.56, 734.40
   * - 2
     - 521.18, 544.00
     - 634.34, 731.68
   * - 3
     - 745.20, 544.00
     - 860.66, 734.40
   * - 4
     - 975.66, 544.00
     - 1,088.36, 731.68
   * - 5
     - 1,198.76, 544.00
     - 1,316.06, 731.68
   * - 6
     - 1,429.68, 546.72
     - 1,543.76, 731.68
   * - 7
     - 1,655.08, 541.28
     - 1,770.08, 731.68
   * - 8
     - 1,885.08, 541.28
     - 1,998.24, 731.68
   * - 9
     - 2,111.40, 546.72
     - 2,225.02, 731.68
   * - 10
     - 2,337.72, 544.00
     - 2,451.80, 552.16
   * - 11
     - 2,565.88, 544.00
     - 2,679.50, 546.72


Metal revision
==============

The metal revision (release 1.3) is the low-power revision with ``STATUS`` bit 7
(``OUT_STALL``) and revision 0x03 in ``ID`` (0x56534003), made on the low-power layout with
25 of its spare cells and new wiring on met1 to met3. Every cell, the fill and every layer
below mcon are those of release 1.2, and so are the via3, met4, via4 and met5 shapes, so the
chip takes it as a metal-only respin. Apart from ``ID`` and bit 7 the ports and registers
behave as in the low-power revision.

The chip must do the following to use it.

* Respin the mcon, met1, via, met2, via2 and met3 masks from ``build/flow_metal/final.gds``.
  Every other mask of release 1.2 stays; ``make signoff`` compares the layers below mcon of
  the two GDS files and sign-off compares via3 to met5 and the placement with the low-power
  layout.
* Take the netlist, SPEF, Liberty models and SDC from ``build/views/metal``. The abstract
  LEF has the low-power revision's size, pins and obstructions, and the pin order is the
  same.
* Expect ``ID`` to read 0x56534003, and ``STATUS`` bit 7 to be set by any stall of the
  output while a pixel is offered (*Romansh-VSE interface*, "Register map"). Software that
  compares ``STATUS`` with a value must allow for it.
* Follow the scan chain from ``scan_in[7]`` to ``scan_out[7]``, which grows from 1,397 to
  1,398 flops: the new register sits between ``u_output.out_y[5]`` and
  ``u_output.out_y[8]``. The other chains are unchanged.

Insertion delay (3.413 ns at ss, 1.249 ns at ff), port timing and power (80.9 mW) stay within
a few picoseconds and hundredths of a milliwatt of the low-power revision's (run
metal-signoff). Of the 24 spare sets, 11 are still whole: columns 0 and 1 of both rows, 2 of
row 0, 8 and 9 of row 1, and 10 and 11 of both rows. The other 13 have lost between one and
seven cells; ``runs/metal_eco.rst`` lists what each lost.

Fast grade in place of the metal revision
=========================================

The fast grade (``romansh_vse_fast``, released as 1.4 and signed off at its own clock in
1.4.1 on the same layout) is the metal revision's function laid out again from RTL with
``clk`` at 11.111 ns (90 MHz), in the same outline with every pin and SRAM at the same
coordinates. ``ID`` reads 0x56534003 and ``STATUS`` bit 7 behaves as
in the metal revision, and every port matches the metal revision in every cycle, so software
and the chip's testbench need no change. The whole layout differs, so it is a full mask set,
not a respin.

The chip must do the following to use it.

* Run ``clk`` at up to 90 MHz with a 50% duty cycle (the SRAMs give their read data after
  the falling edge, and the capture has half a period). ``clk_reg`` stays at 25 MHz.
* Hold ``rst_n`` low for at least 18 ``clk`` cycles (200 ns), not 16: both resets together
  need 160 ns plus three ``clk`` cycles, and 16 cycles of 11.111 ns are only 177.8 ns. The
  block's testbench holds 18 at 11.111 ns.
* Time the video ports against 5.0 ns outside on the west edge and 7.25 ns on the east edge
  (45% and 65.25% of the period, the metal revision's shares), and the register port against
  its unchanged 16 ns.
* Take the netlist, SPEF, Liberty models (written at 11.111 ns) and SDC from
  ``build/views/fast``, and the GDS from ``build/flow_fast/final.gds``. The abstract LEF has
  the metal revision's size and all 189 pins (``make views_fast`` checks it against the
  low-power revision's, which the metal revision keeps), and the pin order is the same. Its
  obstructions on met1 to met4 follow its own routed wires and differ from the metal
  revision's (those on met5 are equal), so the chip's router must read the new abstract.
* Follow the scan chains of the new layout: eight ``clk`` chains of 1,397 to 1,398 flops and
  the ``clk_reg`` chain of 58, stitched anew, so the flop order differs from the metal
  revision's.

The insertion delay is 3.381 ns at ss (mean 3.171 ns) and 1.246 ns at ff, within the 3.5 ns
that the neighbours assume, and the port registers lie within 0.174 ns of the mean arrival
at ss. Power on the workload at tt is 88.9 mW at 90 MHz (49.8 mW of it in the SRAMs, 40 mW
of that assumed), against 80.9 mW for the metal revision at 75 MHz. The grade has 24 whole
spare sets (264 cells) for later metal fixes, placed by the low-power revision's rules in two
staggered rows across the band; legalization around the new placement puts 93 of the 264
cells at the low-power revision's coordinates and the rest within 10 um of them. Run
fast-signoff gives these figures (``runs/fast_grade.rst``).

Compact derivative
==================

The compact derivative (``romansh_vse_compact``, release 1.5) is the metal revision's function
at 75 MHz for a chip with less room: each view's line memory has three SRAMs instead of four,
and the block is laid out from RTL in an outline of its own. Every port matches the metal
revision in every cycle from a reset, ``ID`` (0x56534003) and ``STATUS`` bit 7 included, so
software and the chip's testbench need no change, and the clocks, resets, reset lengths,
budgets and scan modes are the metal revision's. Everything physical differs: it is another
block, with six SRAMs, not a respin.

The die is 2,349.68 x 1,253.92 um (2.946 mm2, 1.874:1), 15.9% less than the earlier
outline's 3.503 mm2, with the core 10.12 um in from the west and east edges and 10.88 um from
the south and north. The left view's three SRAMs stand in the north row and the right view's
in the south row, none turned, with the logic band of 356.26 um between them. Signals route
on met1 to met4 and the clock tree and supply grid use met5 too, as in the other revisions.
Every pin keeps its edge and its order along that edge from the metal revision, at these
coordinates:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Interface
     - Pins
     - Edge and place (um from the die's lower left corner)
   * - ``left_*``
     - 32
     - west, met3, y 695.30 to 737.46 at a pitch of 1.36
   * - ``right_*``
     - 32
     - west, met3, y 517.14 to 559.30 at a pitch of 1.36
   * - ``out_*``
     - 25
     - east, met3, y 610.98 to 643.62 at a pitch of 1.36
   * - ``clk_reg``, ``rst_reg_n``, ``reg_*``
     - 77
     - north, met2, x 728.41 to 798.33 at a pitch of 0.92
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 21
     - south, met2, x 1,507.19 to 1,525.59 at a pitch of 0.92

The chip must do the following to use it.

* Give the block its own place: 2,349.68 x 1,253.92 um, with the pins above. The abstract LEF
  (``build/views/compact``) has the size, all 187 pins and its own obstructions, and the pin
  order view the coordinates of each pin.
* Run ``clk`` at up to 75 MHz with a 50% duty cycle and ``clk_reg`` at 25 MHz, hold ``rst_n``
  low for at least 16 ``clk`` cycles, and time the video and register ports against the
  metal revision's budgets (6.0, 8.7 and 16 ns outside).
* Take the netlist, SPEF, Liberty models and SDC from ``build/views/compact`` and the GDS from
  ``build/flow_compact/final.gds``.
* Follow the compact layout's own scan chains: eight ``clk`` chains of 1,391 to 1,392 flops and
  the ``clk_reg`` chain of 58, stitched anew.

The clock pin is in the south row's tie channel, 341 um east of the band's centre, and the
tree's root stands above it at the band's mid-height. The insertion delay is 3.235 ns at ss
(mean 2.964 ns) and 1.190 ns at ff, within the 3.5 ns that the neighbours assume, and the port
registers lie within 0.134 ns of the mean arrival at ss (run compact-d). The derivative
carries the 24 spare sets of the low-power revision, whole, in two staggered rows across the
band at a pitch of 200 um, every point of the band within 155 um of a set.

What differs between the revisions
==================================

The final revision adds the hole filler between the blender and the output stage. It fills
each run of up to 32 holes along a row from its farther (background) border and leaves
longer runs flagged. The output stream, its markers and the hole flag keep their protocol,
but every pixel leaves 32 steps later than in the base revision, a filled pixel has
``out_hole`` low, and ``HOLE_COUNT`` counts the holes that leave the block, after the fill.
The end-of-frame drain grows to ``MAX_DISP + 64`` steps. The pins, macros, outline, clocks,
register map and budgets are the same; the timing views, netlist and parasitics differ and
are delivered for each revision.


Hand-off views
==============

``make views`` (and ``make views_final``, ``make views_eco``, ``make views_lp``,
``make views_metal``, ``make views_fast`` and ``make views_compact``) builds each revision's
views from its routed layout into ``build/views/base``, ``build/views/final``,
``build/views/eco``, ``build/views/low_power``, ``build/views/metal``, ``build/views/fast`` and
``build/views/compact``; ``make signoff`` builds all seven.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - ``romansh_vse.lef``
     - Abstract: size, pins with their layers and shapes, obstructions by layer, the met5
       supply straps as pins.
   * - ``romansh_vse_CORNER.lib``
     - Timing model for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each written in a
       session with that corner alone, from constraints without a driving cell on the clock
       port. Figures through the SRAMs rest on their typical-only view and are estimates,
       and the 5% OCV derates are inside the models.
   * - ``romansh_vse.v``
     - The routed netlist without fill.
   * - ``romansh_vse_CORNER.spef``
     - Parasitics of the routed layout at each of the three corners.
   * - ``romansh_vse_func.sdc``, ``romansh_vse_shift.sdc``
     - The constraints of each mode, flattened, in the block's own scope.
   * - ``romansh_vse_pin_order.txt``
     - Every pin with its side, order, layer and coordinates.
   * - ``build/flow/final.gds``
     - The merged layout with the SRAM macros (``build/flow_final`` for the final revision,
       ``build/flow_eco`` for the ECO revision, ``build/flow_lp`` for the low-power
       revision, ``build/flow_metal`` for the metal revision, ``build/flow_fast`` for the fast
       grade, ``build/flow_compact`` for the compact derivative).

A script of the project compares the two revisions' layouts (every pin's name, layer,
coordinates and side, every SRAM's name, place and orientation, the die and the core) and
``make signoff`` runs it.
