// Step-gated delay of DEPTH steps, built as a shift register of blocks of BLOCK words. Words
// enter an input buffer one per step, a full block moves on through the stages every BLOCK
// steps, and the output register reads one word of the last stage per step, so that a step
// clocks one word and at most one block. The top bit of a word is its valid flag.
module vse_block_delay #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 40,
  parameter int BLOCK = 4,
  localparam int DISTANCE = DEPTH - 1,
  localparam int STAGES   = (DISTANCE + BLOCK - 1) / BLOCK,
  localparam int GAP_LAST = DISTANCE - BLOCK - (STAGES - 2) * BLOCK,
  localparam int P_BITS   = (BLOCK > 1) ? $clog2(BLOCK) : 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             step,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // The last stage must follow the first by at least one step and at most a block.
  if (BLOCK < 2 || STAGES < 3 || GAP_LAST < 1 || GAP_LAST > BLOCK) begin : g_bad_parameters
    $error("vse_block_delay: DEPTH %0d and BLOCK %0d give no valid stage plan", DEPTH, BLOCK);
  end

  // Phases of the step count at which the stages load
  localparam int PHASE_FIRST = BLOCK - 1;
  localparam int PHASE_LAST  = (BLOCK - 1 + GAP_LAST) % BLOCK;
  // Word of the last stage that leaves on a step with count p: (p + READ_OFFSET) mod BLOCK
  localparam int READ_OFFSET = (BLOCK - (DISTANCE % BLOCK)) % BLOCK;

  // Step count and output register
  logic              step_clk;
  logic [P_BITS-1:0] p;

  vse_clock_gate u_step_gate (
    .clk    (clk),
    .enable (step | rst),
    .scan_en(scan_en),
    .gclk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (rst || p == P_BITS'(BLOCK - 1))
      p <= '0;
    else
      p <= p + 1'b1;
  end

  // Input buffer: word i is written on the step with p = i
  logic [BLOCK-2:0][WIDTH-1:0] entry;

  for (genvar i = 0; i < BLOCK - 1; i++) begin : g_entry
    logic entry_clk;

    vse_clock_gate u_entry_gate (
      .clk    (clk),
      .enable ((step & (p == P_BITS'(i))) | rst),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= in;
      if (rst)
        entry[i][WIDTH-1] <= 1'b0;
    end
  end

  // Block stages
  // Every stage but the last loads on the same phase and shares one gate. The last stage
  // loads GAP_LAST steps after the others, so that it holds a block exactly while its words
  // leave.
  logic [STAGES-2:0][BLOCK-1:0][WIDTH-1:0] stage;
  logic [BLOCK-1:0][WIDTH-1:0]             last;
  logic                                    stages_clk;
  logic                                    last_clk;

  vse_clock_gate u_stages_gate (
    .clk    (clk),
    .enable ((step & (p == P_BITS'(PHASE_FIRST))) | rst),
    .scan_en(scan_en),
    .gclk   (stages_clk)
  );

  vse_clock_gate u_last_gate (
    .clk    (clk),
    .enable ((step & (p == P_BITS'(PHASE_LAST))) | rst),
    .scan_en(scan_en),
    .gclk   (last_clk)
  );

  always_ff @(posedge stages_clk) begin
    stage[STAGES-2:0] <= {stage[STAGES-3:0], {in, entry}};
    if (rst)
      for (int k = 0; k < STAGES - 1; k++)
        for (int w = 0; w < BLOCK; w++)
          stage[k][w][WIDTH-1] <= 1'b0;
  end

  always_ff @(posedge last_clk) begin
    last <= stage[STAGES-2];
    if (rst)
      for (int w = 0; w < BLOCK; w++)
        last[w][WIDTH-1] <= 1'b0;
  end

  // Output register
  // The read is a select of BLOCK words, written out so that no index passes the last one.
  logic [P_BITS-1:0] read_word;
  logic [WIDTH-1:0]  read_data;

  assign read_word = P_BITS'((32'(p) + READ_OFFSET) % BLOCK);

  always_comb begin
    read_data = last[0];
    for (int w = 1; w < BLOCK; w++)
      if (read_word == P_BITS'(w))
        read_data = last[w];
  end

  always_ff @(posedge step_clk) begin
    out <= read_data;
    if (rst)
      out[WIDTH-1] <= 1'b0;
  end

endmodule
