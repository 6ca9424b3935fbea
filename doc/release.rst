================================
Romansh-VSE releases 1.0 to 1.5
================================

Release 1.0 is commit cd83e3e of this repository; the commits after it change only the
run records, the documents and the tools notes, which no build step reads. It holds both revisions of
``romansh_vse`` in one outline: the base revision, which flags holes for the inpainter
downstream, and the final revision, which also fills runs of up to 32 holes. Both share
every pin, SRAM macro, the die (2,746.20 x 1,275.68 um) and the core.

.. image:: layout.png

The picture is the routed final revision of run route-a4, drawn by ``flow/picture.tcl``: the
left view's SRAMs north and the right view's south, each row with one macro turned on its
side at opposite ends, the logic band between them, video inputs west and outputs east, the
register port north and the clock, reset and scan pins south.

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Where
   * - RTL
     - ``rtl/`` (base) and ``rtl_final/`` (the files that the final revision replaces),
       listed by ``design.json`` and ``designs/romansh_vse_final.json``
   * - Testbench, cases and reference model
     - ``tests/``, ``model/``
   * - Constraints by mode
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - Synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO
     - ``tools/synth.tcl``, ``flow/``
   * - Sign-off configuration and recorded figures
     - ``signoff/``, ``runs/signoff.csv``
   * - Hand-off views of each revision
     - built by ``make signoff`` into ``build/views/base`` and ``build/views/final`` (LEF,
       Liberty at three corners, netlist, SPEF at three corners, SDC of both modes, pin
       order), with the GDS in ``build/flow/final.gds`` and ``build/flow_final/final.gds``
   * - Documents
     - ``doc/`` (specification, interface, design review, integration notes)

No view, netlist, layout or GDS is committed. They are rebuilt from the repository.

Rebuilding
==========

From a clean checkout, with the tools of ``tools/README.rst``, the sky130A kit in
``$PDK_ROOT`` and the ``signoff`` command installed::

    make signoff

It synthesizes and lays out both revisions, runs one whole sign-off on each, the project's
own checks and the views of both. The release run of this commit (record
``runs/release_1_0.rst``) took 42 minutes on this machine. ``signoff run
signoff/romansh_vse.toml --release`` then judges the release bars of the base revision, and
the same with ``-D suffix=-final -D design=designs/romansh_vse_final.json -D
synth=build/synth_final -D flow=build/flow_final`` those of the final revision.

Status
======

Both revisions are signed off. On commit cd83e3e, ``make signoff`` from a clean checkout
gave SIGNOFF PASS on each revision with every item passing (30 each), the project's own
checks passed on both (scan shift through every chain, the four-state reset check, the clock
insertion delay at ss and ff, utilization and the comparison of the two layouts), and the
views of both passed their check. ``signoff run --release`` then gave SIGNOFF PASS on each.
The record of that run is ``runs/release_1_0.rst``.

Open items
==========

No target of the specification is open, and ``signoff/pending`` is empty. These are
known limits of the release, each written down in the record named:

* Timing through the SRAMs and their power rest on the macro's typical-only view and the
  specification's 5 mW each, so those figures are estimates (specification, section
  "Timing budgets").
* The router's antenna check credits a diode differently from the sign-off rules, and the
  repair aims 75 % below the rule to cover it. At 70 % and 80 % one net of one revision was
  left a few percent over, so a layout change can bring such a net back (record
  route_a.rst).
* The margins left are 0.21 ns of clock insertion delay on the final revision (3.294 ns at
  ss), 0.033 ns of hold on the final revision at ff and 0.553 ns of setup on the base.
* ``out_valid``, ``left_ready`` and ``right_ready`` are gated with the synchronized reset
  inside the block rather than driven straight from flops (design review, row P3).
* The port budgets count from the block's mean clock arrival, not from the 3.5 ns that
  the neighbours assume (design review, row P5, and the integration notes).
* No bench run places a core reset in the last pixels of a frame (design review, row S1),
  and the mutants that survive are argued in the testbench's notes.

Release 1.1
===========

