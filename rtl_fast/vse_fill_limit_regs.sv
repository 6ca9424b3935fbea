// FILL_LIMIT register of the ECO revision and the revision byte of ID, 0x03 in the metal
// revision and the fast grade. The limit is staged,
// committed and carried to the stored side like the other frame settings. The unit sits on
// the low byte of the read data, so the rest of the register file keeps its release 1.0 logic.
// It keeps its borders in synthesis, so that the ECO meets the register file at that byte.
(* keep_hierarchy *)
module vse_fill_limit_regs (
  input  logic       clk,
  input  logic       rst,
  input  logic       write,
  input  logic [7:0] acc_addr,
  input  logic [5:0] acc_wdata,
  input  logic       frame_load,
  input  logic       stored_start,
  input  logic [7:0] map_rdata,
  output logic [7:0] acc_rdata,
  output logic [5:0] fill_limit
);

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_FILL_LIMIT = 8'h08;
  localparam logic [7:0] REVISION        = 8'h03;
  localparam logic [5:0] LIMIT_RESET     = 6'd32;

  logic [5:0] staging;
  logic [5:0] frame_live;

  // Staging, frame and stored copies
  always_ff @(posedge clk) begin
    if (rst) begin
      staging <= LIMIT_RESET;
    end else if (write && acc_addr == ADDR_FILL_LIMIT) begin
      staging <= acc_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_live <= LIMIT_RESET;
    end else if (frame_load) begin
      frame_live <= staging;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_limit <= LIMIT_RESET;
    end else if (stored_start) begin
      fill_limit <= frame_live;
    end
  end

  // Read data, low byte
  always_comb begin
    case (acc_addr)
      ADDR_ID:         acc_rdata = REVISION;
      ADDR_FILL_LIMIT: acc_rdata = {2'd0, staging};
      default:         acc_rdata = map_rdata;
    endcase
  end

endmodule
