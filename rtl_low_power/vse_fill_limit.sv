// Run limit of the hole filler in the ECO revision. A run that grows past its frame's limit
// is marked too long, as a run of more than 32 holes already is, so the filler leaves it
// unfilled. The filler takes the stored-side limit when the first pixel of a frame reaches
// it, so a tail row and the next frame's row 0 each keep their own frame's limit.
// The unit keeps its borders in synthesis, so that the ECO meets the filler at the run
// counter's next value and nowhere else.
(* keep_hierarchy *)
module vse_fill_limit #(
  parameter int RUN_BITS = 6,
  parameter int MAX_RUN  = 32
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                held_valid,
  input  logic                held_eof,
  input  logic [5:0]          limit,
  input  logic [RUN_BITS-1:0] run_count,
  output logic [RUN_BITS-1:0] run_next
);

  localparam logic [5:0]          LIMIT_MAX = 6'(MAX_RUN);
  localparam logic [RUN_BITS-1:0] RUN_FULL  = RUN_BITS'(MAX_RUN + 1);

  logic       frame_first;
  logic [5:0] limit_clipped;
  logic [5:0] limit_active;
  logic [5:0] limit_now;
  logic       take_limit;

  assign limit_clipped = (limit > LIMIT_MAX) ? LIMIT_MAX : limit;
  assign take_limit    = held_valid & frame_first;
  assign limit_now     = take_limit ? limit_clipped : limit_active;

  // Frame's own limit
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_first  <= 1'b1;
      limit_active <= LIMIT_MAX;
    end else begin
      if (held_valid)
        frame_first <= held_eof;
      if (take_limit)
        limit_active <= limit_clipped;
    end
  end

  // Runs past the limit
  assign run_next = (run_count > RUN_BITS'(limit_now)) ? RUN_FULL : run_count;

endmodule