Release 1.1 adds the ECO revision: the final revision of release 1.0 with the register
``FILL_LIMIT`` (0x08), which sets the longest run of holes that is filled, and ``ID``
[7:0] = 0x02. It is a functional ECO on the routed final revision of 1.0, so it keeps that
revision's outline, pins, SRAMs and the place of every cell, and release 1.0 stays as it
is: its RTL and scripts are unchanged, and ``make`` rebuilds its databases as before.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Change
   * - RTL
     - ``eco/rtl.patch``, applied by ``make eco_src`` to a copy of ``rtl/`` and
       ``rtl_final/`` under ``build/eco/src``: the units ``vse_fill_limit_regs`` and
       ``vse_fill_limit`` and their wiring (*Romansh-VSE specification*, section "ECO
       revision")
   * - Testbench
     - ``eco/bench.patch`` for the ECO revision (ID, ``FILL_LIMIT`` in the register map
       check, the run ``+test=fill_limit`` with the cases in ``tests/cases/eco``); the
       core reset in a frame's last pixels joins ``+test=core_reset`` of every revision
   * - Layout
     - ``scripts/eco_patch.py`` plans the patch and ``flow/patch.tcl`` applies it to the
       routed final revision (``make layout_eco``)
   * - Sign-off
     - ``signoff/romansh_vse_eco.toml`` with the ``[frozen]`` table and the ECO's goals;
       the settings shared by every revision are in ``signoff/romansh_vse.common.toml``

The patch added 134 cells (123 of the patch, 25 of them registers, and 11 of repair),
removed 15 (the old read data logic of ``rdata_hold[5:0]``), moved none and routed 289
nets anew, which sign-off counts as 886 rerouted nets with their neighbours (record
``runs/eco_fill_limit.rst``).

Rebuilding
----------

``make signoff`` builds and signs off all three: the base and final revisions of 1.0 and the
ECO revision, then the own checks and the views of each. ``make layout_eco`` alone needs the
final revision's routed layout, which it builds first. ``signoff run
signoff/romansh_vse_eco.toml --release`` judges the ECO revision's release bars.

Status
------

The ECO revision is signed off. In the working build of commit 6fdb422 the whole sign-off
run with ``--record`` gave SIGNOFF PASS (30 items, run eco-fill), and the own checks on it
passed (scan shift, four-state reset, clock insertion at ss and ff, utilization 47.0 % in
the shared outline, and pins, SRAMs, die and core equal to the base revision's).

The views of the ECO revision (``make views_eco``) were built in the same working build and
passed their check (14 items), which now includes the abstract against the final
revision's: the size and all 189 pins are equal, and the obstructions differ on met2 (1,248
rectangles against 1,250) and met4 (697 against 702), where the abstract follows the
rerouted wires.

Release 1.1 is commit 00d7810. ``make signoff`` from a clean checkout of it took 50 minutes
and gave SIGNOFF PASS on all three configurations (30, 30 and 31 items), with every own
check and every view check passing and all three layouts byte-equal to the working
build's. ``signoff run signoff/romansh_vse_eco.toml --release`` then gave SIGNOFF PASS
(record ``runs/release_1_1.rst``). The commits after it change only the records, the
documents and the name of the ECO stage's make target.

Open items
----------

* The ECO revision at ``FILL_LIMIT`` 32 is shown to equal the final revision by the same
  pixel sequences and the same cycle counts in every bench run, not by a cycle-by-cycle
  comparison of the outputs.
* The mutants that survive on the patched RTL (the four of release 1.0 and two of a
  second draw) are argued in the testbench's notes, not caught by a test.
* The core scan chains are 1,371 to 1,378 flops, within 0.5 % of each other, not within
  two flops (design review, row E2).
* The ECO stage adds no diode of its own before routing; the router's layer changes
  cleared every antenna on this patch (record ``runs/eco_fill_limit.rst``).
* The limits of release 1.0 above still hold for the ECO revision, with its hold margin at
  ff at +0.033 ns and its clock insertion delay at 3.299 ns at ss.

Release 1.2
===========

Release 1.2 adds the low-power revision: the ECO revision's function, ports, register map and
``ID`` from RTL of its own, laid out through the whole flow in the base outline, with finer
clock gates and 24 sets of spare cells. From a reset it gives the ECO revision's value on
every output port in every cycle, and it draws 80.9 mW on the workload against the ECO
revision's 102.2 mW. Releases 1.0 and 1.1 stay as they are: their RTL, patches, bench and
scripts build the same databases as before.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Change
   * - RTL
     - ``rtl_low_power/``, listed with the unchanged units by
       ``designs/romansh_vse_low_power.json``: the fill limit folded in, block delays
       (``vse_block_delay``) for the alignment and tag delays, and a clock gate for each
       SRAM bank and for each bank's capture flops (*Romansh-VSE specification*, section
       "Low-power revision")
   * - Testbench
     - The ECO revision's bench and cases, unchanged. ``scripts/cycle_compare.py`` compares
       every output port of two revisions in every cycle of every bench run
       (``make compare_lp``, ``make compare_eco_final``), and ``tests/units`` compares the
       block delay with the shift register it replaces (``make block_delay``)
   * - Layout
     - The common flow with ``flow/settings_low_power.tcl``: spare sets placed before
       placement repair (``flow/spares.tcl``), and copies of the sparsely opened gates of
       up to 64 registers (``make layout_lp``)
   * - Sign-off
     - ``signoff/romansh_vse_low_power.toml`` with the revision's limits and its two power
       goals

