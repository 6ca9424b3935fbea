// The line memory of a view in the compact derivative keeps one stored row in three
// 512x32 banks, addressed as a ring of 1281 words that advances on memory steps only:
// memory step m writes ring address m mod 1281 and reads ring address (m + 5) mod 1281,
// and ring address a is bank a mod 3 at word a div 3 (0 to 426). The live word of the
// column read at step m is written four memory steps later, at step m + 4, to ring
// address m + 4; one row of 1280 memory steps later, step m + 1280 reads ring address
// m + 1285, which is the same ring address, so each column reads what it wrote one row
// earlier. Since 1281 is a multiple of three, the bank read at step m is idle at m + 1
// and written at m + 2, across the turn of a row and of a frame alike (see the
// specification, section "Compact derivative", "Bank mapping").
// Each bank has its own clock gate, open only on a step that reads or writes that bank,
// and each bank's capture flops have their own gate, open on the step after a read of
// that bank, as in the low-power revision. The read side (capture, bank select and
// stored word) keeps the timing of the four-bank line memory, so the latency seen at
// the ports is unchanged.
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

  localparam int BANKS = 3;
  localparam logic [8:0] LAST_WORD = 9'd426;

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

  // Ring pointers
  // The write pointer holds m mod 1281 during memory step m, as a bank and a word, and the
  // read pointer is derived from it, (m + 5) mod 1281: bank (b + 2) mod 3, word w + 1 from
  // bank 0 and w + 2 from banks 1 and 2, less 427 past the ring's end. The two are therefore
  // five addresses apart in every state of the ring. A state outside the ring, which only scan
  // or an upset can leave, runs back into it within three memory steps: a bank code of 3 goes
  // on to bank 0 at the next word (word 0 from a word of 426 or more), and a word past 426 to
  // word 0 when the bank wraps. Bank code 3 clocks no bank, so both rules hold meanwhile.
  logic [1:0] write_bank;
  logic [8:0] write_word;
  logic [1:0] read_bank;
  logic [8:0] read_word;
  logic [9:0] read_sum;

  always_ff @(posedge live_clk) begin
    if (write_bank >= 2'd2) begin
      write_bank <= 2'd0;
      write_word <= (write_word >= LAST_WORD) ? 9'd0 : write_word + 9'd1;
    end else begin
      write_bank <= write_bank + 2'd1;
    end
    if (rst) begin
      write_bank <= 2'd0;
      write_word <= 9'd0;
    end
  end

  always_comb begin
    case (write_bank)
      2'd0:    read_bank = 2'd2;
      2'd1:    read_bank = 2'd0;
      default: read_bank = 2'd1;
    endcase
    read_sum  = {1'b0, write_word} + ((write_bank == 2'd0) ? 10'd1 : 10'd2);
    read_word = (read_sum > 10'(LAST_WORD)) ? 9'(read_sum - 10'd427) : read_sum[8:0];
  end

  // Pending writes
  // The live word of a memory step waits four memory steps. The boundary marks come
  // with the column read three memory steps earlier, as in the four-bank line memory,
  // and wait one memory step more.
  logic [4:1]       pending_valid;
  logic [4:1][27:0] pending_live;
  logic [1:0]       pending_marks;

  always_ff @(posedge live_clk) begin
    pending_valid <= {pending_valid[3:1], 1'b1};
    pending_live  <= {pending_live[3:1], live};
    pending_marks <= write_marks;
    if (rst)
      pending_valid <= '0;
  end

  // Bank ports
  logic [31:0]              write_data;
  logic [BANKS-1:0]         read_hit;
  logic [BANKS-1:0]         write_hit;
  logic [BANKS-1:0]         read_done;
  logic [BANKS-1:0][31:0]   bank_dout;
  logic [BANKS-1:0][29:0]   capture;
  logic [BANKS-1:0]         bank_enable;
  logic [BANKS-1:0][8:0]    bank_address;

  assign write_data = {2'b00, pending_marks, pending_live[4]};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       write_this;
    logic       bank_clk;
    logic       capture_clk;

    assign write_this      = pending_valid[4] & (write_bank == 2'(b));
    assign read_hit[b]     = access & (read_bank == 2'(b));
    assign write_hit[b]    = access & write_this;
    assign bank_enable[b]  = read_hit[b] | write_hit[b];
    assign bank_address[b] = write_this ? write_word : read_word;

    // The bank's clock runs only on a step that reads or writes it. Its read data then
    // holds from 3 ns after the falling edge of the read until 1 ns after the bank's
    // next rising edge, which the mapping puts no earlier than the second memory step
    // after the read.
    vse_clock_gate u_bank_gate (
      .clk    (clk),
      .enable (bank_enable[b] | rst),
      .scan_en(scan_en),
      .gclk   (bank_clk)
    );

    vse_sram_512x32 u_sram (
      .clk (bank_clk),
      .csb (~bank_enable[b]),
      .web (~write_hit[b]),
      .addr(bank_address[b]),
      .din (write_data),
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
  logic [1:0] read_done_bank;
  logic [1:0] select_bank;

  always_ff @(posedge step_clk) begin
    read_done      <= read_hit;
    read_done_bank <= read_bank;
    select_bank    <= read_done_bank;
    if (rst)
      read_done <= '0;
  end

  // Bank select
  logic [29:0] read_data;

  always_comb begin
    case (select_bank)
      2'd0:    read_data = capture[0];
      2'd1:    read_data = capture[1];
      default: read_data = capture[2];
    endcase
  end

  assign read_depth = read_data[27:20];

  always_ff @(posedge step_clk) begin
    stored_word <= read_data;
  end

  // Checks, off during scan shift, where the gated flops move on every edge
  // One access per bank per step; no word address past the ring's last word; and no
  // clock edge on a bank on the step after its read, when its capture flops load.
  always_ff @(posedge clk) begin
    if (!rst && !scan_en) begin
      one_access_per_bank: assert ((read_hit & write_hit) == '0);
      for (int b = 0; b < BANKS; b++) begin
        if (bank_enable[b])
          word_in_ring: assert (bank_address[b] <= LAST_WORD);
        if (read_done[b])
          no_edge_after_read: assert (!bank_enable[b]);
      end
    end
  end

endmodule
