// Romansh-VSE two-view synthesis engine, top level of the fast grade: the metal revision's
// function (the output stall bit, STATUS bit 7, and revision 0x03 in ID) at a 90 MHz core clock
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

  // Resets
  logic rst;
  logic rst_reg;

  vse_reset_sync u_rst_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (rst)
  );

  vse_reset_sync u_rst_reg_sync (
    .clk  (clk_reg),
    .rst_n(rst_reg_n),
    .rst  (rst_reg)
  );

  // Input skids
  logic        left_head_valid;
  logic [29:0] left_head_data;
  logic        right_head_valid;
  logic [29:0] right_head_data;
  logic        pop_left;
  logic        pop_right;

  vse_input_skid u_left_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (left_valid),
    .in_ready  (left_ready),
    .in_data   ({left_eof, left_eol, left_depth, left_c, left_y}),
    .head_valid(left_head_valid),
    .head_data (left_head_data),
    .pop       (pop_left)
  );

  vse_input_skid u_right_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (right_valid),
    .in_ready  (right_ready),
    .in_data   ({right_eof, right_eol, right_depth, right_c, right_y}),
    .head_valid(right_head_valid),
    .head_data (right_head_data),
    .pop       (pop_right)
  );

  // Step control
  logic        step;
  logic        mem_access;
  logic [10:0] col;
  logic        live_row0;
  logic        live_blank;
  logic [27:0] left_live;
  logic [27:0] right_live;
  logic        stored_valid;
  logic        stored_first_row;
  logic        stored_last_row;
  logic        frame_start;
  logic        stored_start;
  logic        eol_err_left;
  logic        eol_err_right;
  logic        early_eof_left;
  logic        early_eof_right;
  logic        drop_left;
  logic        drop_right;
  logic        lost_eof;
  logic        dropped_left;
  logic        dropped_right;
  logic        out_room;
  logic [9:0]  drop_rows;

  // The filler's 33-step line lengthens the drain, so that the last frame still
  // leaves without more input.
  vse_step_control #(
    .MAX_DISP   (MAX_DISP),
    .DRAIN_STEPS(MAX_DISP + 64)
  ) u_step (
    .clk             (clk),
    .rst             (rst),
    .left_head_valid (left_head_valid),
    .left_head_data  (left_head_data),
    .right_head_valid(right_head_valid),
    .right_head_data (right_head_data),
    .out_room        (out_room),
    .drop_rows       (drop_rows),
    .step            (step),
    .pop_left        (pop_left),
    .pop_right       (pop_right),
    .mem_access      (mem_access),
    .col             (col),
    .live_row0       (live_row0),
    .live_blank      (live_blank),
    .left_live       (left_live),
    .right_live      (right_live),
    .stored_valid    (stored_valid),
    .stored_first_row(stored_first_row),
    .stored_last_row (stored_last_row),
    .frame_start     (frame_start),
    .stored_start    (stored_start),
    .eol_err_left    (eol_err_left),
    .eol_err_right   (eol_err_right),
    .early_eof_left  (early_eof_left),
    .early_eof_right (early_eof_right),
    .drop_left       (drop_left),
    .drop_right      (drop_right),
    .lost_eof        (lost_eof),
    .dropped_left    (dropped_left),
    .dropped_right   (dropped_right)
  );

  // Views
  logic [7:0]  boundary_threshold;
  logic [7:0]  left_factor;
  logic [7:0]  right_factor;
  logic [39:0] left_cand;
  logic [39:0] right_cand;
  logic [39:0] right_cand_aligned;
  logic [3:0]  tag;

  vse_view #(
    .RIGHT   (0),
    .MAX_DISP(MAX_DISP)
  ) u_left_view (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .step              (step),
    .mem_access        (mem_access),
    .col               (col),
    .live_row0         (live_row0),
    .live_blank        (live_blank),
    .live              (left_live),
    .stored_valid      (stored_valid),
    .stored_first_row  (stored_first_row),
    .stored_last_row   (stored_last_row),
    .boundary_threshold(boundary_threshold),
    .factor            (left_factor),
    .cand              (left_cand),
    .tag               (tag)
  );

  // The right view drives no tag.
  vse_view #(
    .RIGHT   (1),
    .MAX_DISP(MAX_DISP)
  ) u_right_view (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .step              (step),
    .mem_access        (mem_access),
    .col               (col),
    .live_row0         (live_row0),
    .live_blank        (live_blank),
    .live              (right_live),
    .stored_valid      (stored_valid),
    .stored_first_row  (stored_first_row),
    .stored_last_row   (stored_last_row),
    .boundary_threshold(boundary_threshold),
    .factor            (right_factor),
    .cand              (right_cand),
    .tag               ()
  );

  vse_block_delay #(
    .DEPTH(MAX_DISP),
    .WIDTH(40),
    .BLOCK(4)
  ) u_align (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .step   (step),
    .in     (right_cand),
    .out    (right_cand_aligned)
  );

  // Blend, hole fill and output
  logic [5:0] fill_limit;
  logic [7:0] blend_weight;
  logic [7:0] blend_threshold;
  logic       px_valid;
  logic [9:0] px_y;
  logic [9:0] px_cb;
  logic [9:0] px_cr;
  logic [7:0] px_depth;
  logic       px_hole;
  logic       px_eol;
  logic       px_eof;
  logic       pixel_valid;
  logic [9:0] pixel_y;
  logic [9:0] pixel_c;
  logic       pixel_hole;
  logic       pixel_eol;
  logic       pixel_eof;
  logic       frame_done;
  logic       hole_done;

  vse_blend u_blend (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .step           (step),
    .left_cand      (left_cand),
    .right_cand     (right_cand_aligned),
    .tag            (tag),
    .blend_weight   (blend_weight),
    .blend_threshold(blend_threshold),
    .px_valid       (px_valid),
    .px_y           (px_y),
    .px_cb          (px_cb),
    .px_cr          (px_cr),
    .px_depth       (px_depth),
    .px_hole        (px_hole),
    .px_eol         (px_eol),
    .px_eof         (px_eof)
  );

  vse_hole_fill u_fill (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .step       (step),
    .px_valid   (px_valid),
    .px_y       (px_y),
    .px_cb      (px_cb),
    .px_cr      (px_cr),
    .px_depth   (px_depth),
    .px_hole    (px_hole),
    .px_eol     (px_eol),
    .px_eof     (px_eof),
    .fill_limit (fill_limit),
    .pixel_valid(pixel_valid),
    .pixel_y    (pixel_y),
    .pixel_c    (pixel_c),
    .pixel_hole (pixel_hole),
    .pixel_eol  (pixel_eol),
    .pixel_eof  (pixel_eof)
  );

  vse_output u_output (
    .clk        (clk),
    .rst        (rst),
    .step       (step),
    .pixel_valid(pixel_valid),
    .pixel_y    (pixel_y),
    .pixel_c    (pixel_c),
    .pixel_hole (pixel_hole),
    .pixel_eol  (pixel_eol),
    .pixel_eof  (pixel_eof),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_y      (out_y),
    .out_c      (out_c),
    .out_hole   (out_hole),
    .out_eol    (out_eol),
    .out_eof    (out_eof),
    .out_room   (out_room),
    .frame_done (frame_done),
    .hole_done  (hole_done)
  );

  // Registers and their crossing
  logic        acc_req;
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;

  vse_reg_crossing u_crossing (
    .clk_reg  (clk_reg),
    .rst_reg  (rst_reg),
    .reg_req  (reg_req),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .clk      (clk),
    .rst      (rst),
    .acc_req  (acc_req),
    .acc_write(acc_write),
    .acc_addr (acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata)
  );

  vse_regs #(
    .MAX_DISP(MAX_DISP)
  ) u_regs (
    .clk               (clk),
    .rst               (rst),
    .acc_req           (acc_req),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_rdata         (acc_rdata),
    .frame_start       (frame_start),
    .stored_start      (stored_start),
    .eol_err_left      (eol_err_left),
    .eol_err_right     (eol_err_right),
    .early_eof_left    (early_eof_left),
    .early_eof_right   (early_eof_right),
    .drop_left         (drop_left),
    .drop_right        (drop_right),
    .lost_eof          (lost_eof),
    .frame_done        (frame_done),
    .hole_done         (hole_done),
    .dropped_left      (dropped_left),
    .dropped_right     (dropped_right),
    .out_stall         (out_valid & ~out_ready),
    .fill_limit        (fill_limit),
    .boundary_threshold(boundary_threshold),
    .drop_rows         (drop_rows),
    .left_factor       (left_factor),
    .right_factor      (right_factor),
    .blend_weight      (blend_weight),
    .blend_threshold   (blend_threshold)
  );

  // Chains are stitched after synthesis.
  assign scan_out = 9'd0;

endmodule