Rebuilding
----------

``make signoff`` builds and signs off all four configurations (base, final, ECO and
low-power), then the own checks, the cycle comparisons and the views of each. ``signoff run
signoff/romansh_vse_low_power.toml --release`` judges the low-power revision's release bars.

Status
------

The low-power revision is signed off. Release 1.2 is commit 438a00f. ``make signoff`` from
a clean checkout of it took 69 minutes and gave SIGNOFF PASS on all four configurations (30,
30, 31 and 30 items), with both power goals met on the low-power revision (80.9 mW against
84, 32.7 mW of logic against 34), every own check, both cycle comparisons and every view
check passing, and all four layouts byte-equal to the working build's. ``signoff run
signoff/romansh_vse_low_power.toml --release`` then gave SIGNOFF PASS (record
``runs/release_1_2.rst``). The power before and after, by unit, kind and measure, is in
``runs/power_recovery.rst``. ``signoff/pending`` is empty. The commits after 438a00f change
only the records and the documents.

Open items
----------

* The low-power revision's margins are thin: 0.09 ns of clock insertion delay at ss
  (3.410 ns against 3.5 ns) and 0.04 points of utilization (47.96 % against 48 %, the spare
  cells included).
* Each spare set holds one flop, where the 1.1 patch's proportion would give it two, because
  a second flop a set does not fit under the utilization limit.
* The four mutants that survive on the low-power RTL change no output in the bench runs and
  in lock-step runs of their own, and are argued in the testbench's notes, not caught.
* The equality with the ECO revision holds from a reset; after scan shift the ``out_*`` data
  while ``out_valid`` is low may differ until the first pixel (design review, row L7).
* The macro's drop of its read data 1 ns after a rising edge is not in its Liberty view and
  is timed in no revision (design review, row L2).
* The cycle-by-cycle comparison that release 1.1 lacked now exists: the ECO revision at
  ``FILL_LIMIT`` 32 equals the final revision in every output port and cycle of the final
  bench's 11 runs, but for the reads of ``ID`` and of 0x08, which differ by design.
* The limits of release 1.0 still hold: SRAM figures on a typical-only view and the tuned
  antenna margin.

Release 1.3
===========

Release 1.3 adds the metal revision: the low-power revision with ``STATUS`` bit 7
(``OUT_STALL``) and ``ID`` 0x56534003, made on the routed low-power layout with 25 of its
spare cells and wiring on met1 to met3 alone, so that the chip respins six masks and keeps
every other. Releases 1.0 to 1.2 stay as they are: their RTL, patches, bench and scripts
build the same databases as before.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Change
   * - RTL
     - ``eco/metal/rtl.patch``, applied by ``make metal_src`` to a copy of the low-power
       sources and listed by ``designs/romansh_vse_metal.json``: an eighth status bit set by
       ``out_valid & ~out_ready``, and revision 0x03
   * - Testbench
     - ``eco/metal/bench.patch`` on top of the fill-limit patch: bit 7 followed in every run,
       and ``+test=out_stall``. ``make compare_metal`` compares every port with the low-power
       revision in every cycle of every run, allowing ``ID`` reads and ``STATUS`` reads that
       differ in bit 7 alone
   * - Layout
     - The patch stage on the routed low-power layout (``make layout_metal``):
       ``eco/metal/patch.toml`` gives the patch in the spare cells' kinds,
       ``scripts/metal_patch.py`` takes the cells by query, ``flow/metal.tcl`` rewires the
       layout and routes the changed nets on met1 to met3 with every other net held, and
       ``scripts/def_splice.py`` and ``flow/metal_finish.tcl`` make the final layout
   * - Sign-off
     - ``signoff/romansh_vse_metal.toml`` with the low-power revision's locked limits and power
       goals, and a ``[frozen]`` table that keeps the base layers, the placement, the pins and
       the via3 to met5 masks of the low-power layout, with no cell added, removed, moved or
       resized
   * - Own checks
     - ``scripts/gds_base_layers.py`` compares the two revisions' GDS on every layer below
       mcon; the scan checks follow a flop behind a scan mux

