// Unit check of vse_block_delay against the shift register of vse_align_delay that it
// replaces: random steps, inputs and core resets for several depths and block sizes. The
// valid flag must be equal after every clock edge, and the whole word wherever it is valid.
// With +define+BAD_DEPTH the block delay gets one stage more, and the check must fail.
`timescale 1ns / 1ps

// Behavioural clock gate for this check: a latch on the low clock phase, as the cell has
module sky130_fd_sc_hd__sdlclkp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule

module block_delay_pair #(parameter int DEPTH = 64, parameter int WIDTH = 40, parameter int BLOCK = 4) (
  input  logic             clk,
  input  logic             rst,
  input  logic             step,
  input  logic [WIDTH-1:0] in,
  output int               mismatches
);
  logic [WIDTH-1:0] out_shift;
  logic [WIDTH-1:0] out_block;

  vse_align_delay #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_shift (
    .clk(clk), .rst(rst), .scan_en(1'b0), .step(step), .in(in), .out(out_shift));
`ifdef BAD_DEPTH
  vse_block_delay #(.DEPTH(DEPTH + 1), .WIDTH(WIDTH), .BLOCK(BLOCK)) u_block (
`else
  vse_block_delay #(.DEPTH(DEPTH), .WIDTH(WIDTH), .BLOCK(BLOCK)) u_block (
`endif
    .clk(clk), .rst(rst), .scan_en(1'b0), .step(step), .in(in), .out(out_block));

  initial mismatches = 0;
  always @(negedge clk) begin
    if (out_shift[WIDTH-1] !== out_block[WIDTH-1] ||
        (out_shift[WIDTH-1] === 1'b1 && out_shift !== out_block)) begin
      if (mismatches < 5)
        $display("block_delay DEPTH %0d BLOCK %0d at %0t: shift %h, block %h", DEPTH, BLOCK, $time,
                 out_shift, out_block);
      mismatches++;
    end
  end
endmodule

module block_delay_tb;
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic step = 1'b0;
  logic [39:0] in = '0;
  int cycles;
  int valid_seen;
  int m[6];

  always #5 clk = ~clk;

  block_delay_pair #(.DEPTH(64), .WIDTH(40), .BLOCK(4)) u_a (.clk, .rst, .step, .in(in), .mismatches(m[0]));
  block_delay_pair #(.DEPTH(64), .WIDTH(40), .BLOCK(3)) u_b (.clk, .rst, .step, .in(in), .mismatches(m[1]));
  block_delay_pair #(.DEPTH(67), .WIDTH(4), .BLOCK(4))  u_c (.clk, .rst, .step, .in(in[39:36]), .mismatches(m[2]));
  block_delay_pair #(.DEPTH(67), .WIDTH(4), .BLOCK(3))  u_d (.clk, .rst, .step, .in(in[39:36]), .mismatches(m[3]));
  block_delay_pair #(.DEPTH(12), .WIDTH(8), .BLOCK(4))  u_e (.clk, .rst, .step, .in(in[39:32]), .mismatches(m[4]));
  block_delay_pair #(.DEPTH(9), .WIDTH(8), .BLOCK(2))   u_f (.clk, .rst, .step, .in(in[39:32]), .mismatches(m[5]));

  initial begin
    int seed;
    int total;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;
    for (cycles = 0; cycles < 40000; cycles++) begin
      @(posedge clk);
      #1;
      // Mostly steps, with stalls, and a core reset now and then (also mid-stream)
      step = ($urandom_range(0, 9) < 8);
      in = {$urandom(), $urandom()};
      rst = ($urandom_range(0, 2999) == 0);
      if (out_valid_any()) valid_seen++;
    end
    total = 0;
    foreach (m[i]) total += m[i];
    if (valid_seen < 1000) begin
      $display("block_delay: FAIL, only %0d cycles with a valid word", valid_seen);
      $fatal(1);
    end
    if (total != 0) begin
      $display("block_delay: FAIL, %0d mismatches", total);
      $fatal(1);
    end
    $display("block_delay: PASS, %0d cycles, %0d with a valid word, 6 configurations", cycles, valid_seen);
    $finish;
  end

  function automatic bit out_valid_any();
    return u_a.out_shift[39] === 1'b1;
  endfunction
endmodule
