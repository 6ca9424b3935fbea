// The boundary detector marks a live pixel whose depth differs from its left or
// right neighbour in the row, or from the stored pixel above, by more than the
// threshold. In the fast grade the left test compares each depth with the other
// plus the threshold instead of forming the gap first. The marks are written with the live word, together with the stored
// row's own mark as the mark of the row above. The dilated mask of a stored pixel
// is the OR of the marks of rows y-1, y and y+1 over columns x-1..x+1 of its row.
module vse_boundary (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        step,
  input  logic        mem_access,
  input  logic [10:0] col,
  input  logic        live_row0,
  input  logic        live_blank,
  input  logic [7:0]  live_depth,
  input  logic [7:0]  threshold,
  input  logic [7:0]  read_depth,
  input  logic [1:0]  stored_marks,
  input  logic        row_start,
  input  logic        row_end,
  output logic [1:0]  write_marks,
  output logic        mask
);

  // Live registers advance on memory steps only, so that neighbours stay adjacent
  // across drain steps. Suffix _N means the live pixel N memory steps back.
  logic step_clk;
  logic live_clk;

  vse_clock_gate u_step_gate (
    .clk    (clk),
    .enable (step | rst),
    .scan_en(scan_en),
    .gclk   (step_clk)
  );

  vse_clock_gate u_live_gate (
    .clk    (clk),
    .enable (step & mem_access | rst),
    .scan_en(scan_en),
    .gclk   (live_clk)
  );

  // Live pipeline
  logic [7:0] depth_1;
  logic [7:0] depth_2;
  logic       start_1;
  logic       row0_1;
  logic       row0_2;
  logic       row0_3;
  logic       blank_1;
  logic       blank_2;
  logic       blank_3;

  always_ff @(posedge live_clk) begin
    depth_1 <= live_depth;
    depth_2 <= depth_1;
    start_1 <= (col == 11'd0);
    row0_1  <= live_row0;
    row0_2  <= row0_1;
    row0_3  <= row0_2;
    blank_1 <= live_blank;
    blank_2 <= blank_1;
    blank_3 <= blank_2;
  end

  // Upper neighbour test
  // The live depth is turned into a window [low, high] a step ahead, so only two
  // compares follow the bank select.
  logic [8:0] low;
  logic [8:0] high;
  logic [8:0] low_2;
  logic [8:0] high_2;
  logic       up_3;

  assign low  = {1'b0, depth_1} - {1'b0, threshold};
  assign high = {1'b0, depth_1} + {1'b0, threshold};

  // Left neighbour test
  // high is depth_1 plus the threshold, so each depth is compared with the other's sum.
  logic [8:0] left_high;
  logic       jump_2;
  logic       jump_3;

  assign left_high = {1'b0, depth_2} + {1'b0, threshold};

  always_ff @(posedge live_clk) begin
    jump_2 <= ~start_1 & (({1'b0, depth_2} > high) | ({1'b0, depth_1} > left_high));
    jump_3 <= jump_2;
  end

  always_ff @(posedge live_clk) begin
    low_2  <= low;
    high_2 <= high;
    up_3   <= ~row0_2 & ((~low_2[8] & (read_depth < low_2[7:0])) |
                         (~high_2[8] & (read_depth > high_2[7:0])));
  end

  // Marks of the word written this step
  logic live_mark;

  assign live_mark   = ~blank_3 & (jump_3 | jump_2 | up_3);
  assign write_marks = {stored_marks[0] & ~row0_3, live_mark};

  // Dilation
  // Row y+1 gives no marks when it is row 0 of the next frame. The column OR of
  // the word written this step is the right neighbour of the pixel being masked.
  logic vertical_right;
  logic vertical_centre;
  logic vertical_left;

  assign vertical_right = stored_marks[1] | stored_marks[0] | (live_mark & ~row0_3);

  always_ff @(posedge step_clk) begin
    vertical_centre <= vertical_right;
    vertical_left   <= vertical_centre;
    mask            <= vertical_centre | (vertical_left & ~row_start) |
                       (vertical_right & ~row_end);
  end

endmodule