Rebuilding
----------

``make signoff`` builds and signs off all five configurations (base, final, ECO, low-power and
metal), then the own checks, the cycle comparisons and the views of each, and shows the GDS
comparison failing on a layout with one flop moved. ``signoff run
signoff/romansh_vse_metal.toml --release`` judges the metal revision's release bars.

Status
------

The metal revision is signed off. Release 1.3 is commit 18f7de4. ``make signoff`` from a
clean checkout of it took 83 minutes and gave SIGNOFF PASS on all five configurations (30,
30, 31, 30 and 31 items), with no cell added, removed, moved or resized on the metal
revision, 73 nets rerouted, the base layers and the via3 to met5 masks of release 1.2 kept,
and both power goals met (80.9 mW, 32.7 mW of logic). Every own check, the GDS comparison
below mcon (and its failure on a moved flop), the three cycle comparisons and every view
check passed, and all five layouts came out byte-equal to the working build's. ``signoff run
signoff/romansh_vse_metal.toml --release`` then gave SIGNOFF PASS (record
``runs/release_1_3.rst``). The patch, the spare cells used and the trial runs are in
``runs/metal_eco.rst``. ``signoff/pending`` is empty. The commits after 18f7de4 change only
the records and the documents.

Open items
----------

* The patch logic is written by hand in the spare cells' kinds (``eco/metal/patch.toml``), not
  computed by a tool. The planning script checks it against the patched netlist on random
  values, and sign-off's equivalence and RTL checks prove it.
* The planning script's bound of 300 um between repeaters is a cost, not a rule; one hop is
  about 320 um, and the antenna and slew checks pass on it.
* 11 of the 24 spare sets are still whole, and 13 have lost one to seven cells
  (``runs/metal_eco.rst``). 23 of the 24 spare flops are free, but the set beside the output
  unit (spare_9_0) keeps only its a22o_1 and two nand2_1, and most buffers between the
  register file and the output unit are taken.
* The bench does not check bit 7 at the very edge at which a core reset takes effect, both
  resets together during a stall, or a port reset that cuts a ``STATUS`` access short.
* The open items of release 1.2 still hold: thin margins of insertion delay (now 3.413 ns
  against 3.5 ns) and utilization, one flop a spare set, the four mutant survivors argued, the
  equality from a reset only, the macro's 1 ns read-data drop untimed, and the limits of
  release 1.0.


Release 1.4
===========

Release 1.4 adds the fast grade, ``romansh_vse_fast``: the metal revision's function with
``clk`` at 11.111 ns (90 MHz), laid out again from RTL in the same outline with every pin and
SRAM in place, so that it drops into the chip in place of the metal revision. Releases 1.0 to
1.3 stay as they are: their RTL, patches, bench and layout settings build the same databases
as before.

