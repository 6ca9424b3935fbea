=================================
Building and testing Romansh-VSE
=================================

Every result of ``romansh_vse`` is built by make from the project root into ``build/``, and
nothing under ``build/`` is committed. Each configuration has a design file that lists its RTL
and bench (``design.json`` for the base revision, ``designs/romansh_vse_NAME.json`` for the
others) and a sign-off configuration in ``signoff/``. A stage keeps a stamp with the hash of
its inputs and settings, so it is redone when their content changes and not for a new date.
The thread counts are fixed, so that a run repeats exactly. Each tool of ``tools/tools.mk``
runs on four threads, detailed routing on seven (``route_threads`` in ``flow/settings.tcl``)
and the sign-off command with ``-j 8`` (``SIGNOFF_CORES``).

Tools
=====

The build needs:

- the synthesis, layout, simulation and equivalence tools of ``tools/README.rst``
- OpenROAD, which runs the clock insertion delay check and one of the view check's timers and draws
  the layout pictures
- KLayout's Python module, in ``python3`` for the GDS merge and in ``$PYTHON_EXE`` for the GDS
  comparison below mcon
- the platforms of the OpenROAD flow scripts in ``$FLOW_HOME``, whose KLayout technology of
  sky130hd the GDS merge reads
- Verilator, in which the sign-off command runs the bench
- Python 3, GNU make, patch and ImageMagick (``make picture`` scales the pictures)
- the sky130A kit in ``$PDK_ROOT`` (``/opt/pdk`` unless set)
- the ``signoff`` command, which is the project's sign-off

Only the sign-off command's SIGNOFF PASS signs a configuration off.

The test command
================

CI runs ``.ci/run``, which installs the Debian packages that are missing and then runs::

    make ci

It took 20 min 11 s on commit dc77606 with nothing else running on the build machine (run
release-1.5 in ``runs/runs.csv``). On da15d44, which adds the scan shift test of about 20
seconds, it took 30 min 34 s beside a ``make signoff`` run (run scan-guards-a), and on
cdc7974 25 min 42 s beside another (run scan-guards-c). It runs the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Targets
   * - RTL lint
     - ``lint``, ``lint_lp``, ``lint_metal``, ``lint_fast``, ``lint_compact``
   * - Bench through the sign-off command
     - ``bench``, ``bench_metal``, ``bench_fast`` (at 11.111 ns), ``bench_compact``
   * - Coverage and mutants
     - ``mutants_metal``, ``mutants_compact``
   * - Block delay against the shift register it replaces
     - ``block_delay``, ``block_delay_bad``
   * - Cycle comparisons over every bench run, and their bad inputs on one run each
     - ``compare_lp``, ``compare_bad``, ``compare_metal``, ``compare_metal_bad``,
       ``compare_fast``, ``compare_fast_bad``, ``compare_compact``, ``compare_compact_bad``
   * - Compact line memory
     - ``compact_assertions_bad``, ``compact_drain``, ``compact_drain_bad``, ``ring_pointer``,
       ``ring_pointer_bad``
   * - Scan shift with the video inputs free, on all seven configurations
     - ``shift_inputs``, ``shift_inputs_bad``
   * - Synthesis of the base revision
     - ``synth``
   * - Compact derivative's flow through placement
     - ``check_layout_compact``, ``own_checks_bad_compact``, ``equiv_placed_compact``,
       ``early_compact``
   * - Floorplan check on its bad layout
     - ``check_layout_bad``

The checker of the bank rules at the SRAM pins runs in CI inside the compact derivative's
bench and mutant runs. CI leaves to ``make signoff`` what needs a routed layout. That is the
routed layouts themselves, the metal patch stage, every whole sign-off, the netlist runs, the
own checks of the routed layouts, the GDS comparison below mcon, the pin-edges check and the
views. To keep CI near 20 minutes, ``make signoff`` alone also runs the bank rules' bad
inputs (``bank_rules_bad``), the comparison of the ECO and final revisions
(``compare_eco_final``), the benches of the final, ECO and low-power revisions, and the
coverage and mutant runs of the base, final, ECO, low-power and fast configurations, whose RTL
and benches are those of releases 1.0 to 1.4.1. Each whole sign-off runs its configuration's
bench, coverage and mutants.

