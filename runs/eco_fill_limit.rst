ECO of the fill limit on the final revision
===========================================

Run eco-fill is the ECO revision built by ``make layout_eco`` from the routed final revision
of release 1.0 (the layout of ``make layout_final``, equal to route-a4-final's) and the
patched RTL of ``eco/rtl.patch``, with the stage scripts of commit 6fdb422. The plan took
15 s and the patch stage 50 s. One whole sign-off run with ``--record`` followed, and the
project's own checks.

The change
----------

``scripts/eco_patch.py`` simulated the routed netlist and the patched synthesis from the same
random register and input values, three times (two uniform seeds and one biased towards 0
or 1 per source, so that wide decodes are set as well). It found 12 registers whose next
state changed, ``u_fill.run_length[5:0]`` and ``u_crossing.u_core.rdata_hold[5:0]``, and the
25 new registers. The patch is the patched netlist's fan-in of those end points back to 72
start nets with the same signatures::

    eco_patch: 25 new registers, 12 changed, 0 removed
    eco_patch: core chain lengths 1378 1378 1377 1377 1373 1372 1371 1371, scan links up to 203 um
    eco_patch: added_registers 25, changed_registers 12, new_cells 123, logic_cells 98, removed_cells 15, taps 72

The run counter's old next value is a tap, so the filler keeps its logic and only its six D
inputs move to the new unit. The register file's read byte is not a net of the start
(synthesis had merged its last stage into the read data hold's logic), so the patch rebuilds
that stage for bits 5 to 0 and the 15 start cells that served it lose their loads and go.
They are the only removed cells, listed under ``except`` of the frozen table.

Three trials failed before this run and set the script's rules.

* A tap on the commit load matched a start net that lacked the frame start term, because
  random values almost never raise a frame start. Sign-off's equivalence check failed on
  ``u_regs.u_fill_limit.frame_live[5:0]``. A net whose fan-in holds a term that no run of
  the three sets (fewer than 64 of 65,536 values either way) is now never tapped and is
  built anew from the patched netlist.
* Three new registers on one clock leaf, or a register placed 330 um from its leaf, gave
  clock slews of 0.17 to 0.20 ns at tt against 0.15 ns. Each register now joins the leaf
  whose buffer is nearest, one on a leaf, and is placed beside that buffer.
* Joining the shortest scan chains took scan wires of up to 1,300 um across the band and
  left one antenna net (3,137 against 3,130 on met4) and four slew and load misses. Each
  chain near the patch now takes six new registers at most (design review, row E2).
  Swapping the tails of chains that pass close to each other then evened them to 1,373 to
  1,376 flops with links of at most 87 um, but a chain would then end at another chain's
  scan-out pin, so that trial was not taken.
* Two runs of the plan picked different clock leaves and scan links where two distances
  were equal, because the script took them from sets of names. Every choice now runs over
  a sorted list, and two plans under different hash seeds and the two patched DEFs built
  from them are byte-equal (commit 6fdb422). The first whole sign-off (commit 19884f3) was
  on such a layout; it passed every item but ``record``.

Before and after
----------------

Figures of the final revision are those of route-a4-final in ``runs/signoff.csv``; those of
the ECO revision come from run eco-fill and its own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Final revision (1.0)
     - ECO revision
   * - cells added, removed, moved, resized
     -
     - 134 (123 of the patch, 11 of repair), 15, 0, 0
   * - nets routed anew by the stage, counted as rerouted by sign-off
     -
     - 289 (264 of the patch, 25 of repair), 886
   * - synthesized cells (after scan, utilization)
     - 21,650 (46.8 %)
     - 21,828 (47.0 %)
   * - worst setup slack, ss, both modes
     - +0.654 ns
     - +0.705 ns
   * - worst hold slack, ff
     - +0.033 ns
     - +0.033 ns
   * - clock insertion delay at ss: latest, mean, skew
     - 3.294, 2.984, 0.494 ns
     - 3.299, 2.989, 0.494 ns
   * - clock insertion delay at ff: latest
     - 1.214 ns
     - 1.216 ns
   * - power on the workload, tt
     - 102.1 mW
     - 102.2 mW
   * - static IR drop, each rail
     - 0.057 %
     - 0.057 % (1.02 mV)
   * - scan chains on clk
     - 8 x 1,371 to 1,372
     - 8 x 1,371 to 1,378

The whole sign-off run with ``--record`` passed 30 items, with rebuilt, levels, faults and
record not applicable, and wrote the revision's figures to ``runs/signoff.csv``::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        9 of 9 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=102.24 period_ns=13.333 setup_slack_ns=0.70511 hold_slack_ns=0.033083
    SIGNOFF PASS romansh_vse-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks on the ECO revision (``make own_checks_eco``) passed: scan shift through all
nine chains, the four-state reset check on the patched RTL and netlist, the clock insertion
delay at ss and ff, utilization in the shared outline and the comparison of its pins, SRAMs,
die and core with the base revision::

    PASS scan shift: 9 chains, 11055 flops, each pattern out after exactly its chain's length
    PASS clock latency ss_100C_1v60: insertion delay 3.299 ns within 3.5 ns, mean 2.989 ns, skew 0.494 ns
    PASS final utilization: 47.0 % (372108 um2 of 21828 cells after scan in the same outline), at most 48 %

The worst setup path through new cells runs from the register port's address hold
``u_crossing.u_port.hold_addr[0]`` through the new address decode into
``u_regs.u_fill_limit.staging[1]``, with 4.60 ns of slack at ss in sign-off's report of that
path group. The revision's worst setup (+0.705 ns, the left window into the blender at ss)
and hold (+0.033 ns, the register port's read data output at ff) lie on start paths that
the patch does not touch.

The layout picture ``doc/eco_patch.png`` shows the band from the register file to the
filler, with the patch's cells highlighted: the register unit beside ``u_regs`` and the
filler unit beside the run counter, with single registers beside their clock leaves.

.. image:: ../doc/eco_patch.png

Open
----

* The core chains are 1,371 to 1,378 flops, within 0.5 % of each other, not within the two
  flops that the flow keeps (design review, row E2).
* Antenna and slew on the rerouted nets came out clean without a diode of the stage's own.
  The router changed layers at 11 pins on its own (``GRT-0302``). The stage has no rule yet
  that adds a diode at a gate before routing, so a larger patch may need one.
* Hold at ff stays at +0.033 ns, set by start paths that the patch does not touch.
