// A view reads the stored pixel of the current column from its line memory each
// step and carries it through chroma, boundary dilation and disparity into its
// warp window, which emits one candidate per step (RIGHT = 0 left, 1 right). The
// left view also carries the tag {valid, eol, eof, first} of every stored step, so
// that the tag leaves together with the left candidate of the same column.
module vse_view #(
  parameter bit RIGHT    = 1'b0,
  parameter int MAX_DISP = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        step,
  input  logic        mem_access,
  input  logic [10:0] col,
  input  logic        live_row0,
  input  logic        live_blank,
  input  logic [27:0] live,
  input  logic        stored_valid,
  input  logic        stored_first_row,
  input  logic        stored_last_row,
  input  logic [7:0]  boundary_threshold,
  input  logic [7:0]  factor,
  output logic [39:0] cand,
  output logic [3:0]  tag
);

  localparam int SLOTS      = MAX_DISP + 2;
  localparam int COUNT_BITS = $clog2(SLOTS);
  localparam logic [10:0] LAST_COLUMN = 11'd1279;

  logic step_clk;

  vse_clock_gate u_step_gate (
    .clk    (clk),
    .enable (step | rst),
    .scan_en(scan_en),
    .gclk   (step_clk)
  );

  // Tags and columns
  // Index N holds the column read N steps earlier. Drain steps read nothing, so
  // their tags are invalid. The right view leaves the late tag stages unread.
  logic [4:0]       tag_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]       tag_eol;
  logic [4:0]       tag_eof;
  logic [4:0]       tag_first;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][10:0] stored_col;
  logic             read_valid;
  logic             read_eol;

  assign read_valid = stored_valid & mem_access;
  assign read_eol   = (col == LAST_COLUMN);

  always_ff @(posedge step_clk) begin
    tag_valid  <= {tag_valid[3:0], read_valid};
    tag_eol    <= {tag_eol[3:0], read_eol};
    tag_eof    <= {tag_eof[3:0], read_eol & stored_last_row};
    tag_first  <= {tag_first[3:0], read_valid & stored_first_row & (col == 11'd0)};
    stored_col <= {stored_col[2:0], col};
    if (rst)
      tag_valid <= '0;
  end

  // Line memory
  logic [1:0]  write_marks;
  logic [7:0]  read_depth;
  logic [29:0] stored_word;

  vse_line_memory u_memory (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .step       (step),
    .mem_access (mem_access),
    .col        (col),
    .live       (live),
    .write_marks(write_marks),
    .read_depth (read_depth),
    .stored_word(stored_word)
  );

  // Boundary marks and dilation
  logic mask;

  vse_boundary u_boundary (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .step        (step),
    .mem_access  (mem_access),
    .col         (col),
    .live_row0   (live_row0),
    .live_blank  (live_blank),
    .live_depth  (live[27:20]),
    .threshold   (boundary_threshold),
    .read_depth  (read_depth),
    .stored_marks(stored_word[29:28]),
    .row_start   (stored_col[3] == 11'd0),
    .row_end     (tag_eol[3]),
    .write_marks (write_marks),
    .mask        (mask)
  );

  // Chroma
  logic [9:0] y;
  logic [9:0] cb;
  logic [9:0] cr;
  logic [7:0] depth;

  vse_chroma_444 u_chroma (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .step     (step),
    .word_next(stored_word[27:0]),
    .odd      (stored_col[3][0]),
    .y        (y),
    .cb       (cb),
    .cr       (cr),
    .depth    (depth)
  );

  // Disparity and target slot
  logic [COUNT_BITS-1:0] step_count;
  logic [SLOTS-1:0]      slot_onehot;

  vse_disparity #(
    .RIGHT   (RIGHT),
    .MAX_DISP(MAX_DISP)
  ) u_disparity (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .step       (step),
    .first      (tag_first[1]),
    .factor     (factor),
    .depth      (stored_word[27:20]),
    .col        (stored_col[3]),
    .valid      (tag_valid[4]),
    .step_count (step_count),
    .slot_onehot(slot_onehot)
  );

  // Warp window
  vse_warp_window #(
    .RIGHT   (RIGHT),
    .MAX_DISP(MAX_DISP)
  ) u_window (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .step       (step),
    .slot_onehot(slot_onehot),
    .source     ({y, cb, cr, depth, mask}),
    .step_count (step_count),
    .cand       (cand)
  );

  // Tag delay
  // The left candidate of column x leaves the window MAX_DISP + 7 steps after the
  // read of x, where the tag joins it.
  if (RIGHT) begin : g_no_tag
    assign tag = 4'b0000;
  end else begin : g_tag
    vse_block_delay #(
      .DEPTH(MAX_DISP + 3),
      .WIDTH(4),
      .BLOCK(3)
    ) u_tag_delay (
      .clk    (clk),
      .rst    (rst),
      .scan_en(scan_en),
      .step   (step),
      .in     ({tag_valid[4], tag_eol[4], tag_eof[4], tag_first[4]}),
      .out    (tag)
    );
  end

endmodule
