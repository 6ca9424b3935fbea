=========================
Romansh-VSE specification
=========================

Romansh-VSE is the view synthesis engine of a 720p60 free-viewpoint 3D TV processor.
It takes the left and right camera streams of a stereo pair, in which every pixel
carries a depth sample, and warps both into one virtual viewpoint between the two
cameras. The result leaves as one 10-bit YCbCr 4:2:2 stream at one pixel per cycle of
the 75 MHz core clock. A pixel that neither camera saw is sent as a hole with its own
flag, for the inpainter downstream. The block is one flat level, ``romansh_vse``, in
sky130hd, with eight 512x32 SRAM macros. It has 20,320 cells after synthesis (run synth-64)
and 22,981 after placement repair (run place-64), and the routed layout holds 26,071 with the
clock tree, the SRAM input buffers and the hold and repair buffers (run route-a2, taps and
fill left out). Sizing gives the details.

One pixel per cycle at 75 MHz is 75 Mpixel/s. That covers the full 720p60 raster
(1,650 x 750 x 60 = 74.25 Mpixel/s with blanking), and the 55.3 Mpixel/s of active video
leave room for stalls on either side.

We keep the block flat. At this size a flat layout takes minutes, and the global stall
and the paths between the two views stay inside one timing run. The two views are one
module with a direction parameter, and each view's logic sits beside its own row of
SRAMs.

::

    left_*  -> skid -> line memory -> boundary -> chroma -> disparity -> window ---------.
                                                                                          +-> blend
    right_* -> skid -> line memory -> boundary -> chroma -> disparity -> window -> align -'     |
                                                                                                v
                                                                                  out_* <- output skid

    step control drives one step signal to every stage above
    reg_* (clk_reg) -> crossing -> register file (clk)


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Function
   * - ``romansh_vse``
     - Top level. Holds the ports, the parameter ``MAX_DISP`` (default 64) and the
       window size ``W = MAX_DISP + 2``.
   * - ``vse_input_skid``
     - Two-entry skid buffer for one input stream. Its ready output comes from a flop.
       It packs a pixel as ``{eof, eol, depth[7:0], c[9:0], y[9:0]}``.
   * - ``vse_step_control``
     - Decides every step, counts columns and rows, runs the phases RUN, PAD and FLUSH
       and the drain steps, checks the markers, drops pixels after a one-sided eof and
       marks the frame start. It gives blank live pixels in PAD and FLUSH.
   * - ``vse_view``
     - One view's stored-side pipeline (parameter ``RIGHT``). It contains the line
       memory, boundary detector, chroma stage, disparity unit and warp window. The left
       view also carries the row and frame tags.
   * - ``vse_line_memory``
     - Four banks of one row each. Reads the stored word of a column, captures it and
       selects the bank, and writes the live word of the same column three steps later.
   * - ``vse_sram_512x32``
     - Wrapper of the SRAM macro. The only module that names it. Ties off port 1.
   * - ``vse_boundary``
     - Marks depth steps in the live row, and dilates the stored row's marks over the
       3x3 neighbourhood.
   * - ``vse_chroma_444``
     - Gives each stored pixel its own Cb and Cr from its 4:2:2 pair.
   * - ``vse_disparity``
     - Scales depth by the view's factor, clamps to ``MAX_DISP`` and computes the target
       column and its window slot.
   * - ``vse_warp_window``
     - ``W`` slots in flops. Writes each source into its target slot under a depth test
       and emits the oldest final slot every step.
   * - ``vse_align_delay``
     - Delays the right view's candidates by ``MAX_DISP`` steps.
   * - ``vse_blend``
     - Merges the two candidates of a target column.
   * - ``vse_output``
     - Returns to 4:2:2, adds the markers and drives the output from a two-entry skid
       buffer. Reports accepted frames and holes.
   * - ``vse_regs``
     - Register file: staging set, frame sets, status bits and counters.
   * - ``vse_reg_crossing``
     - Carries register accesses from ``clk_reg`` to ``clk``. Contains ``vse_reg_port``
       (on ``clk_reg``), ``vse_reg_core`` (on ``clk``) and the synchronizers of the two
       handshake levels.
   * - ``vse_sync``, ``vse_reset_sync``, ``vse_clock_gate``
     - Wrappers of the two-flop synchronizer, the reset synchronizer and the
       ``sky130_fd_sc_hd__sdlclkp`` clock gate.
   * - ``vse_hole_fill``
     - Final revision only. Fills short holes between the blender and the output stage.


Data flow
=========

A step is one advance of the whole datapath. In a RUN step the block takes one pixel
from each input, so the two streams are consumed in lockstep, and both views do the same
work on their own pixel. The stored side works on the row above the live one, because
the 3x3 dilation of row y needs the marks of row y+1. The output is therefore one row
behind the input.

The table follows one pixel through the block. Where the number of pipeline stages is
not fixed here, it is given by the RTL. Only the fixed offsets matter to the function,
and every stage moves on the same step.

.. list-table::
   :header-rows: 1
   :widths: 8 20 52 20

   * - Step
     - Unit
     - Work
     - Timing
   * - 1
     - input skid
     - Registers the pixel. Ready comes from a flop.
     - given by the RTL
   * - 2
     - step control
     - Computes ``step`` from flops, counts the column, forms the live words (blank in
       PAD and FLUSH).
     - given by the RTL
   * - 3
     - line memory
     - Reads the stored word of column x from bank x mod 4, word x div 4.
     - the step of column x
   * - 4
     - line memory
     - Capture flops at each bank's output load at the next step's edge. A 4:1 bank
       select follows in the next cycle.
     - fixed
   * - 5
     - boundary, line memory
     - Computes the live raw mark of column x and writes the live word of column x.
     - write exactly 3 steps after the read of column x
   * - 6
     - boundary
     - Dilates the stored row's marks over rows y-1..y+1 and columns x-1..x+1.
     - given by the RTL
   * - 7
     - chroma
     - Gives every stored pixel ``Cb = C(2k)`` and ``Cr = C(2k+1)`` of its pair.
     - given by the RTL
   * - 8
     - disparity
     - Computes the disparity, the target column and a registered one-hot slot word.
     - given by the RTL
   * - 9
     - warp window
     - Depth test and write of the target slot, in one cycle.
     - one cycle
   * - 10
     - warp window
     - Emits and clears the oldest final slot: ``(s - MAX_DISP - 1) mod W`` on the left,
       ``(s - 1) mod W`` on the right.
     - fixed
   * - 11
     - align delay
     - Delays the right candidate by ``MAX_DISP`` steps. The left tag is delayed to meet
       the left candidate.
     - ``MAX_DISP`` steps
   * - 12
     - blend
     - Merges the two candidates of one target column.
     - given by the RTL
   * - 13
     - output
     - Pair chroma, markers, two-entry skid buffer.
     - given by the RTL

Boundary marks
--------------

The live raw mark of column x is set when its depth differs by more than the boundary
threshold T from its left or right neighbour in the same row, or from the pixel above it
(``d_up``, taken from the stored word). The compare with the pixel above is made only when
the live row is not row 0 of its frame, because the stored row then belongs to another
frame or to nothing. Blank pixels (PAD, FLUSH) get no mark, but their neighbours compare
against their depth of 0. T is the live frame's setting.

The dilated mask of stored pixel (x, y) is the OR of the raw marks of rows y-1, y and
y+1 at columns x-1, x and x+1 inside the row. Rows y-1 and y come from the stored word
(bits 29 and 28). Row y+1 is the live row's raw marks, forced to 0 when the live row is
row 0 of a frame or a FLUSH row, because the stored row is then its frame's last row.

Disparity
---------

The disparity is ``min(MAX_DISP, (depth * factor + 32) >> 6)``, where the factor is an
unsigned 2.6 number (0x40 is 1.0). The left view's target is ``x - disp`` and the
right's is ``x + disp``. A target outside 0..1279 is dropped. With the reset factor of
0x20 (0.5), a depth of 64 moves a pixel by ``(64 * 32 + 32) >> 6 = 32`` columns, and any
depth of 127 or more gives the maximum of 64.

Warp window
-----------

Each window has ``W = MAX_DISP + 2`` slots of 40 bits ``{valid, Y, Cb, Cr, depth, mask}``.
Slots are addressed by a running step count ``s`` modulo ``W``. The count advances on
every step and is cleared only by the core reset, so the tail of one row and the head of
the next share the window without colliding.

A source processed at step ``s`` goes to slot ``(s - disp) mod W`` on the left and
``(s + disp) mod W`` on the right. It is written when the slot is empty or holds a depth
that is not larger (larger depth is nearer, and a tie goes to the later source). The
compare and the write finish in one cycle, because the next source can hit the same slot.
No source is written while the stored side is invalid.

A left target t is final once source ``t + MAX_DISP`` has been written, and a right
target once source t has. Each step the window emits its oldest final slot into a
register and clears it. The emitted slot is never one that can be written in the same
step, since the writes of a step cover ``MAX_DISP + 1`` slots and ``W`` is one more.

For example, with ``MAX_DISP = 48`` and ``W = 50``, take column 100 processed at step s
with a disparity of 10 in both views. The right source lands on target 110 in slot
``s + 10``. Target 110 is final when its own source is processed at step ``s + 10``, and
the right window emits it at ``s + 11``. It then waits 48 steps in the alignment delay
and reaches the blender at ``s + 59``. The left window emits target 110 once source 158
has been processed at ``s + 58``, also at ``s + 59``. The left source of column 100
lands on target 90 in slot ``s - 10`` and leaves at ``s + 39``, together with the right
candidate of target 90.

The left view carries a 4-bit tag ``{valid, eol, eof, first}`` with every stored step,
delayed to leave the view with the left window's emitted candidate. ``valid`` is the
stored side's validity, ``eol`` marks column 1279, ``eof`` column 1279 of the frame's
last row, and ``first`` column 0 of the frame's row 0. The tag becomes the output's
``valid``, ``eol`` and ``eof`` and loads the stored-side settings.

Blender
-------

The blender takes the left and right candidates of one target column and applies these
rules in order.

1. A candidate under its own dilated mask is dropped if the other one is valid and
   unmasked.
2. If both are valid and their depths differ by more than the blend threshold, the one
   with the larger depth (the nearer) is taken alone.
3. If both are valid otherwise, they are weighted with the blend weight ``w``, the
   right view's share in 1/256. Each of Y, Cb and Cr becomes
   ``(L * (256 - w) + R * w + 128) >> 8``.
4. A single valid candidate is taken as it is. With none, the pixel is a hole with
   Y = 0, Cb = Cr = 0 and the hole flag set.

Output
------

The output stage returns to 4:2:2 by pairs of columns (2k, 2k+1). Y passes per pixel. If
both pixels of a pair are covered, or both are holes, the pair sends ``Cb(2k)`` on the
even column and ``Cr(2k)`` on the odd one. If exactly one is covered, both chroma
samples come from the covered pixel, so a covered pixel beside a hole keeps all its
colour. ``out_eol`` is set on column 1279 and ``out_eof`` on the last pixel of the
frame's last output row.


Line memory
===========

Each view has four ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (512 x 32 bits,
683.1 x 416.54 um). Column x lives in bank x mod 4 at word x div 4, so a row of 1,280
pixels takes 320 words of each bank. A word holds one pixel of the stored row.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 9:0
     - Y of row y
   * - 19:10
     - C of row y (Cb on even columns, Cr on odd ones)
   * - 27:20
     - depth of row y
   * - 28
     - raw boundary mark of row y
   * - 29
     - raw boundary mark of row y-1 (0 for row 0 of a frame)
   * - 31:30
     - unused, written as 0

Only port 0 is used, because its data pins face the logic. Port 1 is tied off in the
wrapper (chip select high, clock and address low). A memory step (an input, pad or flush
step) reads the stored word of column x, and the live word of column x is written exactly
three steps after that read. Drain steps read nothing, and a write that falls on a drain
step meets no read. The two accesses of a step always go to
different banks, since x and x - 3 differ modulo 4, and this holds across the turn of a
row because 1,280 is a multiple of four. An assertion in the RTL checks at most one access
per bank per step in every simulation.

The memory clock is the line memory's own gated clock (enable ``step | rst``) in the base,
final and ECO revisions; the low-power revision gives each bank and its capture flops gates
of their own (section "Low-power revision"). The macros
give read data after the falling edge of the clock and drop it shortly after the next
rising edge, so data holds only while the clock is stopped. Every bank therefore has 30
capture flops at its data pins, on the same gated clock, that load at the next step's
edge. The bank select follows in the next cycle, and nothing else sits in that half-cycle
path. No output may depend on memory contents written before the current frame's row 0.


Rows, frames and steps
======================

