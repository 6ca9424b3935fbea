Testbench clock ratio
=====================

The fast grade's sign-off at release 1.4 stopped at the testbench: one item of the
``registers,out_stall`` run failed at 11.111 ns on the fast and the metal RTL alike, and so
coverage, mutants and the netlist runs, which need every run to pass, were judged at 13.333 ns
instead. Run bench-ratio fixes the bench where it relates the two clocks and plays it at both
periods. The bench runs below are sign-off's bench group (``make bench_fast`` at 11.111 ns,
``make bench``, ``bench_final``, ``bench_eco``, ``bench_lp`` and ``bench_metal`` at 13.333 ns),
and its coverage and mutant groups on the fast configuration (``make mutants_fast``), all on
the bench of commit a608e19. Run fast-ratio-signoff is one whole sign-off of the fast grade on
the unchanged layout fast-t3 with that bench (commit a82747b).

Cause
-----

The sweep of a core reset during a register access started at a ``clk_reg`` falling edge,
raised the request eight ``clk_reg`` edges later and dropped ``rst_n`` at the (24 + delay)-th
falling ``clk`` edge after the start. Eight ``clk_reg`` cycles are 24 core cycles at 13.333 ns
but 28.8 at 11.111 ns, so there a delay of 8 fell only 3 or 4 core edges after the request,
before the access reached the core, and the read returned the reset value::

    ERROR at 437067000 ps, cycle 39333, core reset during a read, delay 8: an access made
    before a core reset acts again after it

The read's value is one that the interface allows for a reset in that cycle. The fault was
the bench's count, which also left the sweep short: at 11.111 ns its last reset fell about
320 ns after the request, before the 420 ns at which the port can still be busy. Every core
reset of the bench was also 16 cycles, 177.8 ns at 11.111 ns, below the fast grade's minimum
of 18.

Where the bench relates the two clocks
--------------------------------------

The simulator rounds each half period to the picosecond, so ``clk`` runs at 13.334 ns and
11.112 ns. At 13.333 ns ``clk_reg`` is nearly locked to ``clk`` (2 ps of drift a cycle), and a
count of core edges over a number of ``clk_reg`` cycles is constant. At 11.111 ns each
``clk_reg`` edge moves 0.6 of a core period, so the same count varies by one with the start.
Every place in the patched bench of release 1.4 where the two clocks meet, or where core cycles
stand for a time that the interface gives in nanoseconds or in ``clk_reg`` cycles:

.. list-table::
   :header-rows: 1
   :widths: 26 30 11 11 22

   * - Place
     - Assumes
     - 13.333 ns
     - 11.111 ns
     - Now
   * - Core reset length, 16 cycles, in every core reset (power-up, alone, with the port
       reset, in traffic, at frame ends, in a stall, in the sweeps)
     - the minimum of 160 ns plus three ``clk`` cycles
     - holds (213.3 ns)
     - fails (177.8 ns)
     - worked out from the period: 16 and 18 cycles
   * - Core-reset sweep, reset at the (24 + delay)-th ``clk`` edge from the start
     - eight ``clk_reg`` cycles are 24 core cycles
     - holds
     - fails
     - counted from the request
   * - Core-reset sweep range, -22 to 34
     - ends past the port's latest idle point, 10.5 ``clk_reg`` cycles after the request
     - holds (440 ns)
     - fails (about 320 ns)
     - -24 to 40 at 11.111 ns
   * - "Eight core cycles after the request the access has been made"
     - the access lands within 20 ns plus four core edges
     - holds (73 ns)
     - holds (64 ns)
     - unchanged, now counted from the request
   * - Both resets at their minimum lengths (``pulse_resets``, the sweep of both resets, the
       core reset in traffic with the port reset)
     - the core's reset outlasts the port's clear of its request
     - holds
     - fails by the interface (177.8 against 193.3 ns), passes on the RTL
     - 200 ns
   * - Commit sweep: request four ``clk_reg`` cycles after the reference, inputs 0 to 34 core
       cycles after it; its comment said 12 core cycles
     - the frame start is crossed inside the range
     - crosses at step 16
     - crosses at step 19 (14.4 core cycles to the request)
     - comment corrected
   * - ``FILL_LIMIT`` sweep, steps 10 to 22 (ECO patch)
     - the frame start is crossed inside the range
     - crosses at 16
     - crosses at 18 or 19
     - unchanged, thin
   * - ``landing_cycle``: the third ``clk`` edge after the sampling ``clk_reg`` edge, or
       unknown if a ``clk`` edge lies within 10 ps of it (ECO patch)
     - nothing of the ratio
     - holds
     - holds
     - unchanged
   * - Output stall at one edge from a ``STATUS`` access, retried with ``clk_reg`` moved by a
       quarter core period (metal patch)
     - nothing of the ratio
     - holds, no retry
     - holds, no retry
     - unchanged
   * - Port reset length, 4 ``clk_reg`` cycles; port reset sweeps in ``clk_reg`` cycles; the
       quarter-cycle request offset; latency windows of 3 to 5 (6) ``clk_reg`` edges;
       ``ACK_WAIT`` 200 ``clk_reg`` edges; idle waits of 8 ``clk_reg`` edges
     - ``clk_reg`` only
     - holds
     - holds
     - unchanged
   * - ``clk_reg`` 7.3 ns off ``clk`` and drifting; four groups with ``clk_reg`` moved by a
       quarter core period
     - a spread of phases
     - nearly fixed phase in each group
     - five phases 0.2 period apart in every group
     - unchanged
   * - Watchdogs: ``CASE_QUIET`` 8,000, ``RUN_QUIET`` 30,000 and ``RUN_LIMIT`` 1,000,000 core
       cycles; drains of 400, 50 and 20 core cycles
     - far above any wait
     - holds (longest run 305,628 cycles)
     - holds (356,983)
     - unchanged