.. image:: fast_layout.png

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Change
   * - RTL
     - ``rtl_fast/``, listed by ``designs/romansh_vse_fast.json``: the metal revision's
       register file, revision byte and top level as ordinary RTL, and the blender's and the
       boundary unit's depth tests restructured as compares against sums in 9 bits
   * - Constraints
     - ``constraints/fast/``: ``clk`` at 11.111 ns, the video budgets at 5.0 and 7.25 ns and the
       crossings bounded by 11.111 ns, with the derates, environment, register port and scan
       budgets of every revision. The flow, synthesis, views and sign-off read the folder from
       ``SDC_DIR``, whose default is unchanged
   * - Layout
     - ``flow/settings_fast.tcl``: the low-power revision's spare cells and sparse gates, the
       stall bit's flop in the east region (``flow/global_place.tcl`` takes single registers
       by name) and five repair rounds of the routed layout
   * - Sign-off
     - ``signoff/romansh_vse_fast.toml`` with the locked limits of the fast grade and the
       common settings, whose mode constraints now come from ``$constraints``;
       ``signoff/romansh_vse_fast_at_75.toml`` runs the coverage, mutant and netlist checks
       with the bench at 13.333 ns; ``signoff/romansh_vse_fast_baseline.toml`` times the metal
       layout at the fast limits
   * - Checks
     - ``make compare_fast`` (every port against the metal revision at 11.111 ns, with the
       output latency) and its bad input, ``make equiv_fast_metal`` (the fast RTL proved equal
       to the metal netlist) and its bad input, ``scripts/path_classes.tcl``, the utilization
       check compared unrounded, and the port registers' arrivals in the clock latency check

Rebuilding
----------

``make signoff`` builds and signs off all six configurations (base, final, ECO, low-power,
metal and fast), runs the fast grade's stand-in checks at 13.333 ns, then the own checks, the
four cycle comparisons and the views of each. ``signoff run signoff/romansh_vse_fast.toml
--release`` judges the fast grade's release bars.

Status
------

The fast grade is laid out and meets every layout, timing, logic, power and goal check, but
it is not signed off: the locked testbench fails one item at its clock. Release 1.4 is commit
066624f. ``make signoff`` from a clean checkout of it took 111 minutes and exited 0, with
SIGNOFF PASS on the base, final, ECO, low-power and metal configurations (30, 30, 31, 30 and
31 items) and SIGNOFF OPEN on the fast grade (26 passed; bench, coverage, mutants and gatesim
open). The stand-in checks at 13.333 ns, every own check, the GDS comparison below mcon (and
its failure on a moved flop), the four cycle comparisons and every view check passed, and all
six layouts came out byte-equal to the working build's, the five earlier ones to release
1.3's. ``signoff run signoff/romansh_vse_fast.toml --release`` gave SIGNOFF FAIL on the four
open checks (record ``runs/release_1_4.rst``). The closure runs are in
``runs/fast_grade.rst``. The commits after 066624f change only the records and the
documents.

Open items
----------

* The locked bench's sweep of a core reset during an access counts 24 core cycles in eight
  ``clk_reg`` cycles, as at 13.333 ns, and fails one item at 11.111 ns on the fast and the
  metal RTL alike. The item and the coverage, mutant and netlist checks that need every run
  to pass stand in ``signoff/pending``; the same checks at 13.333 ns pass. The fast grade is
  therefore SIGNOFF OPEN, not PASS, and its ``--release`` run is not passed.
* The bench does not play the fast grade's minimum core reset of 18 cycles; it holds 16.
* The thinnest setup margins are the disparity multiply (+0.201 ns) and the blender's weight
  multiply (+0.302 ns), which stay one stage each; their slack moved by up to 0.9 ns between
  layouts with placement alone. The reserve for the blender (a weight recoded a frame ahead)
  was not built.
* Utilization is 47.983 % against 48 %, 134 um2 from the limit, so a change that adds a
  register costs spare sets.
* The power of 88.9 mW leaves 3.9 mW to the goal of 92.8 mW, and the logic's 39.2 mW is
  1.6 mW under the 40.8 mW that the low-power goal scales to.
* The open items of release 1.3 that concern the function (the four mutant survivors argued,
  equality from a reset only, the macro's 1 ns read-data drop untimed, the bench gaps on bit
  7) hold for the fast grade too.

Release 1.4.1
=============