Rows are exactly 1,280 pixels, and the block counts the columns (0 to 1279) itself. A
frame has any number of rows, at least one, and its end is given by the markers. After a
core reset, the first pixel of each stream is taken as column 0 of row 0 of a frame.

The step signal is computed from flops only::

    step = out_room & (input_step | pad_step | flush_step | drain_step)

``out_room`` is a registered flag that the output skid buffer holds at most one pixel.
The live side is in one of three phases:

RUN
    An input step needs a pixel at the head of both input skid buffers and no drop in
    progress. It consumes one pixel from each.
PAD
    After an early eof (an eof on a column before 1279), the rest of the row is written
    with blank pixels (Y = 0, C = 0, depth 0, mark 0) without taking input.
FLUSH
    The tail row (below) runs without input. Its live pixels are blank.

The stored side is the row above the live one. It is valid unless the live row is row 0
of a frame that follows a reset or a flush. Only valid stored pixels are warped and
produce output pixels. A frame of H rows therefore gives H output rows of 1,280 pixels,
each produced while the next row is live.

Frame end and the tail row
--------------------------

A normal frame ends with eof on both streams in the same step, on column 1279. The last
row of the frame has then been written to the line memory, and its stored copy, the tail
row, must still be read out. If at the first step after the frame end both input skid
buffers hold a pixel and no drop is pending, the tail row runs overlapped with row 0 of
the next frame. That is an ordinary RUN row whose live side is the next frame's row 0 and
whose stored side, still valid, is the last row of the frame before. Otherwise the tail
row runs as FLUSH, 1,280 steps without input, and the next frame's row 0 then has an
invalid stored side.

The frame start is the first input step of a frame's row 0, column 0. It is the commit
point of the settings.

For a frame A of three rows followed by frame B, with both inputs always ready to send,
the rows run as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Live row
     - Stored row
     - Output
   * - A0, after a reset
     - none (invalid)
     - nothing (drain only)
   * - A1
     - A0
     - output row 0 of frame A
   * - A2
     - A1
     - output row 1 of frame A
   * - B0, overlapped
     - A2 (tail row)
     - output row 2 of frame A, ``out_eof`` on column 1279
   * - B1
     - B0
     - output row 0 of frame B

If B's first pixels are not waiting when A's tail row is due, the row after A2 is a FLUSH
row with A2 as its stored side, and B0 follows with an invalid stored side.

Drain steps
-----------

When the tail row has run as FLUSH, its last pixels are still in the pipeline, the windows
and the alignment delay. While the block waits for the first pixel of the next frame, whose
row 0 then has an invalid stored side, and the pipeline still holds valid stored pixels, a
drain step may run without input whenever the inputs are not both available or a drop is
in progress. Drain steps consume nothing, advance no column, read nothing from the line
memory and push every stage by one step. Once the frame's first pixel has been taken,
every step needs input again, so no bubble ever sits between two live pixels of a row,
whose marks need both neighbours. After every valid stored step a counter is loaded with
``DRAIN_STEPS = MAX_DISP + 32`` (80 at 48), which covers the path from the memory read to
the output skid buffer, and drain steps are allowed while it is not zero. They change no
output value, only its timing. In this way the last frame of a sequence is sent in full
without waiting for more input.

Throughput
----------

Back-to-back frames whose inputs are always valid never flush, so with ``out_ready``
always high the block sends one pixel per cycle except during the first row 0 after a
reset. This is what holds the
specification's goal of 0.999 output pixels per cycle in a sustained workload. A flush
after every frame would cost about 1,350 steps (1,280 plus ``MAX_DISP`` plus the
pipeline) per 921,600-pixel frame, which gives 0.99854.


Global stall
============

One signal, ``step``, enables the clock gates of every pipeline stage, both windows, the
alignment delay and the line memory. Because ``step`` comes from flops, a late
``out_ready`` stops the whole datapath one cycle later, and the pixel that was in flight
in that cycle finds a place in the output skid buffer. The output skid holds two pixels,
and steps run only while it holds at most one, so nothing is lost or sent twice however
long ``out_ready`` stays low. The input skid buffers then fill up and their ready outputs
go low.

Every clock gate is also enabled while the core reset is asserted, so that the synchronous
reset reaches every gated flop.


Settings and commit
===================

The geometry and threshold registers are written into a staging set. A write to
``COMMIT`` sets a pending bit, and at the next frame start the staging set is copied to
the live frame set ``F_live`` and the pending bit is cleared. A viewpoint change
therefore applies to one whole frame, and the left and right factors always change
together.

Because the tail row of a frame can overlap the next frame's row 0, the settings travel
with their frame through the pipeline.

* The live side uses ``F_live``. That is the boundary threshold and ``DROP_ROWS``.
* When the stored read of a frame's row 0, column 0 takes place (the tag ``first`` enters
  the pipeline), ``F_stored`` takes ``F_live``. In a one-row frame both loads fall in the
  same step, and ``F_stored`` takes the old ``F_live`` as a register does.
* Every later user keeps its own copy and loads it from the copy before it when the
  ``first`` tag reaches it. The disparity units load their factors from ``F_stored``, and
  the blender loads its weight and threshold from there or from the disparity stage's
  copy. These cannot change again for at least 1,280 steps.

So the stored rows of frame f, the tail row included, are warped and blended with frame
f's settings even while frame f+1 is already being written with its own.

The ECO revision adds ``FILL_LIMIT`` to the staging, live and stored sets. The filler sits
after the blender, where no ``first`` tag arrives, so it keeps its own copy and loads it from
``F_stored`` with the first valid pixel after an eof (or after the core reset). That pixel
is the first of its frame, and ``F_stored`` already holds that frame's set, because its
stored read of row 0 came first. Every run of frame f, the tail row included, is therefore
judged with frame f's limit.

A core reset returns the staging set, ``F_live``, ``F_stored`` and every copy to the
reset values of the register map. The register map and the exact outcome of a commit near
a frame start are given in *Romansh-VSE interface*, sections "Register map" and
"Registers and the frame".


Marker errors and frame recovery
================================

The block counts columns itself and uses the markers only to delimit rows and frames. An
error is recovered at the frame and leaves a sticky status bit.

* An eol on a column other than 1279, or a missing eol on column 1279, sets
  ``EOL_ERR_L`` or ``EOL_ERR_R`` and is otherwise ignored.
* An eof on a column before 1279, on either stream or both, sets ``EARLY_EOF_L`` or
  ``EARLY_EOF_R``. The pixel carrying the eof is used, the rest of the row is padded, and
  the tail row then runs as FLUSH.
* An eof on one stream only, in any column, ends the frame there (padded if before 1279,
  tail row as FLUSH). The other stream is then dropped, which means its pixels up to and
  including its own eof are consumed and discarded, counted in ``DROP_COUNT``, and
  ``DROP_L`` or ``DROP_R`` is set for it. The stream that ended waits with a full skid
  buffer and its ready low. Dropping takes one pixel per cycle, runs alongside the flush
  and goes on while the output is stalled.

The lost-eof rule
-----------------

If a stream being dropped has discarded ``DROP_ROWS`` x 1,280 pixels without showing its
eof, the eof of its partner is taken as lost. ``LOST_EOF`` is set, and the waiting stream
is also dropped through its own next eof (which sets its ``DROP`` bit as well). The next
frame starts when both drops have finished and the flush is done, so both views restart
on the same frame. ``DROP_ROWS`` is a live-frame setting, reset to 360 (half of a 720-row
frame), and 0 is taken as 1. A drop whose eof is exactly its ``DROP_ROWS`` x 1,280-th
pixel is still a plain drop.

As an example, a core reset can empty a skid buffer that held the left stream's eof of
frame f while the right stream is still in the last row of frame f. After the reset the
left stream starts at frame f+1 and the right one finishes frame f, whose eof ends the
block's first frame. Without the rule the left stream would be dropped through the end of
f+1, and from then on the views would be paired a frame apart for good. With the rule the
left drop passes 360 rows, the right stream is dropped through the end of f+1 as well, and
both restart at frame f+2.

The rule assumes that two streams that did not lose an eof are never more than
``DROP_ROWS`` rows apart. A real skew larger than that is taken for a lost eof, and the
views then stay a frame apart. ``DROP_ROWS`` should therefore be about half the frame
height.


Register port
=============

The register port runs on ``clk_reg`` (25 MHz), asynchronous to ``clk``, with a
request/acknowledge protocol, 8-bit word addresses and 32-bit data. The register file
lives in the core domain, and ``vse_reg_crossing`` carries each access over a four-phase
level handshake. The request level and the acknowledge level each pass a two-flop
synchronizer.

The holding registers (write, address and write data on the port side, read data on the
core side) have no reset and load only while their own side is idle, so a reset of one
side never changes data that the other side is sampling. The core's acknowledge level and
read data survive a core reset until the request falls, so an access that the core
completed before the reset is acknowledged with its own data. ``reg_ack`` and
``reg_rdata`` leave ``clk_reg`` flops. The port side loads ``reg_rdata`` from the core's
read hold in the cycle in which it raises ``reg_ack``, when that hold has been stable for
at least two ``clk_reg`` cycles.

The protocol, its latency in both clocks, the register map and every outcome of accesses
that meet a frame or a reset are given in *Romansh-VSE interface*.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Name
     - Kind
     - func
     - shift
   * - ``clk``
     - core clock
     - 13.333 ns, setup uncertainty 0.4 ns, hold 0.05 ns
     - 40 ns
   * - ``clk_reg``
     - register port clock, asynchronous to ``clk``
     - 40 ns, uncertainty 1.0 ns
     - 40 ns
   * - ``rst_n``
     - core reset, asynchronous, active low
     -
     -
   * - ``rst_reg_n``
     - register port reset, asynchronous, active low
     -
     -

Each reset enters through a two-flop synchronizer (``vse_reset_sync``) in its own domain
and then resets that domain synchronously. The synchronizer's output rises at the second
clock edge after its reset input falls, or the third if the first stage misses the first
edge, and falls the same way after the input rises. While a domain is in reset none of
its ports accepts a transfer.

Core reset alone
    Clears the datapath, the skid buffers, the windows, the alignment delay, the step
    state and the whole register file (staging and frame sets, status bits and counters).
    ``left_ready``, ``right_ready`` and ``out_valid`` are 0 from the edge at which the
    synchronized reset rises until it has fallen again. Every clock gate is enabled
    while the reset is asserted. An access that the core has
    already acknowledged keeps its acknowledge and read data until the request falls. A
    new access waits until the core is out of reset and is then performed on the reset
    register file.
Register port reset alone
    Clears the port side of the crossing (the request level and the acknowledge pulse).
    ``reg_ack`` stays 0. A core side in mid-access completes and drops its acknowledge
    once the request has fallen. After the reset the port waits for the synchronized
    acknowledge to be low before it takes a new request. The video streams and the
    registers are not touched.
Both together
    Both sides of the crossing return to idle and the registers take their reset values.
    An access that was in flight when the resets came is dropped and never acknowledged.

``rst_n`` must be low for at least 16 ``clk`` cycles (213 ns). The synchronizer asserts
the core reset at the second or third edge, and with every clock gate open the next edge
clears every flop in the domain, so four edges would be enough for the core alone. The
length is set by both resets together: the port reset clears its request level at most
four ``clk_reg`` cycles (160 ns) after ``rst_reg_n`` falls, and the core's synchronizer
takes up to three ``clk`` cycles (40 ns) more to see it. Sixteen cycles cover those 200 ns,
so the core never leaves its reset while an old request still looks high to it.

``rst_reg_n`` must be low for at least 4 ``clk_reg`` cycles (160 ns, 12 ``clk`` cycles).
The port reset asserts at the second or third ``clk_reg`` edge and clears the request
level at the next. The core side needs at most four ``clk`` cycles to see the request fall
and drop its acknowledge, and the port's own synchronizer two more ``clk_reg`` edges to see
that. With four cycles the handshake is idle on both sides when the port leaves its reset,
or one cycle later where a first stage resolved late, so the first access after the reset
is taken at once.

The requirements on the clocks themselves are given in *Romansh-VSE integration notes*.


Modes, scan and clock gating
============================

There are two modes. In ``func``, ``scan_en`` is held at 0 and the timing uses it as a
constant. In ``shift``, ``scan_en`` is 1, every clock gate passes its clock (the gate's
``SCE`` input is ``scan_en``) and both clocks run at 40 ns.

Scan flops and chains are inserted by the flow after synthesis. ``clk`` has eight chains
(``scan_in[7:0]`` to ``scan_out[7:0]``) and ``clk_reg`` one (``scan_in[8]`` to
``scan_out[8]``), so no chain crosses clocks and no lock-up latch is needed. No chain ends
on a synchronizer's first stage, because that flop may be metastable in ``func`` and must
drive nothing but its second stage and the next scan flop. The eight core chains are
balanced, so each holds about an eighth of the core flops. The chain lengths are taken
from the stitched netlist and recorded in the run records.