The last column is the bench of commit a608e19. The commit sweep and the ``FILL_LIMIT`` sweep
crossings are read from the runs' logs.

Fix
---

Three things change in the bench, and nothing else:

* ``CORE_RESET`` is set at the start of the run to 160 ns (four ``clk_reg`` cycles) divided
  by ``+period_ns``, rounded up, plus three cycles, and printed. That gives 16 at 13.333 ns,
  since 15 cycles of 13.333 ns are 199.995 ns, 4 ps short of 160 ns plus three cycles, and 18
  at 11.111 ns. Every test that resets the core uses it.
* The core-reset sweep computes the request's time at its start edge and drops ``rst_n`` at
  the falling ``clk`` edge that lies ``delay`` edges from the last one at or before the request,
  counting with the running clock's measured period. After the access it measures the reset's
  position against the request's actual time and fails if it is not ``delay``.
* The sweep runs from ``-(CORE_RESET + 6)``, a reset that ends six edges before the request,
  to two edges past 10.5 ``clk_reg`` cycles after the request, rounded up.

The sweep's checks keep their conditions; only what ``delay`` counts from has changed. The
two bench patches change only in their hunks' line numbers.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Release 1.4
     - Now
   * - Core reset length
     - 16 ``clk`` cycles
     - ceil(160 ns / period) + 3 ``clk`` cycles: 16 at 13.333 ns, 18 at 11.111 ns
   * - Where a core reset of delay d falls
     - at the (24 + d)-th falling ``clk`` edge after the sweep's start edge
     - at the falling ``clk`` edge d edges from the last one at or before the request; the
       bench fails if it falls elsewhere
   * - Core-reset sweep range
     - -22 to 34
     - -(CORE_RESET + 6) to ceil(420 ns / period) + 2: -22 to 34 at 13.333 ns, -24 to 40 at
       11.111 ns
   * - An access that starts during a reset acts after it
     - d < 0
     - d < 0, d from the request
   * - An access acknowledged before the reset acted before it
     - acknowledge before the reset's edge
     - unchanged
   * - An access made 8 core cycles after its request is not made again
     - d >= 8
     - d >= 8, d from the request
   * - The outcome changes once across the sweep
     - one change
     - unchanged

Reset positions played
----------------------

The positions are each reset's falling edge counted in ``clk`` edges from the request, as the
new bench counts them. For release 1.4's bench they were measured by a copy of it that prints
that count (not kept), in the ``registers`` run with seed 1 on the fast RTL. Each period has
eight groups: four ``clk_reg`` phases, each with a write and a read.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Period
     - Release 1.4's bench
     - This bench
   * - 13.333 ns
     - -22 to 34, each once, in seven groups; in the group of writes with ``clk_reg`` moved by
       two quarters, -13 was missed and -12 played twice (a start edge within picoseconds
       of a ``clk`` edge)
     - -22 to 34, each once, in all eight groups
   * - 11.111 ns
     - from -27 or -26 to 29 or 30, 46 to 49 distinct positions of 57 delays in each group
       (some twice, some missed), nothing after +30
     - -24 to 40, each once, in all eight groups

