Assertion guards for scan shift
===============================

With ``scan_en`` at 1 every ``vse_clock_gate`` passes each ``clk`` edge, so the flops behind
a gate move on edges without a step, while the logic on the plain clock (the step control's
column, for example) moves only on steps. The functional assertions of the RTL were guarded
by the core reset, and some by ``step``, but not by ``scan_en``. A shift with the video inputs
and ``out_ready`` toggling, which the integration notes allow ("Scan"), therefore stopped an
RTL simulation. In a line memory the pending-write pipeline on the live gate shifts on every
edge while ``col`` advances only on memory steps, so a pending write and a read meet in one
bank. In the hole filler and the base revision's output stage the held pair stage moves the
same way and loses its partner.

Fix
---

Commit fe4223a adds ``&& !scan_en`` to the condition of every functional check: the line
memories of the base, low-power and compact RTL, the warp window, the base output stage and
the hole fillers of the final and low-power RTL. The compact line memory's
``no_edge_after_read`` had the guard already, which now covers its block. The final
revision's output stage keeps its one check unguarded, since it has no gated flop and no
``scan_en`` input, and its ``no_overflow`` holds in any state (a push needs a step, and a
step needs the spare entry to be empty). The ECO and metal patches apply to the guarded files
unchanged, since no hunk is near a check, so the ECO and metal sources carry the guards.

The test
--------

``make shift_inputs`` (commit da15d44) plays the workload case to frame 1, row 2, shifts 400
``clk`` edges at 40 ns with the video inputs, ``out_ready`` and ``scan_in`` at random (seed
1), then resets the core and plays the whole case. It ran on the RTL of each commit:

============= ============================================================= ==================
configuration RTL of a4b150a, before the guards                             RTL of fe4223a
============= ============================================================= ==================
base          fails: ``u_left_view.u_memory.one_access_per_bank`` at shift  PASS, 19,200 of
              edge 26 (both views), 88 failed assertions                    19,200 pixels
final         fails: the same, edge 26, 27 failed assertions                PASS
ECO           fails: the same, edge 26, 27 failed assertions                PASS
low-power     fails: the same in the low-power line memory, edge 26, 23     PASS
metal         fails: the same, edge 26, 23                                  PASS
fast          fails: the same, edge 26, 23 (at 11.111 ns)                   PASS
compact       fails: ``u_fill.partner_present``, edge 33, 24                 PASS
============= ============================================================= ==================

Before the guards, ``write_not_cleared`` in both warp windows fired as well on the six
configurations other than compact, ``partner_present`` in the output stage on the base
revision, and ``blank_hole`` and ``blank_pair`` in the filler on the final, ECO, low-power,
metal and fast configurations. Every firing was inside the shift window. The bench's own
checks passed in every run, so the failures came from the assertions alone. ``make
shift_inputs_bad`` removes the three ``scan_en`` terms from copies of each configuration's
files and sees the same first assertion fire, at the same edge.

Netlists and layouts
--------------------

The seven synthesized netlists of fe4223a are byte-equal to those of a4b150a, synthesized
side by side on this machine (SHA-256, first 16 digits): base 29cd5e43f149a01e, final
d5ef611356a6d24d, ECO 93f89447655666e9, low-power 5f16bcdc1fee1d34, metal a7d72650156d6db2,
fast 7b63be0e2d3817f3, compact 112b7b01db7dd928.

Sign-off
--------

``make signoff`` ran three times from a fresh clone with an empty ``build/`` folder, on this
machine, with every thread count as the scripts pin it. Run scan-guards-c is the one that
exited 0.

Run scan-guards-a, on commit c072b31 (00:57 to 04:03, 186 minutes, with CI on da15d44
sharing the machine from 01:56 to 02:27), rebuilt every configuration. Each synthesized
netlist and each routed DEF came out byte-equal to release 1.5's:

=============== ==================================================================
configuration   DEF (SHA-256, first 16 digits)
=============== ==================================================================
base            516386df1ace7982, equal to release 1.5's
final           a638c595f4c24d87, equal to release 1.5's
ECO             62680bee71654ed1, equal to release 1.5's
low-power       66d9107c0cc2385f, equal to release 1.5's
metal           718944e595899e9f, equal to release 1.5's
fast            a35783a3901b478a, equal to release 1.5's
compact         26bfcef1d43a8863, equal to release 1.5's
=============== ==================================================================

All seven gave SIGNOFF PASS. The clone had no lock folder beside it, so the lock item had
nothing to judge and each count is one short of release 1.5's::

    SIGNOFF PASS romansh_vse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS romansh_vse-final: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS romansh_vse-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS romansh_vse_low_power: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS romansh_vse_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS romansh_vse_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS romansh_vse_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The own checks, the GDS comparison below mcon, the pin-edges check, the five cycle
