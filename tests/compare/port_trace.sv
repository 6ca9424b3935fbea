// Writes every output port of romansh_vse at each rising edge of its clock, for cycle_compare.py
`timescale 1ns / 1ps

module port_trace (
  input logic        clk,
  input logic        clk_reg,
  input logic        rst_n,
  input logic        rst_reg_n,
  input logic        left_ready,
  input logic        right_ready,
  input logic        out_valid,
  input logic [9:0]  out_y,
  input logic [9:0]  out_c,
  input logic        out_hole,
  input logic        out_eol,
  input logic        out_eof,
  input logic        reg_req,
  input logic        reg_write,
  input logic [7:0]  reg_addr,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic [8:0]  scan_out
);

  int     file;
  longint core_cycle = 0;
  longint reg_cycle = 0;

  initial begin
    string path;
    if (!$value$plusargs("port_trace=%s", path)) begin
      $display("TRACE FAIL no +port_trace=FILE");
      $fatal(1);
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("TRACE FAIL cannot write %s", path);
      $fatal(1);
    end
    $fwrite(file, "# clk cycle ns rst_n | left_ready right_ready out_valid out_y out_c out_hole out_eol out_eof scan_out[7:0]\n");
    $fwrite(file, "# clk_reg cycle ns rst_reg_n reg_req reg_write reg_addr | reg_ack reg_rdata scan_out[8]\n");
  end

  // Values as they stand just before the edge, which is what a receiving flop takes
  always @(posedge clk) begin
    $fwrite(file, "c %0d %0.3f %b | %b %b %b %b %b %b %b %b %b\n", core_cycle, $realtime, rst_n,
            left_ready, right_ready, out_valid, out_y, out_c, out_hole, out_eol, out_eof, scan_out[7:0]);
    core_cycle++;
  end

  always @(posedge clk_reg) begin
    $fwrite(file, "r %0d %0.3f %b %b %b %b | %b %b %b\n", reg_cycle, $realtime, rst_reg_n, reg_req, reg_write,
            reg_addr, reg_ack, reg_rdata, scan_out[8]);
    reg_cycle++;
  end

  // A trace without this line was cut off.
  final begin
    $fwrite(file, "end %0d %0d\n", core_cycle, reg_cycle);
    $fclose(file);
  end

endmodule

bind romansh_vse port_trace u_port_trace (
  .clk        (clk),
  .clk_reg    (clk_reg),
  .rst_n      (rst_n),
  .rst_reg_n  (rst_reg_n),
  .left_ready (left_ready),
  .right_ready(right_ready),
  .out_valid  (out_valid),
  .out_y      (out_y),
  .out_c      (out_c),
  .out_hole   (out_hole),
  .out_eol    (out_eol),
  .out_eof    (out_eof),
  .reg_req    (reg_req),
  .reg_write  (reg_write),
  .reg_addr   (reg_addr),
  .reg_ack    (reg_ack),
  .reg_rdata  (reg_rdata),
  .scan_out   (scan_out)
);
