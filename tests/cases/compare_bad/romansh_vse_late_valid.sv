// The low-power revision with out_valid one core cycle late, a bad input of cycle_compare.py
module romansh_vse #(
  parameter int MAX_DISP = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        left_valid,
  output logic        left_ready,
  input  logic [9:0]  left_y,
  input  logic [9:0]  left_c,
  input  logic [7:0]  left_depth,
  input  logic        left_eol,
  input  logic        left_eof,
  input  logic        right_valid,
  output logic        right_ready,
  input  logic [9:0]  right_y,
  input  logic [9:0]  right_c,
  input  logic [7:0]  right_depth,
  input  logic        right_eol,
  input  logic        right_eof,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [9:0]  out_y,
  output logic [9:0]  out_c,
  output logic        out_hole,
  output logic        out_eol,
  output logic        out_eof,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic out_valid_early;

  romansh_vse_inner #(
    .MAX_DISP(MAX_DISP)
  ) u_inner (
    .*,
    .out_valid(out_valid_early)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= out_valid_early;

endmodule