comparisons and the views passed, with the figures of the front page's tables (insertion delay at ss
3.137, 3.294, 3.299, 3.410, 3.413, 3.381 and 3.235 ns). The run exited 2 on one target,
``bank_rules_bad``. Its bad copies of the compact line memory are meant to hold no assertion,
so that only the bank-rule checker at the macro's pins can stop the bench. It cut the checks
from the label ``// Checks`` to the block's end, and fe4223a lengthened that label, so the
copies kept their assertions, the bench stopped on the line memory's own check, and the
expected bank-rule message was missing::

    grep -lq 'bank rules: .* selected at word 427, past 426' build/own/compact/bank_rules_bad/word_427/run/bench/*.log
    make[1]: *** [Makefile:659: bank_rules_bad] Error 1

Its test that no assertion was left was a negated command, which the shell's ``-e`` does not
stop on, so it had never been able to fail. Commit 3e33aa4 matches the label as a word and
makes that test an ``if`` with its own message. On the build of run scan-guards-a,
``make bank_rules_bad`` then passed in 3 minutes 38 seconds ("the bank rules at the macro's
pins fire on both bad copies, as they should"). The same target with the old label pattern
stopped as it should::

    the word_427 copy still holds the line memory's assertions

Run scan-guards-b, on commit 3e33aa4 from 04:03, is the whole ``make signoff`` again, with
the project's lock folder beside the clone. Its netlists and DEFs came out byte-equal again
(the hashes above), and six configurations gave SIGNOFF PASS with the lock item judged, as
in release 1.5::

    SIGNOFF PASS romansh_vse: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS romansh_vse-final: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS romansh_vse-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS romansh_vse_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS romansh_vse_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS romansh_vse_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run was stopped at 06:33 during the compact derivative's sign-off, at the end of the
session, so the compact configuration, the own checks, the comparisons and the views of
3e33aa4 have no result of their own. Those of c072b31 above stand for them, since 3e33aa4 changes only the
``bank_rules_bad`` target.

Run scan-guards-c, on commit cdc7974 (08:27 to 11:04 on 2026-12-27, 157 minutes, with CI on
the same commit sharing the machine from 08:28 to 08:54), with the lock folder beside the
clone, exited 0. The seven netlists and DEFs came out byte-equal again (the hashes above), and
every configuration gave SIGNOFF PASS with the lock item judged::

    SIGNOFF PASS romansh_vse: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS romansh_vse-final: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS romansh_vse-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS romansh_vse_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS romansh_vse_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS romansh_vse_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS romansh_vse_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks passed with the same insertion delays at ss (3.137, 3.294, 3.299, 3.410,
3.413, 3.381 and 3.235 ns), as did the GDS comparison below mcon ("33 of 33 alike"),
``bank_rules_bad`` ("the bank rules at the macro's pins fire on both bad copies, as they
should"), the five cycle comparisons (low-power against ECO 12 of 12 runs alike, ECO against
final 11 of 11, metal against low-power 12 of 12, fast against metal 12 of 12, compact against
metal 12 of 12) and the view checks (13 summaries, each with 0 failed). The
compact derivative's release bars (``signoff run signoff/romansh_vse_compact.toml --release``)
are not part of ``make signoff`` and were not run again.

``signoff lock`` in the project passed (245 of 245 locked files equal, no pending row).

CI
--

CI (``make ci`` through ``.ci/run`` from a clean clone with an empty ``HOME``) passed on
da15d44 in 30 minutes 34 seconds, beside run scan-guards-a, and on cdc7974 in 25 minutes 42
seconds, beside run scan-guards-c. It now holds ``shift_inputs`` and ``shift_inputs_bad``,
about 20 seconds together. CI was not run alone, and not on the commits of records after
cdc7974.

What was not checked
--------------------

* On the compact derivative the shift exercises the hole filler's guard alone. With all its
  guards removed, neither the compact line memory's three checks nor ``write_not_cleared``
  fired at seeds 1 to 5, so a fault in those guards would go unseen by this test.
* The first assertion of ``shift_inputs_bad`` depends on the seed (with seed 4 the low-power
  filler's ``partner_present`` fires before the line memory), so the seed is pinned at 1.
* The bank-rule checker at the macro's pins has no ``scan_en`` and is not bound in the shift
  test, since the shift drives the macros with random control. Its rules are not checked
  around a shift.
* The shift runs on RTL. Scan flops, the chains' contents and a netlist shift are covered by
  the own scan shift check of each routed netlist, not by this test.
* One case, one shift point and 400 edges, with ``out_ready`` high during both plays.
* The fast grade's synthesis does not read the shared constraint files that its functional
  constraints source (*Romansh-VSE releases 1.0 to 1.5*, release 1.5, "Open items"). Its
  synthesized netlist is the same as before the guards, and its layout and sign-off read
  every file.
* The main testbench has no time unit. Where no file before it sets one, as in
  ``compact_assertions_bad``, the simulator rounds its delays to 1 ns, so ``clk`` runs at
  14 ns there while the bench prints 13.333 ns. The sign-off command runs the bench in its own
  simulator, which was not looked at here, and the other project runs of the main testbench
  were not checked for this. The testbench is locked, and no change was made.
