// Scan shift with the video inputs and out_ready toggling, then a whole case after a core reset
`timescale 1ns / 1ps

module shift_inputs_tb;

  localparam int         MAX_WORDS    = 1 << 17;
  localparam real        SHIFT_NS     = 40.0;
  localparam real        REG_HALF_NS  = 20.0;
  localparam real        REG_PHASE_NS = 7.3;
  localparam int         CORE_RESET   = 20;
  localparam int         PORT_RESET   = 4;
  localparam int         ACK_WAIT     = 50;
  localparam int         QUIET_LIMIT  = 20000;
  localparam int         SETTLE       = 200;
  localparam real        LIMIT_NS     = 10.0e6;
  localparam int         SHOWN        = 20;
  localparam logic [7:0] COMMIT       = 8'h01;
  localparam logic [7:0] STATUS       = 8'h10;
  localparam logic [7:0] FRAME_COUNT  = 8'h11;
  localparam logic [7:0] HOLE_COUNT   = 8'h12;
  localparam logic [7:0] DROP_COUNT   = 8'h13;

  // Options
  real   period_ns   = 13.333;
  string case_root   = "tests/cases";
  string case_name   = "workload";
  int    prefill     = 9000;
  int    shift_edges = 400;
  int    seed        = 1;

  // Clocks
  logic clk     = 1'b0;
  logic clk_reg = 1'b0;
  real  half_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    forever #(half_ns) clk = ~clk;
  end

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_HALF_NS) clk_reg = ~clk_reg;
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

  romansh_vse dut (.*);

  // Errors
  int    errors = 0;
  int    cycle  = 0;
  string phase  = "power-up";

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string text);
    errors++;
    if (errors <= SHOWN)
      $display("ERROR at %0t ps, cycle %0d, %s: %s", $time, cycle, phase, text);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #(LIMIT_NS);
    fail($sformatf("watchdog: the run is longer than %0.0f ns", LIMIT_NS));
    finish_run();
  end

  // Case
  logic [31:0] left_words     [MAX_WORDS];
  logic [31:0] right_words    [MAX_WORDS];
  logic [31:0] expected_words [MAX_WORDS];
  logic [31:0] status_words   [4];
  logic [31:0] counts         [3];
  logic [7:0]  setting_address [$];
  logic [31:0] setting_data    [$];

  function automatic int read_hex(string name, ref logic [31:0] words [MAX_WORDS]);
    int          file;
    int          count;
    logic [31:0] word;
    file = $fopen({case_root, "/", case_name, "/", name}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/%s/%s", case_root, case_name, name));
      return -1;
    end
    count = 0;
    while ($fscanf(file, "%h", word) == 1) begin
      if (count >= MAX_WORDS) begin
        fail($sformatf("%s holds more than %0d words", name, MAX_WORDS));
        break;
      end
      words[count] = word;
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  // Settings apply from frame 0 only, because this bench plays every frame back to back.
  task automatic load_case();
    int          file;
    int          frame;
    int          address;
    logic [31:0] data;
    logic [31:0] scratch [MAX_WORDS];
    int          found [5];
    found[0] = read_hex("left.hex", left_words);
    found[1] = read_hex("right.hex", right_words);
    found[2] = read_hex("expected.hex", expected_words);
    found[3] = read_hex("counts.hex", scratch);
    for (int i = 0; i < 3; i++)
      counts[i] = scratch[i];
    found[4] = read_hex("status.hex", scratch);
    for (int i = 0; i < 4; i++)
      status_words[i] = scratch[i];
    if (found[3] != 3 || found[4] != 4)
      fail("counts.hex must hold 3 words and status.hex 4");
    else if (counts[0] != found[0] || counts[1] != found[1] || counts[2] != found[2])
      fail($sformatf("counts.hex gives %0d %0d %0d, the files hold %0d %0d %0d", counts[0], counts[1], counts[2],
                     found[0], found[1], found[2]));
    else if (counts[0] < 1 || counts[1] < 1 || counts[2] < 1)
      fail($sformatf("counts.hex gives %0d %0d %0d words", counts[0], counts[1], counts[2]));

    file = $fopen({case_root, "/", case_name, "/settings.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/%s/settings.hex", case_root, case_name));
    end
    else begin
      while ($fscanf(file, "%h %h %h", frame, address, data) == 3) begin
        if (frame != 0)
          fail($sformatf("settings.hex writes 0x%02h for frame %0d", address, frame));
        setting_address.push_back(8'(address));
        setting_data.push_back(data);
      end
      $fclose(file);
    end
    if (errors > 0)
      finish_run();
  endtask

  // Register port
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited <= ACK_WAIT);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for %s of 0x%02h", write ? "write" : "read", address));
    read_data = reg_rdata;
    reg_req = 1'b0;
    @(negedge clk_reg);
  endtask

  task automatic apply_settings();
    logic [31:0] ignored;
    foreach (setting_address[i])
      access(1'b1, setting_address[i], setting_data[i], ignored);
    access(1'b1, COMMIT, 32'h1, ignored);
  endtask

  // Stimulus and output check, one clk cycle at a time, each change at a falling edge
  int unsigned random_state;
  int          sent     [2];
  bit          offering [2];
  int          received;

  function automatic logic [31:0] draw();
    return $random(random_state);
  endfunction

  function automatic string pixel_text(logic [22:0] word);
    return $sformatf("y %0d c %0d hole %0d eol %0d eof %0d", word[9:0], word[19:10], word[20], word[21], word[22]);
  endfunction

  task automatic quiet_inputs();
    {left_valid, right_valid, out_ready} = '0;
    offering = '{0, 0};
  endtask

  task automatic stop_traffic();
    @(negedge clk);
    quiet_inputs();
  endtask

  task automatic play_cycle(input int limit [2]);
    logic [29:0] word [2];
    logic [22:0] pixel;
    @(negedge clk);
    for (int side = 0; side < 2; side++) begin
      if (!offering[side] && sent[side] < limit[side] && draw() % 8 != 0)
        offering[side] = 1'b1;
      if (offering[side])
        word[side] = side == 0 ? left_words[sent[side]][29:0] : right_words[sent[side]][29:0];
      else
        word[side] = 30'(draw());
    end
    left_valid = offering[0];
    right_valid = offering[1];
    {left_eof, left_eol, left_depth, left_c, left_y} = word[0];
    {right_eof, right_eol, right_depth, right_c, right_y} = word[1];
    out_ready = 1'b1;
    if (left_valid && left_ready === 1'b1) begin
      sent[0]++;
      offering[0] = 1'b0;
    end
    if (right_valid && right_ready === 1'b1) begin
      sent[1]++;
      offering[1] = 1'b0;
    end

    pixel = {out_eof, out_eol, out_hole, out_c, out_y};
    if (out_valid === 1'b1) begin
      if (received >= counts[2])
        fail($sformatf("output pixel %0d beyond the %0d expected: %s", received, counts[2], pixel_text(pixel)));
      else if (pixel !== expected_words[received][22:0])
        fail($sformatf("output pixel %0d: got %s, expected %s", received, pixel_text(pixel),
                       pixel_text(expected_words[received][22:0])));
      received++;
    end
    else if (out_valid !== 1'b0) begin
      fail($sformatf("out_valid is %b", out_valid));
    end
  endtask

  // Plays the case from its first pixel until each stream has handed over its pixels, at most
  // cap of them, and with wait_output until every expected pixel is out. The last cycle's
  // transfers take place at the rising edge after the return.
  task automatic play(input int cap, input bit wait_output);
    int limit [2];
    int last_sent;
    int last_received;
    int since;
    limit[0] = cap < counts[0] ? cap : counts[0];
    limit[1] = cap < counts[1] ? cap : counts[1];
    sent = '{0, 0};
    offering = '{0, 0};
    received = 0;
    last_sent = 0;
    last_received = 0;
    since = 0;
    while (sent[0] < limit[0] || sent[1] < limit[1] || (wait_output && received < counts[2])) begin
      play_cycle(limit);
      if (sent[0] + sent[1] != last_sent || received != last_received) begin
        last_sent = sent[0] + sent[1];
        last_received = received;
        since = 0;
      end
      else if (++since > QUIET_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles: inputs %0d of %0d and %0d of %0d, output %0d of %0d",
                       QUIET_LIMIT, sent[0], limit[0], sent[1], limit[1], received, counts[2]));
        finish_run();
      end
    end
  endtask

  // Shift: every input but the register port at random on every clk edge
  task automatic shift();
    realtime first_edge;
    @(negedge clk);
    scan_en = 1'b1;
    first_edge = $realtime + SHIFT_NS / 2.0;
    for (int edge_index = 1; edge_index <= shift_edges; edge_index++) begin
      {left_valid, right_valid, out_ready} = 3'(draw());
      {left_eof, left_eol, left_depth, left_c, left_y} = 30'(draw());
      {right_eof, right_eol, right_depth, right_c, right_y} = 30'(draw());
      scan_in[7:0] = 8'(draw());
      @(negedge clk);
    end
    scan_en = 1'b0;
    quiet_inputs();
    $display("shift: scan_en high for %0d clk edges, 40 ns apart from %0.0f ps", shift_edges, first_edge * 1000.0);
  endtask

  // The register chain's input follows its own clock and random sequence.
  int unsigned register_state;

  initial begin
    forever begin
      @(negedge clk_reg);
      if (scan_en)
        scan_in[8] = 1'($random(register_state));
    end
  end

  task automatic check_status();
    logic [31:0] value [4];
    access(1'b0, FRAME_COUNT, 32'h0, value[1]);
    access(1'b0, STATUS, 32'h0, value[0]);
    access(1'b0, HOLE_COUNT, 32'h0, value[2]);
    access(1'b0, DROP_COUNT, 32'h0, value[3]);
    foreach (value[i])
      if (value[i] !== status_words[i])
        fail($sformatf("status word %0d (STATUS, FRAME_COUNT, HOLE_COUNT, DROP_COUNT) reads 0x%08h, expected 0x%08h",
                       i, value[i], status_words[i]));
    if (out_valid !== 1'b0)
      fail("an output pixel beyond the case");
  endtask

  initial begin : main
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("prefill=%d", prefill));
    void'($value$plusargs("shift_edges=%d", shift_edges));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    register_state = ~seed;
    $display("case %s/%s, seed %0d, clk period %0.3f ns, %0d pixels before the shift", case_root, case_name, seed,
             period_ns, prefill);
    load_case();

    // Power-up
    fork
      begin
        repeat (CORE_RESET) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (PORT_RESET) @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join
    apply_settings();

    // Traffic until the pipeline and line memories hold pixels of a running frame
    phase = "traffic before the shift";
    play(prefill, 1'b0);
    stop_traffic();
    $display("before the shift: %0d and %0d input pixels taken, %0d output pixels checked", sent[0], sent[1],
             received);
    repeat (4) @(negedge clk);

    phase = "shift";
    half_ns = SHIFT_NS / 2.0;
    repeat (2) @(negedge clk);
    shift();

    // The state that the shift leaves runs a few functional edges, with the inputs quiet and the
    // assertions on, before the core reset acts.
    phase = "core reset";
    half_ns = period_ns / 2.0;
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    apply_settings();

    phase = "case after the shift";
    play(MAX_WORDS, 1'b1);
    repeat (SETTLE) play_cycle('{0, 0});
    stop_traffic();
    check_status();
    $display("case %s after the shift: %0d of %0d output pixels, %0d errors", case_name, received, counts[2], errors);
    finish_run();
  end

endmodule