At 13.333 ns the bench therefore plays every position that release 1.4's played, and the one
that it missed. The outcome strings at 13.333 ns are unchanged; the first reset position that
catches a write (and after which a read returns its old value) is +3 in every group, as in
release 1.4. At 11.111 ns it is +3 or +4, four edges before the check at +8.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Run
     - Release 1.4's bench
     - This bench
   * - Fast RTL, 11.111 ns: bench runs
     - 15 of 16 items (``registers,out_stall`` fails)
     - 16 of 16
   * - Fast RTL, 11.111 ns: coverage
     - not judged (13.333 ns stand-in: 99.1 % and 99.3 %)
     - 99.1 % of lines (558 of 563), 99.3 % of branches (265 of 267)
   * - Fast RTL, 11.111 ns: mutants
     - not judged (13.333 ns stand-in: 29 of 30, 17 of 20)
     - 29 of 30, 17 of 20 in control logic; survivors 7, 100, 101, 108
   * - Fast netlists, 11.111 ns: gatesim
     - not judged (13.333 ns stand-in: 24 of 24)
     - 24 of 24 (run fast-ratio-signoff)
   * - Base, final, ECO, low-power and metal RTL at 13.333 ns
     - pass
     - pass, every run on the same cycle count (metal: 21,193 to 305,628)
   * - Fast grade's whole sign-off
     - SIGNOFF OPEN, 26 passed (fast-signoff)
     - SIGNOFF PASS, 30 passed (fast-ratio-signoff)

The ``registers,out_stall`` run takes 356,983 core cycles at 11.111 ns. Run
fast-ratio-signoff gave the layout's figures of fast-signoff again: setup +0.201 ns, hold
+0.084 ns, record 18 of 18. Its power is 88.966 mW against fast-signoff's 88.947 mW, since
the workload run's activity now starts from an 18-cycle reset.

The four surviving mutants were written by hand into copies of the fast RTL and compared with
the unchanged RTL by ``scripts/cycle_compare.py`` over the 12 runs at 11.111 ns. Every port
matched in every cycle; the bench notes (section "Survivors on the fast grade") give the
arguments, and show that survivor 101 is a stronger change than the earlier argument assumed.

Bad inputs
----------

Release 1.4's bench is the bad input of the sweep's expectations: it fails at 11.111 ns as
above. The new placement check was seen to fail on a range that cannot be placed: at
``+period_ns=20`` the request comes only 16 edges after the start, and the run gives::

    ERROR at 297707000 ps, cycle 14885, core reset during a write, delay -17: the core reset
    falls -15 clk edges from the request, not -17

Not checked
-----------

* The ``FILL_LIMIT`` sweep keeps its steps 10 to 22 from the ECO patch. At 11.111 ns it
  crosses at step 18 or 19, three steps from its end, against six at 13.333 ns.
* Seeds other than those of the 12 runs, and a first synchronizer stage that resolves late,
  which a zero-delay simulation cannot show.
* The four survivors were compared over the bench runs only, not in a random-traffic lock-step
  run at 11.111 ns.

Change
------

