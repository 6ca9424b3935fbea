// Drain steps between a flushed tail row and the next frame, played on a case of the reference model
`timescale 1ns / 1ps

module drain_tb;

  localparam int         MAX_WORDS   = 1 << 17;
  localparam int         ROW         = 1280;
  localparam int         CORE_RESET  = 40;
  localparam int         QUIET_LIMIT = 5000;
  localparam int         RUN_LIMIT   = 1000000;
  localparam int         AFTER_CASE  = 2000;
  localparam int         SHOWN       = 20;
  localparam logic [1:0] FLUSH       = 2'd2;

  // The eof pixel pushed at edge E is stepped at E + 1, and the flushed tail row takes the
  // 1,280 steps from E + 2 to E + 1281. A first pixel pushed at E + 1281 + N is then at the
  // head of its skid buffer N steps after the flush, which leaves N drain steps.
  localparam int TAIL_EDGES = ROW + 1;

  // Options
  real   period_ns = 13.333;
  string case_root = "tests/cases/final";
  string case_name = "back_to_back_content";
  string plan_text = "0,1,2,3";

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
  int cycle       = 0;
  int errors      = 0;
  int play_errors = 0;
  int plan        = -1;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string text);
    errors++;
    play_errors++;
    if (play_errors <= SHOWN)
      $display("ERROR at %0t ps, cycle %0d, %0d drain steps planned: %s", $time, cycle, plan, text);
  endfunction

  // Case
  logic [31:0] left_words     [MAX_WORDS];
  logic [31:0] right_words    [MAX_WORDS];
  logic [31:0] expected_words [MAX_WORDS];
  logic [31:0] counts         [3];
  int          pixel_count;
  int          expected_count;
  int          frame_starts   [$];

  function automatic int frame_start(int frame);
    return frame < frame_starts.size() ? frame_starts[frame] : pixel_count;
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
  endtask

  // Streams
  // Both streams run in lockstep. Each frame after the first is held back until its planned
  // edge, counted from the edge that pushed the last frame's eof.
  bit streams_on   = 1'b0;
  int sent         = 0;
  int frame        = 0;
  int limit        = 0;
  int release_edge = -1;
  int eof_edges    [$];
  int release_edges [$];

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
        release_edges.push_back(cycle + 1);
      sent++;
      if (left_word[29]) begin
        eof_edges.push_back(cycle + 1);
        frame++;
        limit = frame_start(frame + 1);
        release_edge = cycle + 1 + TAIL_EDGES + plan;
      end
    end
  end

  // Output check
  bit monitor_on = 1'b0;
  int received   = 0;
  int last_seen  = 0;

  always @(negedge clk) begin
    logic [22:0] word;
    if (monitor_on && out_valid === 1'b1) begin
      word = {out_eof, out_eol, out_hole, out_c, out_y};
      if (received >= expected_count)
        fail($sformatf("output pixel %0d beyond the %0d expected", received, expected_count));
      else if (word !== expected_words[received][22:0])
        fail($sformatf("output pixel %0d: got %06h, expected %06h", received, word, expected_words[received][22:0]));
      received++;
      last_seen = cycle;
    end
    else if (monitor_on && out_valid !== 1'b0) begin
      fail($sformatf("out_valid is %b", out_valid));
    end
  end

  // Drain steps
  // The step control's own signals mark each step, so that the count does not rest on the
  // stimulus timing worked out above.
  bit counting   = 1'b0;
  int drain_run  = 0;
  int flush_edge = -1;
  int turn_drains [$];
  int turn_flush_edges [$];
  int turn_memory_edges [$];

  always @(negedge clk) begin
    if (monitor_on && dut.step === 1'b1 && dut.mem_access === 1'b1) begin
      if (counting) begin
        turn_drains.push_back(drain_run);
        turn_flush_edges.push_back(flush_edge);
        turn_memory_edges.push_back(cycle + 1);
        counting = 1'b0;
      end
      if (dut.u_step.phase == FLUSH && dut.col == 11'(ROW - 1)) begin
        counting = 1'b1;
        drain_run = 0;
        flush_edge = cycle + 1;
      end
    end
    else if (monitor_on && dut.step === 1'b1 && counting) begin
      drain_run++;
    end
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
    play_errors = 0;
    plan = drains;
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
    eof_edges.delete();
    release_edges.delete();
    turn_drains.delete();
    turn_flush_edges.delete();
    turn_memory_edges.delete();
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
    if (turn_drains.size() != frame_starts.size() - 1)
      fail($sformatf("%0d frame turns after a flushed tail row, expected %0d", turn_drains.size(),
                     frame_starts.size() - 1));
    foreach (turn_drains[i]) begin
      if (turn_drains[i] != drains)
        fail($sformatf("frame turn %0d: %0d drain steps", i + 1, turn_drains[i]));
      if (i < release_edges.size() && turn_memory_edges[i] != release_edges[i] + 1)
        fail($sformatf("frame turn %0d: first pixel pushed at edge %0d, first memory step at edge %0d", i + 1,
                       release_edges[i], turn_memory_edges[i]));
      $display("frame turn %0d: eof pushed at edge %0d, last flush step at %0d, %0d drain steps, first pixel pushed at %0d, first memory step at %0d",
               i + 1, eof_edges[i], turn_flush_edges[i], turn_drains[i],
               i < release_edges.size() ? release_edges[i] : -1, turn_memory_edges[i]);
    end
    if (counting)
      $display("after the last frame: %0d drain steps from edge %0d", drain_run, flush_edge);
    $display("play with %0d drain steps: %0d of %0d output pixels, %0d errors", drains, received, expected_count,
             play_errors);
    streams_on = 1'b0;
    monitor_on = 1'b0;
  endtask

  // Plans
  initial begin
    int    plans [$];
    string word;
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("drains=%s", plan_text));
    word = "";
    for (int i = 0; i <= plan_text.len(); i++) begin
      if (i == plan_text.len() || plan_text[i] == ",") begin
        if (word.len() > 0)
          plans.push_back(word.atoi());
        word = "";
      end
      else begin
        word = {word, string'(plan_text[i])};
      end
    end
    if (plans.size() == 0)
      fail("no drain plan");
    load_case();
    $display("case %s: %0d pixels in %0d frames, %0d output pixels", case_name, pixel_count, frame_starts.size(),
             expected_count);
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