Sign-off
========

::

    make signoff

From a clean checkout this builds the seven configurations to their routed layouts and runs
one whole sign-off on each, one at a time. It then runs the project's own checks of every
layout, the bad inputs of the pin-edges check, the bank rules and the GDS comparison
(``pin_edges_bad``, ``bank_rules_bad``, ``gds_base_layers_bad``), the five cycle comparisons
(low-power against ECO, ECO against final, metal against low-power, fast against metal,
compact against metal) and the hand-off views of each configuration. The checks and views run
whatever the sign-off verdict, so that every miss shows. The target fails when any sign-off
run, check, comparison or view fails. The run of release 1.5 took 147 minutes
(``runs/release_1_5.rst``). *Romansh-VSE releases 1.0 to 1.5* gives the ``--release`` run of
each release.

Targets by configuration
========================

Most targets of the other configurations call those of the base revision with their own
variables (``FLOW``, ``SYNTH_DIR``, ``RTL`` and the like). None means that the
configuration has no target of its own for the step, though its whole sign-off may run it.
The ECO and metal revisions have no placement of their own, because each is patched on a
routed layout, the ECO revision on the final revision's and the metal revision on the
low-power revision's.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Step
     - base
     - final
     - ECO
     - low-power
     - metal
     - fast
     - compact
   * - RTL lint
     - ``lint``
     - none
     - none
     - ``lint_lp``
     - ``lint_metal``
     - ``lint_fast``
     - ``lint_compact``
   * - bench
     - ``bench``
     - ``bench_final``
     - ``bench_eco``
     - ``bench_lp``
     - ``bench_metal``
     - ``bench_fast``
     - ``bench_compact``
   * - coverage and mutants
     - ``mutants``
     - none
     - ``mutants_eco``
     - ``mutants_lp``
     - ``mutants_metal``
     - ``mutants_fast``
     - ``mutants_compact``
   * - synthesis
     - ``synth``
     - ``synth_final``
     - ``synth_eco``
     - ``synth_lp``
     - ``synth_metal``
     - ``synth_fast``
     - ``synth_compact``
   * - placed layout
     - ``flow``
     - none
     - none
     - ``placed_lp``
     - none
     - ``placed_fast``
     - ``placed_compact``
   * - floorplan and scan check of the placed layout
     - ``check_layout``
     - none
     - none
     - ``check_layout_lp``
     - none
     - ``check_layout_fast``
     - ``check_layout_compact``
   * - placed netlist against the RTL
     - ``equiv_placed``
     - none
     - none
     - ``equiv_placed_lp``
     - none
     - ``equiv_placed_fast``
     - ``equiv_placed_compact``
   * - early sign-off of the placed DEF
     - ``early``
     - none
     - none
     - ``early_lp``
     - none
     - ``early_fast``
     - ``early_compact``
   * - routed layout
     - ``layout``
     - ``layout_final``
     - ``layout_eco``
     - ``layout_lp``
     - ``layout_metal``
     - ``layout_fast``
     - ``layout_compact``
   * - own checks of the routed layout
     - ``own_checks`` (base and final)
     - ``own_checks_final``
     - ``own_checks_eco``
     - ``own_checks_lp``
     - ``own_checks_metal``
     - ``own_checks_fast``
     - ``own_checks_compact``
   * - own checks on their bad inputs
     - ``own_checks_bad``
     - none
     - none
     - ``own_checks_bad_lp``
     - none
     - ``own_checks_bad_fast``
     - ``own_checks_bad_compact``
   * - hand-off views
     - ``views``
     - ``views_final``
     - ``views_eco``
     - ``views_lp``
     - ``views_metal``
     - ``views_fast``
     - ``views_compact``
   * - sign-off configuration
     - ``romansh_vse.toml``
     - ``romansh_vse.toml`` with the final variant
     - ``romansh_vse_eco.toml``
     - ``romansh_vse_low_power.toml``
     - ``romansh_vse_metal.toml``
     - ``romansh_vse_fast.toml``
     - ``romansh_vse_compact.toml``

The final variant is ``-D suffix=-final -D design=designs/romansh_vse_final.json -D
synth=build/synth_final -D flow=build/flow_final``. The ECO and metal revisions are made from
copies of the RTL and bench with the patches of ``eco/`` and ``eco/metal/`` applied
(``make eco_src`` and ``make metal_src``), so that the files of the earlier releases stay as
they are.

