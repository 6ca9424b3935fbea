// Register file: staging and frame settings, sticky status and counters.
// Settings are written to a staging set, and a COMMIT write makes them pending until the next
// frame start, where they are copied to the live frame set. The stored-side settings follow
// when the stored read of that frame's row 0 begins, so every pixel keeps its own frame's set.
// A read of FRAME_COUNT also copies the hole and drop counts into their snapshots, so that the
// reads that follow describe the same frame. FILL_LIMIT and the revision byte of ID come from
// a unit of their own in the ECO revision. In the metal revision STATUS bit 7 records a stall
// of the output: a clk edge with out_valid high and out_ready low.
module vse_regs #(
  parameter int MAX_DISP = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  input  logic        frame_start,
  input  logic        stored_start,
  input  logic        eol_err_left,
  input  logic        eol_err_right,
  input  logic        early_eof_left,
  input  logic        early_eof_right,
  input  logic        drop_left,
  input  logic        drop_right,
  input  logic        lost_eof,
  input  logic        frame_done,
  input  logic        hole_done,
  input  logic        dropped_left,
  input  logic        dropped_right,
  input  logic        out_stall,
  output logic [5:0]  fill_limit,
  output logic [7:0]  boundary_threshold,
  output logic [9:0]  drop_rows,
  output logic [7:0]  left_factor,
  output logic [7:0]  right_factor,
  output logic [7:0]  blend_weight,
  output logic [7:0]  blend_threshold
);

  // Register map
  localparam logic [7:0] ADDR_ID                 = 8'h00;
  localparam logic [7:0] ADDR_COMMIT             = 8'h01;
  localparam logic [7:0] ADDR_LEFT_FACTOR        = 8'h02;
  localparam logic [7:0] ADDR_RIGHT_FACTOR       = 8'h03;
  localparam logic [7:0] ADDR_BLEND_WEIGHT       = 8'h04;
  localparam logic [7:0] ADDR_BOUNDARY_THRESHOLD = 8'h05;
  localparam logic [7:0] ADDR_BLEND_THRESHOLD    = 8'h06;
  localparam logic [7:0] ADDR_DROP_ROWS          = 8'h07;
  localparam logic [7:0] ADDR_STATUS             = 8'h10;
  localparam logic [7:0] ADDR_FRAME_COUNT        = 8'h11;
  localparam logic [7:0] ADDR_HOLE_COUNT         = 8'h12;
  localparam logic [7:0] ADDR_DROP_COUNT         = 8'h13;

  localparam logic [31:0] ID_VALUE = {16'h5653, 8'(MAX_DISP), 8'h01};

  typedef struct packed {
    logic [7:0] left_factor;
    logic [7:0] right_factor;
    logic [7:0] blend_weight;
    logic [7:0] boundary_threshold;
    logic [7:0] blend_threshold;
    logic [9:0] drop_rows;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{
    left_factor:        8'h20,
    right_factor:       8'h20,
    blend_weight:       8'h80,
    boundary_threshold: 8'h10,
    blend_threshold:    8'h20,
    drop_rows:          10'd360
  };

  settings_t   staging;
  settings_t   frame_live;
  logic        pending;
  logic [7:0]  stored_left_factor;
  logic [7:0]  stored_right_factor;
  logic [7:0]  stored_blend_weight;
  logic [7:0]  stored_blend_threshold;
  logic [7:0]  status;
  logic [31:0] frame_count;
  logic [31:0] frame_holes;
  logic [31:0] last_frame_holes;
  logic [31:0] drop_count;
  logic [31:0] hole_snapshot;
  logic [31:0] drop_snapshot;

  logic write;
  logic read;

  assign write = acc_req & acc_write;
  assign read = acc_req & ~acc_write;

  // Staging and commit
  always_ff @(posedge clk) begin
    if (rst) begin
      staging <= SETTINGS_RESET;
    end else if (write) begin
      case (acc_addr)
        ADDR_LEFT_FACTOR:        staging.left_factor <= acc_wdata[7:0];
        ADDR_RIGHT_FACTOR:       staging.right_factor <= acc_wdata[7:0];
        ADDR_BLEND_WEIGHT:       staging.blend_weight <= acc_wdata[7:0];
        ADDR_BOUNDARY_THRESHOLD: staging.boundary_threshold <= acc_wdata[7:0];
        ADDR_BLEND_THRESHOLD:    staging.blend_threshold <= acc_wdata[7:0];
        ADDR_DROP_ROWS:          staging.drop_rows <= acc_wdata[9:0];
        default: ;
      endcase
    end
  end

  // A COMMIT write in the cycle of a frame start keeps pending set for the next frame.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (write && acc_addr == ADDR_COMMIT) begin
      pending <= 1'b1;
    end else if (frame_start) begin
      pending <= 1'b0;
    end
  end

  // Frame sets
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_live <= SETTINGS_RESET;
    end else if (frame_start && pending) begin
      frame_live <= staging;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stored_left_factor <= SETTINGS_RESET.left_factor;
      stored_right_factor <= SETTINGS_RESET.right_factor;
      stored_blend_weight <= SETTINGS_RESET.blend_weight;
      stored_blend_threshold <= SETTINGS_RESET.blend_threshold;
    end else if (stored_start) begin
      stored_left_factor <= frame_live.left_factor;
      stored_right_factor <= frame_live.right_factor;
      stored_blend_weight <= frame_live.blend_weight;
      stored_blend_threshold <= frame_live.blend_threshold;
    end
  end

  assign boundary_threshold = frame_live.boundary_threshold;
  assign drop_rows = frame_live.drop_rows;
  assign left_factor = stored_left_factor;
  assign right_factor = stored_right_factor;
  assign blend_weight = stored_blend_weight;
  assign blend_threshold = stored_blend_threshold;

  // Sticky status, a new event wins over its clear
  logic [7:0] status_events;
  logic [7:0] status_clear;

  assign status_events = {out_stall, lost_eof, drop_right, drop_left, early_eof_right, early_eof_left,
                          eol_err_right, eol_err_left};
  assign status_clear = (write && acc_addr == ADDR_STATUS) ? acc_wdata[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 8'd0;
    end else begin
      status <= (status & ~status_clear) | status_events;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= 32'd0;
      frame_holes <= 32'd0;
      last_frame_holes <= 32'd0;
      drop_count <= 32'd0;
    end else begin
      frame_count <= frame_count + 32'(frame_done);
      if (frame_done) begin
        frame_holes <= 32'd0;
        last_frame_holes <= frame_holes + 32'(hole_done);
      end else begin
        frame_holes <= frame_holes + 32'(hole_done);
      end
      drop_count <= drop_count + 32'(dropped_left) + 32'(dropped_right);
    end
  end

  // Snapshots
  always_ff @(posedge clk) begin
    if (rst) begin
      hole_snapshot <= 32'd0;
      drop_snapshot <= 32'd0;
    end else if (read && acc_addr == ADDR_FRAME_COUNT) begin
      hole_snapshot <= last_frame_holes;
      drop_snapshot <= drop_count;
    end
  end

  // FILL_LIMIT and the revision
  logic [31:0] map_rdata;

  vse_fill_limit_regs u_fill_limit (
    .clk         (clk),
    .rst         (rst),
    .write       (write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata[5:0]),
    .frame_load  (frame_start && pending),
    .stored_start(stored_start),
    .map_rdata   (map_rdata[7:0]),
    .acc_rdata   (acc_rdata[7:0]),
    .fill_limit  (fill_limit)
  );

  assign acc_rdata[31:8] = map_rdata[31:8];

  // Read
  always_comb begin
    case (acc_addr)
      ADDR_ID:                 map_rdata = ID_VALUE;
      ADDR_COMMIT:             map_rdata = {31'd0, pending};
      ADDR_LEFT_FACTOR:        map_rdata = {24'd0, staging.left_factor};
      ADDR_RIGHT_FACTOR:       map_rdata = {24'd0, staging.right_factor};
      ADDR_BLEND_WEIGHT:       map_rdata = {24'd0, staging.blend_weight};
      ADDR_BOUNDARY_THRESHOLD: map_rdata = {24'd0, staging.boundary_threshold};
      ADDR_BLEND_THRESHOLD:    map_rdata = {24'd0, staging.blend_threshold};
      ADDR_DROP_ROWS:          map_rdata = {22'd0, staging.drop_rows};
      ADDR_STATUS:             map_rdata = {24'd0, status};
      ADDR_FRAME_COUNT:        map_rdata = frame_count;
      ADDR_HOLE_COUNT:         map_rdata = hole_snapshot;
      ADDR_DROP_COUNT:         map_rdata = drop_snapshot;
      default:                 map_rdata = 32'd0;
    endcase
  end

endmodule
