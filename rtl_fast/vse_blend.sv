// The blender merges the two warped candidates of one target column. A candidate
// under its boundary mask is dropped when the other one is valid and unmasked. If
// both remain and their depths differ by more than the threshold, the nearer
// (larger depth) wins, otherwise the colours are weighted with w/256 for the right.
// In the fast grade the depth test compares each depth with the other plus the
// threshold, so no gap is formed ahead of the compare.
module vse_blend (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        step,
  input  logic [39:0] left_cand,
  input  logic [39:0] right_cand,
  input  logic [3:0]  tag,
  input  logic [7:0]  blend_weight,
  input  logic [7:0]  blend_threshold,
  output logic        px_valid,
  output logic [9:0]  px_y,
  output logic [9:0]  px_cb,
  output logic [9:0]  px_cr,
  output logic [7:0]  px_depth,
  output logic        px_hole,
  output logic        px_eol,
  output logic        px_eof
);

  localparam logic [7:0] WEIGHT_RESET    = 8'h80;
  localparam logic [7:0] THRESHOLD_RESET = 8'h20;

  logic step_clk;

  vse_clock_gate u_step_gate (
    .clk    (clk),
    .enable (step | rst),
    .scan_en(scan_en),
    .gclk   (step_clk)
  );

  // Candidate fields
  logic        left_valid;
  logic        right_valid;
  logic [29:0] left_colour;
  logic [29:0] right_colour;
  logic [7:0]  left_depth;
  logic [7:0]  right_depth;
  logic        left_mask;
  logic        right_mask;

  assign left_valid   = left_cand[39];
  assign left_colour  = left_cand[38:9];
  assign left_depth   = left_cand[8:1];
  assign left_mask    = left_cand[0];
  assign right_valid  = right_cand[39];
  assign right_colour = right_cand[38:9];
  assign right_depth  = right_cand[8:1];
  assign right_mask   = right_cand[0];

  // Settings copies
  // The first pixel of a frame compares with the new threshold directly, and the
  // weight copy is loaded in time for its multiply one stage later.
  logic       load;
  logic [7:0] weight_copy;
  logic [7:0] threshold_copy;
  logic [7:0] threshold;

  assign load      = tag[3] & tag[0];
  assign threshold = load ? blend_threshold : threshold_copy;

  always_ff @(posedge step_clk) begin
    if (rst) begin
      weight_copy    <= WEIGHT_RESET;
      threshold_copy <= THRESHOLD_RESET;
    end else if (load) begin
      weight_copy    <= blend_weight;
      threshold_copy <= blend_threshold;
    end
  end

  // Mask and depth tests
  logic       left_use;
  logic       right_use;
  logic [8:0] left_reach;
  logic [8:0] right_reach;
  logic       far;
  logic       left_nearer;
  logic       weighted;
  logic       take_left;
  logic       take_right;

  assign left_use    = left_valid & ~(left_mask & right_valid & ~right_mask);
  assign right_use   = right_valid & ~(right_mask & left_valid & ~left_mask);
  assign left_nearer = (left_depth > right_depth);
  assign left_reach  = {1'b0, left_depth} + {1'b0, threshold};
  assign right_reach = {1'b0, right_depth} + {1'b0, threshold};
  assign far         = ({1'b0, left_depth} > right_reach) | ({1'b0, right_depth} > left_reach);
  assign weighted    = left_use & right_use & ~far;
  assign take_right  = right_use & (~left_use | (far & ~left_nearer));
  assign take_left   = left_use & ~take_right;

  // Stage 1: base colour, differences, depth
  // A weighted pixel is L + round((R - L) * w / 256), which equals the sum of both
  // weighted colours, so only one multiply per component is needed.
  logic             valid_1;
  logic             eol_1;
  logic             eof_1;
  logic [29:0]      base_1;
  logic [2:0][10:0] delta_1;
  logic [7:0]       depth_1;
  logic             weighted_1;
  logic             hole_1;

  always_ff @(posedge step_clk) begin
    valid_1    <= tag[3];
    eol_1      <= tag[2];
    eof_1      <= tag[1];
    base_1     <= ({30{take_left}} & left_colour) | ({30{take_right}} & right_colour);
    depth_1    <= ({8{take_left & (~weighted | left_nearer)}} & left_depth) |
                  ({8{take_right | (weighted & ~left_nearer)}} & right_depth);
    weighted_1 <= weighted;
    hole_1     <= ~left_use & ~right_use;
    for (int i = 0; i < 3; i++)
      delta_1[i] <= {1'b0, right_colour[10*i +: 10]} - {1'b0, left_colour[10*i +: 10]};
    if (rst)
      valid_1 <= 1'b0;
  end

  // Stage 2: weight multiply
  // Bits 17:7 of each product are kept. The result is known to lie in 0..1023, so
  // the sum can be formed modulo 1024 and the sign bit is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][17:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             valid_2;
  logic             eol_2;
  logic             eof_2;
  logic [29:0]      base_2;
  logic [2:0][10:0] scaled_2;
  logic [7:0]       depth_2;
  logic             weighted_2;
  logic             hole_2;

  for (genvar i = 0; i < 3; i++) begin : g_multiply
    assign product[i] = $signed(delta_1[i]) * $signed({1'b0, weight_copy});
  end

  always_ff @(posedge step_clk) begin
    valid_2    <= valid_1;
    eol_2      <= eol_1;
    eof_2      <= eof_1;
    base_2     <= base_1;
    depth_2    <= depth_1;
    weighted_2 <= weighted_1;
    hole_2     <= hole_1;
    for (int i = 0; i < 3; i++)
      scaled_2[i] <= product[i][17:7];
    if (rst)
      valid_2 <= 1'b0;
  end

  // Stage 3: add and round
  logic [2:0][9:0] blended;

  for (genvar i = 0; i < 3; i++) begin : g_round
    logic [9:0] correction;

    assign correction = weighted_2 ? scaled_2[i][10:1] + 10'(scaled_2[i][0]) : 10'd0;
    assign blended[i] = base_2[10*i +: 10] + correction;
  end

  always_ff @(posedge step_clk) begin
    px_valid <= valid_2;
    px_eol   <= eol_2;
    px_eof   <= eof_2;
    px_cr    <= blended[0];
    px_cb    <= blended[1];
    px_y     <= blended[2];
    px_depth <= depth_2;
    px_hole  <= hole_2;
    if (rst)
      px_valid <= 1'b0;
  end

endmodule
