// The output stage turns 4:4:4 pixels back into 4:2:2 and drives the port. An even
// pixel waits one step for its odd partner, and the pair takes its chroma from the
// even pixel (Cb on 2k, Cr on 2k+1) unless only the odd one is covered. Pixels then
// enter a two-entry skid buffer whose head drives the port, and out_room stops the
// datapath while the buffer is full.
module vse_output (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       step,
  input  logic       px_valid,
  input  logic [9:0] px_y,
  input  logic [9:0] px_cb,
  input  logic [9:0] px_cr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] px_depth,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       px_hole,
  input  logic       px_eol,
  input  logic       px_eof,
  output logic       out_valid,
  input  logic       out_ready,
  output logic [9:0] out_y,
  output logic [9:0] out_c,
  output logic       out_hole,
  output logic       out_eol,
  output logic       out_eof,
  output logic       out_room,
  output logic       frame_done,
  output logic       hole_done
);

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

  // Skid buffer
  // Entries are {eof, eol, hole, c, y}. step needs out_room, so a push never meets
  // a full buffer.
  // Valid falls with the synchronized reset, one edge before the flop clears
  logic        head_valid;

  assign out_valid = head_valid & ~rst;

  logic        push;
  logic        pop;
  logic        head_load;
  logic [22:0] item;
  logic        spare_valid;
  logic [22:0] spare;

  assign push      = step & held_valid;
  assign pop       = out_valid & out_ready;
  assign head_load = (pop | ~head_valid) & (spare_valid | push);
  assign item      = {held_eof, held_eol, held_hole, held_odd ? held_cb : pair_cb, held_y};

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (pop | ~head_valid) begin
      head_valid   <= spare_valid | push;
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      spare <= item;
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (spare_valid)
        {out_eof, out_eol, out_hole, out_c, out_y} <= spare;
      else
        {out_eof, out_eol, out_hole, out_c, out_y} <= item;
    end
    if (rst) begin
      out_eof  <= 1'b0;
      out_eol  <= 1'b0;
      out_hole <= 1'b0;
    end
  end

  assign out_room = ~spare_valid;

  // Frame and hole events
  always_ff @(posedge clk) begin
    frame_done <= pop & out_eof & ~rst;
    hole_done  <= pop & out_hole & ~rst;
  end

  // Checks, off during scan shift, where the gated flops move on every edge
  always_ff @(posedge clk) begin
    if (!rst && step && !scan_en) begin
      no_overflow: assert (!(push && spare_valid));
      partner_present: assert (!held_valid || held_odd || (px_valid && px_odd));
    end
  end

endmodule