Clock gating uses ``vse_clock_gate`` (``sky130_fd_sc_hd__sdlclkp``) only. Every gate's
enable includes the core reset.

* The pipeline stages, the alignment delay (one gate) and the line memory with its capture
  flops run on gates enabled by ``step | rst``. The low-power revision replaces the last two
  with finer gates (section "Low-power revision").
* Each window slot may have its own gate, enabled by ``step & (write | clear) | rst``. Its
  data flops then take the broadcast source bus directly.

A slot gate's enable depends on the depth compare. Since a gate sits upstream of its flops
in the clock tree and sees the clock edge earlier, the compare must settle earlier than a
plain flop's data by about that branch delay.


Sizing
======

``MAX_DISP`` sets the windows and the alignment delay. Each window holds
``(MAX_DISP + 2) x 40`` bits (2,000 at 48) and the alignment delay ``MAX_DISP x 40``
(1,920 at 48). It starts at 48 and is set at the first synthesis, within 32 to 64, to come
nearest 36,000 placed cells. It is a top-level parameter and the testbench and the cases
use its default.

The first synthesis (run records, synth-48 and synth-64) gave these counts, before scan
replacement, which swaps cells and adds none:

.. list-table::
   :header-rows: 1

   * - ``MAX_DISP``
     - Synthesized cells
     - Area after scan
     - Placed, estimated
   * - 32
     - 12,859
     - 213,143 um2
     - 16,900
   * - 48
     - 16,321
     - 277,160 um2
     - 20,300
   * - 64
     - 20,320
     - 344,828 um2
     - 24,300

The placed estimate adds the plan's 4,000 tree, repair and hold buffers and leaves taps
out. Even 64 stays far short of 36,000, so ``MAX_DISP`` is 64 and the planned size is
corrected to the measured one: 22,981 cells after placement repair (run place-64) and
26,071 once the clock tree, the SRAM input buffers and the hold and repair buffers are in
(run route-a2). Nothing is added to reach the old figure.

The estimate before synthesis was about 27,000 placed cells at 48, of which the two windows
are 9,000, the alignment delay 2,200, the blender 3,500 and the tree, repair and hold
buffers 4,000. By that estimate each step of ``MAX_DISP`` adds about 225 cells (two window
slots of about 90 cells and one alignment entry of about 45), so 64 gives about 30,600,
still short of 36,000. If the measured count is short at 64, the planned size is corrected
to the measured one and nothing is added to reach it.


Floorplan
=========

The eight macros set the shape. Two rows of four across come to about 3,060 um of core
and 2.7:1 at 44%, and the specification asks for about 2:1 (the limits hold the die to
1.8 to 2.2 and 3.35 to 3.60 mm2). So each row has three macros across and one turned on its
side, 416.54 um wide and 683.1 um tall. The left view's row is in the north and the right
view's in the south, banks 0 to 3 from west to east. The north row's turned macro is at the
east end and the south row's at the west end, so the two never meet across the band.

An unturned macro has port 0's data pins on the face towards the band and its control
pins (clock, chip select, write enable, upper address) on one side face. Neighbours are
mirrored in pairs so that two macros share one control channel, and their port-1 faces
meet across a narrow tie channel. A turned macro has its control pins on the face towards
the band and its data pins on the tall face beside its neighbour. The lower part of that
face is on the band, while about 20 bits of read data and five of write data end above it,
up to 264 um away. The channel on that face therefore takes the neighbour's control pins
and the turned macro's upper data pins.

