=====================
Romansh-VSE interface
=====================

Romansh-VSE has two video inputs and one video output on the core clock ``clk``, and a
register port on its own clock ``clk_reg``. This document gives what a testbench sees at
those ports and registers, including the outcome wherever two requests meet on one
register or resource. The function behind the pixels (warping, blending, the line memory
and the step control) is given in *Romansh-VSE specification*.

The fast grade runs ``clk`` at 11.111 ns (90 MHz) and is the metal revision at every port and
register in every cycle from a reset. Where this document names the metal revision, the fast grade is
meant too. Its own figures are the video budgets below and the core reset's length.

The compact derivative (``romansh_vse_compact``) runs ``clk`` at 13.333 ns and is the metal
revision at every port and register in every cycle from a reset, ``ID`` (0x56534003) included:
only its line memory differs inside, three SRAMs a view in place of four (*Romansh-VSE
specification*, section "Compact derivative"). Where this document names the metal revision,
the compact derivative is meant too, with the metal revision's budgets and reset lengths.


Ports
=====

Budgets are the outside delays in ``func``, counted from the mean clock arrival at the
block's registers. The edges are those of the specification's floorplan section: the video
pins lie in the strips where the band meets the west and east edges, the register port in
the north row's control channel and the clock, reset and scan pins in the south row's tie
channel. Every input also has a minimum outside delay of 0 ns, is driven by a
``sky130_fd_sc_hd__buf_2`` and every output drives 20 fF. The fast grade keeps each edge's
share of the shorter period: 5.0 ns outside on the west edge and 7.25 ns on the east edge,
with the register port's 16 ns unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 20 18 24

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - south, tie channel
     - 13.333 ns period (40 ns in ``shift``)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south, tie channel
     - one core period to its synchronizer
   * - ``left_valid``
     - in
     - 1
     - ``clk``
     - west strip, upper half
     - input 6.0 ns
   * - ``left_ready``
     - out
     - 1
     - ``clk``
     - west strip, upper half
     - output 6.0 ns
   * - ``left_y``
     - in
     - 10
     - ``clk``
     - west strip, upper half
     - input 6.0 ns
   * - ``left_c``
     - in
     - 10
     - ``clk``
     - west strip, upper half
     - input 6.0 ns
   * - ``left_depth``
     - in
     - 8
     - ``clk``
     - west strip, upper half
     - input 6.0 ns
   * - ``left_eol``, ``left_eof``
     - in
     - 1 each
     - ``clk``
     - west strip, upper half
     - input 6.0 ns
   * - ``right_valid``
     - in
     - 1
     - ``clk``
     - west strip, lower half
     - input 6.0 ns
   * - ``right_ready``
     - out
     - 1
     - ``clk``
     - west strip, lower half
     - output 6.0 ns
   * - ``right_y``, ``right_c``
     - in
     - 10 each
     - ``clk``
     - west strip, lower half
     - input 6.0 ns
   * - ``right_depth``
     - in
     - 8
     - ``clk``
     - west strip, lower half
     - input 6.0 ns
   * - ``right_eol``, ``right_eof``
     - in
     - 1 each
     - ``clk``
     - west strip, lower half
     - input 6.0 ns
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east strip
     - output 8.7 ns
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - east strip
     - input 8.7 ns
   * - ``out_y``, ``out_c``
     - out
     - 10 each
     - ``clk``
     - east strip
     - output 8.7 ns
   * - ``out_hole``, ``out_eol``, ``out_eof``
     - out
     - 1 each
     - ``clk``
     - east strip
     - output 8.7 ns
   * - ``clk_reg``
     - in
     - 1
     -
     - north, control channel
     - 40 ns period
   * - ``rst_reg_n``
     - in
     - 1
     - asynchronous
     - north, control channel
     - one core period to its synchronizer
   * - ``reg_req``, ``reg_write``
     - in
     - 1 each
     - ``clk_reg``
     - north, control channel
     - input 16 ns
   * - ``reg_addr``
     - in
     - 8
     - ``clk_reg``
     - north, control channel
     - input 16 ns
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - north, control channel
     - input 16 ns
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - north, control channel
     - output 16 ns
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - north, control channel
     - output 16 ns
   * - ``scan_en``
     - in
     - 1
     - static, 0 in ``func``, 1 in ``shift``
     - south, tie channel
     -
   * - ``scan_in``
     - in
     - 9
     - [7:0] ``clk``, [8] ``clk_reg``
     - south, tie channel
     - input 4.0 ns
   * - ``scan_out``
     - out
     - 9
     - [7:0] ``clk``, [8] ``clk_reg``
     - south, tie channel
     - output 4.0 ns

