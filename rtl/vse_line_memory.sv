// The line memory of a view keeps one stored row in four 512x32 banks, with column
// x in bank x % 4 at word x / 4. Every memory step reads the stored word of the
// current column and writes the live word of the column read three memory steps
// earlier, which always sits in another bank, also across a row turn, because
// 1280 is a multiple of four.
module vse_line_memory (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        step,
  input  logic        mem_access,
  input  logic [10:0] col,
  input  logic [27:0] live,
  input  logic [1:0]  write_marks,
  output logic [7:0]  read_depth,
  output logic [29:0] stored_word
);

  logic access;
  logic step_clk;
  logic live_clk;

  assign access = step & mem_access;

  vse_clock_gate u_step_gate (
    .clk    (clk),
    .enable (step | rst),
    .scan_en(scan_en),
    .gclk   (step_clk)
  );

  vse_clock_gate u_live_gate (
    .clk    (clk),
    .enable (access | rst),
    .scan_en(scan_en),
    .gclk   (live_clk)
  );

  // Pending writes
  logic [3:1]       pending_valid;
  logic [3:1][10:0] pending_col;
  logic [3:1][27:0] pending_live;

  always_ff @(posedge live_clk) begin
    pending_valid <= {pending_valid[2:1], 1'b1};
    pending_col   <= {pending_col[2:1], col};
    pending_live  <= {pending_live[2:1], live};
    if (rst)
      pending_valid <= '0;
  end

  // Bank ports
  logic [31:0]      write_word;
  logic [3:0]       read_hit;
  logic [3:0]       write_hit;
  logic [3:0][31:0] bank_dout;

  assign write_word = {2'b00, write_marks, pending_live[3]};

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       write_bank;
    logic [8:0] address;

    assign write_bank   = pending_valid[3] & (pending_col[3][1:0] == 2'(b));
    assign read_hit[b]  = access & (col[1:0] == 2'(b));
    assign write_hit[b] = access & write_bank;
    assign address      = write_bank ? pending_col[3][10:2] : col[10:2];

    vse_sram_512x32 u_sram (
      .clk (step_clk),
      .csb (~(read_hit[b] | write_hit[b])),
      .web (~write_hit[b]),
      .addr(address),
      .din (write_word),
      .dout(bank_dout[b])
    );
  end

  // Capture
  // The macro holds dout from 3 ns after the falling edge until 1 ns after the
  // next rising edge, so these flops sit at the pins on the SRAM's own clock and
  // the bank select waits for the next cycle.
  logic [3:0][29:0] capture;
  logic [1:0]       read_bank;
  logic [1:0]       select_bank;

  always_ff @(posedge step_clk) begin
    for (int b = 0; b < 4; b++)
      capture[b] <= bank_dout[b][29:0];
    read_bank   <= col[1:0];
    select_bank <= read_bank;
  end

  // Bank select
  logic [29:0] read_word;

  assign read_word  = capture[select_bank];
  assign read_depth = read_word[27:20];

  always_ff @(posedge step_clk) begin
    stored_word <= read_word;
  end

  // Checks, off during scan shift, where the gated flops move on every edge
  always_ff @(posedge clk) begin
    if (!rst && !scan_en)
      one_access_per_bank: assert ((read_hit & write_hit) == 4'b0000);
  end

endmodule