.. list-table:: Rows and spaces, west to east (orientations in OpenDB's names)
   :header-rows: 1
   :widths: 14 86

   * - Row
     - Spaces and macros
   * - north
     - strip 20 um, bank 0 (MY), control channel 100 um, bank 1 (R0), tie channel 40 um,
       bank 2 (MY), turned channel 80 um, bank 3 turned (MXR90), strip 20 um
   * - south
     - strip 20 um, bank 0 turned (MYR90), turned channel 80 um, bank 1 (MX), tie channel
       40 um, bank 2 (R180), control channel 100 um, bank 3 (MX), strip 20 um

Both rows come to the same width::

    width = 3 x 683.1 + 416.54 + 20 + 100 + 40 + 80 + 20 = 2,725.84 um

The die goes past 2.2:1 at about 2,780 um of core width, so the layout check holds the core
to that. The 20 um strips at the row ends and along the outer edges hold taps and the tie
cells of the port-1 pins. Every space keeps its cell rows under a soft placement blockage,
so the placer leaves it to routing, while the tie cells, the turned macros' capture flops,
the SRAM input buffers and the diodes of antenna repair can still stand there. Each macro
sits 20 um inside the outer core edge.

Inside the band the data runs west to east. The input stages sit in the west strip of the
band above the south turned macro, each view's line-memory control and capture flops
along its own macro row, the boundary detectors, disparity units and windows in the
middle, and the alignment delay, blender and output stage at the east end, above the east
strip and below the north turned macro. That also leaves room for the hole filler of the
final revision. The register file sits under the north row's control channel, where the
register port comes in, and the clock root at the centre of the band.

Every port-0 input of an SRAM gets its own buffer just outside the macro, beside the pin.
The line memory sends one write word, address and strobes to all four banks of a view, so
without the buffers each of these nets ran along the whole macro row into pins whose gate
area one via on a long wire already breaks.

Band height and utilization
---------------------------

Utilization is standard-cell area over placeable area. The placeable area is the band
between the unturned macros across the full width, less what each turned macro takes from
it with its halo (2 um) and the strip between it and the core edge. The spaces and strips
hold taps, ties and repair cells only and are not counted. The band is fixed at RTL freeze
so that the base netlist (after synthesis and scan replacement, without taps, tree or
repair buffers) sits at 44%::

    turned part  = (416.54 + 20 + 2) x (683.1 - 416.54 + 2) = 117,774 um2 for each
    band height  = (base cell area / 0.44 + 2 x 117,774 um2) / 2,725.84 um
    core height  = 2 x (416.54 + 20) um + band height = 873.08 um + band height

The base netlist at ``MAX_DISP`` 64 has 344,828 um2 after scan (run synth-64), which gives a
band of ``(344,828 / 0.44 + 235,548) / 2,725.84 = 373.9`` um and a core of 2,725.84 x
1,247.0 um. The floorplan puts each row's top edge on the SRAM edge grid and the core on
whole rows, which makes the core 2,725.96 x 1,253.92 um and the die 2,746.20 x 1,275.68 um:
3.503 mm2 at 2.153:1, inside both goals of the specification. The base netlist is then at
43.5% of the 791,997 um2 placeable, and the final netlist (370,744 um2 after scan) at 46.8%.
This is the frozen outline (run floorplan-a).

The 44% and 48% are the synthesized area after scan replacement over the placeable area,
as the project's utilization check measures them. Placement repair, the SRAM input buffers,
the tree, the hold buffers and the diodes come on top. The layout check in CI allows the
placed design three points more than 48% for placement repair alone, and the sign-off
figures of the routed layouts give the rest (record route_a.rst).

.. list-table:: Outline against the base cell area, before the rounding
   :header-rows: 1
   :widths: 25 15 25 17 18

   * - Base cell area
     - Band
     - Core
     - Die aspect
     - Die area
   * - 0.300 mm2
     - 336.5 um
     - 2,725.8 x 1,209.6 um
     - 2.23:1
     - 3.38 mm2
   * - 0.345 mm2 (frozen)
     - 373.9 um
     - 2,725.8 x 1,247.0 um
     - 2.17:1
     - 3.48 mm2
   * - 0.400 mm2
     - 419.9 um
     - 2,725.8 x 1,293.0 um
     - 2.09:1
     - 3.61 mm2

Two turned macros in each row would leave a band of about 540 um but come out near 1.74:1,
below the goal. The final netlist must stay at or under 48% in the same outline. That allows
48 / 44 = 1.091, so the hole filler may add at most 9% of the base cell area. Its budget is
8%, and it came to 7.5%.


Pins
====

Pins are placed by interface so that the data enters where it is used.

.. list-table::
   :header-rows: 1
   :widths: 18 50 10 22

   * - Interface
     - Ports
     - Pins
     - Edge
   * - left view
     - ``left_valid``, ``left_ready``, ``left_y[9:0]``, ``left_c[9:0]``,
       ``left_depth[7:0]``, ``left_eol``, ``left_eof``
     - 32
     - west, upper half of the strip above the south turned macro
   * - right view
     - the same with ``right_``
     - 32
     - west, lower half of that strip
   * - output
     - ``out_valid``, ``out_ready``, ``out_y[9:0]``, ``out_c[9:0]``, ``out_hole``,
       ``out_eol``, ``out_eof``
     - 25
     - east, strip below the north turned macro
   * - register port
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_write``, ``reg_addr[7:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - 77
     - north, in the north row's control channel
   * - clock, reset, test
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 21
     - south, in the south row's tie channel

The band meets the west edge only between the top of the south turned macro and the north
row, 108 um (717.9 to 826.3 um on the frozen outline), and the east edge only between the
south row and the north turned macro (449.3 to 557.7 um). The 64 video input pins take
87 um of the west strip at a pitch of 1.36 um (two met3 tracks), left above right, and the
25 output pins 33 um of the east strip. The 77 register port pins take 70 um of the 100 um
control channel at 0.92 um (two met2 tracks), and the 21 clock, reset and scan pins 18 um
of the 40 um tie channel, which lies 140 um west of the band's centre. Both revisions keep
every pin at the same coordinates.


Power grid
==========

The grid uses the met1 rails of the cell rows, vertical met4 straps at a pitch of 55.2 um
and horizontal met5 straps at 54.4 um. Over the macros only met5 runs, with vias down to
the macros' met4 supply pins (``vccd1``, ``vssd1``), and the met4 straps stop at the macro
edges. The block's supply pins are its met5 straps.

An unturned macro's met4 ring sides run north to south, so every met5 strap that crosses
the macro lands on them. A turned macro's ring sides run east to west along its top and
bottom faces, parallel to the met5 straps, and no met4 strap can reach them across the
macro. The grid therefore adds a pair of met5 straps on each ring side of a turned macro
(ground 2.23 um and power 5.63 um from the face, centre to centre), across the whole core,
with vias to the ring and to every met4 strap they cross. The regular met5 straps are
shifted so that none comes within a strap width and a spacing of those pairs: the
floorplan gives them an offset of 14.90 um, 4.45 um clear of the nearest pair.

Signals route on met1 to met4, and the clock tree and the grid use met5 as well. A long
met5 wire into a single gate breaks the side-area antenna rule even with a diode, and on the
first routes of this outline such wires gave most of the antenna and slew misses (runs
route-a1 and route-a2).

The static IR drop must stay within the specification's 3% on each rail, with 5 mW for
each SRAM (40 mW, or about 22 mA at 1.8 V, for the eight). The logic's share comes from the
activity of the sustained workload run and is recorded with the sign-off figures.


Timing budgets
==============

The core is timed at ss, 1.60 V, 100 C, with 5% OCV (derates of 0.95 early and 1.05 late
on cells and nets, and 0.90 and 1.10 on the SRAM, whose Liberty view is typical only).
Hold is met at ss and ff. Port budgets count from the mean clock arrival at the block's
registers, and the neighbours' budgets assume a core clock insertion delay of 3.5 ns.

Port budgets
------------

What remains inside the block for a port path is the period, less the outside budget and
the setup uncertainty, less the OCV on our own clock insertion (5% of 3.5 ns, 0.175 ns),
less the skew allowed at a port register against the mean arrival (0.3 ns). The data path
inside is derated by 1.05 as well, and the last column gives its length before that derate.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 16 16

   * - Path (``clk``, 13.333 ns)
     - Outside
     - After uncertainty
     - After OCV
     - After skew
     - Path before derate
   * - ``left_*``, ``right_*`` inputs to first flop (with setup)
     - 6.0 ns
     - 6.933 ns
     - 6.758 ns
     - 6.458 ns
     - 6.15 ns
   * - ``left_ready``, ``right_ready`` from flop (with clock to output)
     - 6.0 ns
     - 6.933 ns
     - 6.758 ns
     - 6.458 ns
     - 6.15 ns
   * - ``out_*`` outputs from flop (with clock to output)
     - 8.7 ns
     - 4.233 ns
     - 4.058 ns
     - 3.758 ns
     - 3.58 ns
   * - ``out_ready`` to first flop (with setup)
     - 8.7 ns
     - 4.233 ns
     - 4.058 ns
     - 3.758 ns
     - 3.58 ns

The outputs and ``out_ready`` have the least room. The data outputs are driven straight
from flops of the output skid buffer, and ``out_ready`` reaches flops through a few gates,
with those flops at the east edge beside the pins. ``out_valid``, ``left_ready`` and
``right_ready`` are the skid buffers' flops gated with the synchronized core reset, so that
no port accepts a transfer during the reset, and that gate takes the reset from the
synchronizer near the band's centre. On route-a4 ``out_valid`` has 1.78 ns of slack at ss
with sign-off's extraction, against 2.64 ns for the data outputs, and ``left_ready`` 1.50 ns;
sign-off's port budgets pass on both revisions. The inputs go into the skid buffers' flops
with no logic in front.

The register port has 16 ns outside on the 40 ns ``clk_reg`` period with 1.0 ns of
uncertainty. That leaves 23.0 ns before OCV, and about 21 ns of path before derate once
the OCV and the skew at the port registers (2% of the period) are taken off. The scan
ports have 4.0 ns outside against the clock of their chain, in both modes, which leaves
nearly the whole period to a chain end anywhere in the core.

All inputs have a minimum outside delay of 0 ns. Their path to the first flop must
therefore be longer than the hold time plus the hold uncertainty (0.05 ns) and the late OCV
and skew of that flop's clock, which hold repair provides where the wire does not.

SRAM read path
--------------

The macro launches its read data at the falling edge of its clock, and the capture flops
take it at the next rising edge. The path has half a period, 6.667 ns. The Liberty view
gives the data at most 0.529 ns after the falling edge, 0.58 ns with the 1.10 derate, so
after the 0.4 ns uncertainty about 5.7 ns remain for the wire from the macro pin to the
capture flop, its setup time and the skew between the macro's clock pin and the flop's.
Both hang on the same gate, so only their branches differ. In the low-power revision the
macro and its capture flops have gates of their own, and the budget also covers the skew
between the two gates' branches; sign-off's timing, with both branches propagated, checks
it. This figure rests on a
typical-only view and is an estimate. The behavioural model used in simulation gives the
data 3 ns after the falling edge, still 3.7 ns before the capture edge.

Clock insertion delay
---------------------

The neighbours assume 3.5 ns from the ``clk`` pin to the registers. The pin sits on the
south edge in the south row's tie channel, 140 um west of the band's centre, so the clock
first runs about 450 um up that channel (the strip and one macro row) and on to the root
buffer at the centre of the band. From there the tree reaches about 1,360 um to either end
of the band. The outline does not make that path shorter than on the old outline, so the
tree itself is built for the limit. Every clock gate and each copy of a split gate takes the
strongest size of its cell (sdlclkp_4), which drives its stretch of registers with one
buffer level or none below it, and the tree uses clock buffers and inverters of size 4 and
up, since a size-2 cell costs about a third of a nanosecond a level at the slow corner. The
insertion delay is measured on the routed layout with sign-off's extraction at the slow and
fast corners. On run route-a2 it is 3.314 ns at the latest register and 3.129 ns on average
at ss_100C_1v60, and 1.245 ns and 1.176 ns at ff_n40C_1v95.

Clock crossings
---------------

The handshake levels, the hold registers' data into the other domain and the asynchronous
resets into their synchronizers are bounded by the specification's maximum delay of one
core period (13.333 ns, ignoring clock latency), with no hold check across the domains.
One period is enough. The port loads its holds no later than the edge that raises the
request level, and the core uses them two ``clk`` edges after its first synchronizer
stage has taken that level, which is more than two core periods after the port's edge.
The same holds in the other direction with two ``clk_reg`` periods of margin.


Final revision
==============

The final revision adds ``vse_hole_fill`` between the blender and the output stage. The
4:2:2 pair step moves from the output stage to the filler's input, so the filler works on
4:2:2 words: Y, C and the hole flag in 21 bits, plus the eol flag, with one flag for the
single row end that 32 words can hold. Every pixel leaves exactly 32 steps later than in the
base revision, and the drain grows to ``MAX_DISP + 64`` steps to cover it. The filler keeps
the colour and depth of the pixels that border a run of holes in side registers. The rule,
per output row:

#. A run is a maximal set of hole pixels from column a to column b of one row, of length
   L = b - a + 1. Runs never cross rows. Its borders are a - 1 (if a > 0) and b + 1 (if
   b < 1279), which are covered.
#. A run longer than 32, or one with no border (a row of holes), is left as it is, with
   ``out_hole`` set.
#. Otherwise the source is the border with the smaller blended depth (the depth of the
   winning candidate, or the larger of the two when they were weighted), the left border on
   equal depths, and the only border when the run touches a row end.
#. Every pixel of the run takes the source's Y and is sent without the hole flag. Its C is
   the Cb (even column) or Cr (odd column) of the source's 4:2:2 pair, as the pair rule
   left it, when its pair partner is a hole too.
   When the partner is covered, the pair keeps its chroma, which the pair rule already took
   from the covered pixel.

``HOLE_COUNT`` counts the holes that leave the block, after the fill. Markers are not
changed.

Its budget is 8% of the base cell area, and the final RTL is synthesized before RTL
freeze to confirm it. Both revisions use the same floorplan script, so every pin and macro
keeps its coordinates, and the two layouts are compared by a script of the project. The
final revision has the same targets and is signed off in the same outline.

ECO revision
============

Release 1.1 adds a programmable fill limit to the final revision as a functional ECO on its
routed layout. The register ``FILL_LIMIT`` (0x08) sets L = min(``FILL_LIMIT``, 32) for each
frame, and the fill rule above changes in its second step only: a run longer than L, or any
run when L = 0, is left as it is. At the reset value 32 the rule is that of the final
revision. ``ID`` [7:0] reads 0x02. The register and its outcomes are given in
*Romansh-VSE interface*, sections "Register map" and "Fill limit".

Logic
-----

The change is kept in two new units, so that release 1.0's units keep their logic and the
patch meets it at few nets.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Contents
   * - ``vse_fill_limit_regs`` (in ``vse_regs``)
     - Staging, live and stored copies of ``FILL_LIMIT`` (6 bits each), loaded by the
       register write, the commit at the frame start and the stored start. It also sets the
       low byte of the read data for 0x00 (the revision) and 0x08, and passes the register
       file's byte through for every other address.
   * - ``vse_fill_limit`` (in ``vse_hole_fill``, on the filler's gated clock)
     - The filler's copy of the limit and a flag for a frame's first pixel. It takes the run
       counter's next value and replaces it with 33, the value of a run too long to fill,
       once it exceeds the limit of the pixel's frame.

Layout change
-------------

The ECO starts from the final revision's routed database and keeps its outline, pins, macros,
power grid and every placed cell. The patched RTL is synthesized with the same script, and
the change is found by comparing that netlist with the routed one register by register. Both
are simulated from the same random register and input values, so that every net gets a
signature of its function. A register whose next-state signature differs, and every new
register, is an end point of the change. The new cells are the patched netlist's cells in the
fan-in of those end points, back to nets that already exist in the routed netlist with the
same signature. Those nets are tapped, and nothing else of the start is rebuilt. The
equivalence check of the result with the patched netlist is the proof that the signatures
only point to.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Plan
   * - Changed registers
     - ``u_fill.run_length[5:0]``, whose D inputs move from the run counter's logic to the
       new unit, and the read data hold ``u_crossing.u_core.rdata_hold`` bits whose value
       changes for 0x00 and 0x08 (at most [7:0]).
   * - New registers
     - 18 in ``u_regs.u_fill_limit`` on ``clk`` and 7 in ``u_fill.u_limit`` on the filler's
       gated clock, 25 in all, each a scan flop.
   * - Cut nets
     - The six nets into the run counter's D inputs, and the read data's low byte where it
       enters the hold. Every other start net keeps its wires unless the router must move
       it to reach a new pin.
   * - Taps
     - The write strobe, the access address and data holds, the commit load, the stored
       start, the core reset, the filler's ``held_valid`` and ``held_eof`` and the run
       counter's old next value.
   * - Placement
     - Each new cell is aimed at the middle of the start pins that it meets, and each tap is
       the copy of its net (a buffer tree's leaf, say) nearest to the unit that reads it.
       That puts the register unit beside ``u_regs`` (about x 560 to 750 um, y 590 to
       820 um) and the filler unit beside the run counter (about x 1,230 um, y 620 um).
       Start cells are locked while the new ones are legalized into the nearest free
       sites. The filler's rows there hold only about 210 um2 of fill against about
       400 um2 of new cells, so some of them land up to about 100 um away, and the stage
       reports the largest such distance.
   * - Clock
     - Each new register joins the leaf of its own clock whose buffer is nearest to it (a
       leaf of ``clk``, or a leaf of a copy of the filler's step gate) and is placed beside
       that buffer. A leaf takes one new register at most, a synchronizer's leaf none, and
       no clock buffer is added. With three registers on a leaf, or a register 330 um from
       its leaf, the clock slew at tt reached 0.17 to 0.20 ns against 0.15 ns.
   * - Scan
     - Each new register follows the nearest flop of a core chain that drives the next scan
       input directly, six new registers in one chain at most. The patch then spreads over
       the chains that pass near it, and the eight core chains grow from 1,371 or 1,372
       flops to 1,371 to 1,378, within 0.5% of each other. Joining the shortest chains
       instead kept them within one flop, but took scan wires of up to 1,300 um across the
       band, whose slews and antennas the repair did not clear. Scan-in and scan-out stay
       at their pins.
   * - Routing
     - Incremental global route, then detailed route of the new and cut nets. Antenna and
       slew misses on those nets are mended at their cause by the script (a diode at the
       gate or a buffer at the driver), with no change of the router's antenna margin.
       Slew, load and hold are then repaired wherever they fail, with every start cell
       kept at its place and size, so repair can only add buffers and delay cells. Fill
       is inserted and DEF and GDS are written.

The ECO revision has its own sign-off configuration with a ``[frozen]`` table whose start is
that database: pins, pin order and outline kept, no start cell moved, cells removed only
where the patch removes them, and cells added within a bound taken from the patched
synthesis.

Low-power revision
==================

Release 1.2 adds a low-power revision. It has exactly the ECO revision's function, ports,
register map and ``ID`` (0x56534002), so it is invisible to software and to the chip's
logic, and it is laid out from its own RTL through the whole flow in the base revision's
outline. Its limits are those of every revision plus two power goals: at most 84 mW in all
and at most 34 mW in the logic (the total less the SRAMs' Liberty power and the 5 mW assumed
for each), on the same workload at ``tt_025C_1v80`` in mode ``func``. Nothing seen at the
ports changes: from a reset, every output port carries the ECO revision's value in every
cycle. *Romansh-VSE interface* only names the new revision beside the ECO revision. After
scan shift the ``out_*`` data while ``out_valid`` is low may differ from the ECO revision's
until the first pixel, since non-reset flops differ in structure; the interface leaves
those values undefined.

Where the power goes
--------------------

The ECO revision takes 102.2 mW on the workload (run power-base, recorded in *Power of the
ECO revision before the power recovery*): 56.3 mW in the eight SRAMs (40 mW assumed, 16.3 mW
of Liberty power) and 45.9 mW in the logic (18.5 mW clock network, 19.9 mW sequential, 7.5 mW
combinational). The SRAMs' Liberty view charges the clock pin on every edge, selected or not,
and all four banks of a view run on the line memory's step clock. The alignment delay is a
shift register of 64 x 40 flops on one gate that opens on every step, 14.1 mW with its
tree. The 725 gate cells that the tree stage made by splitting gates draw 3.8 mW, since
each copy's clock pin switches in every cycle. The windows' slot flops draw only 0.8 mW,
because their gates already open only on a write or a clear.

Power plan
----------

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Measure
     - Estimated saving
     - Timing and area
     - Hazards
   * - Bank gates: each SRAM bank on its own gate, open on a step that reads or writes it;
       each bank's 30 capture flops on a gate of their own, open on the step after a read of
       that bank
     - SRAM Liberty power from 16.3 to about 8.2 mW (two banks of four clocked on a memory
       step), and about 0.7 mW of capture flops (30 clocked a step and view, not 120)
     - A gate's enable is the bank's access decode of registered column and write state,
       as the chip select already is. Eight gates and four read flags a view, about
       0.3k um2.
     - The read-data hold rule (below). A core reset while a bank's gate is closed. Scan
       shift with every gate passing. The first step after a drain, which reads a bank
       whose last edge may lie far back.
   * - Block delays: the alignment delay and the tag delay as blocks of words. A step
       clocks one word of the input buffer and the output register, and every fourth (third
       for the tag) step the whole chain of blocks moves on
     - Alignment delay from 14.1 to about 4.4 mW (about 710 flop clocks a step against
       2,560, and its tree in proportion). Tag delay from about 0.9 to about 0.35 mW.
     - The output register reads the last stage through a 4:1 select on a registered
       2-bit count, so the blender's inputs stay flop outputs. Storage grows by four words
       (tag: two), and the select and six gates come on top: about +5.2k um2 after scan
       (+0.65 points of utilization).
     - A core reset must clear the valid flag of every word in flight, as the shift
       register's did. The data of an invalid word differs from the shift register's and
       must not reach a port. The gates' phases must make every word leave after exactly
       the shift register's number of steps, also after a stall.
   * - Fewer gate copies: a gate that opens on a fraction of the steps (the block delays'
       entry and stage gates, the capture gates) is split into copies of up to 64
       registers, not 16, and the tree builder buffers below each copy
     - About 1 to 2 mW of gate clock pins and of the root tree's leaves
     - A buffer level below a copy adds about 0.2 to 0.4 ns of insertion delay at ss to
       its registers. The 3.5 ns limit holds for the latest register, which was at 3.3 ns
       in release 1.1, so this is judged at the tree stage; the fallback is the old bound
       of 16
     - The enable of a gate must arrive before the gate's own edge, which comes earlier
       than its flops' by the branch delay: the slot gates' depth compare is the tightest
   * - Not taken: slot gates on the decoded target alone, with the depth compare as a data
       enable inside the slot
     - None: it would clock a slot on every step that targets it, also when the stored
       candidate wins, and add a hold multiplexer to each of 5,280 flops
     - Releases 1.0 and 1.1 closed the compare in the enable with 0.7 ns to spare
     - It stays the fallback if the new tree breaks the compare's setup to the gate
   * - Not taken: data gating of the broadcast source buses and the output select
     - Little: in the workload a step writes a slot in nearly every cycle, so the buses
       carry a new value anyway
     - A hold gate on about 80 bus bits a window
     - None taken
   * - Not taken: the filler's 32-word delay line as blocks
     - About 2 to 3 mW
     - The fill writes the source's colour into the run's words as they move, so a block
       form needs the filler's write to find its words by position: a change of the
       filler's logic that this revision does not make
     - Left for a later revision
   * - Not taken: downsizing off the critical paths
     - A fraction of the 7.5 mW of combinational power, 3.6 mW of which are repair buffers
       that the layout sizes itself
     - Needs slack everywhere on a path
     - Kept in reserve should a goal be missed

Together the taken measures come to about 20 mW: about 81.7 mW in all (goal 84) and about
33.5 mW of logic (goal 34). The logic estimate has little margin, and the layout decides it.
The routed revision drew 80.9 mW in all and 32.7 mW in the logic (run lp-signoff, recorded in
*Power recovery of the low-power revision*).

Read data of a gated bank
-------------------------

A bank's read data appears 3 ns after the falling edge of its read step and holds until 1 ns
after the bank's next rising edge. The bank's edges now come only on the steps that access
it, so the data holds as long as the bank is idle, however many steps or stalls follow. The
capture flops load on the first step after the read, on their own gate, and the bank select
takes the bank of the read on the same edge, as before. After a read of column x the next
two memory steps access the banks of x + 1, x - 2, x + 2 and x - 1, and bank x mod 4 is
next accessed by the write of column x itself, three memory steps later. Outside reset and
``shift`` the capture edge therefore never meets an edge of its bank, and the 1 ns drop of
the read data does not bear on the capture, whereas in releases 1.0 and 1.1 the capture and
the next bank edge were one edge. The drop is not in the macro's Liberty view, which has
arcs from the falling edge only, so timing does not check it in any revision. In reset and
``shift`` every bank and capture gate is open and the captured data does not matter: a core
reset opens every gate while it lasts, and no output depends on a capture made before the
current frame's first read.

Block delay
-----------

``vse_block_delay`` gives the output of a shift register of D stages on the step clock:
after step n, its output is the input of step n - (D - 1). With blocks of B words and a step
count p that runs from 0 to B - 1:

- the input buffer holds B - 1 words, and the word of a step goes to entry p, each entry on
  a gate of its own;
- on the step with p = B - 1 the input buffer and the word of that step move as one block
  into the first block stage; every further stage takes its predecessor's block B steps
  later, on one shared gate, and the last stage takes it G steps later, on a gate of its
  own, where G = D - 1 - B - (S - 2) B and S = ceil((D - 1) / B) stages;
- the output register, on the step gate, takes word (p + B - ((D - 1) mod B)) mod B of the
  last stage on every step.

The last stage therefore holds each block exactly during the B steps in which its words
leave. A core reset opens every gate, clears the count and the valid flag of every word, as
the shift register's reset did. The input buffer's valid flags need no reset, since every
entry is written again after a reset before its block moves on; their reset is kept so that
every word of the delay reads invalid after a reset. The alignment delay has D = 64, B = 4 and S = 16 (68 words
for 64); the tag delay has D = 67, B = 3 and S = 22 (69 words for 67).

Spare cells
-----------

The 1.1 patch took 25 flops and 98 logic cells, most of them a22o, a32o, nand2, a21oi and
inverters, and its repair took 11 buffers. A spare set holds one flop (dfxtp_1), one mux2_1,
one a22o_1, one a21oi_1, two nand2_1, one nor2_1, two inv_2, one buf_2 and one tie cell
(conb_1): 72.6 um2 (1,742 um2 for the 24 sets, as the spare stage reports). Its inputs, the flop's clock among them, are tied low by the set's tie
cell and its outputs are left open, so a set draws leakage only. A tied clock keeps the
flop off the tree and out of the scan chains; a change that uses the flop joins it to the
nearest leaf of its clock, as the 1.1 patch did with new flops. The sets are named
``spare_<column>_<row>_<cell>`` and placed after global placement in two rows at a quarter
and three quarters of the band's height, 12 sets a row at a pitch of 227 um, the rows
staggered by half a pitch, so that every point of the band is within about 150 um of a set.
A set that would stand over a turned macro stands just past the macro's face towards the
band. The stage measures the farthest point of the band from a set on a 10 um grid (146.6 um
in the layout) and stops beyond 155 um.
They are fixed and marked don't-touch, so repair and hold fixing keep them.

The area limit cuts the sets down. The revision's netlist is at 47.7% after scan, and 24
sets of 72.6 um2 bring it to 47.95% of the 48% limit, so each set holds one flop where the
1.1 patch's proportion would give it two, and no a32o.

Metal revision
==============

The metal revision is the low-power revision with one more status bit and revision 0x03,
made on the routed low-power layout with its spare cells and metal alone, so that the chip
can take it as a metal-only respin. ``STATUS`` bit 7 (``OUT_STALL``) is set at every
``clk`` edge with ``out_valid`` high and ``out_ready`` low and follows the rules of bits 6
to 0 (*Romansh-VSE interface*, "Register map" and "Status and counters"). The RTL change is
a patch of the low-power sources: the status register gets an eighth bit whose event is
``out_valid & ~out_ready``, and the revision byte becomes 0x03. Nothing else changes. With
``OUT_STALL`` never set, every port in every ``clk`` and ``clk_reg`` cycle equals the
low-power revision's, apart from ``ID`` reads and the read data that such a read leaves on
``reg_rdata`` until the next read.

Patch logic
-----------

Synthesis of the patched RTL changes the next state of two registers and adds one:
``rdata_hold[0]`` and ``rdata_hold[7]`` of the read data hold, and ``status[7]``. We write
the patch by hand in the spare sets' cell kinds, as small deltas on the routed logic:

- ``rdata_hold[0]`` takes ``old | (read & id_selected)``: the a22o_1 of a set with both its
  B inputs on the old next-state net. The old logic gives 0 in bit 0 of an ``ID`` read, so
  the read returns 0x03.
- ``rdata_hold[7]`` takes ``old | (read & status_selected & status[7])`` in the same way,
  with a mux2_1 for the AND. The old logic gives 0 in bit 7 of a ``STATUS`` read.
- ``status[7]`` takes ``~core_reset & ((status[7] & ~clear) | stall)``, where ``clear`` is
  a write of 1 to bit 7 of ``STATUS`` (nand2_1) and ``stall`` comes from the output unit's
  own ``~(out_valid & ~out_ready)`` through an inverter. This is one a21oi_1 and one nor2_1.

Every signal that the patch reads already exists in the routed netlist. The planning script
finds it by simulation: it evaluates each signal's expression over the registers on random
values and takes the start net with the same values in three runs of 65,536 (for example
``u_regs._0004_`` for ``acc_addr == 0x10``). The same runs compare the patch with the
patched netlist at each changed register. Equivalence checking of the final netlist against
the resynthesized RTL then proves it.

Placement of the patch
----------------------

``out_ready`` arrives late in the cycle (the port budget leaves about 3 ns), so the status
register and its next-state gates must sit beside the output unit. The register file and the
read data hold are about 1.4 mm away, near the register port. The patch therefore uses one
spare set at the output unit for the register, and two sets near the register file for the
read logic, with two repeater runs between them: the clear from the register file to the
status register, and the register's output back to the read data hold.

The planning script takes spare cells by query. It minimizes the squared length of each new
connection, plus a hundred times the square of any length over 300 um, with heavier weights
on the late path, and places each repeater run as a whole. A run of 300 um is about the
longest that keeps the met3 antenna ratio and the 1.5 ns slew limit with buf_2 and inv_2
repeaters. The bound is a cost, not a rule: the read-back run's last hop, from spare_3_0 to
the mux2_1 in spare_2_1, is about 320 um (132 um along the row and 188 um across), and the
antenna and slew checks pass on it. A climb between the two spare rows is about 190 um of
met2, which broke the met2 antenna ratio (534 against 400) on the small input of a buffer
and of the a21oi on the first runs, so the clear run's climb now ends on an inverter.

The patch uses 25 spare cells in 13 sets (run metal-c):

================ ====================================== =================================
Set              Cells used                             Joins
================ ====================================== =================================
spare_9_0        dfxtp_1, mux2_1 (scan), a21oi_1,       ``status[7]`` and its next state,
                 nor2_1, 2 inv_2 (stall, clear),        27 um from the output unit's
                 buf_2 (read-back)                      stall net
spare_2_1        nand2_1, mux2_1, a22o_1, 2 inv_2       clear, bit 7 of the read data,
                                                        12 to 48 um from the taps
spare_3_1        a22o_1, buf_2 (clear)                  bit 0 of the read data, 111 um
                                                        from ``id_selected``
spare_4_1 to     buf_2 (clear)                          the clear run, about 230 um apart
spare_7_1
spare_8_0        buf_2 (read-back), inv_2 (clear)       both runs
spare_3_0 to     buf_2 or inv_2 (read-back)             the read-back run, about 230 um
spare_7_0                                               apart
================ ====================================== =================================

Inputs that a used cell does not need (the A1 input of the bit 7 mux2_1, which gives 0
outside a ``STATUS`` read) stay on the set's tie.

Clock, scan and masks
---------------------

The spare flop joins ``clknet_leaf_151_clk_root3752``, whose buffer stands 2.7 um away and
drives 9 registers against 14 on the fullest leaf of that tree. No leaf of a synchronizer
is used (design review E1). The flop takes a spare mux2_1 in front of its D input with
``scan_en`` on its select, and joins the core chain after ``u_output.out_y[5]``, 4.6 um
away. That chain (chain 7 of the shift check) grows from 1,397 to 1,398 flops, and the next
flop of the chain, ``u_output.out_y[8]``, takes the new flop's output as its scan input.

The patch changes the pins of 50 nets. The router routes those nets again, and the 23 other
signal nets whose met1 crosses a used spare pin, on met1 to met3 only: 73 nets. Every other
net is held as fixed wiring while it routes, so the router moves neither the neighbours nor
the clock trunks. Clock nets that cross a used pin are held as well, so that no sink of the
tree moves; on the first layout one such leaf was routed again and its sinks arrived 16 ps
later (design review M1). The base layers, the placement and fill, and the via3, met4, via4
and met5 masks of release 1.2 are kept, which sign-off checks with ``[frozen]``. A spare
output that held metal shuts in is passed over, and the planning script takes the next cell
(none on run metal-c).

Timing of the new paths
-----------------------

The table gives the patch stage's own timing of the new paths, extracted at each corner
(run metal-c). The worst new setup path runs from ``out_ready`` through the output unit, the
stall inverter, the a21oi, the nor2 and the scan mux into the flop.

========================================== ========== ========== ========== ==========
Path                                       Setup ss   Setup ff   Hold ss    Hold ff
========================================== ========== ========== ========== ==========
``out_ready`` to ``status[7]``             +0.690 ns  +3.224 ns
``hold_addr`` to ``status[7]``             +2.019 ns  +10.103 ns
``out_y[5]`` to ``status[7]`` (shift)                            +1.122 ns  +0.313 ns
``hold_addr`` to ``rdata_hold[0]``         +4.651 ns  +10.809 ns
``hold_addr`` to ``rdata_hold[7]``         +5.376 ns  +11.025 ns
``rdata_hold[0]`` to itself (hold)                               +2.329 ns  +0.666 ns
``rdata_hold[7]`` to itself (hold)                               +2.026 ns  +0.572 ns
``status[7]`` to ``out_y[8]`` (shift)                            +0.914 ns  +0.245 ns
========================================== ========== ========== ========== ==========

Hold into ``status[7]`` is reported for the shift path, which is the shorter of its two
paths; the functional loop through the a21oi, the nor2 and the mux has more delay.

Sign-off of the whole block (run metal-signoff) gives +0.633 ns of setup slack and +0.075 ns
of hold slack, against +0.657 ns and +0.075 ns in release 1.2. The latest register is
clocked at 3.413 ns at ss and 1.249 ns at ff, against 3.410 ns and 1.248 ns, within the
3.5 ns limit. No net of that register's clock path was routed again, and the 3 ps were not
traced further.


Fast grade
==========

The fast grade, ``romansh_vse_fast``, is the metal revision's function at a 90 MHz core clock
(``clk`` 11.111 ns), laid out again from RTL in the base revision's outline with every pin and
SRAM where they were, so that it drops into the chip in place of the metal revision. 90 MHz
carries the 720p raster at 72 frames per second (1,650 x 750 x 72 = 89.1 MHz) at one output
pixel per cycle. ``STATUS`` bit 7 and ``ID`` 0x56534003 are those of the metal revision, so
software and the testbench treat both alike. Its RTL is the low-power revision's with the
metal function written in as ordinary logic, and the modules that differ stand in
``rtl_fast/``. Releases 1.0 to 1.3 are unchanged.

Where 75 MHz stops
------------------

The routed metal revision timed against the fast grade's limits misses setup at ss by
1.588 ns on 63 endpoints (run fast-baseline, run record "Where 75 MHz stops"). Hold, the
electrical limits, shift and the crossings pass. The misses fall into seven classes, counted
by the project's path script on sign-off's extraction:

======================================= ======== ========== ====== ==================================
Class                                   Failing  Worst      Levels Cause
======================================= ======== ========== ====== ==================================
Step enable (stall) to the slot gates   6        -1.588 ns  16     buffering sized for 13.333 ns
Disparity multipliers                   8        -1.319 ns  15     8 x 8 multiply in one stage
Hole counters                           13       -1.303 ns  40     event as a 32-bit carry-in
Blender                                 31       -0.906 ns  23     11 x 9 multiply, gap compare
Warp window emit                        3        -0.344 ns  11     66-way select by the step count
Boundary marks                          2        -0.252 ns  16     gap compare
Scan output in the functional mode      1        -0.177 ns  9      chain end far from its pin
======================================= ======== ========== ====== ==================================

Sign-off judges the scan output in an item of its own and passes it with +0.027 ns, so its
miss is the script's. The east ports (+0.049 ns on ``out_ready``, +0.009 ns on
``out_valid``) and the crossing bound (+0.025 ns, on the metal patch's spare flop at the
output unit) pass with almost nothing.

To tell sizing from structure, the fast RTL without any of the changes below (the metal
function written in, run fast-t0) went through the whole flow at 11.111 ns. Its placement
met the clock with +0.27 ns by the flow's estimate, and its routed layout passes sign-off's
slack and electrical checks with +0.327 ns of setup and +0.067 ns of hold. Every class that
failed on the metal layout passes there:

======================================= ============ ====== =====================================
Class (fast-t0, routed)                 Worst        Levels Path
======================================= ============ ====== =====================================
Blender weight multiply                 +0.327 ns    20     ``weight_copy[3]`` to ``scaled_2[10]``
Frame and hole counters                 +0.556 ns    41     ``frame_done`` to ``frame_count[31]``
East port ``out_valid``                 +0.389 ns    7      ``u_rst_sync.stage2`` to ``out_valid``
East port ``out_ready``                 +0.668 ns    6      ``out_ready`` to ``status[7]``
Disparity multipliers                   +1.086 ns    21     ``stored_word[24]`` to ``scaled[7]``
Boundary marks                          +1.132 ns    18     ``depth_2[0]`` to ``jump_2``
Step enable to the clock gates          +1.420 ns    12     ``u_step.col[10]`` to a window gate
Warp window (write and emit)            +1.095 ns    13     ``source_q[3]`` to a slot gate
Crossings                               +4.159 ns    6      ``hold_addr[7]`` to ``staging[6]``
SRAM read data to capture flops         +4.170 ns           right view, bank 3
======================================= ============ ====== =====================================

So the stall class and most of the multipliers' miss came from a layout sized and buffered
for the slower clock, and the grade needs no pipeline stage. What remains thin is either
long logic that a faster structure shortens at no cost in registers, or a port path that
the layout holds.

Changes by class
----------------

No change adds a pipeline stage or a register, so every port keeps its cycle timing and the
output stream leaves in exactly the cycles that the metal revision's does. No timing exception
is added. The area decides between changes as much as the timing does. The limit is 48% of
the 791,997 um2 placeable area, 380,158.6 um2 after scan with the spare sets, compared
unrounded, and the fast-t0 netlist already takes 380,214 um2 (48.007%), so a change must pay
for itself in area or cost spare sets.

Blender depth test
    The first stage forms the depth gap (compare, subtract, select) and then compares it
    with the threshold, and the mask logic and the colour select wait for the result. The
    fast RTL forms ``right + threshold`` and ``left + threshold`` in parallel and compares
    each with the other depth: the candidates are far apart when ``left > right + threshold``
    or ``right > left + threshold``. Every operand is zero-extended to 9 bits, since an 8-bit
    sum would wrap (depths 1 and 1 with a threshold of 255 would then count as far apart).
    In 9 bits it is exactly the old test, with one adder and one compare in series instead
    of a compare, a subtractor, a select and a compare.

Boundary left-neighbour test
    The same restructure, also in 9 bits. ``depth_1 + threshold`` is already formed for the
    upper test, so the left test adds only ``depth_2 + threshold`` and two compares. With
    both compare changes the netlist after scan is 189 um2 smaller than fast-t0's.

Hole and frame counters
    ``frame_count``, ``frame_holes`` and ``last_frame_holes`` add their event as the carry-in
    of a 32-bit adder, so ``frame_done`` and ``hole_done``, which leave the output unit at
    the east edge, ripple through every bit (41 levels, +0.556 ns on fast-t0). Taking the
    event as an enable of ``count + 1`` starts the chain at the counter's own flops. It was
    synthesized (run fast-t1) and costs 425 um2, six spare sets, because every bit then needs
    a hold multiplexer, so the counters keep their form and the class is left to the layout.

Multipliers
    The disparity unit's 8 x 8 multiply and the blender's 11 x 9 multiplies stay in one
    stage each. Synthesized and repaired at 11.111 ns they pass with +1.1 ns and +0.33 ns on
    fast-t0. Splitting them over the stage after would add 9 registers a view in the
    disparity unit and 45 in the blender, which the area does not allow. A reserve for the
    blender is to recode the weight a frame ahead (radix-4 Booth digits held in the weight
    copy), which halves the partial products for 7 more registers and their recoding, about
    three spare sets; it is decided on the placed fast RTL.

Step enable (stall)
    No RTL change. ``out_room`` is ``~spare_valid`` of the output skid buffer, a register
    beside the east pins as ``out_ready``'s loads must be, and the step decision follows
    from registers only. The layout at 11.111 ns sizes and buffers the broadcast to the
    clock gates of both views for the faster clock (+1.42 ns on fast-t0).

Warp window
    The depth test of a pixel and its write into the slot stay in one cycle, because the next
    pixel can land on the same slot. The write enable of slot ``i`` is
    ``target[i] & (~valid | stored depth <= source depth)``, with both operands registered,
    where ``target`` is zero for an invalid source or one whose target lies outside the row.
    The slot's clock gate takes ``step & (write | clear) | rst``. The compare is 8 bits, and
    the path is +1.10 ns on fast-t0. The emit select by the step count is +1.4 ns there, so
    it keeps its binary select.

East ports and the stall bit
    ``out_ready`` reaches the skid buffer's flops and the stall bit ``status[7]``, which
    samples ``out_valid & ~out_ready`` at every edge of the ungated ``clk``, as every status
    bit does, so a pixel that waits at the end of a sequence with ``step`` at 0 still sets
    it. The layout's settings send that one register of the register file to the east
    region beside the pins, as the metal revision's spare flop was, so that its path is as
    short as the skid buffer's. Its clear comes from the register port's hold registers
    through the core's handshake, bounded by the 11.111 ns crossing limit.

Reset-gated ports
    ``out_valid``, ``left_ready`` and ``right_ready`` are skid buffer flags gated with the
    synchronized core reset, which comes from the synchronizer beside the clock and reset
    pins, 140 um west of the band's centre. The east edge has the tighter budget and the
    longer wire (about 1.5 mm, against 1.2 mm to the west pins). The layout holds both
    (+0.389 ns on ``out_valid`` and +1.89 ns on ``left_ready`` on fast-t0). A copy of the
    synchronizer's last stage at the east end would shorten it, but a first stage with two
    loads is not a two-flop synchronizer, and a later copy would leave ``out_valid`` high in
    the first cycle of a reset, so we keep one.

Scan output
    A chain ends where the stitch by location ends it, never on a synchronizer's first
    stage. In the functional mode ``scan_out`` carries a core register against the 4 ns
    tester budget; on fast-t0 the worst such path has +2.0 ns.

Budgets at 11.111 ns
--------------------

The port budgets follow the rule of the section "Timing budgets", with 0.4 ns of
uncertainty, 0.175 ns of OCV on the insertion delay and 0.3 ns of skew. The register port
keeps its 16 ns outside on the unchanged 40 ns ``clk_reg``.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 12 12 16

   * - Path (``clk``, 11.111 ns)
     - Outside
     - After uncertainty
     - After OCV
     - After skew
     - Path before derate
   * - ``left_*``, ``right_*`` in, ``*_ready`` out
     - 5.0 ns
     - 5.711 ns
     - 5.536 ns
     - 5.236 ns
     - 4.99 ns
   * - ``out_*`` out, ``out_ready`` in
     - 7.25 ns
     - 3.461 ns
     - 3.286 ns
     - 2.986 ns
     - 2.84 ns

The east edge keeps 2.84 ns of path inside, against 3.58 ns at 75 MHz, so its flops stay
beside the pins with at most a few gates in front.

The SRAM read path has half a period, 5.556 ns, with a clock of 50% duty cycle at the pin.
Less the 0.58 ns of derated data delay and the 0.4 ns of uncertainty, 4.58 ns remain for
the wire to the capture flop, its setup time and the skew between the two gates' branches
(1.1 ns less than at 75 MHz). These figures rest on the macro's typical-only view and are an
estimate. On fast-t0 the path has 4.17 ns of slack, so the macro could give its data about
4.3 ns after the falling edge before the capture missed. The behavioural model used in
simulation gives it after 3 ns, which leaves 2.56 ns at 11.111 ns. Sign-off's pulse-width
and minimum-period items cover the macro's clock pin.

The tree is built by the released scripts and settings (sdlclkp_4 gates, buffers of size 4
and up, the sparse gates' copies of up to 64 registers), which do not depend on the period.
The insertion delay depends on the placement, though, and is measured on the routed fast
grade at ss and ff against the 3.5 ns limit. The crossings are bounded by one core period,
11.111 ns.
The core still uses a hold register two ``clk`` edges after its first synchronizer stage
has taken the request level, which is more than two core periods after the port's edge.

Latency and resets
------------------

No pipeline gets longer, so the latency from a pixel's input to its output, the drain after
a frame's end and every cycle of the output stream are the metal revision's. The first
pixel of a frame leaves in the same ``clk`` cycle in both, and ``make compare_fast`` checks
that cycle by cycle with both revisions at 11.111 ns.

The register port's latency in ``clk_reg`` cycles can fall by one, since the core's
synchronizer wait shrinks from 26.7 to 40 ns to 22.2 to 33.3 ns. The interface's range of 3
to 5 ``clk_reg`` cycles still holds.

The core alone needs four ``clk`` edges of reset to clear every flop, well inside the
16-cycle minimum. The minimum is set by both resets together: the port clears its request
level at most 160 ns after ``rst_reg_n`` falls, and the core's synchronizer may take three
``clk`` cycles more to see it. At 11.111 ns that is 193.3 ns, and 16 cycles are only 177.8
ns, so the fast grade asks for ``rst_n`` low for at least 18 ``clk`` cycles (200 ns). A chip
that counts the metal revision's 16 cycles must count 18 for the fast grade, and the
interface and the integration notes say so. The port reset's minimum of four ``clk_reg``
cycles is unchanged, since its clock is.

The testbench works out the core reset's length from its clock period by the same rule, so
it holds ``rst_n`` for 16 cycles at 13.333 ns and for 18 at 11.111 ns, in every test that
resets the core: alone, with the port reset, in mid-traffic and at power-up from a random
start state. Its sweep of a core reset against a register access counts the reset's
position in ``clk`` edges from the request, so a reset at position 8 falls eight core
cycles after the request at either clock. At 11.111 ns the sweep runs from position -24 to
+40, from a reset that ends six edges before the request to one that falls after the
access has completed, and at 13.333 ns from -22 to +34. Release 1.4's bench counted 24 core
cycles from its start to the request, which holds at 13.333 ns only, and failed one item
at 11.111 ns on the fast and the metal RTL alike. The run record of the bench fix (run
bench-ratio) gives the places where the bench relates the two clocks and the positions
played before and after.

Area, utilization and power
---------------------------

The changes add no register and save area. With the 24 spare sets of the low-power
revision the fast netlist after scan must stay under 380,158.6 um2, compared unrounded; its
figure on the routed grade is in the run record. The 24 sets are placed as there.

The low-power revision used 80.94 mW at 75 MHz, of which the 40 mW assumed for the SRAMs'
static draw does not scale. The rest, 40.94 mW, scales to 49.1 mW at 90 MHz, so the grade
should draw about 89 mW against the goal of 92.8 mW, with about 39 mW of logic against
the 40.8 mW that 34 mW scales to, a margin of under 4%. The layout at the faster clock
upsizes and buffers more than a scaling shows, so sign-off's power and IR drop checks on the
routed grade give the figures that count.

What stays thin or unchecked
----------------------------

The routed grade (layout fast-t3, signed off in run fast-ratio-signoff) meets every limit, but
with little to spare in a few places, and some figures rest on models that are not sign-off
grade.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Margin
     - Note
   * - Utilization after scan, with the 24 spare sets
     - 134 um2 under 48 %
     - 47.983 % (380,025 of 380,159 um2). A change that adds a register costs spare sets.
   * - Setup of the disparity multiply at ss
     - +0.201 ns
     - One stage, as at 75 MHz. Its slack moved by up to 0.9 ns between layouts with
       placement alone.
   * - Setup of the blender's weight multiply at ss
     - +0.302 ns
     - The reserve (a weight recoded a frame ahead) was not built.
   * - Logic power on the workload at tt
     - 1.6 mW under 40.8 mW
     - 39.2 mW of 89.0 mW in all, against the goal of 92.8 mW.
   * - Paths through the SRAMs
     - estimate
     - The macro has a typical-only timing view, so these slacks are estimates.
   * - The testbench's ``FILL_LIMIT`` sweep
     - three steps
     - At 11.111 ns it crosses the frame start at step 18 or 19 of 10 to 22 (16 at 13.333 ns).


Compact derivative
==================

The compact derivative, ``romansh_vse_compact``, is the metal revision's function at 75 MHz
(``clk`` 13.333 ns) for a chip that has less room for the block. The eight macros take 2.276
of the 3.503 mm2 of the earlier outline, and a row of 1,280 pixels fills only 320 of each
bank's 512 words, so 37.5% of the line memory is never used. The derivative keeps each view's
stored row in three macros instead of four and is laid out from RTL through the whole flow in
an outline of its own. From a reset, every port carries the metal revision's value in every
``clk`` and ``clk_reg`` cycle, and ``ID`` reads 0x56534003 as there, so software and the
testbench treat both alike. The earlier configurations keep their layouts and their sign-off.

The RTL is the metal revision's own, the low-power sources with the metal revision's RTL patch
applied, and one file differs: ``rtl_compact/vse_line_memory.sv`` takes the place of the
low-power line memory. The fast grade's RTL is not used. Its restructured compares serve
90 MHz, which the derivative does not run at, and with the metal revision's own sources the
cycle comparison against the metal revision differs in the line memory alone.

The function, the register map, the resets and their minimum lengths, the modes, the eight core
scan chains and the register chain, the clock gating of the low-power revision, the
constraints at 13.333 ns and every budget of section "Timing budgets" stay as they are. The
sign-off configuration holds every limit of the block at 75 MHz and the goals below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Goal
     - Limit
     - Reason
   * - Die area
     - at most 2,977,000 um2
     - 15% under the 3,503,270 um2 of every earlier revision
   * - Die aspect, width over height
     - 1.8 to 2.2
     - a rectangle of about 2:1
   * - Power on the workload run, ``tt_025C_1v80``, mode ``func``
     - at most 74 mW
     - the low-power revision's 84 mW less the 5 mW assumed for each of the two SRAMs that go
   * - Logic power, the total less the SRAMs' Liberty power and 5 mW for each
     - at most 34 mW
     - as in the low-power revision
   * - Output pixels per cycle in the workload run
     - at least 0.999
     - as in every revision

Bank mapping
------------

Each view has three ``sky130_sram_2kbyte_1rw1r_32x512_8`` banks, port 0 only, with the word
layout of section "Line memory". Two rules must hold on every memory step (an input, pad or
flush step) and across the turn of a row and of a frame, with any number of drain steps and
stalls in between. A bank must see at most one access a step, and it must take no clock edge
on the step after its read, when its capture flops load, because its read data drops 1 ns
after its next rising edge and no timing view covers that drop (section "Read data of a gated
bank").

Column x in bank x mod 3 at word x div 3 breaks one of the two rules for every fixed lag.
Let the live word of a column be written L memory steps after its read, so that inside a row
the step that reads column x writes column x - L.

* With L = 3k both accesses of every step go to the same bank.
* With L = 3k + 2 the banks differ inside a row, but in the first L steps of a row the write
  is of column 1280 + x - L of the row before, and since 1280 mod 3 = 2 that column sits in
  bank x mod 3 as well.
* With L = 3k + 1 the step after the read of column x writes column x + 1 - L, which inside
  a row is again in bank x mod 3. With L = 4, column 10 is read from bank 1, and on the next
  step column 7, also in bank 1, is written on the capture edge.

The compact line memory therefore addresses each view's memory as a ring of 1,281 words
counted in memory steps. Drain steps and stalls do not advance it. Memory step m writes ring
address m mod 1281 and reads ring address (m + 5) mod 1281, and ring address a is bank a mod 3
at word a div 3, so each bank uses words 0 to 426. The write pointer is a counter of a bank
and a word that advances on every memory step, and a core reset sets it to bank 0, word 0. The
read pointer is derived from it: bank (b + 2) mod 3, and word w + 1 from bank 0 or w + 2 from
banks 1 and 2, less 427 past the ring's end. The two are five ring addresses apart in every
state, not only in the states that a reset reaches, and the read pointer is bank 2, word 1
(ring address 5) after a reset. A write pointer outside the ring, which only scan or an upset
can leave, runs back into it within three memory steps, since the counter wraps from any bank
code of 2 or more and from any word of 426 or more: a bank code of 3 goes on to bank 0 at the
next word (word 0 from a word of 426 or more), which is a state of the ring, and a word past
426 goes to word 0 when the bank wraps. Both rules hold meanwhile (bank code 3 clocks no
bank), and the words past 426 that it may address are unused words of the macro. The live word of the column read at
step m waits in four pending stages and is written at step m + 4. The boundary marks of that
column reach the line memory three memory steps after its read, as in the four-bank memory,
and wait one step more. The column count no longer addresses the memory, and a column's word
moves one ring address down from row to row: column x of the r-th row after a reset (r from
0) is read from ring address (x + 5 - r) mod 1281, so column 0 of row 1 is read from
address 4.

The rules hold for this mapping in memory steps as follows.

#. One access per bank per step. At step m the read bank is (m + 5) mod 3 = (m + 2) mod 3,
   because 1281 is a multiple of three, and the write bank is m mod 3. The two never meet.
#. No edge on a bank on the step after its read. The bank read at step m is (m + 2) mod 3. At
   step m + 1 the read bank is m mod 3 and the write bank (m + 1) mod 3, neither of them
   (m + 2) mod 3, and that bank is written at step m + 2. The capture flops load on the first
   step after the read. That step may be a drain step, which clocks no bank, and it may come
   after any number of stalls, which clock nothing, because a bank's gate opens only on a step
   that accesses it.
#. Every column reads what it wrote one row earlier. Rows are always 1,280 memory steps.
   Outside a core reset, the column count is the number of memory steps since the reset,
   modulo 1,280: the step control advances it by one on every memory step, from 1279 (or any
   count past it) to 0, in the run, pad, flush and tail phases alike, and nothing else sets it
   but a core reset (sections "Rows, frames and steps" and "Frame end and the tail row").
   Marker errors, drops and the lost-eof rule change which cycles are memory steps and what
   the live side carries, never how the count advances. The read of column x at
   step m is of ring address m + 5, last written at step m + 5 - 1281 = (m - 1280) + 4. That
   is the write of the live word of column x one row earlier.
#. No word is read after it is overwritten. Ring address m + 5 is written at step m - 1276 and
   next at step m + 5, after the read at m.
#. Row and frame turns change nothing. The ring knows neither rows nor frames, and as 1281 =
   3 x 427, the bank sequence 0, 1, 2 runs on without a break where the ring wraps from
   address 1280 (bank 2, word 426) to address 0 (bank 0, word 0). Drain steps between a flush
   row and the next frame's row 0, one, two, three or more, advance no pointer and no pending
   stage.
#. The read side is that of the four-bank memory: the capture flops at the pins load on the
   first step after the read, the bank select follows in the next cycle, and the stored word
   is registered as before. The latency seen at the ports does not change.

The first table follows frame A across the turn from row A1 to row A2, with both inputs always
ready and A0 started at the first step after a core reset. The write pointer wraps inside it;
the read pointer wrapped five steps earlier.

=========== ============ ================= ================= ===================
Memory step Live column  Read address      Write address     Word written
                         (bank, word)      (bank, word)      (row, column)
=========== ============ ================= ================= ===================
2557        A1, 1277     0 (0, 0)          1276 (1, 425)     A1, 1273
2558        A1, 1278     1 (1, 0)          1277 (2, 425)     A1, 1274
2559        A1, 1279     2 (2, 0)          1278 (0, 426)     A1, 1275
2560        A2, 0        3 (0, 1)          1279 (1, 426)     A1, 1276
2561        A2, 1        4 (1, 1)          1280 (2, 426)     A1, 1277
2562        A2, 2        5 (2, 1)          0 (0, 0)          A1, 1278
2563        A2, 3        6 (0, 2)          1 (1, 0)          A1, 1279
=========== ============ ================= ================= ===================

Step 2560 reads address 3, written at step 1284 with the live word of step 1280, which is
column 0 of A1. The second table follows the same frame to its end. B's first pixels are not
waiting when A's tail row is due, so the tail row runs as FLUSH (memory steps 3840 to 5119),
two drain steps follow, and B0 starts at memory step 5120 with an invalid stored side.

=========== ============ ================= ================= ===================
Memory step Live column  Read address      Write address     Word written
                         (bank, word)      (bank, word)      (row, column)
=========== ============ ================= ================= ===================
5117        FLUSH, 1277  1279 (1, 426)     1274 (2, 424)     FLUSH, 1273
5118        FLUSH, 1278  1280 (2, 426)     1275 (0, 425)     FLUSH, 1274
5119        FLUSH, 1279  0 (0, 0)          1276 (1, 425)     FLUSH, 1275
drain       none         none              none              none
drain       none         none              none              none
5120        B0, 0        1 (1, 0)          1277 (2, 425)     FLUSH, 1276
5121        B0, 1        2 (2, 0)          1278 (0, 426)     FLUSH, 1277
5122        B0, 2        3 (0, 1)          1279 (1, 426)     FLUSH, 1278
5123        B0, 3        4 (1, 1)          1280 (2, 426)     FLUSH, 1279
=========== ============ ================= ================= ===================

Step 5119 reads column 1279 of A2 from address 0, written at step 3843. Its capture falls on
the first drain step, and bank 0 is next written at step 5121. With one drain step or three
the memory steps and their addresses are the same.

After a core reset the pointers restart together with the column count. The write side stays
off for the first four memory steps, while no pending stage holds a word, and the first row
after the reset has ``stored_valid`` low, as in every revision. What that row reads is stale
and is not used as data.

The boundary marks leave the boundary unit on steps, drain steps included, while the pending
stages advance on memory steps only. The marks that come out on the drain steps after a flush
row are therefore written with other words of that row, in the compact memory as in the
four-bank memory, which writes the marks present on each memory step just as the compact
memory does one step later. Those words belong to the flush row, which only the next frame's
row 0 reads, with its stored side invalid, so no port sees them.

Three assertions in the RTL check the rules in every RTL simulation, outside the core reset
and while ``scan_en`` is low:

* ``one_access_per_bank``: no bank is read and written in the same step.
* ``word_in_ring``: no enabled bank gets a word address past 426.
* ``no_edge_after_read``: a bank is not enabled on the step after its read, while its capture
  flops wait to load.

The RTL's assertions do not reach a netlist. At the macro's pins two of the rules show, and a
checker bound into every instance of the macro's model checks them in every run that sign-off
makes of the derivative, RTL and gate-level alike, once ``rst_n`` has been low and then high
for four ``clk`` edges and while ``scan_en`` is low: no selected edge at a word past 426, and no
rising edge on a bank in the ``clk`` cycle after its read. The second sees a capture step only
when no stall comes between the read and the capture; one access per bank per step has no form
at the pins. What the pins do not show rests on the RTL's assertions and on the proof of the
netlist against the RTL.

Floorplan
---------

Each row has three macros across and none turned. The left view's row is in the north and the
right view's in the south, banks 0 to 2 from west to east, each with port 0's data pins
towards the band. The first two macros of a row are a mirrored pair that shares one control
channel, the port-1 faces of the second and third meet across the tie channel, and the third
macro's control pins face a channel of their own at the east end. The south row is the north
row mirrored top to bottom.

.. list-table:: Compact rows and spaces, west to east (orientations in OpenDB's names)
   :header-rows: 1
   :widths: 14 86

   * - Row
     - Spaces and macros
   * - north
     - strip 20 um, bank 0 (MY), control channel 100 um, bank 1 (R0), tie channel 40 um,
       bank 2 (MY), control channel 120 um
   * - south
     - strip 20 um, bank 0 (R180), control channel 100 um, bank 1 (MX), tie channel 40 um,
       bank 2 (R180), control channel 120 um

Both rows come to the same width::

    width = 3 x 683.1 + 20 + 100 + 40 + 120 = 2,329.30 um

The core is 2,329.44 um wide on the site grid. Without turned macros the band reaches the west
and east edges over its whole height and spans the full core width. The taps, the port-1 tie
cells, the soft placement blockages of the spaces and the buffers at the SRAMs' port-0 inputs
are as in section "Floorplan". The data still runs west to east through the band: the input
stages at its west end, each view's line-memory control and capture flops along its own macro
row, the boundary detectors, disparity units and windows in the middle, and the alignment
delay, blender and output stage at the east end. The register file sits under the north row's
control channel. The clock root stands at the band's mid-height above the clock pin's channel,
not at the band's centre (section "Pins, power grid and clock" below).

Band height and utilization
---------------------------

With no turned macros the placeable area is the band across the core width, and the outline
follows from the cell area and the planned utilization::

    band height = cell area / utilization / 2,329.30 um
    core height = 2 x (416.54 + 20) um + band height = 873.08 um + band height

The floorplan then snaps each SRAM row's top edge up to 0.8 um above a multiple of 6.9 um,
puts the core on whole rows of 2.72 um and starts it at 10.12, 10.88 um. The die is the core
with those margins on each side. Every rounding adds height, so utilization never rises.

The compact netlist has 22,312 cells and 11,214 flops, 308,089 um2 after synthesis and
378,244 um2 after scan replacement (run synth-compact). The 24 spare sets add 1,741.7 um2
(72.57 um2 each), which gives 379,985.7 um2. The band is fixed once, before closure, for 46%
of that area before the rounding: ``379,985.7 / 0.46 / 2,329.30 = 354.64`` um. The rounding
puts the south row's top edge at 449.30 um and the north row's at 1,222.10 um, a band of
356.26 um, and makes the core 2,329.44 x 1,232.16 um and the die 2,349.68 x 1,253.92 um.
That is 2.946 mm2 at 1.874:1, 15.9% under the 3,503,272 um2 of the earlier outline
(2,746.20 x 1,275.68 um; the goal's text rounds it to 3,503,270), with the netlist and the sets at
45.8% of the 829,886 um2 placeable.

.. list-table:: Compact outline by planned utilization, computed with the floorplan
   script's rounding on the netlist of run synth-compact and the 24 spare sets
   :header-rows: 1
   :widths: 11 11 11 16 16 13 9 13

   * - Utilization before rounding
     - Band before rounding
     - Band after rounding
     - Core
     - Die
     - Die area
     - Aspect
     - Utilization after rounding
   * - 44%
     - 370.76 um
     - 376.96 um
     - 2,329.44 x 1,253.92 um
     - 2,349.68 x 1,275.68 um
     - 2,997,440 um2, over the goal
     - 1.842
     - 43.3%
   * - 45%
     - 362.52 um
     - 363.16 um
     - 2,329.44 x 1,240.32 um
     - 2,349.68 x 1,262.08 um
     - 2,965,484 um2
     - 1.862
     - 44.9%
   * - 46% (chosen)
     - 354.64 um
     - 356.26 um
     - 2,329.44 x 1,232.16 um
     - 2,349.68 x 1,253.92 um
     - 2,946,311 um2
     - 1.874
     - 45.8%
   * - 48%
     - 339.86 um
     - 342.46 um
     - 2,329.44 x 1,218.56 um
     - 2,349.68 x 1,240.32 um
     - 2,914,355 um2
     - 1.894
     - 47.6%

At 44% the rounding alone pushes the die past the area goal. 45% stays 11,516 um2 under it,
and 46% stays 30,689 um2 under it while its 45.8% after the rounding leaves 2.2 points below
the limit of 48%. The final netlist after scan, with the spare sets, must stay at or under 48%
of the placeable area of the compact layout (398,345 um2), as the project's utilization check
measures it. That leaves 18,360 um2, 4.8% of the figure above, for changes before closure.

Pins, power grid and clock
--------------------------

Every pin keeps its edge and its order along that edge from the metal revision, with new
coordinates from the floorplan script's rule. The band meets the west and east edges from
449.30 to 805.56 um. West and east pins are on met3 at a pitch of 1.36 um, north and south
pins on met2 at 0.92 um, as before. A project check compares the order along each edge with
the metal revision's DEF.

.. list-table:: Pins of the compact outline, computed with the pin rule of the floorplan script
   :header-rows: 1
   :widths: 22 10 30 38

   * - Interface
     - Pins
     - Edge
     - Place along the edge
   * - left view
     - 32
     - west, upper half of the band
     - 695.30 to 737.46 um
   * - right view
     - 32
     - west, lower half of the band
     - 517.14 to 559.30 um
   * - output
     - 25
     - east
     - 610.98 to 643.62 um
   * - register port
     - 77
     - north, in the north row's control channel (713.22 to 813.22 um)
     - 728.41 to 798.33 um
   * - clock, reset, test
     - 21
     - south, in the south row's tie channel (1,496.32 to 1,536.32 um)
     - 1,507.19 to 1,525.59 um

The power grid keeps the met4 and met5 straps and pitches of section "Power grid". With no
turned macro there are no ring pairs, so no met5 strap needs an offset to clear one. The
static IR drop counts 5 mW for each of the six SRAMs (30 mW).

The ``clk`` pin lies in the south row's tie channel, about 341 um east of the band's centre,
because the middle macro of each row covers the centre and no channel can come nearer to it.
With the root at the band's centre as in the earlier outline, the trunk ran about 450 um up
the channel, 178 um on to the band's mid-height and 341 um west, and the routed tree of run
compact-c reached 3.587 ns at ss against the 3.5 ns limit, 0.18 ns later than the metal
revision's. The root therefore stands at the band's mid-height straight above the pin, so that
the trunk runs up the channel alone, and a clock gate's copies span at most 300 um of
registers rather than 400 um, which keeps one buffer level below most copies. On compact-c's
placement the tree builder's latest sink came 0.21 ns earlier with both (record "Compact
derivative closure"), and the routed tree of run compact-d reaches 3.235 ns at ss and
1.190 ns at ff. The other tree settings are those of the earlier revisions.

Spare cells
-----------

The 24 spare sets of the low-power revision stay, in two rows of 12 at a quarter and three
quarters of the band's height, staggered by half a pitch, and the spare stage's check that no
point of the band is farther than 155 um from a set stays. The old pitch of 227 um spans
2,724 um, past the compact core. The core width over 12 (194.1 um) with the earlier offsets of
a quarter and three quarters of a pitch does not serve either. The band's north-west corner is
then 167.1 um from the nearest set and its south-east corner about 163 um, because no turned
macro takes those corners as on the earlier outline, whose farthest point was 146.6 um.

The pitch is therefore the core width over 11.65, 199.95 um, and the two rows are centred on
the core by their sites. The site of the first set of the south row lies 15.0 um inside the
core's west edge. A set is a line of eleven cells about 31 um long, so a line that would run
past the core's east edge ends at it, which moves the last set of the north row about 17 um
west. On its 10 um grid the spare stage then measures the farthest point of the band at
141.5 um from a set, at the band's north-west corner; computed exactly at the corners, which
the grid misses by a few microns, it is 145.4 um, 9.6 um inside the limit.

The outline is sized at 46% where the base outline was sized at 44% at RTL freeze. The base
outline left room for the final revision's unit and later changes, and the derivative carries
the final function from its first RTL. At 44% the rounding alone puts the die at 2,997,440
um2, past the locked area goal, so the goal decides, and the 48% limit stays.

Power
-----

The goals are 74 mW in all and 34 mW of logic on the workload at ``tt_025C_1v80``. The
low-power revision drew 80.9 mW in all and 32.7 mW in the logic (run lp-signoff), which leaves
48.2 mW for its eight SRAMs, 40 mW assumed and 8.2 mW of Liberty power. Each memory step clocks
two banks of a view in both designs, so the six SRAMs should draw about the same 8.2 mW of
Liberty power on top of the 30 mW assumed for them. The logic is the low-power revision's apart from the
metal patch and the line memories. That gives an estimate of about 71 mW in all and about
33 mW of logic, about 1.3 mW under its goal. Sign-off's power check on the routed layout of
run compact-d gives 70.35 mW in all and 32.20 mW in the logic, 1.80 mW under its goal; the
six SRAMs draw 8.16 mW of Liberty power besides the 30 mW assumed.

Checks
------

The derivative is checked as follows.

* The three assertions of the line memory are active in every RTL run of the derivative, and
  the checker at the macro's pins in every run that sign-off makes of it, gate-level runs
  included. Each is seen to fire on a bad copy of the line memory.
* A bench of the project's own puts one, two and three drain steps between a flush row and
  the next frame, and also none (an overlapped tail row), many, stalls on the capture step and
  a core reset among drain steps, with the assertions on and the column invariant checked in
  every cycle.
* A cycle comparison of the compact derivative against the metal revision runs the 12 bench
  runs on both and compares every port in every cycle. A bad copy of the compact line memory,
  with one bank's read word address off by one, must make it fail. A copy with one bank's
  word address off by one for reads and writes alike is invisible at the ports, since the
  bank's single port moves both together; the ``word_in_ring`` assertion catches it.
* Sign-off of ``romansh_vse_compact`` with its own limits, together with the project's checks
  of the compact layout: utilization against 48%, the pin order against the metal revision's
  DEF and the spare sets' reach.

What stays thin or unchecked
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Item
     - Margin
     - Note
   * - Spare-set reach
     - 145.4 um at the corners against 155 um
     - Computed from the spare stage's placement rule on the planned outline. The layout's
       figure comes from the spare stage.
   * - Logic power on the workload at tt
     - 1.80 mW under 34 mW
     - 32.20 mW on run compact-d; a change that adds switching registers spends it.
   * - Read data of a bank on its capture step
     - no edge by construction
     - The 1 ns drop is not in the macro's Liberty view, so only the RTL assertion and the
       checker at the macro's pins check the rule, in simulation; the pins show it only when
       no stall comes between the read and the capture.
   * - Paths through the SRAMs
     - estimate
     - The macro has a typical-only timing view, so these slacks are estimates.
   * - Clock insertion delay at ss
     - 0.265 ns under 3.5 ns
     - 3.235 ns on run compact-d, with the root above the clock pin; the root at the band's
       centre reached 3.587 ns (run compact-c).
   * - Utilization after scan with the 24 spare sets
     - 19,202 um2 under 48%
     - 45.8% on the netlist of run synth-compact, on which the band was fixed; 45.69%
       (379,143 um2) on the committed RTL, whose read pointer is derived from the write
       pointer.