Release 1.4.1 signs off the fast grade at its own clock. Its layout is release 1.4's, byte
for byte, and so are the other five; what changes is the testbench, which now keeps to the
interface's timing at any core clock period, and with it the fast grade's verdict.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Change
   * - Testbench
     - The core reset is held for 160 ns plus three ``clk`` cycles in whole cycles, worked
       out from the clock period (16 at 13.333 ns, 18 at 11.111 ns). The sweep of a core reset
       during a register access counts the reset's position in ``clk`` edges from the request
       and checks it, over -22 to 34 at 13.333 ns and -24 to 40 at 11.111 ns. The ECO and
       metal patches change only in their line numbers (record ``runs/bench_clock_ratio.rst``)
   * - Own checks
     - The four-state reset check runs at each configuration's own clock, the fast grade's at
       11.111 ns with 18 cycles
   * - Sign-off
     - ``signoff/pending`` is empty; the stand-in configuration at 13.333 ns and its design
       file are removed, and ``make mutants_fast`` runs on the fast configuration
   * - Documents
     - The interface gives the core reset's minimum in nanoseconds with its cycle counts; the
       plan's fast grade section describes the bench's reset and sweep and lists what stays
       thin; review rows F11 and F12 name the runs that cover them

Rebuilding
----------

``make signoff`` builds and signs off all six configurations (base, final, ECO, low-power,
metal and fast), then runs the own checks, the four cycle comparisons and the views of each.
``signoff run signoff/romansh_vse_fast.toml --release`` judges the fast grade's release bars.

Status
------

Every configuration is signed off, the fast grade at its own clock. Release 1.4.1 is commit
7e6ec60. ``make signoff`` from a clean checkout of it took 107 minutes and exited 0, with
SIGNOFF PASS on the base, final, ECO, low-power, metal and fast configurations (30, 30, 31,
30, 31 and 30 items). Every own check, the GDS comparison below mcon (and its failure on a
moved flop), the four cycle comparisons and every view check passed, and all six layouts
came out byte-equal to release 1.4's. ``signoff run signoff/romansh_vse_fast.toml
--release`` gave SIGNOFF PASS (record ``runs/release_1_4_1.rst``). The commits after 7e6ec60
change only the records and the documents.

Open items
----------

No target of the specification is open, and ``signoff/pending`` is empty. These limits stay:

* Utilization is 47.983 % against 48 %, 134 um2 from the limit, so a change that adds a
  register costs spare sets.
* The thinnest setup margins are the disparity multiply (+0.201 ns) and the blender's weight
  multiply (+0.302 ns); their slack moved by up to 0.9 ns between layouts with placement
  alone.
* The logic's 39.2 mW is 1.6 mW under the 40.8 mW that the low-power goal scales to, and the
  total of 89.0 mW leaves 3.8 mW to 92.8 mW.
* Timing through the SRAMs rests on their typical-only view and is an estimate.
* The testbench's ``FILL_LIMIT`` sweep crosses the frame start three steps from its end at
  11.111 ns.
* The function limits of release 1.3 hold: four mutant survivors, argued and compared at every
  port over the bench runs (survivor 101 is a stronger change than first argued, see the
  testbench notes), equality with the metal revision from a reset only, the macro's 1 ns
  read-data drop untimed, and the bench gaps on ``STATUS`` bit 7.

Release 1.5
===========

Release 1.5 adds the compact derivative, ``romansh_vse_compact``: the metal revision's
function at 75 MHz for a chip with less room, with each view's line memory in three SRAMs
instead of four, laid out from RTL in an outline of its own, 2,349.68 x 1,253.92 um (2.946
mm2, 15.9% under the earlier 3.503 mm2). Every port matches the metal revision in every cycle
from a reset. The six earlier configurations stay as they are: their RTL, patches, bench and
layout settings build the same databases as before.

.. image:: compact_layout.png

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Change
   * - RTL
     - ``rtl_compact/vse_line_memory.sv``, listed by ``designs/romansh_vse_compact.json`` with
       the metal revision's sources: a ring of 1,281 words a view in three banks, counted in
       memory steps, with the read pointer derived from the write pointer, and the assertions
       ``one_access_per_bank``, ``word_in_ring`` and ``no_edge_after_read``
   * - Layout
     - ``flow/settings_compact.tcl``: three unturned macros a row, the band fixed at 46% of the
       measured netlist before rounding, the spare rows centred at a pitch of the core width
       over 11.65, five repair rounds, the clock root above the clock pin and gate copies over
       at most 300 um. The floorplan, placement regions, spare stage, clock tree stage and
       layout checks take the bank count and an outline without turned macros; the four-bank
       revisions keep their behaviour
   * - Sign-off
     - ``signoff/romansh_vse_compact.toml`` with the locked limits of the derivative and the
       common settings; the SRAM macro's entry moves to ``signoff/romansh_vse.sram.toml`` for
       the six earlier configurations and ``signoff/romansh_vse_compact.sram.toml`` for the
       derivative, which binds the bank rules' checker into every macro instance
   * - Checks
     - ``make compare_compact`` (every port against the metal revision over the 12 bench runs)
       and its bad input, the line memory's assertions and the bank rules at the macro's pins
       on their bad inputs, the drain-step bench and the ring-pointer bench with theirs, and
       the pins' edges and order against the metal revision's DEF with its bad input
   * - CI
     - The derivative's bench, coverage, mutants, comparison, line-memory checks and flow to
       placement; the base and fast grade's coverage and mutants move to ``make signoff``

