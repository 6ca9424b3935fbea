// Drain steps between a flushed tail row and the next frame, played on a case of the reference model
`timescale 1ns / 1ps

module drain_tb;

  localparam int         MAX_WORDS   = 1 << 17;
  localparam int         ROW         = 1280;
  localparam int         CORE_RESET  = 40;
  localparam int         MID_RESET   = 16;
  localparam int         QUIET_LIMIT = 5000;
  localparam int         RUN_LIMIT   = 1000000;
  localparam int         AFTER_CASE  = 2000;
  localparam int         SHOWN       = 20;
  localparam logic [1:0] FLUSH       = 2'd2;
  localparam logic [1:0] TAIL        = 2'd3;

  // The eof pixel pushed at edge E is stepped at E + 1, and the flushed tail row takes the
  // 1,280 steps from E + 2 to E + 1281. A first pixel pushed at E + 1281 + N is then at the
  // head of its skid buffer N steps after the flush, which leaves N drain steps.
  localparam int TAIL_EDGES = ROW + 1;

  // Options
  real   period_ns = 13.333;
  string case_root = "tests/cases/final";
  string case_name = "back_to_back_content";
  string plan_text = "0,1,2,3";
  int    stall     = 0;
  int    reset_at  = -1;

  // Clocks
  logic clk     = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #7.3;
    forever #20.0 clk_reg = ~clk_reg;
  end

  // Device under test
  logic        rst_n       = 1'b0;
  logic        rst_reg_n   = 1'b0;
  logic        left_valid  = 1'b0;
  logic        left_ready;
  logic [9:0]  left_y      = '0;
  logic [9:0]  left_c      = '0;
  logic [7:0]  left_depth  = '0;
  logic        left_eol    = 1'b0;
  logic        left_eof    = 1'b0;
  logic        right_valid = 1'b0;
  logic        right_ready;
  logic [9:0]  right_y     = '0;
  logic [9:0]  right_c     = '0;
  logic [7:0]  right_depth = '0;
  logic        right_eol   = 1'b0;
  logic        right_eof   = 1'b0;
  logic        out_valid;
  logic        out_ready   = 1'b1;
  logic [9:0]  out_y;
  logic [9:0]  out_c;
  logic        out_hole;
  logic        out_eol;
  logic        out_eof;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0]  scan_out;

  romansh_vse dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .left_valid (left_valid),
    .left_ready (left_ready),
    .left_y     (left_y),
    .left_c     (left_c),
    .left_depth (left_depth),
    .left_eol   (left_eol),
    .left_eof   (left_eof),
    .right_valid(right_valid),
    .right_ready(right_ready),
    .right_y    (right_y),
    .right_c    (right_c),
    .right_depth(right_depth),
    .right_eol  (right_eol),
    .right_eof  (right_eof),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_y      (out_y),
    .out_c      (out_c),
    .out_hole   (out_hole),
    .out_eol    (out_eol),
    .out_eof    (out_eof),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'h00),
    .reg_wdata  (32'h0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (9'h000),
    .scan_out   (scan_out)
  );

  // Errors
  int    cycle       = 0;
  int    errors      = 0;
  int    play_errors = 0;
  int    plan        = -1;
  string plan_label  = "no";

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string text);
    errors++;
    play_errors++;
    if (play_errors <= SHOWN)
      $display("ERROR at %0t ps, cycle %0d, %s planned: %s", $time, cycle, plan_label, text);
  endfunction

  // Case
  logic [31:0] left_words     [MAX_WORDS];
  logic [31:0] right_words    [MAX_WORDS];
  logic [31:0] expected_words [MAX_WORDS];
  logic [31:0] counts         [3];
  int          pixel_count;
  int          expected_count;
  int          frame_starts   [$];
  int          output_starts  [$];

  function automatic int frame_start(int frame);
    return frame < frame_starts.size() ? frame_starts[frame] : pixel_count;
  endfunction

  function automatic int output_start(int frame);
    return frame < output_starts.size() ? output_starts[frame] : expected_count;
  endfunction

  task automatic load_case();
    string folder;
    folder = {case_root, "/", case_name};
    $readmemh({folder, "/counts.hex"}, counts);
    pixel_count = counts[0];
    expected_count = counts[2];
    if (counts[1] != counts[0])
      fail("the streams differ in length");
    if (pixel_count <= 0 || pixel_count > MAX_WORDS || expected_count <= 0 || expected_count > MAX_WORDS)
      fail($sformatf("counts.hex gives %0d pixels and %0d output pixels", pixel_count, expected_count));
    $readmemh({folder, "/left.hex"}, left_words, 0, pixel_count - 1);
    $readmemh({folder, "/right.hex"}, right_words, 0, pixel_count - 1);
    $readmemh({folder, "/expected.hex"}, expected_words, 0, expected_count - 1);
    frame_starts.delete();
    frame_starts.push_back(0);
    for (int i = 0; i < pixel_count; i++) begin
      if (left_words[i][29] !== right_words[i][29])
        fail($sformatf("the streams' eof differ at pixel %0d", i));
      if (left_words[i][29] && i + 1 < pixel_count)
        frame_starts.push_back(i + 1);
    end
    if (frame_starts.size() < 2)
      fail("the case has fewer than two frames");

    // Output frames, for the frames after a core reset
    output_starts.delete();
    output_starts.push_back(0);
    for (int i = 0; i < expected_count; i++)
      if (expected_words[i][22] && i + 1 < expected_count)
        output_starts.push_back(i + 1);
    if (output_starts.size() != frame_starts.size())
      fail($sformatf("%0d input frames but %0d output frames", frame_starts.size(), output_starts.size()));
  endtask

  // Streams
  // Both streams run in lockstep. Each frame after the first is held back until its planned
  // edge, counted from the edge that pushed the last frame's eof. Stalls at a frame turn
  // take no steps, so they move the release of the next frame on by the stalled cycles
  // that come before its first memory step.
  bit streams_on   = 1'b0;
  int sent         = 0;
  int frame        = 0;
  int limit        = 0;
  int release_edge = -1;
  int eof_edges     [int];
  int release_edges [int];

  function automatic int turn_edges();
    if (plan < 0)
      return 1;
    if (plan == 0)
      return TAIL_EDGES + stall;
    return TAIL_EDGES + plan + 2 * stall;
  endfunction

  always @(negedge clk) begin
    bit          offer;
    logic [29:0] left_word;
    logic [29:0] right_word;
    offer = streams_on && sent < limit && cycle + 1 >= release_edge;
    left_word = offer ? left_words[sent][29:0] : '0;
    right_word = offer ? right_words[sent][29:0] : '0;
    left_valid = offer;
    right_valid = offer;
    {left_eof, left_eol, left_depth, left_c, left_y} = left_word;
    {right_eof, right_eol, right_depth, right_c, right_y} = right_word;
    if (offer && left_ready !== right_ready)
      fail($sformatf("left_ready %0d and right_ready %0d", left_ready, right_ready));
    if (offer && left_ready === 1'b1 && right_ready === 1'b1) begin
      if (sent == frame_start(frame) && frame > 0)
        release_edges[frame] = cycle + 1;
      sent++;
      if (left_word[29]) begin
        eof_edges[frame] = cycle + 1;
        frame++;
        limit = frame_start(frame + 1);
        release_edge = cycle + 1 + turn_edges();
      end
    end
  end

  // Output check
  // A pixel leaves on an edge with out_valid and out_ready high, so the values are taken
  // at the rising edge, before it acts.
  bit monitor_on = 1'b0;
  int received   = 0;
  int last_seen  = 0;

  always @(posedge clk) begin
    logic [22:0] word;
    if (monitor_on && out_valid === 1'b1 && out_ready === 1'b1) begin
      word = {out_eof, out_eol, out_hole, out_c, out_y};
      if (received >= expected_count)
        fail($sformatf("output pixel %0d beyond the %0d expected", received, expected_count));
      else if (word !== expected_words[received][22:0])
        fail($sformatf("output pixel %0d: got %06h, expected %06h", received, word, expected_words[received][22:0]));
      received++;
      last_seen = cycle;
    end
    else if (monitor_on && out_valid !== 1'b0 && out_valid !== 1'b1) begin
      fail($sformatf("out_valid is %b", out_valid));
    end
  end

  // Column count and first steps after a core reset
  // Memory steps are counted as the line memory takes them, on an edge with step and
  // mem_access high, and restart at every edge of the synchronized core reset. No drain step
  // may come before the first memory step, since a reset leaves nothing to drain, and the
  // write side must stay off while no pending stage holds a live word: four memory steps in
  // the three-bank line memory and three in the four-bank one.
  bit     reset_seen   = 1'b0;
  longint memory_steps = 0;
  int     quiet_writes = 0;

  // Drain steps after the last valid stored step, as the step control counts them
  int drain_window = 0;

  initial begin
    quiet_writes = $bits(dut.u_left_view.u_memory.write_hit) == 3 ? 4 : 3;
    drain_window = dut.u_step.DRAIN_STEPS;
  end

  always @(posedge clk) begin
    if (dut.rst === 1'b1) begin
      reset_seen = 1'b1;
      memory_steps = 0;
    end
    else if (reset_seen) begin
      if ($isunknown({dut.rst, dut.step, dut.mem_access}))
        fail($sformatf("rst %b, step %b, mem_access %b", dut.rst, dut.step, dut.mem_access));
      if (dut.col !== 11'(memory_steps % ROW))
        fail($sformatf("column count %0d after %0d memory steps since the core reset, expected %0d", dut.col,
                       memory_steps, memory_steps % ROW));
      if (dut.step === 1'b1 && dut.mem_access === 1'b0 && memory_steps == 0)
        fail("drain step before the first memory step after the core reset");
      if (dut.step === 1'b1 && dut.mem_access === 1'b1) begin
        if (memory_steps < quiet_writes && (dut.u_left_view.u_memory.write_hit !== '0 ||
                                            dut.u_right_view.u_memory.write_hit !== '0))
          fail($sformatf("memory step %0d after the core reset writes banks %b (left) and %b (right)", memory_steps,
                         dut.u_left_view.u_memory.write_hit, dut.u_right_view.u_memory.write_hit));
        memory_steps++;
      end
    end
  end

  // Drain steps, stalls and the core reset at a frame turn
  // The step control's own signals mark each step, so that the count does not rest on the
  // stimulus timing worked out above. A turn cut short by a core reset is kept apart.
  bit counting    = 1'b0;
  int drain_run   = 0;
  int flush_edge  = -1;
  int flush_frame = 0;
  int turn_drains       [$];
  int turn_frames       [$];
  int turn_flush_edges  [$];
  int turn_memory_edges [$];
  int flush_edges       [$];
  int capture_edges     [$];
  int next_edges        [$];
  int overlap_frames    [$];
  int overlap_edges     [$];
  int steps_after_flush = 2;
  int reset_fall        = -1;
  int reset_frame       = -1;
  int reset_drains      = -1;
  int reset_left        = 0;

  always @(negedge clk) begin
    int next_edge;
    int since_flush;
    next_edge = cycle + 1;

    if (monitor_on && dut.rst === 1'b1) begin
      if (counting)
        reset_drains = drain_run;
      counting = 1'b0;
    end
    else if (monitor_on && dut.step === 1'b1) begin
      if (steps_after_flush < 2) begin
        if (steps_after_flush == 0)
          capture_edges.push_back(next_edge);
        else
          next_edges.push_back(next_edge);
        steps_after_flush++;
      end
      if (dut.mem_access === 1'b1) begin
        if (counting) begin
          turn_drains.push_back(drain_run);
          turn_frames.push_back(flush_frame);
          turn_flush_edges.push_back(flush_edge);
          turn_memory_edges.push_back(next_edge);
          counting = 1'b0;
        end
        if (dut.u_step.phase == TAIL && dut.u_step.take_inputs === 1'b1) begin
          overlap_frames.push_back(frame);
          overlap_edges.push_back(next_edge);
        end
        if (dut.u_step.phase == FLUSH && dut.col == 11'(ROW - 1)) begin
          counting = 1'b1;
          drain_run = 0;
          flush_edge = next_edge;
          flush_frame = frame;
          flush_edges.push_back(next_edge);
          steps_after_flush = 0;
        end
      end
      else if (counting) begin
        drain_run++;
      end
    end

    // Core reset among the drain steps of the first frame turn
    if (monitor_on && counting && reset_at >= 0 && reset_fall < 0 && turn_drains.size() == 0 &&
        drain_run >= reset_at) begin
      rst_n = 1'b0;
      reset_fall = cycle;
      reset_frame = flush_frame;
    end
    if (reset_fall >= 0 && rst_n === 1'b0 && cycle - reset_fall >= MID_RESET) begin
      rst_n = 1'b1;
      if (sent != frame_start(reset_frame))
        fail($sformatf("%0d input pixels taken by the end of the core reset, frame %0d starts at %0d", sent,
                       reset_frame, frame_start(reset_frame)));
      if (received > output_start(reset_frame))
        fail($sformatf("%0d output pixels before the core reset, frame %0d's output starts at %0d", received,
                       reset_frame, output_start(reset_frame)));
      reset_left = output_start(reset_frame) - received;
      received = output_start(reset_frame);
    end

    // Stalls before the capture step and before the step after it. With out_ready low at
    // edges E to E + S - 1 of the flush row's last memory step E, the output stage's spare
    // entry fills and the capture step waits until E + S + 1; low again from that step on, the
    // next step waits until E + 2S + 2. The edges of both steps are checked after the play.
    since_flush = next_edge - flush_edge;
    out_ready = !(stall > 0 && flush_edge >= 0 && ((since_flush >= 0 && since_flush < stall) ||
                                                    (since_flush > stall && since_flush <= 2 * stall)));
  end

  // Watchdog
  always @(negedge clk)
    if (cycle > RUN_LIMIT) begin
      fail($sformatf("watchdog: the run is longer than %0d cycles", RUN_LIMIT));
      $display("BENCH FAIL");
      $finish;
    end

  // One play of the case
  task automatic play(input int drains);
    int since;
    int expected_turns;
    int turn;
    play_errors = 0;
    plan = drains;
    if (drains < 0)
      plan_label = "overlapped tail rows";
    else
      plan_label = $sformatf("%0d drain steps", drains);
    if (stall > 0)
      plan_label = {plan_label, $sformatf(" and %0d-cycle stalls", stall)};
    if (reset_at >= 0)
      plan_label = {plan_label, $sformatf(" and a core reset after %0d", reset_at)};
    streams_on = 1'b0;
    monitor_on = 1'b0;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (CORE_RESET) @(negedge clk);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (10) @(negedge clk);

    sent = 0;
    frame = 0;
    limit = frame_start(1);
    release_edge = -1;
    received = 0;
    counting = 1'b0;
    flush_edge = -1;
    steps_after_flush = 2;
    reset_fall = -1;
    reset_frame = -1;
    reset_drains = -1;
    eof_edges.delete();
    release_edges.delete();
    turn_drains.delete();
    turn_frames.delete();
    turn_flush_edges.delete();
    turn_memory_edges.delete();
    flush_edges.delete();
    capture_edges.delete();
    next_edges.delete();
    overlap_frames.delete();
    overlap_edges.delete();
    last_seen = cycle;
    monitor_on = 1'b1;
    streams_on = 1'b1;

    since = cycle;
    while (received < expected_count && cycle - (last_seen > since ? last_seen : since) < QUIET_LIMIT)
      @(negedge clk);
    if (received < expected_count)
      fail($sformatf("output stops after %0d of %0d pixels, %0d of %0d input pixels taken", received,
                     expected_count, sent, pixel_count));
    repeat (AFTER_CASE) @(negedge clk);
    if (sent != pixel_count)
      fail($sformatf("%0d of %0d input pixels taken", sent, pixel_count));

    // The drain steps of every frame turn must be the planned number, and the next frame's
    // first memory step must follow its first pixel's push by one edge.
    expected_turns = drains < 0 ? 0 : frame_starts.size() - 1 - (reset_at >= 0 ? 1 : 0);
    if (turn_drains.size() != expected_turns)
      fail($sformatf("%0d frame turns after a flushed tail row, expected %0d", turn_drains.size(), expected_turns));
    foreach (turn_drains[i]) begin
      turn = turn_frames[i];
      if (turn_drains[i] != drains)
        fail($sformatf("frame turn %0d: %0d drain steps", turn, turn_drains[i]));
      if (!release_edges.exists(turn) || turn_memory_edges[i] != release_edges[turn] + 1)
        fail($sformatf("frame turn %0d: first pixel pushed at edge %0d, first memory step at edge %0d", turn,
                       release_edges.exists(turn) ? release_edges[turn] : -1, turn_memory_edges[i]));
      $display("frame turn %0d: eof pushed at edge %0d, last flush step at %0d, %0d drain steps, first pixel pushed at %0d, first memory step at %0d",
               turn, eof_edges.exists(turn - 1) ? eof_edges[turn - 1] : -1, turn_flush_edges[i], turn_drains[i],
               release_edges.exists(turn) ? release_edges[turn] : -1, turn_memory_edges[i]);
    end

    // Overlapped tail rows: the next frame's first memory step is the tail row's first step.
    expected_turns = drains < 0 ? frame_starts.size() - 1 : 0;
    if (overlap_frames.size() != expected_turns)
      fail($sformatf("%0d overlapped tail rows, expected %0d", overlap_frames.size(), expected_turns));
    foreach (overlap_frames[i]) begin
      turn = overlap_frames[i];
      if (!release_edges.exists(turn) || !eof_edges.exists(turn - 1) || overlap_edges[i] != release_edges[turn] + 1 ||
          overlap_edges[i] != eof_edges[turn - 1] + 2)
        fail($sformatf("frame turn %0d: tail row overlapped at edge %0d", turn, overlap_edges[i]));
      $display("frame turn %0d: eof pushed at edge %0d, first pixel pushed at %0d, tail row overlapped from %0d",
               turn, eof_edges.exists(turn - 1) ? eof_edges[turn - 1] : -1,
               release_edges.exists(turn) ? release_edges[turn] : -1, overlap_edges[i]);
    end

    // The capture step after every flush row and the step after it, with the stalls planned
    if (capture_edges.size() != flush_edges.size() || next_edges.size() != flush_edges.size())
      fail($sformatf("%0d flush rows, %0d capture steps and %0d steps after them", flush_edges.size(),
                     capture_edges.size(), next_edges.size()));
    foreach (flush_edges[i]) begin
      if (i < capture_edges.size() && capture_edges[i] != flush_edges[i] + stall + 1)
        fail($sformatf("last flush step at edge %0d, capture step at %0d", flush_edges[i], capture_edges[i]));
      if (i < next_edges.size() && next_edges[i] != flush_edges[i] + 2 * stall + 2)
        fail($sformatf("last flush step at edge %0d, the step after the capture at %0d", flush_edges[i],
                       next_edges[i]));
      if (stall > 0 && i < next_edges.size())
        $display("flush row %0d: last step at edge %0d, capture step at %0d, next step at %0d", i + 1,
                 flush_edges[i], capture_edges[i], next_edges[i]);
    end

    // Core reset
    if (reset_at >= 0) begin
      if (reset_fall < 0 || reset_drains < 0)
        fail("no core reset among the drain steps of the first frame turn");
      else
        $display("frame turn %0d: core reset after %0d drain steps, rst_n low from edge %0d for %0d cycles, %0d output pixels of frame %0d cut off, output resumes at pixel %0d",
                 reset_frame, reset_drains, reset_fall + 1, MID_RESET, reset_left, reset_frame - 1,
                 output_start(reset_frame));
    end

    if (!counting)
      fail("no drain steps after the last frame");
    else if (drain_run != drain_window)
      fail($sformatf("after the last frame: %0d drain steps, expected %0d", drain_run, drain_window));
    if (counting)
      $display("after the last frame: %0d drain steps from edge %0d", drain_run, flush_edge);
    $display("play with %s: %0d of %0d output pixels, %0d errors", plan_label, received, expected_count,
             play_errors);
    streams_on = 1'b0;
    monitor_on = 1'b0;
    out_ready = 1'b1;
  endtask

  // Plans
  initial begin
    int    plans [$];
    string word;
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("drains=%s", plan_text));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("reset_at=%d", reset_at));
    word = "";
    for (int i = 0; i <= plan_text.len(); i++) begin
      if (i == plan_text.len() || plan_text[i] == ",") begin
        if (word == "overlap")
          plans.push_back(-1);
        else if (word.len() > 0)
          plans.push_back(word.atoi());
        word = "";
      end
      else begin
        word = {word, string'(plan_text[i])};
      end
    end
    if (plans.size() == 0)
      fail("no drain plan");
    foreach (plans[i])
      if ((plans[i] < 0 && (stall > 0 || reset_at >= 0)) || (reset_at >= 0 && plans[i] <= reset_at))
        fail($sformatf("plan %0d does not go with stall=%0d and reset_at=%0d", plans[i], stall, reset_at));
    load_case();
    $display("case %s: %0d pixels in %0d frames, %0d output pixels; no bank written in the first %0d memory steps after a core reset, %0d drain steps after the last frame",
             case_name, pixel_count, frame_starts.size(), expected_count, quiet_writes, drain_window);
    if (errors == 0)
      foreach (plans[i])
        play(plans[i]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
