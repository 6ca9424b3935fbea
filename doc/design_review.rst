=========================
Romansh-VSE design review
=========================

The plan was reviewed independently before design work, with only the requirements and the
plan as inputs, and each finding was worked through a concrete case and then fixed as stated
below. Rows S1 to S3 come from the same kind of review of the settled design, and rows O1 to
O5 from the review of the outline amendment at RTL freeze (three macros and one turned macro
in each row), which superseded R9. Rows P1 to P5 come from a review of the laid-out floorplan
(run route-a2) with the requirements and the specification's floorplan sections, since the
register port and the clock pins moved from the middle gap of the plan to the channels of the
new rows. Rows E1 to E3 come from a review of the ECO revision before its layout, with the
requirements, the changed sections of the specification and the interface, and the ECO plan.
That review also ran the patched RTL against a model of its own and a trial run of the ECO
stage. Rows L1 to L8 come from a review of the low-power revision before its layout, with the
requirements, the changed sections of the specification with the power plan, and the
revision's RTL. It ran both revisions side by side on 49 million cycles of random traffic,
stalls, core resets, register accesses and shift phases of its own (no mismatch at the
ports), compared the block delay with a shift register in simulation and in an unbounded
proof at a width of 2 bits, and timed the new gates' enables on the synthesized netlist
before layout. It found no fault of the RTL. Rows M1 to M10 come from a review of the metal
revision after its first layout, with the requirements, the specification's metal section,
the interface rows of bit 7, the RTL patch, the patch plan and the layout's reports. It ran
sign-off's frozen, antenna, equivalence, slack and electrical checks on that layout, the
clock latency script, and a four-state gate-level test of the routed netlist with a set and
a clear at one edge, a stall through a core reset and port resets around a stall. It found
no fault of the function, and three of the plan's statements untrue of the layout. Rows F1
to F13 come from a review of the specification's fast grade section before the grade's RTL
changes, with the requirements and the plan alone. It recomputed every figure of the section
and checked the restructured depth compare against the old one over all 2^24 pairs of depths
and thresholds. Rows C1 to C4 come from a review of the compact derivative's plan and draft
limits before they were locked, with the requirements, the plan, the draft limits and the
built design's documents. Rows D1 to D7 come from a review of the specification's compact
derivative section before the derivative's RTL, with the requirements and the specification
alone, which recomputed every figure of the section and both tables of memory steps.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With the write k steps behind the read and a row width that is not a multiple of
       four (1,278 with k = 2), the first reads of a row meet the last writes of the row
       before in one bank, and two stored pixels of every row are lost.
     - high
     - Rows are fixed at 1,280 pixels and the write follows the read by exactly three
       steps, so the two accesses of a step always go to different banks. An RTL
       assertion checks one access per bank per step.
     - The assertion in every run, ``+test=stalls`` (the ``row_turns`` case and many flushes under random stalls).
   * - R2
     - The left and right factors, written one access apart (about 360 ns), straddle a
       frame start, so one scene point lands 16 columns apart in the two views and every
       edge doubles. Status counts read one by one describe two different frames.
     - medium
     - Settings go to a staging set that a commit copies at the next frame start. A read
       of ``FRAME_COUNT`` takes snapshots of the other counts.
     - ``+test=commit``, with a commit in the last cycle before and the first cycle after
       a frame start and a status read across a frame end.
   * - R3
     - A late stage holding a valid pixel with ``eol`` keeps it through a 20-cycle reset,
       because its clock gate is closed while ``step`` is low, and sends it as a spurious
       pixel at the first step.
     - high
     - Every clock gate is enabled while the core reset is asserted.
     - ``+test=core_reset``, gate-level runs from a random start, and the four-state
       simulation in which no control output is unknown after reset.
   * - R4
     - A port reset right after a write request clears the address and data holds while
       the core samples them, so a register takes a mixed value. A core reset right after
       the core's acknowledge of a read lets ``reg_ack`` rise with reset read data.
     - medium
     - The holding registers have no reset and load only while their own side is idle.
       The core's acknowledge and read data survive a core reset until the request falls.
     - ``+test=registers``, with each reset in every cycle of a write and of a read and an
       access in the first cycle after each reset.
   * - R5
     - During row 0 the stored side holds the previous frame's last row or random
       contents, a stale source near a row end lands in a slot of the new frame, and row
       0's marks are computed against the old row.
     - medium
     - While the stored side is invalid no source is written into a window. Row 0 has no
       marks above it and no compare with the row above.
     - ``+test=frames``, with back-to-back frames of unlike content and rows 0 and 1
       checked, and a gate-level run with randomly filled SRAMs.
   * - R6
     - With the macros flush to the core edges, the port-1 pins on the outer faces and the
       port-0 control pins of the west-most macro face a strip under 14 um with no taps,
       so two banks per view get no clock or address.
     - high
     - A 60 um channel west of every macro, a 30 um channel at the east end and a 20 um
       strip of rows along the outer faces. The core grows to 3,062.4 um.
     - The first floorplan and global route with every macro pin connected, and the first
       full pass with no open at a macro pin.
   * - R7
     - A hole filler that delays 33 pixels of the 33-bit internal form is about 1,090
       flops and 44,000 um2, 13% of the base, and puts the final netlist at about 49.8%.
     - high
     - The filler delays the 23-bit 4:2:2 form and keeps the border pixels in side
       registers, within 8% of the base cell area.
     - Synthesis of the final RTL before RTL freeze, and the utilization script on both
       revisions in the frozen outline.
   * - R8
     - Counting the blocked channels and strips (about 0.21 mm2) as free area puts the
       base netlist at 61% of the band and the final one at about 67%, past the point where
       sky130hd blocks stop routing once taps, tree and repair are added.
     - high
     - Utilization is cell area over the placeable area, which leaves out the macros and
       the blocked channels.
     - The floorplan check script, seen to fail once on a wrong outline, and the density
       map of the first full pass.
   * - R9
     - At 0.33 mm2 of base cells the plan's own rule gives a 2.95:1 core rather than
       2.6:1, and a 2:1 core at 44% needs about 0.95 mm2.
     - medium
     - The corrected figures (2.4 to 2.8:1) are stated, 44% is held, and the aspect is
       reported as an open item against "about 2:1".
     - The outline script at RTL freeze and the README's target table. Superseded by the
       outline goals of the limits (O4).
   * - S1
     - A lost eof, or a core reset near a frame end, pairs the views a frame apart for
       good.
     - high
     - The lost-eof rule. When a dropped stream passes ``DROP_ROWS`` rows without its eof,
       the partner's eof is taken as lost and both streams drop through their next eof.
     - ``+test=markers`` (lost eof, a drop ending exactly at the limit and one past it),
       and ``+test=core_reset`` of every revision with core resets at eight points in the
       last pixels of a frame and on its eof, after which the next frames are checked
       against the model (cases ``frame_end_reset_*``).
   * - S2
     - The flush after every frame keeps the sustained throughput below the
       specification's 0.999 (about 0.9985 for 720-row frames).
     - high
     - The tail row runs overlapped with the next frame's row 0 whenever both inputs are
       waiting, and the settings travel with their frame.
     - ``+test=workload`` (output pixels per cycle) and ``+test=commit`` (settings changed
       between back-to-back frames).
   * - S3
     - A covered pixel beside a hole loses half its chroma.
     - medium
     - The pair chroma rule. A pair with one hole takes both chroma samples from its
       covered pixel.
     - ``+test=warp`` and ``+test=stalls +seed=2`` (case ``pair_chroma``: holes of one to
       four pixels from even and odd columns).
   * - O1
     - A turned macro's reachable supply shapes are the met4 sides of its rings along its
       top and bottom faces, parallel to the met5 straps, and the met4 straps cannot cross
       the macro, so both turned macros would be on no supply.
     - high
     - A pair of met5 straps on each ring side of a turned macro, across the core, with
       vias to the ring and the met4 straps; the regular met5 straps are shifted clear.
     - The power grid stage's connectivity report and the layout check's supply item in
       CI; sign-off's grid and IR items on run route-a2 (0.057 % drop).
   * - O2
     - At a core width of about 2,750 um the south turned macro covers the west edge from
       30 to 713 um, so the right view's pins would face the macro, and the output pins at
       the east centre would face the north turned macro.
     - high
     - Every video input pin goes in the west strip of the band above the south turned
       macro (left above right, 1.36 um pitch), and the outputs in the east strip.
     - The layout check's pins item in CI (every pin within its strip); placed setup of the
       port paths on run floorplan-a.
   * - O3
     - From the clock pin through a root at the band's centre to the farthest SRAM clock
       pin is about 2,190 um, 1.6 % shorter than on route-2, while route-2 missed 3.5 ns by
       0.33 ns.
     - medium
     - The tree is budgeted on its own: clock gates at their strongest size, no size-2
       clock cells, the root at the band's centre (trials in the record floorplan_a.rst).
     - The own clock insertion check at ss and ff on run route-a2: 3.314 ns and 1.245 ns
       at the latest pin.
   * - O4
     - The route-2 channel set gives 2,796 um of core and 2.21:1, and a 97 um channel
       beside each turned macro 2,833 um, 2.25:1 and 3.61 mm2, outside both goals.
     - high
     - Mirrored neighbours share one control channel, the spaces are listed macro by
       macro (2,725.84 um of core), and the layout check holds the width to 2,780 um.
     - The layout check's outline item in CI; sign-off's goals on run route-a2 (3.503 mm2,
       2.153:1).
   * - O5
     - Under the turned orientations, 30 of the 72 port-0 edge pins end on the tall face
       beside the neighbouring macro, ``dout0[31]`` about 263 um from the band, so 22 read
       bits would have no capture flop near their pins for the half-cycle read.
     - high
     - The channel beside a turned macro keeps cell rows under a soft blockage, and the
       capture flops of the bits above the band are placed beside their pins.
     - Placed timing at ss of both turned macros' read paths on run floorplan-a (+4.45 and
       +4.88 ns, estimates on the typical-only view).
   * - P1
     - The capture flops of the banks at the row ends stood up to 1,492 um from their read
       data pins (right bank 3, five repair buffers in between), because the regions pulled
       them along the band, while the read data has half a cycle.
     - medium
     - Every capture flop is placed beside its pin and held there through the second
       placement pass. The layout check fails a capture flop more than 60 um from its pin.
     - The layout check's captures item in CI (route-a2's placement fails it with 64 flops,
       the present one passes at 31 um at most).
   * - P2
     - One power side of each turned macro had no strap: the strap pair came 4.45 um from a
       regular strap, and the grid dropped it; the ring still closed through its met3 sides,
       so no connectivity check saw it.
     - medium
     - The ring pairs are laid before the regular met5 straps, one pair a side, and the
       grid stage fails a ring side of a turned macro without vias.
     - The grid stage's own report on every layout (it fails the old order on both macros).
   * - P3
     - ``out_valid``, ``left_ready`` and ``right_ready`` are gated with the synchronized
       reset from a synchronizer near the band's centre, so they are not straight from flops
       as the port budgets assumed; by the review's own constraints ``out_valid`` had
       about 0.3 ns left of its 3.58 ns.
     - medium
     - None in the frozen RTL, which gates them so that no port accepts a transfer during a
       reset. The specification states the gating and sign-off times the paths.
     - Sign-off's port budgets and slack on both revisions; on route-a4 ``out_valid`` has
       1.78 ns of slack at ss with the project's constraints.
   * - P4
     - The utilization figures hold only for the synthesized area; routed, the base is at
       about 50% and the final about 54% of the placeable area, and a 48% routed final would
       need a band that puts the die over 3.60 mm2.
     - medium
     - The specification states that 44% and 48% are the synthesized area after scan over
       the placeable area, as the utilization check measures them, and the records give the
       routed figures.
     - The own utilization check; the sign-off figures in the record route_a.rst.
   * - P5
     - The port constraints count from the block's own mean clock arrival (2.91 ns at ss on
       route-a2), not from the 3.5 ns the neighbours assume, so a top that takes 3.5 ns
       reads input setup and output hold 0.59 ns optimistic.
     - low
     - The integration notes give the mean arrival and skew at each corner, which the
       timing models carry, and state that the budgets count from the mean arrival.
     - The integration notes and the Liberty views of each revision.

   * - E1
     - The clock join takes the nearest leaf of ``clk``, which for the register unit was a
       leaf that drives only the core reset synchronizer's second flop. With 15 new
       registers on it that flop's clock arrives at 3.56 ns at ss, over the 3.5 ns limit,
       and its hold from the first flop reads 0.00 ns at ff, on a path that no changed net
       touches.
     - high
     - A new register joins the leaf of its own clock whose buffer is nearest, one new
       register on a leaf and none on a synchronizer's leaf, and hold is repaired wherever
       it fails.
     - The clock latency check, and sign-off's clocks and slack on the ECO revision (run
       eco-fill).
   * - E2
     - Joining all 25 new registers to the nearest chain makes it 1,390 flops long against
       1,371 for the others, which breaks the balance of the core chains.
     - medium
     - Not fixed as asked. Joining the shortest chains kept them within one flop but took
       scan wires across the band that broke slew and antenna rules, so each chain that
       passes near the patch takes six new registers at most. The chains are 1,371 to
       1,378 flops long, within 0.5% of each other, which is listed in the release notes.
     - The scan shift check on the ECO revision, which shifts through every chain.
   * - E3
     - The filler unit's planned region (x 1,230 to 1,270 um, y 600 to 630 um) has about
       210 um2 free, against about 400 um2 of new cells after scan.
     - low
     - The plan aims the cells at their pins and lets legalization take the nearest free
       sites, and the stage reports the largest distance from the aim.
     - The ECO stage's log and sign-off's slack on the ECO revision (run eco-fill).

   * - L1
     - The sections on the line memory, on clock gating and on the SRAM read path still
       described one gate for a line memory's banks and capture flops and one for the
       alignment delay, and put the read path's skew between branches of one gate. In
       the low-power RTL the bank and its capture flops have different gates.
     - plan
     - Those sections name what holds for releases 1.0 and 1.1 and point to the low-power
       section; the read path's budget covers the skew between the two gates' branches.
     - Sign-off's slack check times the macro-to-capture paths with both branches
       propagated (run lp-signoff).
   * - L2
     - The plan said a bank's capture edge is the earliest edge of the bank's next access,
       so the capture held by the 1 ns of release 1.0. In fact the bank is next accessed
       three memory steps after a read (by the write of that column), so outside reset
       and shift the capture never meets a bank edge. The macro's 1 ns drop is not in its
       Liberty view and is timed in no revision.
     - plan
     - The section "Read data of a gated bank" gives the bank-access argument and says that
       the drop is untimed.
     - ``make compare_lp``: every output port equal to the ECO revision's in every cycle of
       the 12 bench runs.
   * - L3
     - The power plan said that every fourth step clocks one block stage. All stages but
       the last move together on one gate, 2,400 flops of the alignment delay in one edge.
       The plan's 710 flop clocks a step stand.
     - note
     - Reworded.
     - Run lp-signoff's power table.
   * - L4
     - With 3.3 ns at the latest register in release 1.1, a buffer level below a large
       unsplit gate could take insertion past 3.5 ns, and the plan gave no fallback.
     - note
     - Copies of sparse gates take up to 64 registers. With no bound (trial lp-a) the
       latest register was at 3.402 ns; at 64 (trial lp-b) at 3.410 ns, with less power.
       The fallback is the bound of 16.
     - The clock latency check at ss and ff on the routed layout.
   * - L5
     - The interface gave ``ID`` [7:0] = 0x02 and ``FILL_LIMIT`` as the ECO revision's only,
       so a reader could not tell what a release 1.2 part reads.
     - note
     - Both rows name the ECO and low-power revisions.
     - ``+test=registers`` on the low-power revision.
   * - L6
     - Removing the reset of the block delay's input-buffer valid flags changes no output:
       after a reset every entry is written again before its block moves on.
     - note
     - The reset is kept, so that every word of the delay reads invalid after a reset, and
       the plan says it is redundant. No test can catch its removal.
     - ``make block_delay`` (the shift register's output in every cycle).
   * - L7
     - After a shift phase or from a random start state and a core reset, ``out_*`` data
       while ``out_valid`` is low differs from the ECO revision's until the first pixel;
       handshakes and every pixel are equal.
     - note
     - The interface states that ``out_*`` is undefined while ``out_valid`` is low, and the
       plan limits the equality to runs from a reset.
     - ``make compare_lp`` compares every port, data included, from a reset.
   * - L8
     - In every revision the RTL assertions were masked by the core reset only, so they
       fired while ``scan_en`` was 1.
     - note
     - Every functional assertion of the RTL holds only while ``scan_en`` is 0 and the core
       is out of reset, in every revision. No netlist changes.
     - ``make shift_inputs`` shifts with the video inputs and ``out_ready`` at random on all
       seven configurations, then plays a case. ``make shift_inputs_bad`` sees the unguarded
       checks fire.
   * - M1
     - The plan said every other net is held and the clock tree is unchanged but for one
       sink. In the first layout a gated clock leaf whose met1 crossed a used spare pin was
       routed again, and its sinks arrived 16 ps later at ss.
     - plan fault
     - The patch stage now holds clock nets like nets on the held masks; the router still
       reached every used pin. The plan says so.
     - The stage log lists each crossing net and why it is held; clock latency check on the
       metal revision (run metal-signoff).
   * - M2
     - The plan gave no insertion figure for the metal layout, and the clock latency and
       four-state reset checks had not been run on it.
     - plan fault
     - ``make own_checks_metal`` runs every own check; the plan and the record give the
       figures.
     - Own checks of run metal-signoff.
   * - M3
     - A hand-run check resynthesized ``build/synth_metal`` from the base RTL, so an
       equivalence check against it failed; an earlier partial sign-off had run on an older
       layout.
     - risk
     - The own checks run only through ``make own_checks_metal``, which passes the
       revision's RTL, and the whole sign-off ran on the final layout after
       ``make synth_metal``.
     - Sign-off's equivalence check (run metal-signoff).
   * - M4
     - The plan said no hop of a repeater run exceeds 300 um. That bound is a cost in the
       planning script, and the read-back run's last hop is about 320 um, onto the mux2_1's
       A0 input.
     - wording
     - The plan calls the bound a cost and names that hop.
     - Sign-off's antenna and electrical checks (run metal-signoff).
   * - M5
     - The plan said 25 cells in 11 sets and gave a wrong set range, the sign-off file said
       26 cells, and the stage and sign-off counted routed nets differently.
     - wording
     - Corrected to 25 cells in 13 sets, with each set's cells. On the final layout the
       stage and sign-off both count 73 routed nets.
     - ``runs/metal_eco.rst``.
   * - M6
     - The timing table's hold figure at ff for ``status[7]`` is the shift path into the
       flop, not the functional loop, and the block's hold came from the flow's timer, not
       sign-off's.
     - wording
     - The table names the path of each figure and the tool, and the block figures come
       from sign-off.
     - Reports of the patch stage and sign-off's slack check (run metal-signoff).
   * - M7
     - The ``Resets`` table did not mention ``OUT_STALL``.
     - wording
     - The core reset and port reset rows name it.
     - ``+test=out_stall`` (core reset in mid-stall, port resets).
   * - M8
     - ``reg_rdata`` keeps the last read's data through later write acknowledges, so after
       an ``ID`` read the port differs from the low-power revision until the next read,
       not only in the read's own cycles.
     - note
     - The plan's equality statement names it, and the cycle comparison's allowance covers
       every cycle that carries such a read's data.
     - ``make compare_metal``.
   * - M9
     - The planning script and the shift check number the scan chains differently, so the
       chain that takes the new flop has two numbers.
     - note
     - The documents use the shift check's numbering: chain 7 grows from 1,397 to 1,398.
     - ``make scan_shift`` on the metal revision.
   * - M10
     - Checked: in the low-power RTL an ``ID`` read gives bit 0 as 0 and a ``STATUS`` read
       gives bit 7 as 0, so the OR deltas hold; the next-state logic lets a set win over a
       clear; the unused mux input stays on its tie.
     - note
     - None needed.
     - Sign-off's equivalence and RTL checks (run metal-signoff).
   * - F1
     - The section allowed 380,554 um2, but 48% of 791,997 um2 is 380,158.6 um2: fast-t0's
       netlist (380,214 um2) is 48.007%, over the limit, and only the own check's rounding
       passed it. The changes' area was not counted.
     - plan fault
     - The utilization check compares unrounded and prints three decimals. The counter
       change was dropped because it costs 425 um2; the two compare changes save 189 um2.
       The section gives the limit in um2 and each change's area.
     - ``make own_checks_fast`` (utilization with the spare sets), and
       ``make utilization_bad``, which fails on the base netlist against a limit 0.04 points
       under its measured utilization.
   * - F2
     - The metal revision's table (+0.690 ns on ``out_ready`` to ``status[7]``, +2.019 ns into
       it from ``hold_addr``) predicts -0.082 ns and -0.203 ns at the fast limits, where the
       baseline gives +0.049 ns and +0.025 ns as the classes' worst.
     - wording
     - The metal table is the patch stage's own timing at 13.333 ns. Timed with sign-off's
       extraction at the fast limits, the two paths into the stall flop have +0.19 ns and
       +0.02 ns, so neither is missing from the baseline. The record names its timer and
       extraction.
     - Run fast-baseline (sign-off's setup report lists the crossing into the stall flop at
       +0.0249 ns).
   * - F3
     - ``out_valid``, ``left_ready`` and ``right_ready`` are gated with the synchronized reset
       from the synchronizer beside the clock pin; the east edge has the tighter budget and
       the longer wire, and the west ports had no figure.
     - risk
     - The section gives both figures (+0.389 ns and +1.89 ns on fast-t0) and the reason for
       one synchronizer. The layout holds both.
     - Sign-off's port budgets and slack on the fast grade (its ``output_setup`` items).
   * - F4
     - The restructured compare is exact in 9 bits, but written with 8-bit operands it wraps:
       depths 1 and 1 with a threshold of 255 would count as far apart.
     - risk
     - Every operand of both compares is zero-extended to 9 bits in the RTL, and the section
       says why.
     - ``make equiv_fast_metal`` proves the fast RTL equal to the metal revision's netlist
       over every input and state.
   * - F5
     - Read literally, the counter change would turn ``last_frame_holes`` into a counter, and
       the priorities of clear and frame end were unstated.
     - risk
     - The counter change was dropped for its area (F1), so the counters are the metal
       revision's.
     - ``make equiv_fast_metal``.
   * - F6
     - The section did not say which clock ``status[7]`` uses. On a step-gated clock it
       would not be set while the last pixel of a sequence waits with ``step`` at 0.
     - risk
     - The bit is on the ungated ``clk`` of the register file, as in the metal revision, and
       the layout sends its flop to the east region. The section says both.
     - ``make equiv_fast_metal``; the bench's ``out_stall`` run; the crossing class in
       the fast grade's path report.
   * - F7
     - The insertion delay was asserted from the tree's independence of the period, but it
       depends on the placement, and the metal revision had 87 ps to spare.
     - risk
     - The section says the tree rules are kept and the delay is measured.
     - ``make own_checks_fast`` (clock latency at ss and ff, failing above 3.5 ns).
   * - F8
     - The SRAM half-cycle budget rests on a typical-only view and was not marked as an
       estimate; duty cycle and the macro's pulse width were not addressed.
     - risk
     - The section marks the estimate, gives the tolerated delay (about 4.3 ns after the
       falling edge) and asks for a 50% duty cycle.
     - Sign-off's slack, pulse-width and minimum-period items, and its gate-level runs with
       the 3 ns model at 11.111 ns.
   * - F9
     - Power was scaled, not measured, and the logic's margin is under 4%.
     - risk
     - The section leaves the figure to sign-off's power and IR checks on the routed grade.
     - Sign-off's power and ir checks on the fast grade.
   * - F10
     - The thinnest path (the blender's weight multiply, +0.327 ns) keeps its form, and its
       reserve costs spare sets.
     - risk
     - The reserve is costed at about three spare sets and decided on the placed fast RTL;
       the routed grade's figure for the class is in the run record.
     - The fast grade's path report by class.
   * - F11
     - A chip that counts the metal revision's 16 reset cycles gives only 177.8 ns at 90 MHz.
     - wording
     - The interface and the integration notes give the fast grade's 18 cycles (200 ns).
     - The testbench works the core reset's length out from its clock period and holds
       ``rst_n`` for 18 cycles at 11.111 ns: at power-up, alone and with the port reset in
       the ``registers`` run, and in mid-traffic in the ``core_reset`` run (run
       bench-ratio, and sign-off of the fast grade).
   * - F12
     - The register port's latency in ``clk_reg`` cycles can shorten at the new clock ratio.
     - note
     - The interface's 3 to 5 cycles still hold. The testbench's core-reset sweep assumed 24
       core cycles in eight ``clk_reg`` cycles and failed one item at 11.111 ns. It now counts
       the reset's position in ``clk`` edges from the request, over -24 to +40 at 11.111 ns.
     - The ``registers`` run's core-reset sweep and the latency checks of every access at
       11.111 ns (run bench-ratio); ``make compare_fast`` (both revisions at 11.111 ns).
   * - F13
     - Wording: the window enable's target for a dropped source, the rule for a chain end,
       the register port in the budget table, and that no exception is added.
     - wording
     - Fixed in the section.
     - None.
   * - C1
     - Column x in bank x mod 3 with the write a fixed four steps after the read clocks the
       bank just read on its capture step (column 10 read from bank 1, column 7 written to
       bank 1 on the next step). With x mod 3 every fixed lag fails one rule: 3k collides in
       a row, 3k + 2 at the row turn, 3k + 1 on the capture step.
     - high
     - The specification states the rule of no edge on a bank at its capture step beside
       one access per bank per step, and maps the memory as a ring of 1,281 words in memory
       steps: write at m mod 1281, read at (m + 5) mod 1281, bank a mod 3.
     - The line memory's three assertions in every RTL run, the bank rules at the macro's
       pins in every run that sign-off makes and in the gate-level runs (``make
       compact_assertions_bad``, ``make bank_rules_bad``), and ``make compare_compact``.
   * - C2
     - A lag counted in datapath steps collides after two drain steps: the flush row reads
       columns 1276 to 1279, two drain steps follow, and column 0 of the next frame would be
       read from bank 0 while column 1278 is written there.
     - medium
     - The mapping is counted in memory steps, and any number of drain steps may fall
       between them.
     - ``make compact_drain``: runs with one, two and three drain steps between a flush row
       and the next frame, with the assertions on.
   * - C3
     - At 44% the band is 370.8 um and the die, with the rounding, 2,349.7 x 1,271.0 um
       (2.986 mm2), over the goal; 2,980,000 um2 is 14.94% under 3,503,270 um2.
     - medium
     - The band is fixed once for about 45 to 46% of the measured compact netlist with the
       rounding included, and the locked goal is at most 2,977,000 um2.
     - The outline table of the specification and sign-off's goals on
       ``romansh_vse_compact``; ``make own_checks_compact`` (utilization at or under 48%).
   * - C4
     - Twelve sets a row at 227 um span 2,724 um, and the compact band is about 2,329 um
       wide, so about two sets a row land past the east edge.
     - medium
     - The pitch follows the core width with the same stagger, and the 155 um check stays.
       At the core width over 12 the band's north-west and south-east corners were 167 um
       from a set on the first compact placement, so the pitch is the core width over 11.65
       and the rows are centred (row D5).
     - The spare stage's reach check on the compact layout.
   * - D1
     - The ring returns the live word of memory step m - 1280 whatever the column count
       says, so a row that ended after fewer than 1,280 memory steps, followed by a row with
       a valid stored side, would read every column from its neighbour.
     - medium
     - The specification states the invariant (outside a core reset, the column count is the
       number of memory steps since the reset, modulo 1,280) and shows it from the step
       control: every memory step advances the count by one modulo 1,280 in RUN, PAD, FLUSH
       and TAIL, and marker errors and drops only change which cycles are memory steps.
     - The invariant checked in every cycle of the drain-step bench, and ``make
       compare_compact`` over the 12 runs, whose ``markers``, ``frames`` and ``core_reset``
       runs hold marker errors, drops and resets in mid-row.
   * - D2
     - A copy with one bank's word address off by one for reads and writes alike is
       invisible at the ports, since the bank's single port moves both together, so it
       cannot show that the comparison catches a bad mapping. The drain-step cases left out
       no drain step, many drain steps, stalls on the capture step and a reset among drain
       steps.
     - medium
     - The comparison's bad copy shifts one bank's read word address alone. The drain-step
       bench adds an overlapped tail row, 100 drain steps, stalls on the capture step and a
       core reset among drain steps.
     - ``make compare_compact_bad``; ``make compact_drain``.
   * - D3
     - The read and write pointers were two free counters. A state that normal operation
       never reaches (bank 3, a word past 426, or two pointers not five apart), which scan or
       an upset can leave, would break both rules until the next core reset.
     - low
     - The read pointer is derived from the write pointer and is five addresses ahead in
       every state of the ring, and the write pointer runs back into the ring within three
       memory steps from any state outside it (a bank code of 3 or a word past 426).
     - ``make ring_pointer``: the line memory started from each of the 2,048 write-pointer
       states, with both rules checked on every step and the pointer in the ring within
       three memory steps; its bad input, a counter that wraps only at bank 2, word 426, fails.
   * - D4
     - The outline is sized at 46%, where the base outline was sized at 44% at RTL freeze
       and left room to 48%; the derivative keeps 4.8% of room, not 9.1%.
     - medium
     - The derivative carries the final function from its first RTL, so it needs no room
       for later units, and the 44% target yields to the locked area goal (2,997,440 um2 at
       44%). The band is fixed on the netlist of the RTL that is signed off, and the 48%
       limit stays.
     - The project's utilization check on the compact layout and sign-off's area and aspect
       goals.
   * - D5
     - The spare stage's 10 um grid misses the band's top row and east column, so the true
       north-west and south-east corners are 145.4 um from a set, not 141.5 um.
     - low
     - The specification quotes 145.4 um for the corners computed exactly, beside the
       stage's 141.5 um on its grid; the margin to 155 um is 9.6 um.
     - The spare stage's reach check on the compact layout.
   * - D6
     - The marks of the last three FLUSH columns leave the boundary unit on drain steps,
       while the pending stages hold, so the words written on the next frame's first memory
       steps may carry other marks.
     - low
     - The specification states it and why it is safe: those words belong to the flush row,
       which is read only by the next frame's row 0, whose stored side is invalid. The
       four-bank memory does the same.
     - ``make compare_compact`` and ``make compact_drain`` (every port alike).
   * - D7
     - Wording: the spare set's area (72.57 against 71.3 um2 in the spare section), where
       the read pointer wraps in the first table, the earlier die area (3,503,272 um2), and
       the clock trunk's length.
     - wording
     - Fixed in the section.
     - None.

The table names the test or run that covers each case. Their results are kept in the run
records.
