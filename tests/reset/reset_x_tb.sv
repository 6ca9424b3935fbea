// Control outputs after both resets at their minimum lengths, from an unknown start
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real REGISTER_PERIOD_NS = 40.0;
  localparam real REGISTER_PHASE_NS = 7.3;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int COLUMNS = 1280;
  localparam int ROWS = 2;
  localparam int IDLE_CYCLES = 64;
  localparam int FRAME_CYCLES = 12000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        left_valid = 1'b0;
  logic        left_ready;
  logic [9:0]  left_y = 'x;
  logic [9:0]  left_c = 'x;
  logic [7:0]  left_depth = 'x;
  logic        left_eol = 1'bx;
  logic        left_eof = 1'bx;
  logic        right_valid = 1'b0;
  logic        right_ready;
  logic [9:0]  right_y = 'x;
  logic [9:0]  right_c = 'x;
  logic [7:0]  right_depth = 'x;
  logic        right_eol = 1'bx;
  logic        right_eof = 1'bx;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [9:0]  out_y;
  logic [9:0]  out_c;
  logic        out_hole;
  logic        out_eol;
  logic        out_eof;
  logic        clk_reg = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'bx;
  logic [7:0]  reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  romansh_vse dut (.*);

  // Clocks
  real core_period_ns = 13.333;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2) clk = ~clk;
  end

  initial begin
    #(REGISTER_PHASE_NS);
    forever #(REGISTER_PERIOD_NS / 2) clk_reg = ~clk_reg;
  end

  // Checks from the end of each reset on, between edges
  bit core_checked = 1'b0;
  bit register_checked = 1'b0;
  int unknown = 0;
  int core_samples = 0;
  int register_samples = 0;
  int pixels = 0;
  bit frame_end = 1'b0;
  bit acknowledged = 1'b0;

  task automatic report(input string name, input logic value);
    if (unknown < 20) $display("FAIL %s is %b at %0.3f ns", name, value, $realtime);
    unknown++;
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(left_ready)) report("left_ready", left_ready);
      if ($isunknown(right_ready)) report("right_ready", right_ready);
      if ($isunknown(out_valid)) report("out_valid", out_valid);
      if ($isunknown(out_eol)) report("out_eol", out_eol);
      if ($isunknown(out_eof)) report("out_eof", out_eof);
      if (out_valid === 1'b1 && $isunknown(out_hole)) report("out_hole", out_hole);
      if (out_valid === 1'b1 && out_ready) begin
        pixels++;
        if (out_eof === 1'b1) frame_end = 1'b1;
      end
    end
  end

  always @(negedge clk_reg) begin
    if (register_checked) begin
      register_samples++;
      if ($isunknown(reg_ack)) report("reg_ack", reg_ack);
      if (reg_ack === 1'b1) acknowledged = 1'b1;
    end
  end

  // Resets at their minimum lengths from time zero
  // A start that the simulator had set to known values would make the run prove nothing.
  bit unknown_start;

  initial begin
    #1;
    unknown_start = $isunknown({left_ready, right_ready, out_valid, reg_ack});
  end

  // The core reset covers the port's clear of its request and three clk cycles more.
  int core_reset_cycles;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_reset_cycles = int'($ceil(REGISTER_RESET_CYCLES * REGISTER_PERIOD_NS / core_period_ns)) + 3;
    repeat (core_reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checked = 1'b1;
  end

  initial begin
    repeat (REGISTER_RESET_CYCLES) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    register_checked = 1'b1;
  end

  // One register read, then one frame on both views
  task automatic read_register(input logic [7:0] address);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = '0;
    for (int cycle = 0; cycle < 64 && !acknowledged; cycle++) @(negedge clk_reg);
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  // Pixels are {eof, eol, depth, c, y}, with a depth step in each row.
  function automatic logic [29:0] pixel(input bit right, input int index);
    int column = index % COLUMNS;
    logic [7:0] depth = right ? (column < COLUMNS / 3 ? 8'd60 : 8'd20) : (column < COLUMNS / 2 ? 8'd40 : 8'd90);
    return {index == COLUMNS * ROWS - 1, column == COLUMNS - 1, depth, right ? 10'd480 : 10'd512,
            10'(64 + column % 256)};
  endfunction

  // A pixel offered at one falling edge is taken at the next rising edge if ready was high.
  task automatic send_stream(input bit right);
    int sent = 0;
    logic ready = 1'b0;
    for (int cycle = 0; cycle < 2 * COLUMNS * ROWS + FRAME_CYCLES; cycle++) begin
      @(negedge clk);
      if (ready === 1'b1) sent++;
      if (sent == COLUMNS * ROWS) break;
      if (right) {right_eof, right_eol, right_depth, right_c, right_y} = pixel(1'b1, sent);
      else {left_eof, left_eol, left_depth, left_c, left_y} = pixel(1'b0, sent);
      if (right) right_valid = 1'b1;
      else left_valid = 1'b1;
      ready = right ? right_ready : left_ready;
    end
    if (right) begin
      right_valid = 1'b0;
      {right_eof, right_eol, right_depth, right_c, right_y} = 'x;
    end else begin
      left_valid = 1'b0;
      {left_eof, left_eol, left_depth, left_c, left_y} = 'x;
    end
  endtask

  initial begin
    wait (core_checked && register_checked);
    repeat (IDLE_CYCLES) @(posedge clk);
    read_register(8'h00);
    fork
      send_stream(1'b0);
      send_stream(1'b1);
    join
    for (int cycle = 0; cycle < FRAME_CYCLES && !frame_end; cycle++) @(posedge clk);
    repeat (8) @(posedge clk);

    $display("checked %0d clk and %0d clk_reg cycles after the resets (rst_n low for %0d cycles of %0.3f ns), %0d output pixels, %0d unknown samples",
             core_samples, register_samples, core_reset_cycles, core_period_ns, pixels, unknown);
    if (!unknown_start) begin
      $display("FAIL the control outputs were known before the resets acted");
      unknown++;
    end
    if (!acknowledged) begin
      $display("FAIL the register read was not acknowledged");
      unknown++;
    end
    if (!frame_end) begin
      $display("FAIL the frame's last pixel did not come out within %0d cycles", FRAME_CYCLES);
      unknown++;
    end
    $display("RESET %s", unknown == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #(core_period_ns * 4 * (COLUMNS * ROWS + FRAME_CYCLES));
    $display("FAIL watchdog: the run did not finish");
    $display("RESET FAIL");
    $finish;
  end

endmodule
