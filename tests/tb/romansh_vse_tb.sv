// Top-level testbench of romansh_vse: plays the case folders and checks every output pixel
module romansh_vse_tb;

  localparam int  MAX_WORDS       = 1 << 17;
  localparam int  ROW             = 1280;
  localparam int  PORT_RESET      = 4;
  localparam real REG_PERIOD_NS   = 40.0;
  localparam real REG_PHASE_NS    = 7.3;
  localparam int  CASE_QUIET      = 8000;
  localparam int  RUN_QUIET       = 30000;
  localparam int  RUN_LIMIT       = 1000000;
  localparam int  ACK_WAIT        = 200;
  localparam int  REPORT_LIMIT    = 60;

  // Register map
  localparam logic [7:0] ID                 = 8'h00;
  localparam logic [7:0] COMMIT             = 8'h01;
  localparam logic [7:0] LEFT_FACTOR        = 8'h02;
  localparam logic [7:0] RIGHT_FACTOR       = 8'h03;
  localparam logic [7:0] BLEND_WEIGHT       = 8'h04;
  localparam logic [7:0] BOUNDARY_THRESHOLD = 8'h05;
  localparam logic [7:0] BLEND_THRESHOLD    = 8'h06;
  localparam logic [7:0] DROP_ROWS          = 8'h07;
  localparam logic [7:0] STATUS             = 8'h10;
  localparam logic [7:0] FRAME_COUNT        = 8'h11;
  localparam logic [7:0] HOLE_COUNT         = 8'h12;
  localparam logic [7:0] DROP_COUNT         = 8'h13;
  localparam logic [7:0] LAST_STAGING       = DROP_ROWS;
  localparam logic [7:0] ID_REVISION        = 8'h01;

  // Monitor modes
  localparam int DISCARD = 0;
  localparam int CHECK   = 1;
  localparam int CAPTURE = 2;

  // Run options
  real         period_ns = 13.333;
  string       test      = "workload";
  string       case_root = "tests/cases";
  int unsigned seed      = 1;

  // Minimum core reset in clk cycles, worked out from period_ns at the start of the run
  int          CORE_RESET;

  // Clocks
  logic clk     = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts off the core clock's grid and drifts against it. A test can
  // lengthen one low phase (reg_slip_ns) to move it to another phase of the core clock.
  real reg_slip_ns = 0.0;

  initial begin
    real slip;
    #(REG_PHASE_NS);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      clk_reg = 1'b0;
      slip = reg_slip_ns;
      reg_slip_ns = 0.0;
      #(REG_PERIOD_NS / 2.0 + slip);
    end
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
  logic        out_ready   = 1'b0;
  logic [9:0]  out_y;
  logic [9:0]  out_c;
  logic        out_hole;
  logic        out_eol;
  logic        out_eof;
  logic        reg_req     = 1'b0;
  logic        reg_write   = 1'b0;
  logic [7:0]  reg_addr    = '0;
  logic [31:0] reg_wdata   = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en     = 1'b0;
  logic [8:0]  scan_in     = '0;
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
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Cycle count and progress
  int cycle          = 0;
  int transfers      = 0;
  int last_transfers = 0;
  int progress_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Pseudo-random sources: 0 left, 1 right, 2 output, 3 bench decisions
  int unsigned random_state [4] = '{32'h1, 32'h2, 32'h3, 32'h4};

  function automatic int unsigned next_random(int source);
    int unsigned value;
    value = random_state[source];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[source] = value;
    return value;
  endfunction

  function automatic bit roll(int source, int per_mille);
    if (per_mille <= 0)
      return 1'b0;
    return (next_random(source) % 1000) < per_mille;
  endfunction

  function automatic int pick(int source, int low, int high);
    return low + int'(next_random(source) % (high - low + 1));
  endfunction

  // Errors
  int    errors       = 0;
  string current_case = "";

  function automatic void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR at %0t ps, cycle %0d, %s: %s", $time, cycle, current_case, text);
    else if (errors == REPORT_LIMIT + 1)
      $display("ERROR further errors are counted but not shown");
  endfunction

  // Reset-window errors repeat at every reset, so only the first few are shown.
  int reset_errors = 0;

  function automatic void fail_reset(string text);
    reset_errors++;
    if (reset_errors <= 5)
      fail(text);
    else
      errors++;
  endfunction

  task automatic finish_run();
    if (rdata_checks == 0)
      fail("reg_rdata was never checked");
    if (reset_errors > 0)
      $display("%0d resets left a port open in their window", reset_errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Case data
  logic [31:0] left_words     [MAX_WORDS];
  logic [31:0] right_words    [MAX_WORDS];
  logic [31:0] expected_words [MAX_WORDS];
  logic [31:0] status_words   [4];
  int          stream_count   [2] = '{0, 0};
  int          expected_count = 0;
  int          left_starts  [$];
  int          right_starts [$];
  int          frame_holes  [$];
  int          setting_frame   [$];
  logic [7:0]  setting_address [$];
  logic [31:0] setting_data    [$];

  function automatic int read_hex(string path, int target);
    int          file;
    int          count;
    logic [31:0] word;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return -1;
    end
    count = 0;
    while ($fscanf(file, "%h", word) == 1) begin
      if (count >= MAX_WORDS) begin
        fail($sformatf("%s holds more than %0d words", path, MAX_WORDS));
        break;
      end
      case (target)
        0: left_words[count] = word;
        1: right_words[count] = word;
        2: expected_words[count] = word;
        3: if (count < 4) status_words[count] = word;
        default: ;
      endcase
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  function automatic bit load_case(string name);
    string       folder;
    int          file;
    int          frame;
    int          address;
    logic [31:0] data;
    logic [31:0] counts [3];
    int          holes;
    int          errors_before;
    errors_before = errors;
    folder = {case_root, "/", name};
    current_case = name;
    left_starts.delete();
    right_starts.delete();
    frame_holes.delete();
    setting_frame.delete();
    setting_address.delete();
    setting_data.delete();

    // Streams and expected output
    stream_count[0] = read_hex({folder, "/left.hex"}, 0);
    stream_count[1] = read_hex({folder, "/right.hex"}, 1);
    expected_count = read_hex({folder, "/expected.hex"}, 2);
    if (read_hex({folder, "/status.hex"}, 3) != 4)
      fail("status.hex does not hold 4 words");
    file = $fopen({folder, "/counts.hex"}, "r");
    if (file == 0) begin
      fail("cannot open counts.hex");
      return 1'b0;
    end
    for (int i = 0; i < 3; i++)
      if ($fscanf(file, "%h", counts[i]) != 1)
        fail("counts.hex is short");
    $fclose(file);
    if (counts[0] != stream_count[0] || counts[1] != stream_count[1] || counts[2] != expected_count)
      fail($sformatf("counts.hex gives %0d %0d %0d, the files hold %0d %0d %0d", counts[0], counts[1], counts[2],
                     stream_count[0], stream_count[1], expected_count));
    if (stream_count[0] <= 0 || stream_count[1] <= 0 || expected_count < 0)
      return 1'b0;

    // Register writes
    file = $fopen({folder, "/settings.hex"}, "r");
    if (file == 0) begin
      fail("cannot open settings.hex");
      return 1'b0;
    end
    while ($fscanf(file, "%h %h %h", frame, address, data) == 3) begin
      setting_frame.push_back(frame);
      setting_address.push_back(8'(address));
      setting_data.push_back(data);
    end
    $fclose(file);

    // Frame starts of each stream, hole count of each output frame
    left_starts.push_back(0);
    for (int i = 0; i < stream_count[0] - 1; i++)
      if (left_words[i][29])
        left_starts.push_back(i + 1);
    right_starts.push_back(0);
    for (int i = 0; i < stream_count[1] - 1; i++)
      if (right_words[i][29])
        right_starts.push_back(i + 1);
    holes = 0;
    for (int i = 0; i < expected_count; i++) begin
      holes += int'(expected_words[i][20]);
      if (expected_words[i][22]) begin
        frame_holes.push_back(holes);
        holes = 0;
      end
    end
    return errors == errors_before;
  endfunction

  function automatic int frame_start(int side, int frame);
    if (side == 0)
      return frame < left_starts.size() ? left_starts[frame] : stream_count[0];
    return frame < right_starts.size() ? right_starts[frame] : stream_count[1];
  endfunction

  function automatic int frame_total();
    return left_starts.size() > right_starts.size() ? left_starts.size() : right_starts.size();
  endfunction

  // Input streams: valid stays up until its pixel is taken, data is random while valid is low
  int sent          [2] = '{0, 0};
  int limit         [2] = '{0, 0};
  bit offering      [2] = '{0, 0};
  int first_taken   [2] = '{-1, -1};
  int input_gap     = 0;
  int input_burst   = 0;
  int burst_left    [2] = '{0, 0};
  bit streams_on    = 1'b0;
  int taken_cycle   [2] = '{-1, -1};
  int eof_cycle     [2] = '{-1, -1};

  // A core reset placed on the left stream: rst_n falls reset_delay falling edges after the one
  // at which left pixel reset_pixel - 1 is handed over. With traffic flowing and no delay, the
  // synchronized reset then acts at the edge that takes pixel reset_pixel.
  int reset_pixel     = -1;
  int reset_delay     = 0;
  int reset_fall      = 0;

  function automatic logic [29:0] stream_word(int side, int index);
    return side == 0 ? left_words[index][29:0] : right_words[index][29:0];
  endfunction

  always @(negedge clk) begin
    logic [29:0] word [2];
    for (int side = 0; side < 2; side++) begin
      if (burst_left[side] > 0)
        burst_left[side]--;
      else if (roll(side, input_burst))
        burst_left[side] = pick(side, 20, 400);
      if (!streams_on)
        offering[side] = 1'b0;
      else if (!offering[side] && sent[side] < limit[side] && burst_left[side] == 0 && !roll(side, input_gap))
        offering[side] = 1'b1;
      word[side] = offering[side] ? stream_word(side, sent[side]) : 30'(next_random(side));
    end
    left_valid = offering[0];
    {left_eof, left_eol, left_depth, left_c, left_y} = word[0];
    right_valid = offering[1];
    {right_eof, right_eol, right_depth, right_c, right_y} = word[1];
    for (int side = 0; side < 2; side++)
      if (offering[side] && (side == 0 ? left_ready : right_ready)) begin
        if (sent[side] == 0)
          first_taken[side] = cycle + 1;
        taken_cycle[side] = cycle + 1;
        if (word[side][29])
          eof_cycle[side] = cycle + 1;
        sent[side]++;
        offering[side] = 1'b0;
        transfers++;
      end
    if (reset_pixel >= 0 && sent[0] >= reset_pixel) begin
      if (reset_delay == 0) begin
        rst_n = 1'b0;
        reset_fall = cycle;
        reset_pixel = -1;
      end
      else begin
        reset_delay--;
      end
    end
  end

  // Output monitor
  int          monitor_mode   = DISCARD;
  int          output_gap     = 0;
  int          output_burst   = 0;
  int          output_burst_left = 0;
  bit          output_hold    = 1'b0;
  bit          hold_before_eof = 1'b0;
  bit          eof_released   = 1'b0;
  int          received       = 0;
  int          frames_out     = 0;
  int          mismatches     = 0;
  int          first_output   = -1;
  int          last_output    = -1;
  int          out_frame      = 0;
  int          out_row        = 0;
  int          out_column     = 0;
  logic [22:0] captured [MAX_WORDS];
  int          captured_count = 0;
  bit          stalled_before = 1'b0;
  logic [22:0] stalled_word   = '0;

  function automatic string pixel_text(logic [22:0] word);
    return $sformatf("y %0d c %0d hole %0d eol %0d eof %0d", word[9:0], word[19:10], word[20], word[21], word[22]);
  endfunction

  function automatic void take_output(logic [22:0] word);
    logic [22:0] expected;
    transfers++;
    if (first_output < 0)
      first_output = cycle;
    last_output = cycle;
    if (monitor_mode == CAPTURE) begin
      if (captured_count < MAX_WORDS)
        captured[captured_count] = word;
      captured_count++;
    end
    else if (monitor_mode == CHECK) begin
      if (received >= expected_count) begin
        fail($sformatf("output pixel %0d beyond the %0d expected: %s", received, expected_count, pixel_text(word)));
      end
      else begin
        expected = expected_words[received][22:0];
        if (word !== expected) begin
          mismatches++;
          fail($sformatf("pixel %0d (frame %0d row %0d column %0d): got %s, expected %s", received, out_frame, out_row,
                         out_column, pixel_text(word), pixel_text(expected)));
        end
        out_column++;
        if (expected[21]) begin
          out_column = 0;
          out_row++;
        end
        if (expected[22]) begin
          out_row = 0;
          out_frame++;
        end
      end
    end
    if (word[22]) begin
      frames_out++;
      eof_released = 1'b0;
    end
    received++;
  endfunction

  always @(negedge clk) begin
    logic [22:0] word;
    bit          quiet;
    if (output_burst_left > 0)
      output_burst_left--;
    else if (roll(2, output_burst))
      output_burst_left = pick(2, 20, 600);
    quiet = output_hold || output_burst_left > 0 || roll(2, output_gap);
    if (hold_before_eof && monitor_mode == CHECK && received < expected_count && expected_words[received][22] && !eof_released)
      quiet = 1'b1;
    out_ready = !quiet;
    word = {out_eof, out_eol, out_hole, out_c, out_y};

    // A pixel offered and not taken must stay until it is taken, unless a core reset intervenes.
    if (stalled_before && rst_n && !core_sync1 && !core_sync2 && !(out_valid && word === stalled_word))
      fail($sformatf("output changed while stalled: had %s, now valid %0d %s", pixel_text(stalled_word), out_valid,
                     pixel_text(word)));
    if (out_valid && out_ready)
      take_output(word);
    stalled_before = out_valid && !out_ready;
    stalled_word = word;
  end

  // Reset windows: each domain's ports stay quiet from the second edge after its reset falls
  // until the reset has passed its two-flop synchronizer.
  logic core_sync1   = 1'b0;
  logic core_sync2   = 1'b0;
  logic port_sync1   = 1'b0;
  logic port_sync2   = 1'b0;
  bit   port_armed   = 1'b0;
  int   core_checks  = 0;
  int   port_checks  = 0;

  always @(posedge clk) begin
    core_sync1 <= !rst_n;
    core_sync2 <= core_sync1;
  end

  always @(posedge clk_reg) begin
    port_sync1 <= !rst_reg_n;
    port_sync2 <= port_sync1;
  end

  // One message per reset, naming the cycle of the window in which a port was still open
  int core_window = 0;
  bit core_told   = 1'b0;
  int reset_edge  = -1;
  int port_window = 0;
  bit port_told   = 1'b0;

  always @(negedge clk) begin
    if (core_sync2) begin
      core_checks++;
      core_window++;
      if (core_window == 1)
        reset_edge = cycle;
      if ((left_ready || right_ready || out_valid) && !core_told) begin
        fail_reset($sformatf("core reset, cycle %0d after the second edge: left_ready %0d right_ready %0d out_valid %0d",
                             core_window, left_ready, right_ready, out_valid));
        core_told = 1'b1;
      end
    end
    else begin
      core_window = 0;
      core_told = 1'b0;
    end
  end

  // reg_ack must answer a request that was high at the edge that raised it, for one cycle only.
  logic req_at_edge = 1'b0;
  bit   ack_before  = 1'b0;

  always @(posedge clk_reg)
    req_at_edge <= reg_req;

  always @(negedge clk_reg) begin
    if (port_sync2) begin
      port_armed = 1'b1;
      port_checks++;
      port_window++;
      if (reg_ack && !port_told) begin
        fail_reset($sformatf("register port reset, cycle %0d after the second edge: reg_ack high", port_window));
        port_told = 1'b1;
      end
    end
    else begin
      port_window = 0;
      port_told = 1'b0;
    end
    if (port_armed && !port_sync2 && rst_reg_n && !port_sync1) begin
      if (reg_ack && !req_at_edge)
        fail("reg_ack without a request");
      if (reg_ack && ack_before)
        fail("reg_ack high for more than one cycle");
    end
    ack_before = reg_ack;
  end

  // reg_rdata keeps the data of the last acknowledged read in every cycle, through writes and
  // core resets. A port reset leaves it undefined until the next read is acknowledged, since a
  // read cut off by that reset may still have loaded it. The write flag is taken at the last edge with a request, because the master changes
  // it after the acknowledge, and a master that drops its request at a port reset may still get
  // the acknowledge of its read. The check starts after the first port reset, so that a random
  // start state is never judged.
  logic        write_at_edge  = 1'b0;
  bit          rdata_known    = 1'b0;
  logic [31:0] rdata_expected = '0;
  int          rdata_checks   = 0;

  always @(posedge clk_reg)
    if (reg_req)
      write_at_edge <= reg_write;

  always @(negedge clk_reg) begin
    if (!rst_reg_n)
      rdata_known = 1'b0;
    if (reg_ack && !write_at_edge && port_armed) begin
      rdata_known = 1'b1;
      rdata_expected = reg_rdata;
    end
    else if (rdata_known) begin
      rdata_checks++;
      if (reg_rdata !== rdata_expected) begin
        if (reg_ack)
          fail($sformatf("reg_rdata 0x%08h at a write acknowledge, the last read returned 0x%08h", reg_rdata,
                         rdata_expected));
        else
          fail($sformatf("reg_rdata 0x%08h without an acknowledge, the last read returned 0x%08h", reg_rdata,
                         rdata_expected));
        rdata_expected = reg_rdata;
      end
    end
  end

  // Watchdog
  always @(negedge clk) begin
    if (transfers != last_transfers) begin
      last_transfers = transfers;
      progress_cycle = cycle;
    end
    if (cycle - progress_cycle > RUN_QUIET) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles", RUN_QUIET));
      finish_run();
    end
    if (cycle > RUN_LIMIT) begin
      fail($sformatf("watchdog: the run is longer than %0d cycles", RUN_LIMIT));
      finish_run();
    end
  end

  // Register master, shared by the processes of a run
  bit reg_lock = 1'b0;

  // Edges from the first clk_reg edge at which the port could sample the request (out of its
  // synchronized reset, as the model above has it) to the edge that raised reg_ack
  int access_latency = 0;

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, input bit at_once = 1'b0);
    int waited;
    int sampled;
    bit reset_before;
    if (!at_once)
      @(negedge clk_reg);
    while (reg_lock)
      @(negedge clk_reg);
    reg_lock = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    sampled = -1;
    reset_before = port_sync2;
    read_data = '0;
    forever begin
      @(negedge clk_reg);
      if (sampled < 0 && !reset_before)
        sampled = waited;
      reset_before = port_sync2;
      if (reg_ack)
        break;
      waited++;
      if (waited > ACK_WAIT) begin
        fail($sformatf("no reg_ack for %s of 0x%02h", write ? "write" : "read", address));
        break;
      end
    end
    access_latency = sampled < 0 ? waited : waited - sampled;
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_lock = 1'b0;
    transfers++;

    // Hold registers must not follow the bus once the access is over.
    reg_write = 1'(next_random(3));
    reg_addr = 8'(next_random(3));
    reg_wdata = next_random(3);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input bit at_once = 1'b0);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored, at_once);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data, input bit at_once = 1'b0);
    register_access(1'b0, address, 32'h0, data, at_once);
  endtask

  // The first access after a reset is raised at once and must see the normal latency of 3 to 5
  // edges, one more after an interrupted access.
  task automatic first_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, input string what, input bit interrupted = 1'b0);
    register_access(write, address, data, read_data, 1'b1);
    if (access_latency < 3 || access_latency > (interrupted ? 6 : 5))
      fail($sformatf("%s: the first access after the reset is acknowledged %0d edges after the port can take it",
                     what, access_latency));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  // Resets at the specified minimum lengths; each changes away from its own clock's rising edge
  task automatic pulse_resets(input bit core, input bit port);
    if (port) begin
      @(negedge clk_reg);
      rst_reg_n = 1'b0;
    end
    if (core) begin
      @(negedge clk);
      rst_n = 1'b0;
    end
    fork
      begin
        if (core) begin
          repeat (CORE_RESET) @(negedge clk);
          rst_n = 1'b1;
        end
      end
      begin
        if (port) begin
          repeat (PORT_RESET) @(negedge clk_reg);
          rst_reg_n = 1'b1;
        end
      end
    join
  endtask

  // Case flow
  bit case_abort  = 1'b0;
  int frame_gaps  = 0;
  int gap_low     = 0;
  int gap_high    = 0;

  task automatic quiet_streams();
    streams_on = 1'b0;
    for (int side = 0; side < 2; side++) begin
      sent[side] = 0;
      limit[side] = 0;
      offering[side] = 1'b0;
      first_taken[side] = -1;
    end
  endtask

  task automatic clear_monitor(input int mode);
    monitor_mode = mode;
    received = 0;
    frames_out = 0;
    mismatches = 0;
    out_frame = 0;
    out_row = 0;
    out_column = 0;
    captured_count = 0;
    first_output = -1;
    last_output = -1;
    eof_released = 1'b0;
  endtask

  task automatic apply_settings(input int frame, input bit at_once = 1'b0);
    bit first;
    first = at_once;
    for (int i = 0; i < setting_frame.size(); i++)
      if (setting_frame[i] == frame) begin
        write_register(setting_address[i], setting_data[i], first);
        first = 1'b0;
      end
    write_register(COMMIT, 32'h1, first);
  endtask

  function automatic bit has_settings(input int frame);
    foreach (setting_frame[i])
      if (setting_frame[i] == frame)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Sets up a loaded case: optional resets, frame 0 settings, then frame 0 on both streams.
  task automatic start_case(input bit reset);
    quiet_streams();
    clear_monitor(CHECK);
    case_abort = 1'b0;
    if (reset)
      pulse_resets(1'b1, 1'b1);
    apply_settings(0, reset);
    limit[0] = frame_start(0, 1);
    limit[1] = frame_start(1, 1);
    streams_on = 1'b1;
  endtask

  function automatic bit stuck(input int since);
    return cycle - (progress_cycle > since ? progress_cycle : since) > CASE_QUIET;
  endfunction

  // A frame with settings of its own goes out once both streams run the frame before it and its
  // commit has been acknowledged, so that the commit reaches its frame start. Other frames follow
  // at once or after a random gap, each stream on its own, because a lost eof shifts one stream's
  // frames against the other's.
  int settings_done = 0;

  function automatic int running_point(input int side, input int frame);
    return min_int(frame_start(side, frame) + 3, frame_start(side, frame + 1));
  endfunction

  task automatic commit_frames();
    int since;
    for (int frame = 1; frame < frame_total() && !case_abort; frame++) begin
      if (!has_settings(frame))
        continue;
      since = cycle;
      while (!case_abort && (sent[0] < running_point(0, frame - 1) || sent[1] < running_point(1, frame - 1))) begin
        @(negedge clk);
        if (stuck(since)) begin
          fail($sformatf("frame %0d does not start: %0d and %0d pixels taken", frame - 1, sent[0], sent[1]));
          case_abort = 1'b1;
        end
      end
      if (case_abort)
        break;
      apply_settings(frame);
      settings_done = frame;
    end
  endtask

  task automatic release_stream(input int side);
    int frames;
    frames = side == 0 ? left_starts.size() : right_starts.size();
    for (int frame = 1; frame < frames && !case_abort; frame++) begin
      if (has_settings(frame))
        while (!case_abort && settings_done < frame)
          @(negedge clk);
      if (frame_gaps > 0 && roll(3, frame_gaps)) begin
        while (!case_abort && sent[side] < frame_start(side, frame))
          @(negedge clk);
        if (gap_high > 0)
          wait_cycles(pick(3, gap_low, gap_high));
        else
          wait_cycles(pick(3, 0, 3) == 0 ? pick(3, 1, 1500) : pick(3, 0, 3));
      end
      limit[side] = frame_start(side, frame + 1);
    end
  endtask

  task automatic release_frames();
    settings_done = 0;
    fork
      commit_frames();
      release_stream(0);
      release_stream(1);
    join
  endtask

  function automatic int min_int(input int a, input int b);
    return a < b ? a : b;
  endfunction

  task automatic wait_outputs();
    int since;
    since = cycle;
    while (!case_abort && received < expected_count) begin
      @(negedge clk);
      if (stuck(since)) begin
        fail($sformatf("output stops after %0d of %0d pixels; inputs taken %0d of %0d and %0d of %0d", received,
                       expected_count, sent[0], stream_count[0], sent[1], stream_count[1]));
        case_abort = 1'b1;
      end
    end
  endtask

  // Drain, look for extra pixels, then compare the status registers.
  task automatic finish_case();
    int          since;
    logic [31:0] status_read;
    logic [31:0] frames_read;
    logic [31:0] holes_read;
    logic [31:0] dropped_read;
    since = cycle;
    while (!case_abort && (sent[0] < stream_count[0] || sent[1] < stream_count[1])) begin
      @(negedge clk);
      if (stuck(since)) begin
        fail($sformatf("inputs not taken: %0d of %0d left, %0d of %0d right", sent[0], stream_count[0], sent[1],
                       stream_count[1]));
        case_abort = 1'b1;
      end
    end
    wait_cycles(400);
    read_register(FRAME_COUNT, frames_read);
    read_register(STATUS, status_read);
    read_register(HOLE_COUNT, holes_read);
    read_register(DROP_COUNT, dropped_read);
    if (frames_read !== status_words[1])
      fail($sformatf("FRAME_COUNT 0x%08h, expected 0x%08h", frames_read, status_words[1]));
    if (status_read !== status_words[0])
      fail($sformatf("STATUS 0x%08h, expected 0x%08h", status_read, status_words[0]));
    if (holes_read !== status_words[2])
      fail($sformatf("HOLE_COUNT 0x%08h, expected 0x%08h", holes_read, status_words[2]));
    if (dropped_read !== status_words[3])
      fail($sformatf("DROP_COUNT 0x%08h, expected 0x%08h", dropped_read, status_words[3]));

    // Sticky bits clear by writing ones, one bit first and then the rest
    if (status_read != 0) begin
      logic [31:0] lowest;
      lowest = status_read & -status_read;
      write_register(STATUS, lowest);
      expect_register(STATUS, status_read & ~lowest, "STATUS after clearing its lowest bit");
      write_register(STATUS, 32'hFFFF_FFFF);
      expect_register(STATUS, 32'h0, "STATUS after clearing all bits");
    end
    $display("case %s: %0d of %0d pixels in %0d frames, %0d mismatches, status 0x%02h frames %0d holes %0d dropped %0d",
             current_case, received, expected_count, frames_out, mismatches, status_read, frames_read, holes_read,
             dropped_read);
  endtask

  task automatic play_loaded(input bit reset);
    start_case(reset);
    fork
      release_frames();
      wait_outputs();
    join
    finish_case();
  endtask

  task automatic play_case(input string name);
    if (!load_case(name)) begin
      fail($sformatf("case %s cannot be read", name));
      return;
    end
    play_loaded(1'b1);
  endtask

  // Stall settings, per mille of cycles
  task automatic set_stalls(input int in_gap, input int in_burst, input int out_gap, input int out_burst, input int gaps);
    input_gap = in_gap;
    input_burst = in_burst;
    output_gap = out_gap;
    output_burst = out_burst;
    frame_gaps = gaps;
    gap_low = 0;
    gap_high = 0;
  endtask

  // Case lists
  string case_list [$];

  task automatic take_cases(input string defaults);
    string text;
    string name;
    if (!$value$plusargs("cases=%s", text))
      text = defaults;
    case_list.delete();
    name = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        if (name.len() > 0)
          case_list.push_back(name);
        name = "";
      end
      else begin
        name = {name, string'(text[i])};
      end
    end
    if (name.len() > 0)
      case_list.push_back(name);
    if (case_list.size() == 0)
      fail("no case to play");
  endtask

  task automatic play_list(input string defaults);
    take_cases(defaults);
    foreach (case_list[i])
      play_case(case_list[i]);
  endtask

  // Runs
  task automatic run_workload();
    real rate;
    set_stalls(0, 0, 0, 0, 0);
    take_cases("workload");
    foreach (case_list[i]) begin
      play_case(case_list[i]);
      if (last_output >= first_output && first_output >= 0) begin
        rate = real'(received) / real'(last_output - first_output + 1);
        $display("case %s: %0d pixels from cycle %0d to %0d", case_list[i], received, first_output, last_output);
        if (i == 0)
          $display("FIGURE out_pixels_per_cycle %0.4f", rate);
      end
      else begin
        fail("no output pixels, so no throughput figure");
      end
    end
  endtask

  task automatic run_stalls();
    set_stalls(250, 2, 300, 2, 500);
    play_list(seed % 2 ? "row_turns,workload,one_row_frames" : "commit,back_to_back_content,early_eof,pair_chroma");
  endtask

  task automatic run_directed(input string defaults);
    set_stalls(50, 0, 50, 0, 0);
    play_list(defaults);
  endtask

  task automatic run_markers();
    set_stalls(150, 1, 150, 1, 300);
    play_list("eol_errors,early_eof,one_sided_eof,lost_eof,lost_eof_limit,drop_rows_zero");
  endtask

  // Back-to-back frames of unlike content: first with every tail row overlapped, then with every
  // tail row flushed, then under random stalls. Rows 0 and 1 must not see the previous frame.
  task automatic run_frames();
    take_cases("back_to_back_content,one_row_frames");
    foreach (case_list[i]) begin
      set_stalls(0, 0, 0, 0, 0);
      play_case(case_list[i]);
      set_stalls(0, 0, 0, 0, 1000);
      gap_low = 10;
      gap_high = 40;
      play_case(case_list[i]);
      set_stalls(200, 1, 200, 1, 400);
      play_case(case_list[i]);
    end
  endtask

  // Commit timing. Two settings sets give different output on one uniform frame, worked out
  // below from the blend and 4:2:2 rules. A commit is swept over the frame start in steps of one
  // core cycle with the inputs held; every frame must match exactly one set.
  localparam int          SWEEP_ROWS  = 2;
  localparam int          SWEEP_SIZE  = SWEEP_ROWS * ROW;
  localparam int          SWEEP_DEPTH = 40;
  localparam int          SWEEP_STEPS = 34;
  localparam logic [31:0] SWEEP_SET [2][3] = '{'{32'h20, 32'h20, 32'h80}, '{32'h30, 32'h10, 32'h40}};

  logic [22:0] sweep_expected [2][SWEEP_SIZE];

  function automatic int mix(input int left, input int right, input int weight);
    return (left * (256 - weight) + right * weight + 128) >> 8;
  endfunction

  // Blended pixel of target column t: {hole, y, cb, cr}
  function automatic logic [30:0] sweep_pixel(input int t, input int set);
    int left_disparity;
    int right_disparity;
    int weight;
    bit from_left;
    bit from_right;
    left_disparity = (SWEEP_DEPTH * int'(SWEEP_SET[set][0]) + 32) >> 6;
    right_disparity = (SWEEP_DEPTH * int'(SWEEP_SET[set][1]) + 32) >> 6;
    weight = int'(SWEEP_SET[set][2]);
    from_left = t + left_disparity <= ROW - 1;
    from_right = t - right_disparity >= 0;
    if (from_left && from_right)
      return {1'b0, 10'(mix(100, 300, weight)), 10'(mix(200, 400, weight)), 10'(mix(300, 500, weight))};
    if (from_left)
      return {1'b0, 10'd100, 10'd200, 10'd300};
    if (from_right)
      return {1'b0, 10'd300, 10'd400, 10'd500};
    return {1'b1, 30'd0};
  endfunction

  function automatic void make_sweep_frame();
    logic [30:0] even;
    logic [30:0] odd;
    logic [30:0] source;
    bit          eol;
    bit          eof;
    for (int i = 0; i < SWEEP_SIZE; i++) begin
      eol = i % ROW == ROW - 1;
      eof = i == SWEEP_SIZE - 1;
      left_words[i] = {2'b00, eof, eol, 8'(SWEEP_DEPTH), i % 2 ? 10'd300 : 10'd200, 10'd100};
      right_words[i] = {2'b00, eof, eol, 8'(SWEEP_DEPTH), i % 2 ? 10'd500 : 10'd400, 10'd300};
    end
    for (int set = 0; set < 2; set++)
      for (int row = 0; row < SWEEP_ROWS; row++)
        for (int x = 0; x < ROW; x += 2) begin
          even = sweep_pixel(x, set);
          odd = sweep_pixel(x + 1, set);
          source = even[30] && !odd[30] ? odd : even;
          eol = x + 1 == ROW - 1;
          eof = eol && row == SWEEP_ROWS - 1;
          sweep_expected[set][row * ROW + x] = {1'b0, 1'b0, even[30], source[19:10], even[29:20]};
          sweep_expected[set][row * ROW + x + 1] = {eof, eol, odd[30], source[9:0], odd[29:20]};
        end
    stream_count[0] = SWEEP_SIZE;
    stream_count[1] = SWEEP_SIZE;
    expected_count = SWEEP_SIZE;
    left_starts.delete();
    right_starts.delete();
    left_starts.push_back(0);
    right_starts.push_back(0);
  endfunction

  task automatic write_sweep_set(input int set, input bit at_once = 1'b0);
    write_register(LEFT_FACTOR, SWEEP_SET[set][0], at_once);
    write_register(RIGHT_FACTOR, SWEEP_SET[set][1]);
    write_register(BLEND_WEIGHT, SWEEP_SET[set][2]);
  endtask

  // Index of the set that the captured frame matches, or -1
  function automatic int sweep_match();
    int first_difference [2];
    for (int set = 0; set < 2; set++) begin
      first_difference[set] = -1;
      for (int i = 0; i < SWEEP_SIZE && first_difference[set] < 0; i++)
        if (captured[i] !== sweep_expected[set][i])
          first_difference[set] = i;
    end
    if (first_difference[0] < 0 && first_difference[1] < 0) begin
      fail("the two sweep settings sets give the same frame");
      return -1;
    end
    if (first_difference[0] < 0)
      return 0;
    if (first_difference[1] < 0)
      return 1;
    for (int set = 0; set < 2; set++)
      fail($sformatf("sweep frame differs from set %0d at pixel %0d: got %s, expected %s", set, first_difference[set],
                     pixel_text(captured[first_difference[set]]), pixel_text(sweep_expected[set][first_difference[set]])));
    return -1;
  endfunction

  task automatic capture_frame();
    int since;
    since = cycle;
    while (captured_count < SWEEP_SIZE) begin
      @(negedge clk);
      if (stuck(since)) begin
        fail($sformatf("sweep frame stops after %0d pixels", captured_count));
        break;
      end
    end
    wait_cycles(50);
    if (captured_count != SWEEP_SIZE)
      fail($sformatf("sweep frame has %0d pixels, expected %0d", captured_count, SWEEP_SIZE));
  endtask

  task automatic send_sweep_frame();
    captured_count = 0;
    for (int side = 0; side < 2; side++) begin
      sent[side] = 0;
      first_taken[side] = -1;
      limit[side] = SWEEP_SIZE;
    end
    capture_frame();
  endtask

  task automatic commit_sweep();
    int          current;
    int          got;
    int          request_cycle;
    int          ack_cycle;
    int          release_cycle;
    int          taken;
    logic [31:0] pending;
    string       outcomes;
    int          switches;
    current_case = "commit sweep";
    make_sweep_frame();
    quiet_streams();
    clear_monitor(CAPTURE);
    pulse_resets(1'b1, 1'b1);
    write_sweep_set(0, 1'b1);
    write_register(COMMIT, 32'h1);
    streams_on = 1'b1;
    send_sweep_frame();
    if (sweep_match() != 0)
      fail("the first sweep frame does not have the first settings set");
    current = 0;
    outcomes = "";

    // The commit request rises four clk_reg cycles after the reference edge, the inputs after step clk cycles.
    for (int step = 0; step <= SWEEP_STEPS; step++) begin
      write_sweep_set(1 - current);
      @(negedge clk_reg);
      captured_count = 0;
      for (int side = 0; side < 2; side++) begin
        limit[side] = 0;
        sent[side] = 0;
        first_taken[side] = -1;
      end
      fork
        begin
          repeat (4) @(negedge clk_reg);
          request_cycle = cycle;
          write_register(COMMIT, 32'h1, 1'b1);
          ack_cycle = cycle;
        end
        begin
          repeat (step) @(negedge clk);
          release_cycle = cycle;
          limit[0] = SWEEP_SIZE;
          limit[1] = SWEEP_SIZE;
        end
      join
      capture_frame();
      got = sweep_match();
      taken = first_taken[0] > first_taken[1] ? first_taken[0] : first_taken[1];
      $display("commit sweep step %0d: inputs offered at cycle %0d, both taken at %0d, commit acknowledged at %0d, set %0d",
               step, release_cycle - request_cycle, taken - request_cycle, ack_cycle - request_cycle, got);
      read_register(COMMIT, pending);
      if (got < 0) begin
        outcomes = {outcomes, "?"};
      end
      else if (got == current) begin
        outcomes = {outcomes, "o"};
        if (taken > ack_cycle)
          fail($sformatf("frame taken from cycle %0d after the commit's reg_ack at %0d kept the old settings", taken,
                         ack_cycle));
        if (pending[0] !== 1'b1)
          fail("COMMIT does not read pending after a frame that kept the old settings");
        send_sweep_frame();
        if (sweep_match() != 1 - current)
          fail("the frame after a missed commit does not have the new settings");
        read_register(COMMIT, pending);
        if (pending[0] !== 1'b0)
          fail("COMMIT still reads pending after the frame that took the new settings");
      end
      else begin
        outcomes = {outcomes, "n"};
        if (pending[0] !== 1'b0)
          fail("COMMIT reads pending after the frame that took the new settings");
      end
      current = 1 - current;
    end

    // Old settings for early inputs, new from one step on: exactly one switch
    switches = 0;
    for (int i = 1; i < outcomes.len(); i++)
      if (outcomes[i] != outcomes[i - 1])
        switches++;
    $display("commit sweep outcomes by step (o old set, n new set): %s", outcomes);
    if (outcomes[0] != "o" || outcomes[outcomes.len() - 1] != "n" || switches != 1)
      fail("the commit sweep does not cross the frame start exactly once from old to new settings");
    quiet_streams();
    clear_monitor(DISCARD);
  endtask

  // Status reads around each frame end: FRAME_COUNT while the frame's eof pixel waits at the
  // output, then HOLE_COUNT and DROP_COUNT after it has been taken.
  task automatic status_across_frame_end(input string name);
    int          eof_index [$];
    logic [31:0] data;
    if (!load_case(name)) begin
      fail($sformatf("case %s cannot be read", name));
      return;
    end
    current_case = {name, " with status reads across frame ends"};
    for (int i = 0; i < expected_count; i++)
      if (expected_words[i][22])
        eof_index.push_back(i);
    set_stalls(0, 0, 0, 0, 0);
    hold_before_eof = 1'b1;
    start_case(1'b1);
    fork
      release_frames();
      wait_outputs();
      begin
        for (int frame = 0; frame < eof_index.size() && !case_abort; frame++) begin
          while (!case_abort && !(received == eof_index[frame] && out_valid))
            @(negedge clk);
          if (case_abort)
            break;
          read_register(FRAME_COUNT, data);
          if (data !== frame)
            fail($sformatf("FRAME_COUNT 0x%08h before frame %0d ends", data, frame));
          eof_released = 1'b1;
          while (!case_abort && frames_out <= frame)
            @(negedge clk);
          read_register(HOLE_COUNT, data);
          if (data !== (frame == 0 ? 0 : frame_holes[frame - 1]))
            fail($sformatf("HOLE_COUNT 0x%08h read after frame %0d ended, expected frame %0d's count", data, frame,
                           frame - 1));
          read_register(DROP_COUNT, data);
          if (data !== status_words[3])
            fail($sformatf("DROP_COUNT 0x%08h", data));
          read_register(FRAME_COUNT, data);
          if (data !== frame + 1)
            fail($sformatf("FRAME_COUNT 0x%08h after frame %0d ends", data, frame));
          read_register(HOLE_COUNT, data);
          if (data !== frame_holes[frame])
            fail($sformatf("HOLE_COUNT 0x%08h for frame %0d, expected 0x%08h", data, frame, frame_holes[frame]));
        end
      end
    join
    hold_before_eof = 1'b0;
    finish_case();
  endtask

  task automatic run_commit();
    set_stalls(0, 0, 0, 0, 0);
    play_list("commit,one_row_frames");
    commit_sweep();
    status_across_frame_end("workload");
  endtask

  // Core reset in mid-traffic, alone or together with the port reset, then the whole case again
  // from its first pixel without another reset. A staging register is written before the reset,
  // and the register file is read back from the first cycle after it.
  task automatic core_reset_in_traffic(input string name, input int where, input bit both = 1'b0);
    int          since;
    string       what;
    logic [31:0] data;
    if (!load_case(name)) begin
      fail($sformatf("case %s cannot be read", name));
      return;
    end
    what = both ? "core and port resets" : "core reset";
    current_case = $sformatf("%s, %s at point %0d", name, what, where);
    start_case(1'b1);
    since = cycle;
    fork
      begin
        if (where != 2)
          release_frames();
      end
      begin
        case (where)
          0: while (sent[0] < 700 && !stuck(since)) @(negedge clk);
          1: while (received < 1500 && !stuck(since)) @(negedge clk);
          2: begin
            while ((sent[0] < frame_start(0, 1) || sent[1] < frame_start(1, 1)) && !stuck(since))
              @(negedge clk);
            wait_cycles(600);
          end
          3: begin
            while (received < 2000 && !stuck(since))
              @(negedge clk);
            output_hold = 1'b1;
            wait_cycles(300);
          end
          default: while (sent[0] < frame_start(0, 1) && !stuck(since)) @(negedge clk);
        endcase
        if (stuck(since))
          fail("the reset point is never reached");
        case_abort = 1'b1;
      end
    join
    write_register(DROP_ROWS, 32'h2AA);
    if (both) begin
      @(negedge clk_reg);
      rst_reg_n = 1'b0;
    end
    @(negedge clk);
    rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET) @(negedge clk);
        quiet_streams();
        clear_monitor(CHECK);
        output_hold = 1'b0;
        rst_n = 1'b1;
      end
      begin
        if (both) begin
          repeat (PORT_RESET) @(negedge clk_reg);
          rst_reg_n = 1'b1;
        end
      end
    join
    current_case = $sformatf("%s after %s at point %0d", name, what, where);
    first_access(1'b0, COMMIT, 32'h0, data, current_case, both);
    if (data !== 32'h0)
      fail($sformatf("COMMIT 0x%08h in the first access after the reset", data));
    expect_register(STATUS, 32'h0, "after a reset in mid-traffic");
    expect_register(FRAME_COUNT, 32'h0, "after a reset in mid-traffic");
    expect_register(HOLE_COUNT, 32'h0, "after a reset in mid-traffic");
    expect_register(DROP_COUNT, 32'h0, "after a reset in mid-traffic");
    expect_register(DROP_ROWS, 32'd360, "after a reset in mid-traffic");
    play_loaded(1'b0);
  endtask

  // A core reset at the end of frame 0 of cut_case, acting offset core edges after the edge that
  // takes frame 0's left eof (before it if negative). With FLOWING the inputs run up to the edge at
  // which the reset acts, into frame 1 for a positive offset, and with HOLD they stop after the
  // eof. SKEW holds the right stream two pixels short of its eof while the left eof waits in its
  // skid buffer. The streams then go on from the first pixel that the block had not taken, which
  // is where case rest_case begins.
  localparam int FLOWING = 0;
  localparam int HOLD    = 1;
  localparam int SKEW    = 2;

  task automatic core_reset_at_frame_end(input string cut_case, input string rest_case, input int offset,
                                         input int mode);
    int          end_pixel [2];
    int          resume    [2];
    int          taken     [2];
    int          total     [2];
    int          since;
    logic [31:0] data;
    if (!load_case(cut_case)) begin
      fail($sformatf("case %s cannot be read", cut_case));
      return;
    end
    for (int side = 0; side < 2; side++) begin
      end_pixel[side] = frame_start(side, 1) - 1;
      total[side] = stream_count[side];
      if (mode == SKEW)
        resume[side] = end_pixel[side] + (side == 0 ? 1 : -1);
      else
        resume[side] = end_pixel[side] + 1 + (mode == HOLD && offset > 0 ? 0 : offset);
    end
    if (mode == SKEW)
      current_case = $sformatf("%s, core reset with the left eof waiting", cut_case);
    else if (mode == HOLD)
      current_case = $sformatf("%s, core reset %0d cycles after its first eof, frame 1 held", cut_case, offset);
    else
      current_case = $sformatf("%s, core reset %0d cycles from its first eof", cut_case, offset);
    set_stalls(0, 0, 0, 0, 0);
    start_case(1'b1);
    limit[0] = resume[0];
    limit[1] = resume[1];
    eof_cycle = '{-1, -1};
    if (mode != SKEW) begin
      reset_pixel = mode == HOLD && offset > 0 ? end_pixel[0] : resume[0] - 1;
      reset_delay = mode == HOLD && offset > 0 ? offset : 0;
    end
    write_register(DROP_ROWS, 32'h2AA);
    since = cycle;
    if (mode == SKEW) begin
      while (!(sent[0] == resume[0] && sent[1] == resume[1]) && !stuck(since))
        @(negedge clk);
      wait_cycles(20);
      rst_n = 1'b0;
      reset_fall = cycle;
    end
    while (rst_n && !stuck(since))
      @(negedge clk);
    reset_pixel = -1;
    if (rst_n) begin
      fail($sformatf("the reset point is never reached: %0d and %0d pixels taken", sent[0], sent[1]));
      return;
    end
    while (cycle - reset_fall < CORE_RESET)
      @(negedge clk);
    taken = sent;
    quiet_streams();
    clear_monitor(CHECK);
    rst_n = 1'b1;

    // The reset must land where the case resumes.
    if (taken[0] != resume[0] || taken[1] != resume[1])
      fail($sformatf("the block took %0d and %0d pixels before the reset, the case resumes at %0d and %0d", taken[0],
                     taken[1], resume[0], resume[1]));
    if (mode != SKEW && offset < 0 && taken_cycle[0] != reset_edge)
      fail($sformatf("the last pixel before the reset is taken at cycle %0d, the reset acts at %0d", taken_cycle[0],
                     reset_edge));
    if (mode != SKEW && offset >= 0 && reset_edge - eof_cycle[0] != offset)
      fail($sformatf("the eof is taken at cycle %0d, the reset acts at %0d", eof_cycle[0], reset_edge));

    first_access(1'b0, COMMIT, 32'h0, data, current_case);
    if (data !== 32'h0)
      fail($sformatf("COMMIT 0x%08h in the first access after the reset", data));
    expect_register(STATUS, 32'h0, "after a reset at a frame end");
    expect_register(FRAME_COUNT, 32'h0, "after a reset at a frame end");
    expect_register(DROP_ROWS, 32'd360, "after a reset at a frame end");
    if (!load_case(rest_case)) begin
      fail($sformatf("case %s cannot be read", rest_case));
      return;
    end
    if (stream_count[0] != total[0] - resume[0] || stream_count[1] != total[1] - resume[1])
      fail($sformatf("case %s does not begin at pixels %0d and %0d of %s", rest_case, resume[0], resume[1], cut_case));
    play_loaded(1'b0);
  endtask

  // Register port reset in mid-traffic: the video goes on and the register file keeps its contents.
  task automatic port_reset_in_traffic(input string name);
    logic [31:0] data;
    if (!load_case(name)) begin
      fail($sformatf("case %s cannot be read", name));
      return;
    end
    current_case = {name, " with a register port reset"};
    start_case(1'b1);
    fork
      release_frames();
      wait_outputs();
      begin
        while (received < 1000 && !case_abort)
          @(negedge clk);
        while (reg_lock)
          @(negedge clk_reg);
        reg_lock = 1'b1;
        pulse_resets(1'b0, 1'b1);
        reg_lock = 1'b0;
        first_access(1'b0, DROP_ROWS, 32'h0, data, current_case, 1'b1);
        if (data !== 32'd360)
          fail($sformatf("DROP_ROWS 0x%08h after a register port reset", data));
        read_register(ID, data);
        if (data[31:16] !== 16'h5653)
          fail($sformatf("ID 0x%08h after a register port reset", data));
      end
    join
    finish_case();
  endtask

  task automatic run_core_reset();
    set_stalls(100, 1, 150, 1, 0);
    core_reset_in_traffic("pair_chroma", 0);
    core_reset_in_traffic("row_ends", 1);
    core_reset_in_traffic("same_slot_and_ties", 2);
    core_reset_in_traffic("masks", 3);
    core_reset_in_traffic("one_row_frames", 4);
    core_reset_in_traffic("max_disp_and_clamp", 1, 1'b1);
    core_reset_in_traffic("eol_errors", 3, 1'b1);
    port_reset_in_traffic("blend_threshold");
    core_reset_at_frame_end("frame_end_reset", "frame_end_reset_8", -8, FLOWING);
    core_reset_at_frame_end("frame_end_reset", "frame_end_reset_2", -2, FLOWING);
    core_reset_at_frame_end("frame_end_reset", "frame_end_reset_1", -1, FLOWING);
    core_reset_at_frame_end("frame_end_reset", "frame_end_reset_0", 0, FLOWING);
    core_reset_at_frame_end("frame_end_reset", "frame_end_reset_0", 1, HOLD);
    core_reset_at_frame_end("frame_end_reset", "frame_end_reset_0", 2, HOLD);
    core_reset_at_frame_end("frame_end_reset", "frame_end_reset_next", 1, FLOWING);
    core_reset_at_frame_end("frame_end_reset", "frame_end_reset_skew", 0, SKEW);
    if (core_checks == 0 || port_checks == 0)
      fail("the reset windows were never checked");
  endtask

  // Register map
  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (address)
      LEFT_FACTOR:        return 32'h20;
      RIGHT_FACTOR:       return 32'h20;
      BLEND_WEIGHT:       return 32'h80;
      BOUNDARY_THRESHOLD: return 32'h10;
      BLEND_THRESHOLD:    return 32'h20;
      DROP_ROWS:          return 32'd360;
      default:            return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(input logic [7:0] address);
    case (address)
      LEFT_FACTOR, RIGHT_FACTOR, BLEND_WEIGHT, BOUNDARY_THRESHOLD, BLEND_THRESHOLD: return 32'hFF;
      DROP_ROWS: return 32'h3FF;
      default: return 32'h0;
    endcase
  endfunction

  task automatic check_id(input string what);
    logic [31:0] data;
    read_register(ID, data);
    if (data[31:16] !== 16'h5653 || data[7:0] !== ID_REVISION || data[15:8] < 32 || data[15:8] > 64)
      fail($sformatf("%s: ID reads 0x%08h", what, data));
  endtask

  task automatic register_map_check();
    logic [31:0] data;
    logic [31:0] pattern;
    current_case = "register map";
    check_id("after reset");
    for (int address = 1; address < 256; address++)
      expect_register(8'(address), reset_value(8'(address)), "after reset");

    // All ones everywhere: staging keeps its field, a commit goes pending, the rest is unchanged
    for (int address = 0; address < 256; address++)
      write_register(8'(address), 32'hFFFF_FFFF);
    check_id("after writes of all ones");
    for (int address = 1; address < 256; address++)
      expect_register(8'(address), 8'(address) == COMMIT ? 32'h1 : field_mask(8'(address)) != 0 ? field_mask(8'(address)) :
                      reset_value(8'(address)), "after writes of all ones");

    // Distinct values in the staging registers
    for (int address = LEFT_FACTOR; address <= LAST_STAGING; address++) begin
      pattern = next_random(3);
      write_register(8'(address), pattern);
      expect_register(8'(address), pattern & field_mask(8'(address)), "staging readback");
    end

    // A core reset alone clears staging and the pending commit. The handshake is idle, so the
    // first access after it has the normal latency.
    repeat (8) @(negedge clk_reg);
    pulse_resets(1'b1, 1'b0);
    first_access(1'b0, COMMIT, 32'h0, data, "core reset alone");
    if (data !== 32'h0)
      fail($sformatf("COMMIT 0x%08h in the first access after a core reset", data));
    for (int address = LEFT_FACTOR; address <= LAST_STAGING; address++)
      expect_register(8'(address), reset_value(8'(address)), "after a core reset");

    // A register port reset alone keeps the register file. The first access after it is a
    // write, which must leave reg_rdata with the last read.
    for (int address = LEFT_FACTOR; address <= LAST_STAGING; address++)
      write_register(8'(address), 32'h11 * address);
    write_register(COMMIT, 32'h0);
    check_id("before a register port reset");
    repeat (8) @(negedge clk_reg);
    pulse_resets(1'b0, 1'b1);
    first_access(1'b1, BLEND_THRESHOLD, 32'h99, data, "register port reset alone");
    read_register(LEFT_FACTOR, data);
    if (data !== 32'h22)
      fail($sformatf("LEFT_FACTOR 0x%08h after a register port reset", data));
    for (int address = RIGHT_FACTOR; address <= LAST_STAGING; address++)
      expect_register(8'(address),
                      address == BLEND_THRESHOLD ? 32'h99 : 32'h11 * address & field_mask(8'(address)),
                      "after a register port reset");
    expect_register(COMMIT, 32'h1, "after a register port reset");

    // Both resets from an idle handshake, then a write first
    repeat (8) @(negedge clk_reg);
    pulse_resets(1'b1, 1'b1);
    first_access(1'b1, LEFT_FACTOR, 32'h44, data, "both resets");
    for (int address = COMMIT; address <= LAST_STAGING; address++)
      expect_register(8'(address), address == LEFT_FACTOR ? 32'h44 : reset_value(8'(address)),
                      "after both resets");
  endtask

  // One access with a reset asserted delay cycles after its request rises (before it, if
  // negative). Register 0x04 holds 0x5A and 0x03 holds 0x33 beforehand, and the access writes
  // 0xA5. The read just before it returns ID, which no other access of the sweep reads, so a
  // load of reg_rdata that no read acknowledge asked for shows at once.
  localparam logic [31:0] OLD_VALUE    = 32'h5A;
  localparam logic [31:0] NEW_VALUE    = 32'hA5;
  localparam logic [31:0] OTHER_VALUE  = 32'h33;
  localparam logic [31:0] FOLLOW_VALUE = 32'h123;

  task automatic prepare_access();
    pulse_resets(1'b1, 1'b1);
    write_register(BLEND_WEIGHT, OLD_VALUE, 1'b1);
    write_register(RIGHT_FACTOR, OTHER_VALUE);
    check_id("before an access under reset");
  endtask

  // The request rises at the eighth clk_reg edge after the start. The core reset falls at the
  // falling clk edge delay edges after the last one at or before the request. Edges are counted
  // in time with the running clk's period, so delay means the same at every clock period.
  realtime clk_fall   = 0.0;
  realtime clk_period = 0.0;

  always @(negedge clk) begin
    clk_period = $realtime - clk_fall;
    clk_fall = $realtime;
  end

  function automatic int edges_from(input realtime edge_time, input realtime request_time);
    if (edge_time <= request_time + 0.0005)
      return -int'($floor((request_time - edge_time + 0.0005) / clk_period));
    return int'($ceil((edge_time - request_time - 0.0005) / clk_period));
  endfunction

  task automatic access_under_core_reset(input bit write, input int delay, output logic [31:0] data,
                                         output int ack_cycle, output int reset_cycle, output bit reset_first);
    realtime request_time;
    realtime request_due;
    realtime reset_time;
    realtime release_time;
    @(negedge clk_reg);
    request_due = $realtime + 8 * REG_PERIOD_NS;
    fork
      begin
        repeat (8) @(negedge clk_reg);
        request_time = $realtime;
        register_access(write, BLEND_WEIGHT, NEW_VALUE, data, 1'b1);
        ack_cycle = cycle;
      end
      begin
        do
          @(negedge clk);
        while (edges_from($realtime, request_due) < delay);
        reset_time = $realtime;
        reset_cycle = cycle;
        rst_n = 1'b0;
        repeat (CORE_RESET) @(negedge clk);
        rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    reset_first = release_time <= request_time;
    if (edges_from(reset_time, request_time) != delay)
      fail($sformatf("the core reset falls %0d clk edges from the request, not %0d",
                     edges_from(reset_time, request_time), delay));
  endtask

  task automatic core_pulse(input bit enable);
    if (enable) begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (CORE_RESET) @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  // Port resets. With drop set the master shares the port's reset and abandons its request;
  // otherwise it holds the request through the reset until reg_ack. For a negative delay the
  // access is raised -delay - 1 cycles after the resets and its latency is left in
  // access_latency. Delay 0 puts the fall of rst_reg_n a quarter cycle after the request, before
  // the edge that samples it, and a dropping master lets the request go at the next falling
  // edge. The port then takes the access one edge before its reset acts.
  task automatic access_under_port_reset(input bit write, input int delay, input bit both, input bit drop,
                                         output logic [31:0] data, output bit acked);
    int waited;
    acked = 1'b0;
    data = '0;
    @(negedge clk_reg);
    if (delay < 0) begin
      fork
        core_pulse(both);
        begin
          rst_reg_n = 1'b0;
          repeat (PORT_RESET) @(negedge clk_reg);
          rst_reg_n = 1'b1;
        end
      join
      repeat (-delay - 1) @(negedge clk_reg);
      register_access(write, BLEND_WEIGHT, NEW_VALUE, data, 1'b1);
      acked = 1'b1;
      return;
    end

    // The port must be back in idle, so that it takes the request at the first edge.
    repeat (8) @(negedge clk_reg);
    reg_write = write;
    reg_addr = BLEND_WEIGHT;
    reg_wdata = NEW_VALUE;
    reg_req = 1'b1;
    if (delay == 0)
      #(REG_PERIOD_NS / 4.0);
    for (int i = 0; i < delay; i++) begin
      @(negedge clk_reg);
      if (reg_ack && !acked) begin
        acked = 1'b1;
        data = reg_rdata;
        reg_req = 1'b0;
      end
    end
    fork
      core_pulse(both);
      begin
        rst_reg_n = 1'b0;
        if (drop && delay > 0)
          reg_req = 1'b0;
        for (int i = 0; i < PORT_RESET; i++) begin
          @(negedge clk_reg);
          if (drop)
            reg_req = 1'b0;
          if (reg_ack && !acked) begin
            acked = 1'b1;
            data = reg_rdata;
            reg_req = 1'b0;
          end
        end
        rst_reg_n = 1'b1;
      end
    join
    waited = 0;
    while (reg_req && !acked && waited < ACK_WAIT) begin
      @(negedge clk_reg);
      waited++;
      if (reg_ack) begin
        acked = 1'b1;
        data = reg_rdata;
        reg_req = 1'b0;
      end
    end
    if (reg_req) begin
      fail("no reg_ack for a request held through a register port reset");
      reg_req = 1'b0;
    end
    transfers++;
  endtask

  // Sweep kinds: 0 core reset, 1 port reset with the master dropping its request, 2 both
  // resets, 3 port reset with the master holding its request. Outcome letters: n the write
  // landed, o the old value was kept or read, d the reset value, - no reg_ack.
  task automatic sweep_resets(input int which, input bit write);
    string       outcomes;
    string       what;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] other;
    logic [31:0] ignored;
    int          ack_cycle;
    int          reset_cycle;
    bit          reset_first;
    bit          acked;
    byte         letter;
    int          switches;
    int          first;
    int          last;
    what = which == 0 ? "core" : which == 1 ? "register port" : which == 2 ? "core and port" :
           "register port (request held)";
    what = {what, " reset during a ", write ? "write" : "read"};
    current_case = what;
    outcomes = "";
    // A core reset runs from one that ends six clk edges before the request to one that falls
    // two edges after the port is idle again, at most 10.5 clk_reg cycles after the request.
    first = which == 0 ? -(CORE_RESET + 6) : which == 3 ? 0 : -3;
    last = which == 0 ? int'($ceil(10.5 * REG_PERIOD_NS / period_ns)) + 2 : 10;
    for (int delay = first; delay <= last; delay++) begin
      current_case = $sformatf("%s, delay %0d", what, delay);
      prepare_access();
      ack_cycle = 0;
      reset_cycle = 0;
      reset_first = 1'b0;
      if (which == 0) begin
        access_under_core_reset(write, delay, data, ack_cycle, reset_cycle, reset_first);
        acked = 1'b1;
        if (reset_first && (access_latency < 3 || access_latency > 5))
          fail($sformatf("an access after a core reset is acknowledged %0d edges after the port took it",
                         access_latency));
      end
      else begin
        access_under_port_reset(write, delay, which == 2, which != 3, data, acked);

        // The read of ID was still in progress when the resets came.
        if (delay < 0 && (access_latency < 3 || access_latency > 6))
          fail($sformatf("an access after the reset is acknowledged %0d edges after the port can take it",
                         access_latency));
      end

      // The next access, in the first cycle after a port reset that interrupted the access: a
      // read of RIGHT_FACTOR after a write, a write of DROP_ROWS after a read
      if ((which == 1 || which == 2) && delay >= 0) begin
        if (write)
          first_access(1'b0, RIGHT_FACTOR, 32'h0, other, current_case, 1'b1);
        else
          first_access(1'b1, DROP_ROWS, FOLLOW_VALUE, ignored, current_case, 1'b1);
      end
      else begin
        if (write)
          read_register(RIGHT_FACTOR, other, which != 0);
        else
          write_register(DROP_ROWS, FOLLOW_VALUE, which != 0);
      end
      if (!write) begin
        read_register(RIGHT_FACTOR, other);
        expect_register(DROP_ROWS, FOLLOW_VALUE, "the write after the reset");
      end
      if (other !== (which == 1 || which == 3 ? OTHER_VALUE : 32'h20))
        fail($sformatf("RIGHT_FACTOR reads 0x%08h after the reset", other));
      read_register(BLEND_WEIGHT, value);
      letter = "?";
      if (write) begin
        if (value === NEW_VALUE)
          letter = "n";
        else if (value === OLD_VALUE && (which == 1 || which == 3))
          letter = "o";
        else if (value === 32'h80 && (which == 0 || which == 2))
          letter = "d";
        else
          fail($sformatf("register reads 0x%08h after the write", value));
      end
      else begin
        if (value !== (which == 1 || which == 3 ? OLD_VALUE : 32'h80))
          fail($sformatf("register reads 0x%08h after the read", value));
        if (!acked)
          letter = "-";
        else if (data === OLD_VALUE)
          letter = "o";
        else if (data === 32'h80 && (which == 0 || which == 2))
          letter = "d";
        else
          fail($sformatf("read returns 0x%08h", data));
      end

      // Ends of the sweep are fixed by the specification
      if (which == 0 && delay < 0 && letter != (write ? "n" : "d"))
        fail("an access that starts during a core reset must act after it");
      if (which == 0 && ack_cycle < reset_cycle && letter != (write ? "d" : "o"))
        fail("an access acknowledged before a core reset must have acted before it");

      // The port takes a request within one clk_reg cycle and the core sees it through two flops,
      // so eight core cycles after the request the access has been made.
      if (which == 0 && delay >= 8 && letter != (write ? "d" : "o"))
        fail("an access made before a core reset acts again after it");
      if ((which == 1 || which == 3) && write && letter != "n")
        fail("a write taken by the port is lost by a register port reset");
      if ((which == 1 || which == 3) && !write && acked && letter != "o")
        fail("a read returns the wrong data");
      if (which == 3 && !acked)
        fail("a request held through a register port reset gets no reg_ack");
      if (which == 2 && delay < 0 && letter != (write ? "n" : "d"))
        fail("an access after both resets must act on reset registers");
      if (which == 2 && delay >= 0 && write && letter != "d")
        fail("a write in flight survives both resets");
      if (which == 2 && delay > 0 && !write && acked && letter != "o")
        fail("a read acknowledged before both resets returns the wrong data");
      outcomes = {outcomes, string'(letter)};
    end
    switches = 0;
    for (int i = 1; i < outcomes.len(); i++)
      if (outcomes[i] != outcomes[i - 1] && outcomes[i] != "-" && outcomes[i - 1] != "-")
        switches++;
    current_case = what;
    $display("%s, delays %0d to %0d: %s", what, first, last, outcomes);
    if (which == 0 && switches != 1)
      fail("the outcome does not change exactly once across the sweep");
  endtask

  task automatic run_registers();
    quiet_streams();
    clear_monitor(DISCARD);
    pulse_resets(1'b1, 1'b1);
    register_map_check();

    // Every kind at four phases of clk_reg against clk, a quarter of a core period apart
    for (int phase = 0; phase < 4; phase++) begin
      $display("clk_reg moved by %0d quarters of a core period", phase);
      for (int which = 0; which < 4; which++) begin
        sweep_resets(which, 1'b1);
        sweep_resets(which, 1'b0);
      end
      @(negedge clk_reg);
      reg_slip_ns = period_ns / 4.0;
    end
    if (core_checks == 0 || port_checks == 0)
      fail("the reset windows were never checked");

    // The video works after the sweeps and a core reset alone.
    pulse_resets(1'b1, 1'b0);
    if (load_case("reset_values"))
      play_loaded(1'b0);
    else
      fail("case reset_values cannot be read");
  endtask

  // Both resets are low from time zero for exactly their minimum lengths, and a read follows in
  // the first clk_reg cycle after the later one rises. From here on reg_rdata is defined.
  task automatic power_up();
    logic [31:0] data;
    current_case = "power-up";
    fork
      begin
        repeat (CORE_RESET) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (PORT_RESET) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join
    first_access(1'b0, ID, 32'h0, data, "power-up");
    if (data[31:16] !== 16'h5653 || data[7:0] !== ID_REVISION)
      fail($sformatf("ID reads 0x%08h after power-up", data));
  endtask

  initial begin : main
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("seed=%d", seed));

    // The port clears its request within PORT_RESET clk_reg cycles of a reset, and the core's
    // synchronizer takes three clk cycles more to see that. The core reset covers both.
    CORE_RESET = int'($ceil(PORT_RESET * REG_PERIOD_NS / period_ns)) + 3;
    $display("core reset held for %0d clk cycles", CORE_RESET);

    for (int i = 0; i < 4; i++)
      random_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (i + 1);
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
    power_up();

    case (test)
      "workload": run_workload();
      "stalls":   run_stalls();
      "warp":     run_directed("disparity_zero,max_disp_and_clamp,row_ends,same_slot_and_ties,pair_chroma");
      "blend":    run_directed("masks,blend_threshold,boundary_threshold,reset_values");
      "markers":  run_markers();
      "frames":   run_frames();
      "commit":   run_commit();
      "core_reset": run_core_reset();
      "registers": run_registers();
      "cases":    run_directed("");
      default:    fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
