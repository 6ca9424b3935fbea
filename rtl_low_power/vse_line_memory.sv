// The line memory of a view keeps one stored row in four 512x32 banks, with column
// x in bank x % 4 at word x / 4. Every memory step reads the stored word of the
// current column and writes the live word of the column read three memory steps
// earlier, which always sits in another bank, also across a row turn, because
// 1280 is a multiple of four.
// In the low-power revision each bank has its own clock gate, open only on a step that
// reads or writes that bank, and each bank's capture flops have their own gate, open on
// the step after a read of that bank.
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
  logic [3:0]       read_done;
  logic [3:0][31:0] bank_dout;
  logic [3:0][29:0] capture;

  assign write_word = {2'b00, write_marks, pending_live[3]};

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       write_bank;
    logic [8:0] address;
    logic       bank_clk;
    logic       capture_clk;

    assign write_bank   = pending_valid[3] & (pending_col[3][1:0] == 2'(b));
    assign read_hit[b]  = access & (col[1:0] == 2'(b));
    assign write_hit[b] = access & write_bank;
    assign address      = write_bank ? pending_col[3][10:2] : col[10:2];

    // The bank's clock runs only on a step that reads or writes it. Its read data then
    // holds from 3 ns after the falling edge of the read until 1 ns after the bank's
    // next rising edge, which comes no earlier than the next step.
    vse_clock_gate u_bank_gate (
      .clk    (clk),
      .enable (read_hit[b] | write_hit[b] | rst),
      .scan_en(scan_en),
      .gclk   (bank_clk)
    );

    vse_sram_512x32 u_sram (
      .clk (bank_clk),
      .csb (~(read_hit[b] | write_hit[b])),
      .web (~write_hit[b]),
      .addr(address),
      .din (write_word),
      .dout(bank_dout[b])
    );

    // Capture
    // The capture flops sit at the pins and load on the first step after a read of
    // their bank, the step on which the bank select takes that bank.
    vse_clock_gate u_capture_gate (
      .clk    (clk),
      .enable ((step & read_done[b]) | rst),
      .scan_en(scan_en),
      .gclk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture[b] <= bank_dout[b][29:0];
    end
  end

  // Bank of the last step's read, and the bank select of the next cycle
  logic [1:0] read_bank;
  logic [1:0] select_bank;

  always_ff @(posedge step_clk) begin
    read_done   <= read_hit;
    read_bank   <= col[1:0];
    select_bank <= read_bank;
    if (rst)
      read_done <= 4'b0000;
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