The layout of the base revision goes through the stages ``floorplan``, ``pdn``,
``scan_replace``, ``global_place``, ``scan_stitch``, ``place_repair``, ``cts``,
``global_route``, ``detail_route``, ``finish`` and ``eco``, each a target that reads the
database of the stage before it and writes its own in ``build/flow``. ``make`` alone runs
``flow``, which stops after ``place_repair``. ``make equiv`` proves the synthesized netlist
equal to the RTL.

Own checks
==========

These cover what the sign-off command does not measure. Each is seen to fail on its bad
input, which is a target of its own.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Target
     - Check
     - Bad input
   * - ``scan_shift``
     - a pattern shifted through every scan chain of the routed netlist
     - ``scan_shift_bad``
   * - ``reset_x``
     - no control output unknown after reset, on the RTL and the netlist
     - ``reset_x_bad``
   * - ``clock_latency``
     - the clock insertion delay at ss and ff, one corner a session
     - ``clock_latency_bad``
   * - ``utilization``
     - the outline and the utilization of the base and final netlists
     - ``utilization_bad``
   * - ``compare_revisions``
     - pins, SRAMs, die and core of two layouts that must share one outline
     - ``compare_revisions_bad``
   * - ``views``
     - the hand-off views against the routed layout
     - ``views_bad``
   * - ``check_layout``
     - the placed layout against the floorplan and scan targets
     - ``check_layout_bad``
   * - ``gds_base_layers``
     - the metal revision's GDS layers below mcon against the low-power revision's
     - ``gds_base_layers_bad``
   * - ``pin_edges_compact``
     - the compact derivative's pins on the metal revision's edges in its order
     - ``pin_edges_bad``
   * - the checker bound into the compact derivative's SRAM models
     - the bank rules at the macro pins, in every sign-off run of the compact derivative
     - ``bank_rules_bad``

``revision_checks`` runs ``scan_shift``, ``reset_x`` and ``clock_latency`` on one
configuration.

Other checks and targets
========================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``compare_lp``, ``compare_eco_final``, ``compare_metal``, ``compare_fast``,
       ``compare_compact``
     - Two configurations compared at every port in every cycle of every bench run, where only
       the register reads that the two answer differently (ID, FILL_LIMIT, STATUS bit 7) may
       differ. The bad inputs are ``compare_bad``, ``compare_metal_bad``, ``compare_fast_bad`` and
       ``compare_compact_bad``.
   * - ``block_delay``, ``block_delay_bad``
     - The low-power revision's block delay against the shift register that it replaces.
   * - ``compact_assertions_bad``
     - Each assertion of the compact line memory fires first on a copy with its fault.
   * - ``compact_drain``, ``compact_drain_bad``
     - Drain steps at frame turns on the compact derivative and the metal revision, with
       eight bad inputs.
   * - ``ring_pointer``, ``ring_pointer_bad``
     - The compact line memory started in each of the 2,048 write-pointer states.
   * - ``shift_inputs``, ``shift_inputs_bad``
     - A scan shift of 400 ``clk`` edges at 40 ns in the middle of a frame, with the video
       inputs, ``out_ready`` and ``scan_in`` at random and the RTL's assertions on, then a core
       reset and a whole case checked against its expected output, on each configuration. The
       bad input takes the ``scan_en`` term out of each configuration's checks, and the first
       assertion to fail must be the one named for it.
   * - ``equiv_fast_metal``, ``equiv_fast_metal_bad``
     - The fast RTL proved equal to the metal revision's synthesized netlist. Neither ``make
       ci`` nor ``make signoff`` runs it.
   * - ``fast_baseline``, ``path_classes_fast``
     - Setup paths by class, of the routed metal revision against the fast grade's limits and
       of the fast grade's placed layout. Neither ``make ci`` nor ``make signoff`` runs them.
   * - ``cases``
     - Regenerates the test cases in ``tests/cases`` from the reference model in ``model/``.
   * - ``picture``
     - Redraws the pictures in ``doc/`` from the routed layouts.
   * - ``clean``
     - Empties the build area, keeping ``build/`` itself when it is a link.