``git diff 066624f`` of the bench and its two patches::

    diff --git a/eco/bench.patch b/eco/bench.patch
    index 05201dd..461f184 100644
    --- a/eco/bench.patch
    +++ b/eco/bench.patch
    @@ -1,6 +1,6 @@
     --- a/tests/tb/romansh_vse_tb.sv
     +++ b/tests/tb/romansh_vse_tb.sv
    -@@ -22,12 +22,13 @@
    +@@ -21,12 +21,13 @@
        localparam logic [7:0] BOUNDARY_THRESHOLD = 8'h05;
        localparam logic [7:0] BLEND_THRESHOLD    = 8'h06;
        localparam logic [7:0] DROP_ROWS          = 8'h07;
    @@ -16,7 +16,7 @@
      
        // Monitor modes
        localparam int DISCARD = 0;
    -@@ -415,6 +416,7 @@
    +@@ -417,6 +418,7 @@
        logic [22:0] captured [MAX_WORDS];
        int          captured_count = 0;
        bit          stalled_before = 1'b0;
    @@ -24,7 +24,7 @@
        logic [22:0] stalled_word   = '0;
      
        function automatic string pixel_text(logic [22:0] word);
    -@@ -456,6 +458,7 @@
    +@@ -458,6 +460,7 @@
          end
          if (word[22]) begin
            frames_out++;
    @@ -32,7 +32,7 @@
            eof_released = 1'b0;
          end
          received++;
    -@@ -741,6 +744,7 @@
    +@@ -743,6 +746,7 @@
          first_output = -1;
          last_output = -1;
          eof_released = 1'b0;
    @@ -40,7 +40,7 @@
        endtask
      
        task automatic apply_settings(input int frame, input bit at_once = 1'b0);
    -@@ -1325,6 +1329,7 @@
    +@@ -1327,6 +1331,7 @@
            end
          join
          write_register(DROP_ROWS, 32'h2AA);
    @@ -48,7 +48,7 @@
          if (both) begin
            @(negedge clk_reg);
            rst_reg_n = 1'b0;
    -@@ -1355,6 +1360,7 @@
    +@@ -1357,6 +1362,7 @@
          expect_register(HOLE_COUNT, 32'h0, "after a reset in mid-traffic");
          expect_register(DROP_COUNT, 32'h0, "after a reset in mid-traffic");
          expect_register(DROP_ROWS, 32'd360, "after a reset in mid-traffic");
    @@ -56,7 +56,7 @@
          play_loaded(1'b0);
        endtask
      
    -@@ -1404,6 +1410,7 @@
    +@@ -1406,6 +1412,7 @@
            reset_delay = mode == HOLD && offset > 0 ? offset : 0;
          end
          write_register(DROP_ROWS, 32'h2AA);
    @@ -64,7 +64,7 @@
          since = cycle;
          if (mode == SKEW) begin
            while (!(sent[0] == resume[0] && sent[1] == resume[1]) && !stuck(since))
    -@@ -1442,6 +1449,7 @@
    +@@ -1444,6 +1451,7 @@
          expect_register(STATUS, 32'h0, "after a reset at a frame end");
          expect_register(FRAME_COUNT, 32'h0, "after a reset at a frame end");
          expect_register(DROP_ROWS, 32'd360, "after a reset at a frame end");
    @@ -72,7 +72,7 @@
          if (!load_case(rest_case)) begin
            fail($sformatf("case %s cannot be read", rest_case));
            return;
    -@@ -1513,6 +1521,7 @@
    +@@ -1515,6 +1523,7 @@
            BOUNDARY_THRESHOLD: return 32'h10;
            BLEND_THRESHOLD:    return 32'h20;
            DROP_ROWS:          return 32'd360;
    @@ -80,7 +80,7 @@
            default:            return 32'h0;
          endcase
        endfunction
    -@@ -1521,6 +1530,7 @@
    +@@ -1523,6 +1532,7 @@
          case (address)
            LEFT_FACTOR, RIGHT_FACTOR, BLEND_WEIGHT, BOUNDARY_THRESHOLD, BLEND_THRESHOLD: return 32'hFF;
            DROP_ROWS: return 32'h3FF;
    @@ -88,7 +88,7 @@
            default: return 32'h0;
          endcase
        endfunction
    -@@ -1877,6 +1887,271 @@
    +@@ -1903,6 +1913,271 @@
            fail("case reset_values cannot be read");
        endtask
      
    @@ -360,7 +360,7 @@
        // Both resets are low from time zero for exactly their minimum lengths, and a read follows in
        // the first clk_reg cycle after the later one rises. From here on reg_rdata is defined.
        task automatic power_up();
    -@@ -1919,6 +2194,7 @@
    +@@ -1951,6 +2226,7 @@
            "commit":   run_commit();
            "core_reset": run_core_reset();
            "registers": run_registers();
    diff --git a/eco/metal/bench.patch b/eco/metal/bench.patch
    index c8a350b..1434c66 100644
    --- a/eco/metal/bench.patch
    +++ b/eco/metal/bench.patch
    @@ -1,6 +1,6 @@
     --- a/tests/tb/romansh_vse_tb.sv
     +++ b/tests/tb/romansh_vse_tb.sv
    -@@ -28,7 +28,8 @@
    +@@ -27,7 +27,8 @@
        localparam logic [7:0] HOLE_COUNT         = 8'h12;
        localparam logic [7:0] DROP_COUNT         = 8'h13;
        localparam logic [7:0] LAST_STAGING       = FILL_LIMIT;
    @@ -10,7 +10,7 @@
      
        // Monitor modes
        localparam int DISCARD = 0;
    -@@ -417,6 +418,12 @@
    +@@ -419,6 +420,12 @@
        int          captured_count = 0;
        bit          stalled_before = 1'b0;
        int          eof_sent [$];
    @@ -23,7 +23,7 @@
        logic [22:0] stalled_word   = '0;
      
        function automatic string pixel_text(logic [22:0] word);
    -@@ -474,7 +481,24 @@
    +@@ -476,7 +483,24 @@
          quiet = output_hold || output_burst_left > 0 || roll(2, output_gap);
          if (hold_before_eof && monitor_mode == CHECK && received < expected_count && expected_words[received][22] && !eof_released)
            quiet = 1'b1;
    @@ -48,7 +48,7 @@
          word = {out_eof, out_eol, out_hole, out_c, out_y};
      
          // A pixel offered and not taken must stay until it is taken, unless a core reset intervenes.
    -@@ -861,10 +885,12 @@
    +@@ -863,10 +887,12 @@
          end
        endtask
      
    @@ -63,7 +63,7 @@
          logic [31:0] frames_read;
          logic [31:0] holes_read;
          logic [31:0] dropped_read;
    -@@ -884,20 +910,24 @@
    +@@ -886,20 +912,24 @@
          read_register(DROP_COUNT, dropped_read);
          if (frames_read !== status_words[1])
            fail($sformatf("FRAME_COUNT 0x%08h, expected 0x%08h", frames_read, status_words[1]));
    @@ -92,7 +92,7 @@
            expect_register(STATUS, 32'h0, "STATUS after clearing all bits");
          end
          $display("case %s: %0d of %0d pixels in %0d frames, %0d mismatches, status 0x%02h frames %0d holes %0d dropped %0d",
    -@@ -933,20 +963,17 @@
    +@@ -935,20 +965,17 @@
          gap_high = 0;
        endtask
      
    @@ -117,7 +117,7 @@
              name = "";
            end
            else begin
    -@@ -954,7 +981,14 @@
    +@@ -956,7 +983,14 @@
            end
          end
          if (name.len() > 0)
    @@ -133,7 +133,7 @@
          if (case_list.size() == 0)
            fail("no case to play");
        endtask
    -@@ -2152,6 +2186,250 @@
    +@@ -2178,6 +2212,250 @@
          core_reset_at_frame_end("limit_reset", "limit_reset_0", 0, FLOWING);
        endtask
      
    @@ -384,7 +384,7 @@
        // Both resets are low from time zero for exactly their minimum lengths, and a read follows in
        // the first clk_reg cycle after the later one rises. From here on reg_rdata is defined.
        task automatic power_up();
    -@@ -2174,7 +2452,9 @@
    +@@ -2200,7 +2478,9 @@
            fail($sformatf("ID reads 0x%08h after power-up", data));
        endtask
      
    @@ -394,7 +394,7 @@
          void'($value$plusargs("period_ns=%f", period_ns));
          void'($value$plusargs("test=%s", test));
          void'($value$plusargs("case_root=%s", case_root));
    -@@ -2184,20 +2464,25 @@
    +@@ -2216,20 +2496,25 @@
          $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
          power_up();
      
    diff --git a/tests/tb/romansh_vse_tb.sv b/tests/tb/romansh_vse_tb.sv
    index da6a51d..d93a135 100644
    --- a/tests/tb/romansh_vse_tb.sv
    +++ b/tests/tb/romansh_vse_tb.sv
    @@ -3,7 +3,6 @@ module romansh_vse_tb;
     
       localparam int  MAX_WORDS       = 1 << 17;
       localparam int  ROW             = 1280;
    -  localparam int  CORE_RESET      = 16;
       localparam int  PORT_RESET      = 4;
       localparam real REG_PERIOD_NS   = 40.0;
       localparam real REG_PHASE_NS    = 7.3;
    @@ -40,6 +39,9 @@ module romansh_vse_tb;
       string       case_root = "tests/cases";
       int unsigned seed      = 1;
     
    +  // Minimum core reset in clk cycles, worked out from period_ns at the start of the run
    +  int          CORE_RESET;
    +
       // Clocks
       logic clk     = 1'b0;
       logic clk_reg = 1'b0;
    @@ -1157,7 +1159,7 @@ module romansh_vse_tb;
         current = 0;
         outcomes = "";
     
    -    // The commit request rises 12 core cycles after the reference edge, the inputs after step cycles.
    +    // The commit request rises four clk_reg cycles after the reference edge, the inputs after step clk cycles.
         for (int step = 0; step <= SWEEP_STEPS; step++) begin
           write_sweep_set(1 - current);
           @(negedge clk_reg);
    @@ -1608,15 +1610,31 @@ module romansh_vse_tb;
         check_id("before an access under reset");
       endtask
     
    -  // The request rises at the eighth clk_reg edge, about 24 core cycles after the start, and the
    -  // core reset falls 24 + delay core cycles after the start.
    -  localparam int CORE_START = 24;
    +  // The request rises at the eighth clk_reg edge after the start. The core reset falls at the
    +  // falling clk edge delay edges after the last one at or before the request. Edges are counted
    +  // in time with the running clk's period, so delay means the same at every clock period.
    +  realtime clk_fall   = 0.0;
    +  realtime clk_period = 0.0;
    +
    +  always @(negedge clk) begin
    +    clk_period = $realtime - clk_fall;
    +    clk_fall = $realtime;
    +  end
    +
    +  function automatic int edges_from(input realtime edge_time, input realtime request_time);
    +    if (edge_time <= request_time + 0.0005)
    +      return -int'($floor((request_time - edge_time + 0.0005) / clk_period));
    +    return int'($ceil((edge_time - request_time - 0.0005) / clk_period));
    +  endfunction
     
       task automatic access_under_core_reset(input bit write, input int delay, output logic [31:0] data,
                                              output int ack_cycle, output int reset_cycle, output bit reset_first);
         realtime request_time;
    +    realtime request_due;
    +    realtime reset_time;
         realtime release_time;
         @(negedge clk_reg);
    +    request_due = $realtime + 8 * REG_PERIOD_NS;
         fork
           begin
             repeat (8) @(negedge clk_reg);
    @@ -1625,7 +1643,10 @@ module romansh_vse_tb;
             ack_cycle = cycle;
           end
           begin
    -        repeat (CORE_START + delay) @(negedge clk);
    +        do
    +          @(negedge clk);
    +        while (edges_from($realtime, request_due) < delay);
    +        reset_time = $realtime;
             reset_cycle = cycle;
             rst_n = 1'b0;
             repeat (CORE_RESET) @(negedge clk);
    @@ -1634,6 +1655,9 @@ module romansh_vse_tb;
           end
         join
         reset_first = release_time <= request_time;
    +    if (edges_from(reset_time, request_time) != delay)
    +      fail($sformatf("the core reset falls %0d clk edges from the request, not %0d",
    +                     edges_from(reset_time, request_time), delay));
       endtask
     
       task automatic core_pulse(input bit enable);
    @@ -1747,8 +1771,10 @@ module romansh_vse_tb;
         what = {what, " reset during a ", write ? "write" : "read"};
         current_case = what;
         outcomes = "";
    -    first = which == 0 ? -22 : which == 3 ? 0 : -3;
    -    last = which == 0 ? 34 : 10;
    +    // A core reset runs from one that ends six clk edges before the request to one that falls
    +    // two edges after the port is idle again, at most 10.5 clk_reg cycles after the request.
    +    first = which == 0 ? -(CORE_RESET + 6) : which == 3 ? 0 : -3;
    +    last = which == 0 ? int'($ceil(10.5 * REG_PERIOD_NS / period_ns)) + 2 : 10;
         for (int delay = first; delay <= last; delay++) begin
           current_case = $sformatf("%s, delay %0d", what, delay);
           prepare_access();
    @@ -1904,6 +1930,12 @@ module romansh_vse_tb;
         void'($value$plusargs("test=%s", test));
         void'($value$plusargs("case_root=%s", case_root));
         void'($value$plusargs("seed=%d", seed));
    +
    +    // The port clears its request within PORT_RESET clk_reg cycles of a reset, and the core's
    +    // synchronizer takes three clk cycles more to see that. The core reset covers both.
    +    CORE_RESET = int'($ceil(PORT_RESET * REG_PERIOD_NS / period_ns)) + 3;
    +    $display("core reset held for %0d clk cycles", CORE_RESET);
    +
         for (int i = 0; i < 4; i++)
           random_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (i + 1);
         $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
