// Writes every change of romansh_vse's inputs, for cycle_compare.py to find and replay
`timescale 1ns / 1ps

module port_inputs (
  input logic        clk,
  input logic        rst_n,
  input logic        left_valid,
  input logic [9:0]  left_y,
  input logic [9:0]  left_c,
  input logic [7:0]  left_depth,
  input logic        left_eol,
  input logic        left_eof,
  input logic        right_valid,
  input logic [9:0]  right_y,
  input logic [9:0]  right_c,
  input logic [7:0]  right_depth,
  input logic        right_eol,
  input logic        right_eof,
  input logic        out_ready,
  input logic        clk_reg,
  input logic        rst_reg_n,
  input logic        reg_req,
  input logic        reg_write,
  input logic [7:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic        scan_en,
  input logic [8:0]  scan_in
);

  int file = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void note(string name, string bits);
    if (file != 0)
      $fwrite(file, "%0d %s %s\n", now_ps(), name, bits);
  endfunction

  // Declaration values raise no event, so the starting values are written here.
  initial begin
    string path;
    if ($value$plusargs("port_inputs=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $display("INPUTS FAIL cannot write %s", path);
        $fatal(1);
      end
      note("clk", $sformatf("%b", clk));
      note("rst_n", $sformatf("%b", rst_n));
      note("left_valid", $sformatf("%b", left_valid));
      note("left_y", $sformatf("%b", left_y));
      note("left_c", $sformatf("%b", left_c));
      note("left_depth", $sformatf("%b", left_depth));
      note("left_eol", $sformatf("%b", left_eol));
      note("left_eof", $sformatf("%b", left_eof));
      note("right_valid", $sformatf("%b", right_valid));
      note("right_y", $sformatf("%b", right_y));
      note("right_c", $sformatf("%b", right_c));
      note("right_depth", $sformatf("%b", right_depth));
      note("right_eol", $sformatf("%b", right_eol));
      note("right_eof", $sformatf("%b", right_eof));
      note("out_ready", $sformatf("%b", out_ready));
      note("clk_reg", $sformatf("%b", clk_reg));
      note("rst_reg_n", $sformatf("%b", rst_reg_n));
      note("reg_req", $sformatf("%b", reg_req));
      note("reg_write", $sformatf("%b", reg_write));
      note("reg_addr", $sformatf("%b", reg_addr));
      note("reg_wdata", $sformatf("%b", reg_wdata));
      note("scan_en", $sformatf("%b", scan_en));
      note("scan_in", $sformatf("%b", scan_in));
    end
  end

  always @(clk) note("clk", $sformatf("%b", clk));
  always @(rst_n) note("rst_n", $sformatf("%b", rst_n));
  always @(left_valid) note("left_valid", $sformatf("%b", left_valid));
  always @(left_y) note("left_y", $sformatf("%b", left_y));
  always @(left_c) note("left_c", $sformatf("%b", left_c));
  always @(left_depth) note("left_depth", $sformatf("%b", left_depth));
  always @(left_eol) note("left_eol", $sformatf("%b", left_eol));
  always @(left_eof) note("left_eof", $sformatf("%b", left_eof));
  always @(right_valid) note("right_valid", $sformatf("%b", right_valid));
  always @(right_y) note("right_y", $sformatf("%b", right_y));
  always @(right_c) note("right_c", $sformatf("%b", right_c));
  always @(right_depth) note("right_depth", $sformatf("%b", right_depth));
  always @(right_eol) note("right_eol", $sformatf("%b", right_eol));
  always @(right_eof) note("right_eof", $sformatf("%b", right_eof));
  always @(out_ready) note("out_ready", $sformatf("%b", out_ready));
  always @(clk_reg) note("clk_reg", $sformatf("%b", clk_reg));
  always @(rst_reg_n) note("rst_reg_n", $sformatf("%b", rst_reg_n));
  always @(reg_req) note("reg_req", $sformatf("%b", reg_req));
  always @(reg_write) note("reg_write", $sformatf("%b", reg_write));
  always @(reg_addr) note("reg_addr", $sformatf("%b", reg_addr));
  always @(reg_wdata) note("reg_wdata", $sformatf("%b", reg_wdata));
  always @(scan_en) note("scan_en", $sformatf("%b", scan_en));
  always @(scan_in) note("scan_in", $sformatf("%b", scan_in));

  // A record without this line was cut off.
  final begin
    if (file != 0) begin
      note("end", "0");
      $fclose(file);
    end
  end

endmodule

bind romansh_vse port_inputs u_port_inputs (
  .clk        (clk),
  .rst_n      (rst_n),
  .left_valid (left_valid),
  .left_y     (left_y),
  .left_c     (left_c),
  .left_depth (left_depth),
  .left_eol   (left_eol),
  .left_eof   (left_eof),
  .right_valid(right_valid),
  .right_y    (right_y),
  .right_c    (right_c),
  .right_depth(right_depth),
  .right_eol  (right_eol),
  .right_eof  (right_eof),
  .out_ready  (out_ready),
  .clk_reg    (clk_reg),
  .rst_reg_n  (rst_reg_n),
  .reg_req    (reg_req),
  .reg_write  (reg_write),
  .reg_addr   (reg_addr),
  .reg_wdata  (reg_wdata),
  .scan_en    (scan_en),
  .scan_in    (scan_in)
);
