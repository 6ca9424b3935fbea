Power of the ECO revision before the power recovery
===================================================

Run power-base is sign-off's power check alone on the ECO revision's routed layout (the layout
of ``make layout_eco``, byte-equal to run eco-fill's), at commit 04160f9::

    signoff run signoff/romansh_vse_eco.toml --only power --out build/signoff_pbase -j 4

It took 2 min 20 s and gave ``power_mw`` 102.24, as run eco-fill did. The workload is the
bench's ``workload`` run on the routed netlist at the 13.333 ns period, in mode ``func`` at
``tt_025C_1v80``, with the extracted parasitics. The tables below are the output of
``scripts/power_table.py`` on that run's ``power/instances.tsv``, which sorts every instance
by unit and kind:

- kind: clock network (clock gates and the tree's buffers and inverters), sequential (flops
  and latches), combinational (the rest, repair and port buffers included), SRAM (the
  macros' Liberty power) and physical (fill, taps and diodes, which draw nothing here);
- unit: the instance's hierarchy. A clock buffer is charged to the unit of the gate whose
  clock it drives, and the tree above the gates is "clock root". Repair, SRAM input and
  port buffers sit at the top of the hierarchy and are shown as "top level".

The specification's 5 mW of each SRAM is added by sign-off to ``power_mw`` and is not in the
table of instances.

By kind
-------

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Kind
     - mW
   * - Clock network
     - 18.50
   * - Sequential
     - 19.94
   * - Combinational
     - 7.49
   * - SRAM, Liberty (8 macros)
     - 16.30
   * - SRAM, assumed (8 x 5 mW)
     - 40.00
   * - Total (``power_mw``)
     - 102.24
   * - Logic (total less both SRAM rows)
     - 45.93

By unit
-------

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 16 14 14

   * - Unit
     - Clock network
     - Sequential
     - Combinational
     - SRAM
     - Total
   * - Alignment delay
     - 5.96
     - 8.16
     - 0.00
     -
     - 14.12
   * - Left line memory
     - 0.94
     - 1.06
     - 0.15
     - 8.15
     - 10.30
   * - Right line memory
     - 0.89
     - 1.08
     - 0.16
     - 8.15
     - 10.29
   * - Hole filler
     - 1.63
     - 3.10
     - 0.40
     -
     - 5.13
   * - Top level (repair, SRAM input and port buffers)
     - 0.00
     - 0.00
     - 4.78
     -
     - 4.78
   * - Clock root
     - 4.65
     - 0.00
     - 0.00
     -
     - 4.65
   * - Left warp window
     - 1.19
     - 0.88
     - 0.86
     -
     - 2.93
   * - Right warp window
     - 1.24
     - 0.88
     - 0.75
     -
     - 2.87
   * - Left view, other (tag delay, chroma, boundary, disparity)
     - 1.01
     - 1.45
     - 0.07
     -
     - 2.52
   * - Right view, other
     - 0.49
     - 0.65
     - 0.06
     -
     - 1.20
   * - Blender
     - 0.50
     - 0.65
     - 0.04
     -
     - 1.19
   * - Registers
     - 0.00
     - 1.04
     - 0.00
     -
     - 1.04
   * - Input skids, output, step control, register crossing, reset synchronizers
     - 0.00
     - 0.98
     - 0.21
     -
     - 1.21

Largest consumers
-----------------

- The eight SRAMs: 2.04 mW each in their Liberty view, the same for every macro to 1 uW,
  because the view charges its clock pin on every edge whether the macro is selected or not.
  All four banks of a view run on the line memory's step clock, while a step reads one bank
  and writes another.
- The alignment delay, 14.1 mW: a shift register of 64 x 40 flops on one gate enabled on
  every step, so all 2,560 flops and their tree switch in every cycle of the workload. Its
  one gate was split by the tree stage into 160 copies (1.36 mW on their own).
- The clock gates: 725 gate cells draw 3.78 mW, since each copy's clock pin switches in every
  cycle. The windows' 132 slot gates are 396 copies (0.94 mW).
- The clock root tree, 4.65 mW, which feeds the 725 gate cells and the ungated flops.
- The hole filler's 32-word delay line (640 flops of Y and C, 2.59 mW sequential) and its
  tree.
- Repair buffers, 3.56 mW in 2,629 cells, most of them on the broadcast source buses of the
  windows and on the SRAM data buses.
- The tag delay of the left view, a shift register of 67 x 4 flops (0.78 mW sequential).
- The capture flops of the line memories, 120 a view on the step clock (0.94 mW together).

The windows' 5,280 slot flops draw 0.77 mW together: their slot gates open only on a write
or a clear, so they are not among the large consumers. The registers, skids and step
control run on the ungated clock and draw about 2 mW together.
