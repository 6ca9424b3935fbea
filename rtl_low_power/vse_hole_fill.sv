// The hole filler turns the blended pixels into 4:2:2 pairs and delays them by 32 steps in a
// line of 4:2:2 words, so that every run of holes is known in full before its first pixel
// leaves. We keep the last covered pixel of the row (colour and depth) in side registers. When
// a run of at most 32 holes ends, at a covered pixel or at the row end, we write the colour of
// the farther border (smaller depth, the left one on a tie) into the run's words as they move.
// In the ECO revision a run longer than its frame's FILL_LIMIT counts as too long.
module vse_hole_fill (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       step,
  input  logic       px_valid,
  input  logic [9:0] px_y,
  input  logic [9:0] px_cb,
  input  logic [9:0] px_cr,
  input  logic [7:0] px_depth,
  input  logic       px_hole,
  input  logic       px_eol,
  input  logic       px_eof,
  input  logic [5:0] fill_limit,
  output logic       pixel_valid,
  output logic [9:0] pixel_y,
  output logic [9:0] pixel_c,
  output logic       pixel_hole,
  output logic       pixel_eol,
  output logic       pixel_eof
);

  localparam int DEPTH    = 32;
  localparam int MAX_RUN  = 32;
  localparam int RUN_BITS = $clog2(MAX_RUN + 2);
  localparam logic [RUN_BITS-1:0] RUN_FULL = RUN_BITS'(MAX_RUN + 1);

  logic step_clk;

  vse_clock_gate u_step_gate (
    .clk    (clk),
    .enable (step | rst),
    .scan_en(scan_en),
    .gclk   (step_clk)
  );

  // Pair chroma
  // Valid pixels of a row arrive on consecutive steps, so a held even pixel always
  // meets its partner on the next step. An odd pixel is held with its chroma
  // already chosen, in held_cb.
  logic       held_valid;
  logic       held_odd;
  logic [9:0] held_y;
  logic [9:0] held_cb;
  logic [9:0] held_cr;
  logic       held_hole;
  logic       held_eol;
  logic       held_eof;
  logic       px_odd;
  logic       odd_source;
  logic [9:0] pair_cb;
  logic [9:0] pair_cr;

  assign px_odd     = held_valid & ~held_odd;
  assign odd_source = held_hole & ~px_hole;
  assign pair_cb    = odd_source ? px_cb : held_cb;
  assign pair_cr    = odd_source ? px_cr : held_cr;

  always_ff @(posedge step_clk) begin
    held_valid <= px_valid;
    held_odd   <= px_odd;
    held_y     <= px_y;
    held_cb    <= px_odd ? pair_cr : px_cb;
    held_cr    <= px_cr;
    held_hole  <= px_hole;
    held_eol   <= px_eol;
    held_eof   <= px_eof;
    if (rst)
      held_valid <= 1'b0;
  end

  // Delay line
  // Index 0 is the newest word. A step without a pixel is stored as a hole with
  // Y = 1, which no hole has, so the line needs no valid bit. Rows are far longer
  // than the line, so at most one row end is in it and one flag carries eof.
  logic [DEPTH-1:0][9:0] line_y;
  logic [DEPTH-1:0][9:0] line_c;
  logic [DEPTH-1:0]      line_hole;
  logic [DEPTH-1:0]      line_eol;
  logic                  newest_odd;
  logic                  eof_pending;

  // Incoming pixel in 4:2:2 form
  // An odd pixel's pair Cb is already the newest word in the line.
  logic [9:0] in_y;
  logic [9:0] in_c;
  logic [9:0] in_cb;
  logic [9:0] in_cr;
  logic       in_hole;
  logic       in_covered;

  assign in_y       = {held_y[9:1], held_y[0] | ~held_valid};
  assign in_c       = held_odd ? held_cb : pair_cb;
  assign in_cb      = held_odd ? line_c[0] : pair_cb;
  assign in_cr      = held_odd ? held_cb : pair_cr;
  assign in_hole    = held_hole | ~held_valid;
  assign in_covered = held_valid & ~held_hole;

  // Left border
  // The side registers hold the last covered pixel of the row. Its depth is taken a
  // step earlier than its colour and compared with the next pixel there, so the depth
  // test of a run's right border is ready when that border reaches the line.
  logic       side_clk;
  logic       depth_clk;
  logic       px_covered;
  logic [9:0] side_y;
  logic [9:0] side_cb;
  logic [9:0] side_cr;
  logic [7:0] side_depth;
  logic       right_farther;

  assign px_covered = px_valid & ~px_hole;

  vse_clock_gate u_side_gate (
    .clk    (clk),
    .enable ((step & in_covered) | rst),
    .scan_en(scan_en),
    .gclk   (side_clk)
  );

  vse_clock_gate u_depth_gate (
    .clk    (clk),
    .enable ((step & px_covered) | rst),
    .scan_en(scan_en),
    .gclk   (depth_clk)
  );

  always_ff @(posedge side_clk) begin
    side_y  <= held_y;
    side_cb <= in_cb;
    side_cr <= in_cr;
  end

  always_ff @(posedge depth_clk) begin
    side_depth <= px_depth;
  end

  // Runs
  // The run counter is non-zero exactly while the newest word is a hole, and
  // left_known says that a covered pixel precedes that run in its row.
  logic                left_known;
  logic [RUN_BITS-1:0] run_length;
  logic [RUN_BITS-1:0] run_count;
  logic [RUN_BITS-1:0] run_next;
  logic                row_end;

  assign row_end = line_eol[0];

  always_comb begin
    if (rst || !held_valid || !held_hole)
      run_count = '0;
    else if (row_end)
      run_count = RUN_BITS'(1);
    else if (run_length < RUN_FULL)
      run_count = run_length + 1'b1;
    else
      run_count = RUN_FULL;
  end

  vse_fill_limit #(
    .RUN_BITS(RUN_BITS),
    .MAX_RUN (MAX_RUN)
  ) u_limit (
    .clk       (step_clk),
    .rst       (rst),
    .held_valid(held_valid),
    .held_eof  (held_eof),
    .limit     (fill_limit),
    .run_count (run_count),
    .run_next  (run_next)
  );

  always_ff @(posedge step_clk) begin
    right_farther <= (px_depth < side_depth);
    run_length    <= run_next;
    if (rst)
      left_known <= 1'b0;
    else
      left_known <= in_covered | (left_known & ~row_end);
  end

  // Run end and fill source
  // A run ends when a covered pixel follows it in the same row, or on the step after
  // its last hole took the row's eol. Either way its words are line[0] to
  // line[run_length - 1], and the first of them has not left yet.
  logic run_open;
  logic run_end;
  logic run_fits;
  logic fill;
  logic from_right;

  assign run_open   = (run_length != '0);
  assign run_end    = run_open & (row_end | in_covered);
  assign run_fits   = (run_length < RUN_FULL);
  assign fill       = run_end & run_fits & (~row_end | left_known);
  assign from_right = ~row_end & (~left_known | right_farther);

  // Fill values
  // Words alternate in parity along a run, so one chroma bus serves the even indices
  // and one the odd.
  logic [9:0] fill_y;
  logic [9:0] fill_cb;
  logic [9:0] fill_cr;
  logic [9:0] even_index_c;
  logic [9:0] odd_index_c;

  assign fill_y       = from_right ? held_y : side_y;
  assign fill_cb      = from_right ? in_cb : side_cb;
  assign fill_cr      = from_right ? in_cr : side_cr;
  assign even_index_c = newest_odd ? fill_cr : fill_cb;
  assign odd_index_c  = newest_odd ? fill_cb : fill_cr;

  // Write masks
  logic [3:0]       high_above;
  logic [3:0]       high_equal;
  logic [7:0]       low_above;
  logic [DEPTH-1:0] in_run;
  logic [DEPTH:0]   mask;
  logic [DEPTH-1:0] chroma_mask;

  for (genvar k = 0; k < 4; k++) begin : g_high
    assign high_above[k] = (run_length[5:3] > 3'(k));
    assign high_equal[k] = (run_length[5:3] == 3'(k));
  end

  assign low_above[7] = 1'b0;

  for (genvar k = 0; k < 7; k++) begin : g_low
    assign low_above[k] = (run_length[2:0] > 3'(k));
  end

  // A hole has Y = 0, and chroma 0 when its partner is a hole too, so the fill is
  // ORed in. Only a word beside a border has a covered partner, which is an odd word
  // whose next index is outside the run, or an even word 0.
  assign mask[DEPTH] = 1'b0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_mask
    logic word_odd;

    assign in_run[i] = high_above[i / 8] | (high_equal[i / 8] & low_above[i % 8]);
    assign mask[i]   = fill & in_run[i];
    assign word_odd  = newest_odd ^ i[0];
    if (i == 0) begin : g_newest
      assign chroma_mask[i] = mask[i] & word_odd & mask[i + 1];
    end else begin : g_older
      assign chroma_mask[i] = mask[i] & (~word_odd | mask[i + 1]);
    end
  end

  // Line shift with the fill
  logic [DEPTH-1:0][9:0] next_y;
  logic [DEPTH-1:0][9:0] next_c;
  logic [DEPTH-1:0]      next_hole;

  for (genvar i = 0; i < DEPTH; i++) begin : g_fill
    logic [9:0] chroma;

    assign chroma       = i[0] ? odd_index_c : even_index_c;
    assign next_y[i]    = line_y[i] | ({10{mask[i]}} & fill_y);
    assign next_c[i]    = line_c[i] | ({10{chroma_mask[i]}} & chroma);
    assign next_hole[i] = line_hole[i] & ~mask[i];
  end

  always_ff @(posedge step_clk) begin
    line_y      <= {next_y[DEPTH-2:0], in_y};
    line_c      <= {next_c[DEPTH-2:0], in_c};
    line_hole   <= {next_hole[DEPTH-2:0], in_hole};
    line_eol    <= {line_eol[DEPTH-2:0], held_valid & held_eol};
    newest_odd  <= held_odd;
    eof_pending <= (held_valid & held_eof) | (eof_pending & ~(pixel_valid & pixel_eol));
    if (rst) begin
      line_hole   <= '1;
      eof_pending <= 1'b0;
      for (int i = 0; i < DEPTH; i++)
        line_y[i][0] <= 1'b1;
    end
  end

  // Oldest word to the output stage
  assign pixel_valid = ~(line_hole[DEPTH-1] & line_y[DEPTH-1][0]);
  assign pixel_y     = next_y[DEPTH-1];
  assign pixel_c     = next_c[DEPTH-1];
  assign pixel_hole  = next_hole[DEPTH-1];
  assign pixel_eol   = line_eol[DEPTH-1];
  assign pixel_eof   = line_eol[DEPTH-1] & eof_pending;

  // Checks, off during scan shift, where the gated flops move on every edge
  always_ff @(posedge clk) begin
    if (!rst && step && !scan_en) begin
      partner_present: assert (!held_valid || held_odd || (px_valid && px_odd));
      eof_with_eol: assert (!held_valid || !held_eof || held_eol);
      one_row_end: assert (!held_valid || !held_eol || !eof_pending);
      blank_hole: assert (!held_valid || !held_hole || held_y == 10'd0);
      blank_pair: assert (!held_valid || !held_hole || in_c == 10'd0 ||
                          !(held_odd ? line_hole[0] : px_hole));
    end
  end

endmodule
