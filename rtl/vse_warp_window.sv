// The forward-warp window of one view holds MAX_DISP + 2 slots addressed by a
// running step count, not by column. Each step the registered source is written
// into its one-hot target slot when the slot is empty or holds a depth that is not
// larger, so ties go to the later source. In the same step the oldest final slot,
// (s - MAX_DISP - 1) on the left and (s - 1) on the right, is emitted and cleared.
module vse_warp_window #(
  parameter bit RIGHT    = 1'b0,
  parameter int MAX_DISP = 64,
  localparam int SLOTS      = MAX_DISP + 2,
  localparam int COUNT_BITS = $clog2(SLOTS)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  step,
  input  logic [SLOTS-1:0]      slot_onehot,
  input  logic [38:0]           source,
  output logic [COUNT_BITS-1:0] step_count,
  output logic [39:0]           cand
);

  // step_count leads the write by one step, because the target slot is registered
  // one step before its write. The emitted slot is then step_count - EMIT_OFFSET.
  localparam int EMIT_OFFSET = RIGHT ? 2 : 0;

  logic step_clk;

  vse_clock_gate u_step_gate (
    .clk    (clk),
    .enable (step | rst),
    .scan_en(scan_en),
    .gclk   (step_clk)
  );

  // Running step count
  always_ff @(posedge step_clk) begin
    if (rst)
      step_count <= '0;
    else if (step_count == COUNT_BITS'(SLOTS - 1))
      step_count <= '0;
    else
      step_count <= step_count + 1'b1;
  end

  // Registered target and source
  logic [SLOTS-1:0] target;
  logic [38:0]      source_q;
  logic [7:0]       source_depth;

  always_ff @(posedge step_clk) begin
    target   <= slot_onehot;
    source_q <= source;
  end

  assign source_depth = source_q[8:1];

  // Slots
  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0][38:0] slot_data;
  logic [SLOTS-1:0]       write;
  logic [SLOTS-1:0]       clear;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        slot_clk;
    logic        valid_q;
    logic [38:0] data_q;

    assign clear[i] = (step_count == COUNT_BITS'((i + EMIT_OFFSET) % SLOTS));
    assign write[i] = target[i] & (~valid_q | (data_q[8:1] <= source_depth));

    // The slot clock runs only on a write or a clear, so the data flops take the
    // source bus without a hold mux. A clear loads don't-care data with valid low.
    vse_clock_gate u_slot_gate (
      .clk    (clk),
      .enable (step & (write[i] | clear[i]) | rst),
      .scan_en(scan_en),
      .gclk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      valid_q <= write[i] & ~rst;
      data_q  <= source_q;
    end

    assign slot_valid[i] = valid_q;
    assign slot_data[i]  = data_q;
  end

  // Emit and clear
  // The select is padded to a power of two with empty entries, so that no count
  // value reads past the slots.
  localparam int ORDER = 1 << COUNT_BITS;

  logic [ORDER-1:0][39:0] emit_order;

  for (genvar k = 0; k < ORDER; k++) begin : g_emit
    localparam int SLOT = (k + SLOTS - EMIT_OFFSET) % SLOTS;
    if (k < SLOTS) begin : g_slot
      assign emit_order[k] = {slot_valid[SLOT], slot_data[SLOT]};
    end else begin : g_pad
      assign emit_order[k] = '0;
    end
  end

  always_ff @(posedge step_clk) begin
    cand <= emit_order[step_count];
    if (rst)
      cand[39] <= 1'b0;
  end

  // Checks, off during scan shift, where the gated flops move on every edge
  always_ff @(posedge clk) begin
    if (!rst && step && !scan_en)
      write_not_cleared: assert ((write & clear) == '0);
  end

endmodule
