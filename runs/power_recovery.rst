Power recovery of the low-power revision
========================================

The low-power revision has the ECO revision's function from its own RTL and is laid out
through the whole flow in the base outline. Run lp-signoff is its whole sign-off with
``--record`` on the layout of ``make layout_lp`` at commit 6216d1c, byte-equal to trial
lp-b's; run power-base is the ECO revision's power before any change (*Power of the ECO
revision before the power recovery*). Both power tables come from ``scripts/power_table.py``
on sign-off's ``power/instances.tsv``, on the same workload at ``tt_025C_1v80``.

.. image:: ../doc/low_power_spares.png

The picture is drawn by ``flow/spares_picture.tcl`` from the low-power revision of run
lp-signoff, with its 24 spare sets highlighted in two staggered rows across the band.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ECO revision (power-base, eco-fill)
     - Low-power revision (lp-signoff)
     - Limit or goal
   * - ``power_mw``
     - 102.24
     - 80.92
     - at most 84
   * - ``logic_power_mw`` (total less SRAM)
     - 45.93
     - 32.72
     - at most 34
   * - Setup slack at ss
     - +0.705 ns
     - +0.657 ns
     - 0 or more
   * - Hold slack (worst corner)
     - +0.033 ns
     - +0.075 ns
     - 0 or more
   * - Insertion delay at ss, ff (own check)
     - 3.299, 1.216 ns
     - 3.410, 1.248 ns
     - at most 3.5 ns
   * - Utilization after scan (own check)
     - 47.0 %
     - 48.0 % (47.96 %, spare cells included)
     - at most 48 %
   * - Cells after synthesis
     - 21,828
     - 22,113
     -
   * - Cells in the routed layout, without fill and taps
     - 29,182
     - 29,384 (264 spare cells)
     -
   * - Clock gate cells, tree buffers and inverters
     - 725, 2,150
     - 609, 1,881
     -

Sign-off gave SIGNOFF PASS with 29 items (``frozen``, ``rebuilt``, ``levels``, ``faults`` and
``record`` not applicable; the record's 17 figures were written to ``runs/signoff.csv``)::

    PASS  goals        7 of 7 items passed, 0 s
    figures: ... power_mw=80.917 period_ns=13.333 setup_slack_ns=0.65747 hold_slack_ns=0.075127 ... logic_power_mw=32.72
    SIGNOFF PASS romansh_vse_low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

By kind
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind (mW)
     - Before
     - After
     - Change
   * - Clock network
     - 18.50
     - 12.49
     - -6.01
   * - Sequential
     - 19.94
     - 12.98
     - -6.96
   * - Combinational
     - 7.49
     - 7.25
     - -0.24
   * - SRAM, Liberty
     - 16.30
     - 8.20
     - -8.10
   * - SRAM, assumed
     - 40.00
     - 40.00
     -
   * - Total
     - 102.24
     - 80.92
     - -21.32

By unit
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit (mW)
     - Before
     - After
     - Change
   * - Alignment delay
     - 14.12
     - 3.79
     - -10.33
   * - Left line memory (SRAM 8.15, then 4.10)
     - 10.30
     - 5.53
     - -4.77
   * - Right line memory (SRAM 8.15, then 4.10)
     - 10.29
     - 5.67
     - -4.62
   * - Hole filler
     - 5.13
     - 5.12
     -
   * - Top level (repair, SRAM input and port buffers)
     - 4.78
     - 4.29
     - -0.49
   * - Clock root
     - 4.65
     - 4.21
     - -0.44
   * - Left and right warp windows
     - 5.80
     - 5.90
     - +0.10
   * - Left view, other (with the tag delay)
     - 2.52
     - 1.71
     - -0.81
   * - Right view, other
     - 1.20
     - 1.30
     - +0.10
   * - Blender, registers, skids, output, step control, crossing, reset synchronizers
     - 3.44
     - 3.40
     -

What each measure gained
------------------------

- Bank gates: the SRAMs' Liberty power halved, 16.30 to 8.20 mW, as planned, since a memory
  step clocks two banks of four. The line memories' own logic fell from 4.28 to 3.00 mW,
  because a step now loads 30 capture flops a view, not 120.
- Block delays: the alignment delay fell from 14.12 to 3.79 mW (sequential 8.16 to 2.40,
  clock network 5.96 to 1.32), against about 4.4 mW planned. The tag delay took the left
  view's other logic from 2.52 to 1.71 mW.
- Copies of sparse gates of up to 64 registers: measured against the same RTL with the bound
  of 16 (trial lp-16), the logic fell from 34.73 to 32.72 mW, the clock root from 5.05 to
  4.21 mW and the alignment delay from 4.72 to 3.79 mW. The gate cells fell from 751 to 609.

Trials
------

All trials used the revision's RTL at commit f6c64a0 and differ only in the tree stage's bound
on the copies of the gates that open on a fraction of the steps. Each had sign-off's slack,
electrical, clocks and power groups; lp-b then had the whole run as lp-signoff.

.. list-table::
   :header-rows: 1
   :widths: 16 24 12 12 12 12 12

   * - Trial
     - Sparse gate copies
     - ``power_mw``
     - Logic mW
     - Setup ns
     - Hold ns
     - Insertion at ss
   * - lp-16
     - up to 16 registers, as every gate
     - 82.93
     - 34.73
     - +0.537
     - +0.056
     - not measured
   * - lp-a
     - by reach alone
     - 81.24
     - 33.05
     - +0.623
     - +0.070
     - 3.402 ns
   * - lp-b
     - up to 64 registers
     - 80.92
     - 32.72
     - +0.657
     - +0.075
     - 3.410 ns

lp-16 missed the logic goal by 0.73 mW and left three slew pins and one load over the limit at
ss (``load_slew4887/A`` 2.239 ns against 1.5 ns); lp-a and lp-b had none. With no bound (lp-a)
the alignment delay's 2,400-flop stage gate got a deep tree of its own, whose buffers and the
longer root tree cost more than the copies saved; 64 registers a copy take one buffer level.
In lp-a and lp-b the latest register is a window slot flop, not a flop of the new gates.

What failed on the way
----------------------

- The spare stage's reach check stopped the first placement: every set had been put at one
  height, since a moved site's height carried over to the next column. The check reported a
  point 285.5 um from the nearest set. With the height set a column at a time, every point of
  the band is within 146.6 um.
- The utilization leaves 0.04 points: 24 sets of one flop and ten gates each fit, and a second
  flop a set, as the 1.1 patch's proportion would ask, does not.
- The filler's delay line (4.7 mW with its tree) is unchanged; the plan gives why.
- Not measured: the power of the base and final revisions, and any workload but sign-off's.