The scan ports keep their 4.0 ns in both modes. In ``func`` each ``scan_out`` bit shows
the last flop of its chain and carries no meaning.


Video streams
=============

Pixels and markers
------------------

Each input pixel carries a 10-bit Y, a 10-bit chroma sample C and an 8-bit depth, where a
larger depth is nearer to the camera. The chroma is 4:2:2, with Cb on even columns and Cr
on odd ones, both sampled at the even pixel. A row has exactly 1,280 pixels. ``eol`` is
set on column 1279 of every row, and ``eof`` on the last pixel of a frame, which is
column 1279 of its last row and also carries ``eol``. A frame has one row or more.

The output has the same format, with ``out_hole`` set on every pixel that neither view
covers. A hole has ``out_y = 0`` and contributes chroma 0 to its pair, as given in
`Pair chroma at hole edges`_.

Handshake
---------

A transfer takes place at a rising edge of ``clk`` at which valid and ready are both high,
and the block samples the pixel and its markers at that edge. ``left_ready``,
``right_ready`` and ``out_valid`` come straight from flops and never depend on the other
side's signal in the same cycle. A source may raise valid whenever it has a pixel and need
not wait for ready. Once the block raises ``out_valid`` it holds ``out_valid`` and every
``out_*`` value until the pixel is taken, and ``out_ready`` may stay low for any number of
cycles. While ``out_valid`` is low the other ``out_*`` values carry no pixel and are
undefined.

The two inputs have independent handshakes, but the block consumes them in lockstep, one
pixel from each per step. Each input skid buffer holds two pixels, so one stream can run
two pixels ahead of the other before its ready falls. While the block pads or flushes a
row, while the other stream is being dropped and while the datapath stands in an output
stall, it takes no pixel from a skid buffer except to drop it, so that buffer's ready
falls once it holds two pixels. Ready is also low during the core reset.

Frames in and out
-----------------

Every input frame of H rows gives one output frame of H rows of 1,280 pixels, in order.
Output row y of a frame is sent while input row y+1 is written, or for the last row while
the tail row runs. Each output row ends with ``out_eol`` on column 1279, and the last row
of the frame carries ``out_eof`` on that column. A frame that ended on a marker error
still gives a full output frame (see `Markers`_).

The delay from an input pixel to the output pixel of the same column is about one row plus
``MAX_DISP`` plus the pipeline, and its exact value is given by the RTL. A testbench
compares the sequence of output pixels, not their timing. With inputs always valid and
``out_ready`` always high, back-to-back frames give one output pixel per cycle, apart from
the first row 0 after a reset.


Register port
=============