Rebuilding
----------

``make signoff`` builds and signs off all seven configurations (base, final, ECO, low-power,
metal, fast and compact), then runs the own checks, the five cycle comparisons and the views
of each. ``signoff run signoff/romansh_vse_compact.toml --release`` judges the derivative's
release bars. *Building and testing Romansh-VSE* lists what ``make ci`` and ``make signoff``
run and every other target.

``make clean`` empties the build area, keeping ``build/`` itself when it is a link.

Status
------

Every configuration is signed off, the compact derivative with them. Release 1.5 is commit
7d94433. ``make signoff`` from a clean checkout of it took 147 minutes and exited 0, with
SIGNOFF PASS on the base, final, ECO, low-power, metal, fast and compact configurations (30,
30, 31, 30, 31, 30 and 30 items). Every own check, the GDS comparison below mcon, the pin-edges
check and the bank rules at the SRAM pins (and the failure of each on its bad input), the five
cycle comparisons and every view check passed. The six earlier layouts came out byte-equal to
release 1.4.1's, and the compact derivative's to run compact-s1's. ``signoff run
signoff/romansh_vse_compact.toml --release`` gave SIGNOFF PASS (record
``runs/release_1_5.rst``). The closure runs are in ``runs/compact_derivative.rst``. After 7d94433
the RTL's assertions hold only while ``scan_en`` is 0, which changes no netlist, and a scan
shift test joins the project's own tests. ``make signoff`` from a clean checkout of commit
cdc7974 took 157 minutes and exited 0, with SIGNOFF PASS on all seven configurations again
(30, 30, 31, 30, 31, 30 and 30 items, the lock judged), every own check, comparison and view
check passed, and the same netlists and DEFs (run record *Assertion guards for scan
shift*, run scan-guards-c).

Open items
----------

No target of the specification is open, and ``signoff/pending`` is empty. These limits stay
for the compact derivative:

* The logic draws 32.20 mW against 34 mW, 1.80 mW to spare, and the total 70.35 mW against
  74 mW.
* The clock insertion delay is 3.235 ns at ss against 3.5 ns, with the root above the clock
  pin; at the band's centre it was 3.587 ns.
* At the SRAM pins, the checker sees a capture step only when no stall comes between the read
  and the capture, and one access per bank per step is checked in RTL runs only; the rest
  rests on the RTL's assertions and the proof of the netlist against the RTL.
* The drain bench checks the column invariant in the run, flush and tail phases and across a
  reset, not in the pad phase nor with marker errors; those rest on the comparison at the
  ports. Its overlap check, its reset play's bookkeeping and its output check after a reset
  have not been seen to fail on a bad input.
* Four mutant survivors: 29 and 100 alike at every port over the 12 bench runs and caught by
  the drain bench from inside the block, 99 and 107 caught by no test (testbench notes of the
  compact checks). No random-traffic lock-step run of them was made.
* Timing through the SRAMs rests on their typical-only view and is an estimate.
* The limits of release 1.4.1 hold for the earlier configurations.

One limit of the fast grade, there since its constraints were added (release 1.4), was seen
in the synthesis messages of runs scan-guards-a, -b and -c. Its synthesis reads
``constraints/fast/func.sdc`` with the folder of that file alone open to it, so the four
shared files that it sources (derates, environment, register port, scan) are not read there,
and synthesis reports 93 port bits, ``reg_rdata[3]`` among them, as untimed and builds their
logic for area. Placement, repair, routing and the sign-off read all of them, and the fast
grade's timing is closed on those. The other configurations read their files from one folder
and are not affected. A change would give a new fast netlist and layout, and none was made.