Protocol
--------

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` (ignored
in a read) and holds them all until it samples ``reg_ack`` high. ``reg_ack`` is high for
exactly one ``clk_reg`` cycle, and in a read ``reg_rdata`` holds the data in that cycle.
``reg_rdata`` then keeps the data of the last read until the next read is acknowledged, and
a write leaves it unchanged. A core reset does not change it. Before the first read after
power-up, and after a port reset until the next read is acknowledged, it is undefined: a
read cut off by the port reset may have loaded it without an acknowledge. The master then drops ``reg_req`` for at least
one cycle. A new request before the previous ``reg_ack`` is not allowed.

Inside, the access crosses to ``clk`` over a four-phase handshake. The port side raises a
request level, which reaches the core through a two-flop synchronizer. The core performs
the access and raises an acknowledge level, which returns through another two-flop
synchronizer. Both levels then fall the same way. The timing of one access, counted from
the ``clk_reg`` edge at which the port samples ``reg_req`` high (edge 0), is as follows.
A first synchronizer stage that resolves late adds one edge of its own clock where noted.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Event
     - Clock
     - When
   * - The port samples ``reg_req`` while idle with the acknowledge low, loads its holds
       and raises the request level.
     - ``clk_reg``
     - edge 0
   * - The core performs the access (a write lands in the register file, a read is held)
       and raises the acknowledge level.
     - ``clk``
     - third ``clk`` edge after the request level rises (fourth if late), 26.7 to
       53.3 ns after edge 0 (22.2 to 44.4 ns in the fast grade)
   * - The port raises ``reg_ack`` for one cycle with ``reg_rdata`` and drops the request
       level.
     - ``clk_reg``
     - edge 3 or 4 (5 if late), 120 to 200 ns
   * - The core sees the request fall and drops the acknowledge level.
     - ``clk``
     - third ``clk`` edge after the request level falls (fourth if late)
   * - The port sees the acknowledge low and can take a new request.
     - ``clk_reg``
     - 3 or 4 edges after ``reg_ack`` rises (5 if late)

The latency from the sampling edge to ``reg_ack`` is therefore 3 to 5 ``clk_reg``
cycles, and the master sees ``reg_ack`` one edge later. Back to back, one access takes 6 to
10 ``clk_reg`` cycles (240 to 400 ns). A request raised before the port can take it simply
waits. The latencies in ``clk_reg`` cycles, here and under `Resets`_, are those at the
rated ``clk`` period.

Register map
------------

Addresses are 8-bit word addresses. Unused addresses read 0 and ignore writes. Bits above a
field read 0 and are ignored in a write. Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 20 38 16 18

   * - Address
     - Name
     - Fields
     - Reset
     - Access
   * - 0x00
     - ``ID``
     - [31:16] 0x5653, [15:8] ``MAX_DISP``, [7:0] revision: 0x01 in the base and final
       revisions, 0x02 in the ECO and low-power revisions, 0x03 in the metal revision, the
       fast grade and the compact derivative
     - 0x56534001 at ``MAX_DISP`` 64 (ECO and low-power revisions 0x56534002, metal
       revision, fast grade and compact derivative 0x56534003)
     - RO
   * - 0x01
     - ``COMMIT``
     - [0] pending. Any write requests a commit, whatever its data.
     - 0
     - W, R pending
   * - 0x02
     - ``LEFT_FACTOR``
     - [7:0] left baseline factor, unsigned 2.6
     - 0x20
     - RW, staging
   * - 0x03
     - ``RIGHT_FACTOR``
     - [7:0] right baseline factor, unsigned 2.6
     - 0x20
     - RW, staging
   * - 0x04
     - ``BLEND_WEIGHT``
     - [7:0] right view's share in 1/256
     - 0x80
     - RW, staging
   * - 0x05
     - ``BOUNDARY_THRESHOLD``
     - [7:0] depth step that marks a boundary
     - 0x10
     - RW, staging
   * - 0x06
     - ``BLEND_THRESHOLD``
     - [7:0] depth difference above which the nearer candidate wins
     - 0x20
     - RW, staging
   * - 0x07
     - ``DROP_ROWS``
     - [9:0] rows of dropping before an eof is taken as lost. 0 acts as 1.
     - 360 (0x168)
     - RW, staging
   * - 0x08
     - ``FILL_LIMIT``
     - ECO, low-power and metal revisions only. [5:0] longest run of holes along a row that is
       filled. 0 turns filling off, and 33 to 63 act as 32.
     - 32 (0x20)
     - RW, staging
   * - 0x10
     - ``STATUS``
     - [0] ``EOL_ERR_L``, [1] ``EOL_ERR_R``, [2] ``EARLY_EOF_L``, [3] ``EARLY_EOF_R``,
       [4] ``DROP_L``, [5] ``DROP_R``, [6] ``LOST_EOF``; in the metal revision also
       [7] ``OUT_STALL``, set at every ``clk`` edge at which ``out_valid`` is 1 and
       ``out_ready`` is 0, outside a core reset. In the other revisions bit 7 reads 0.
     - 0
     - RW1C, sticky
   * - 0x11
     - ``FRAME_COUNT``
     - [31:0] frames finished, counted with the frame's hole count at the ``clk`` edge
       after the one at which a pixel with ``out_eof`` is taken. A read also takes the
       snapshots below.
     - 0
     - RO
   * - 0x12
     - ``HOLE_COUNT``
     - [31:0] snapshot of the holes taken at the output in the last finished frame
     - 0
     - RO
   * - 0x13
     - ``DROP_COUNT``
     - [31:0] snapshot of the input pixels dropped since the core reset, both streams
     - 0
     - RO

A read of 0x02 to 0x07, and of 0x08 in the ECO, low-power and metal revisions, returns the staging value as
written, so ``DROP_ROWS`` written as 0 reads 0 and ``FILL_LIMIT`` written as 63 reads 63. In
the base and final revisions 0x08 is unused. The staging set reaches the pixels only through a commit, as given in
`Registers and the frame`_. The counters are 32 bits wide and wrap to 0. Every register
returns to its reset value at a core reset. The port reset changes no register.


Outcomes where requests meet
============================

In the tables below a register access lands at the ``clk`` edge at which the core performs
it. The frame start is the ``clk`` edge of the first input step of a frame's row 0, column
0. It comes after the frame's first pixel has been taken at both inputs.

Registers and the frame
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - ``COMMIT`` lands one ``clk`` cycle before the frame start (the last cycle
       before).
     - The frame takes the staging set. ``COMMIT`` reads 1 up to the frame start and 0
       after it.
   * - ``COMMIT`` lands at the edge of the frame start.
     - The frame keeps the previous frame set. The commit stays pending and applies at
       the next frame start.
   * - ``COMMIT`` lands one ``clk`` cycle after the frame start (the first cycle after).
     - As above. The frame keeps the previous set, and ``COMMIT`` reads 1 until the next
       frame start.
   * - A read of ``COMMIT`` lands at the edge of a frame start that clears it.
     - Returns 1.
   * - ``COMMIT`` is written twice before one frame start.
     - One commit.
   * - A staging register is written during a frame, with no commit.
     - The running frame and its tail row are unchanged. A read returns the new value at
       once. The value applies from the first frame start after a later commit.
   * - A staging register is written after ``COMMIT`` and before the frame start.
     - The frame takes the new value as well, because the copy is made at the frame start.
   * - A staging write lands at the edge of a frame start with a commit pending.
     - The frame takes the value from before the write. The new value waits for the next
       commit.
   * - Frame f+1 starts while the tail row of frame f is still running (the tail overlaps
       row 0 of f+1).
     - The tail row of f is warped and blended with frame f's factors, weight and blend
       threshold, and filled with frame f's ``FILL_LIMIT``. Row 0 of f+1 is marked with
       frame f+1's boundary threshold and filled with f+1's limit.
   * - No frame follows a commit.
     - ``COMMIT`` stays pending.

Status and counters
-------------------

``STATUS`` bits 0 to 6 are set, and a dropped pixel is counted in ``DROP_COUNT``, at the
``clk`` edge after the one that consumes or drops the pixel (``DROP_y`` with the ``eof``
that starts the drop, ``LOST_EOF`` and ``DROP_x`` with the dropped pixel that reaches the
limit). That edge comes after the pixel is taken and no later than the take of its stream's
second pixel after it. A read or clear that lands in between may find the bit or the count
either way.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A read of ``FRAME_COUNT`` lands at the edge at which a pixel with ``out_eof`` is
       taken or at the next edge.
     - Returns the count before that frame. The snapshots take the hole count of the
       frame before and the drop count as it stood before the landing edge. The next read
       returns the count plus 1.
   * - ``FRAME_COUNT`` is read, a frame ends, then ``HOLE_COUNT`` and ``DROP_COUNT`` are
       read.
     - Both return the values taken by the ``FRAME_COUNT`` read, so the three describe the
       same moment.
   * - ``HOLE_COUNT`` or ``DROP_COUNT`` is read before any ``FRAME_COUNT`` read since the
       core reset.
     - Returns 0.
   * - The pixel with ``out_eof`` is a hole.
     - It is counted in the hole count of its own frame.
   * - An event sets a ``STATUS`` bit at the edge at which a write of 1 clears it.
       In the metal revision this holds for ``OUT_STALL`` too: ``out_valid`` is 1 and
       ``out_ready`` is 0 at the edge at which the write of 1 to bit 7 lands.
     - The bit stays set.
   * - A write of 1 to a ``STATUS`` bit lands at an edge without its event.
     - The bit reads 0 from the next access on. For ``OUT_STALL`` the edge is one with
       ``out_ready`` high or ``out_valid`` low.
   * - A ``STATUS`` write has 0 in a bit.
     - That bit is unchanged.
   * - A read of ``STATUS`` lands at the edge at which an event first sets a bit
       (``OUT_STALL`` included).
     - Returns the bit as it stood before that edge, 0. The next read returns 1.
   * - Metal revision: ``out_ready`` is 0 while ``out_valid`` is 0.
     - ``OUT_STALL`` is not set.
   * - Metal revision: ``out_valid`` is 1 and ``out_ready`` is 0 for one or more edges.
     - ``OUT_STALL`` is set from the first such edge on and stays set until a write of 1
       to bit 7 or a core reset. The other bits, the counters and the pixels are as
       without the bit.
   * - Metal revision: a core reset takes effect in the middle of an output stall.
     - ``OUT_STALL`` reads 0 after the reset, as every ``STATUS`` bit does; ``out_valid``
       is 0 during the reset, so the stall ends with it. It is set again only by a stall
       after the reset.
   * - Metal revision: a port reset alone, during or after a stall.
     - ``OUT_STALL`` keeps its value, like every register.
   * - Both streams drop a pixel in the same cycle.
     - ``DROP_COUNT`` counts both.
   * - A counter at 0xFFFFFFFF counts once more.
     - It wraps to 0.

Markers
-------

The block counts columns itself, and markers only delimit rows and frames. In the table,
x is the stream with the marker and y the other one. Pixels of a stream being dropped are
not checked for ``eol``, and their ``eof`` only ends the drop.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Case
     - STATUS
     - Outcome
   * - ``eof`` and ``eol`` on both streams in one step, on column 1279.
     - none
     - Normal end of frame. The tail row overlaps the next frame's row 0 if both its
       first pixels are waiting, and is flushed otherwise. The output is the same either
       way.
   * - ``eol`` on column c other than 1279.
     - ``EOL_ERR_x``
     - The pixel stays on column c. The output is as without the marker.
   * - No ``eol`` on column 1279, inside a frame.
     - ``EOL_ERR_x``
     - The row ends on column 1279 anyway. The output is as with the marker.
   * - No ``eol`` on the ``eof`` pixel on column 1279.
     - ``EOL_ERR_x``
     - The frame ends normally.
   * - Early ``eof`` on both streams in one step, on column c < 1279.
     - ``EARLY_EOF_L``, ``EARLY_EOF_R``
     - The pixels on column c are used. Columns c+1 to 1279 of the row are padded in both
       views with blank pixels (Y 0, C 0, depth 0, no mark), which are warped like any
       others. The output frame has as many rows as were started, the last ending with
       ``out_eof`` on column 1279. The tail row is flushed. An ``eol`` on the ``eof``
       pixel also sets ``EOL_ERR_x``.
   * - Early ``eof`` on stream x only, on column c < 1279.
     - ``EARLY_EOF_x``, ``DROP_y``
     - The frame ends on column c as above, using both pixels of that step. Stream y is
       dropped from its next pixel through its own ``eof``, one pixel per cycle, and each
       dropped pixel is counted. Stream x waits with its ready low. The next frame starts
       when the drop and the flush are both done.
   * - ``eof`` on stream x only, on column 1279.
     - ``DROP_y``
     - The frame ends at the end of the row and its tail row is flushed. Stream y is
       dropped as above.
   * - Stream y has dropped ``DROP_ROWS`` x 1,280 pixels without its ``eof`` (lost eof).
     - ``DROP_y``, ``LOST_EOF``, ``DROP_x``
     - The ``eof`` of x is taken as lost. Stream x is dropped through its next ``eof`` as
       well, and stream y goes on through its own. Both are counted. The next frame starts
       when both drops and the flush are done, so both views restart on the same frame.
   * - Stream y's ``eof`` is exactly its ``DROP_ROWS`` x 1,280-th dropped pixel.
     - ``DROP_y``
     - A plain drop. The eof of x is not taken as lost.
   * - ``DROP_ROWS`` is 0.
     - as for 1
     - The limit is 1,280 pixels.

Every frame, however it ended, counts once in ``FRAME_COUNT``, at the ``clk`` edge after
the one at which its ``out_eof`` is taken.

Output stall
------------

``out_ready`` may be held low for any number of cycles in any phase, a flush included.
If ``out_ready`` is low in cycle t, the output skid buffer keeps its pixels and no step
runs from cycle t+1 while it holds two. The step of cycle t, if there was one, has already
moved a pixel into the skid buffer, which has room for it. When ``out_ready`` returns high
the head pixel is taken at that edge and the steps resume in the next cycle. A flush or a
drain that was stopped resumes where it stopped. No pixel is lost or sent twice, and the
output sequence is the same as without the stall. While the datapath stands, the input
skid buffers fill and their ready outputs fall, except that of a stream being dropped.

Resets
------

``rst_n`` must be low for at least 160 ns plus three ``clk`` cycles, in whole ``clk`` cycles:
16 cycles at 13.333 ns, and 18 (200 ns) in the fast grade at 11.111 ns. ``rst_reg_n`` must
be low for at least 4 ``clk_reg`` cycles. Each enters a two-flop synchronizer, so the reset
takes effect at the second edge of its own clock after the input falls (the third if the
first stage misses the edge) and ends the same way after the input rises. In the table, an access is in
progress from the edge that samples ``reg_req`` until the port sees the acknowledge low
again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Core reset in mid-traffic.
     - ``left_ready``, ``right_ready`` and ``out_valid`` are 0 while the core reset is in
       effect. Every pixel in the skid buffers, the pipeline and the windows is
       discarded, also one taken at an input just before ready fell, and a pixel offered
       at the output and not yet taken is withdrawn. The output frame in progress is not
       finished. After the reset the first pixel of each stream is column 0 of row 0 of a
       new frame, and the block runs with the reset settings until a commit reaches a
       frame start. ``STATUS`` (with ``OUT_STALL`` in the metal revision), the counters and
       ``COMMIT`` read 0.
   * - Core reset while an access is in progress that the core has not yet performed.
     - The access waits until the core is out of reset and is then performed once on the
       reset register file. ``reg_ack`` follows. A read returns the value after the reset,
       and a write stays in effect.
   * - Core reset after the core has performed the access, before ``reg_ack``.
     - ``reg_ack`` comes once, with the read data from before the reset. A write is
       cleared by the reset.
   * - Core reset in any cycle of an access (the two cases above together).
     - ``reg_ack`` comes exactly once. A read returns the value from before the reset or
       the reset value, and a written register ends at the written value or its reset
       value, never anything else.
   * - An access starts in the first ``clk_reg`` cycle after ``rst_n`` rises.
     - Performed once on the reset register file, with the normal latency of 3 to 5
       ``clk_reg`` cycles. If the request reaches the core while it is still in reset, it
       waits there.
   * - Port reset in mid-traffic.
     - No effect on the streams or the registers, ``OUT_STALL`` of the metal revision
       included.
   * - Port reset while an access is in progress.
     - ``reg_ack`` stays 0, the port takes no request while in reset, and no ``reg_ack``
       is given for the interrupted access. If the port sampled
       ``reg_req`` before its reset took effect, the core performs the access exactly once
       with its own address and data. Otherwise the access is not performed. A register
       never takes a mix of old and new data. If ``reg_req`` is still high when the port
       leaves reset, the port takes it as a new access, which is performed again and
       acknowledged.
   * - An access starts in the first ``clk_reg`` cycle after ``rst_reg_n`` rises.
     - The port leaves reset at the second ``clk_reg`` edge after ``rst_reg_n`` rises (the
       third if late) and samples the request at the first edge at which it is out of
       reset with the acknowledge low. After an idle handshake that is the same edge, and
       after an interrupted access at most one edge later. The access is performed once
       and acknowledged with the normal latency.
   * - Both resets together, in mid-traffic.
     - As the core reset alone.
   * - Both resets together while an access is in progress.
     - No ``reg_ack`` for that access, and the registers take their reset values. With
       both resets at their minimum lengths, the port's cleared request has passed the
       core's synchronizer before the core leaves its reset, so the access is not
       performed.
   * - One reset falls while the other is in effect, during an access.
     - ``reg_ack`` comes at most once, and never for an access that the port reset cut
       off. The access is performed at most once, and a written register ends at the
       written value or its reset value.
   * - An access starts in the first ``clk_reg`` cycle after both resets end.
     - Performed once and acknowledged with the normal latency.

After both resets at their minimum lengths, from any start state, every control output
(``left_ready``, ``right_ready``, ``out_valid``, ``reg_ack``) is 0 or 1, never unknown, in a
four-state simulation.

Pair chroma at hole edges
-------------------------

The output returns to 4:2:2 by pairs of columns (2k, 2k+1). ``Cb(p)`` and ``Cr(p)`` are
the blended chroma of pixel p, and a hole has both at 0.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Pixel 2k
     - Pixel 2k+1
     - ``out_c`` on 2k
     - ``out_c`` on 2k+1
   * - covered
     - covered
     - ``Cb(2k)``
     - ``Cr(2k)``
   * - covered
     - hole
     - ``Cb(2k)``
     - ``Cr(2k)``
   * - hole
     - covered
     - ``Cb(2k+1)``
     - ``Cr(2k+1)``
   * - hole
     - hole
     - 0
     - 0

For example, holes on columns 5 to 7 give pair (4, 5) the chroma of pixel 4 and pair
(6, 7) chroma 0, while a single hole on column 8 gives pair (8, 9) the chroma of pixel 9.
``out_y`` and ``out_hole`` stay per pixel. In the final revision a filled pixel is no
longer a hole, and a filled pixel whose partner is covered keeps the chroma that its pair
has here.

Fill limit
----------

In the ECO, low-power and metal revisions each frame fills its runs of holes up to its own
``FILL_LIMIT``, the
value committed for it, taken as L = min(``FILL_LIMIT``, 32). A run of at most L holes with
a border is filled by the rule of the final revision (*Romansh-VSE specification*, section
"Final revision"). A longer run is sent as holes, and with L = 0 no pixel is filled.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - ``FILL_LIMIT`` is 32, its reset value.
     - The output is that of the final revision of release 1.0, cycle for cycle.
   * - ``FILL_LIMIT`` is 0.
     - Every hole leaves with ``out_hole`` set and the pixel sequence is that of the base
       revision. ``HOLE_COUNT`` counts every hole.
   * - A run has exactly L holes, or L + 1.
     - The first is filled, the second is sent as holes.
   * - A run of at most L holes starts at column 0 or ends at column 1279.
     - It is filled from its only border, as in the final revision.
   * - ``FILL_LIMIT`` is 33 to 63.
     - As 32. A read returns the value as written.

Inside the datapath
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Two sources of one view land on the same target column.
     - The larger depth wins. With equal depths the later source (the larger source
       column) wins.
   * - Both candidates of a column are valid with equal depths.
     - They are weighted, since a difference of 0 never exceeds the blend threshold.
   * - Both candidates are valid and both are masked.
     - Neither is dropped, and rules 2 and 3 of the blender apply.
   * - A target column falls outside 0 to 1279.
     - That source is dropped for that view.
   * - A line memory read and write fall in one step.
     - They always go to different banks, and an assertion checks it.
   * - A window emits and writes in one step.
     - Never the same slot.
