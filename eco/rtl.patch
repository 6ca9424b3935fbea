diff -ruN a/rtl/vse_regs.sv b/rtl/vse_regs.sv
--- a/rtl/vse_regs.sv	2026-12-25 11:50:04.853344288 +0000
+++ b/rtl/vse_regs.sv	2026-12-25 11:50:27.793329170 +0000
@@ -3,7 +3,8 @@
 // frame start, where they are copied to the live frame set. The stored-side settings follow
 // when the stored read of that frame's row 0 begins, so every pixel keeps its own frame's set.
 // A read of FRAME_COUNT also copies the hole and drop counts into their snapshots, so that the
-// reads that follow describe the same frame.
+// reads that follow describe the same frame. FILL_LIMIT and the revision byte of ID come from
+// a unit of their own in the ECO revision.
 module vse_regs #(
   parameter int MAX_DISP = 64
 ) (
@@ -27,6 +28,7 @@
   input  logic        hole_done,
   input  logic        dropped_left,
   input  logic        dropped_right,
+  output logic [5:0]  fill_limit,
   output logic [7:0]  boundary_threshold,
   output logic [9:0]  drop_rows,
   output logic [7:0]  left_factor,
@@ -194,22 +196,40 @@
     end
   end
 
+  // FILL_LIMIT and the revision
+  logic [31:0] map_rdata;
+
+  vse_fill_limit_regs u_fill_limit (
+    .clk         (clk),
+    .rst         (rst),
+    .write       (write),
+    .acc_addr    (acc_addr),
+    .acc_wdata   (acc_wdata[5:0]),
+    .frame_load  (frame_start && pending),
+    .stored_start(stored_start),
+    .map_rdata   (map_rdata[7:0]),
+    .acc_rdata   (acc_rdata[7:0]),
+    .fill_limit  (fill_limit)
+  );
+
+  assign acc_rdata[31:8] = map_rdata[31:8];
+
   // Read
   always_comb begin
     case (acc_addr)
-      ADDR_ID:                 acc_rdata = ID_VALUE;
-      ADDR_COMMIT:             acc_rdata = {31'd0, pending};
-      ADDR_LEFT_FACTOR:        acc_rdata = {24'd0, staging.left_factor};
-      ADDR_RIGHT_FACTOR:       acc_rdata = {24'd0, staging.right_factor};
-      ADDR_BLEND_WEIGHT:       acc_rdata = {24'd0, staging.blend_weight};
-      ADDR_BOUNDARY_THRESHOLD: acc_rdata = {24'd0, staging.boundary_threshold};
-      ADDR_BLEND_THRESHOLD:    acc_rdata = {24'd0, staging.blend_threshold};
-      ADDR_DROP_ROWS:          acc_rdata = {22'd0, staging.drop_rows};
-      ADDR_STATUS:             acc_rdata = {25'd0, status};
-      ADDR_FRAME_COUNT:        acc_rdata = frame_count;
-      ADDR_HOLE_COUNT:         acc_rdata = hole_snapshot;
-      ADDR_DROP_COUNT:         acc_rdata = drop_snapshot;
-      default:                 acc_rdata = 32'd0;
+      ADDR_ID:                 map_rdata = ID_VALUE;
+      ADDR_COMMIT:             map_rdata = {31'd0, pending};
+      ADDR_LEFT_FACTOR:        map_rdata = {24'd0, staging.left_factor};
+      ADDR_RIGHT_FACTOR:       map_rdata = {24'd0, staging.right_factor};
+      ADDR_BLEND_WEIGHT:       map_rdata = {24'd0, staging.blend_weight};
+      ADDR_BOUNDARY_THRESHOLD: map_rdata = {24'd0, staging.boundary_threshold};
+      ADDR_BLEND_THRESHOLD:    map_rdata = {24'd0, staging.blend_threshold};
+      ADDR_DROP_ROWS:          map_rdata = {22'd0, staging.drop_rows};
+      ADDR_STATUS:             map_rdata = {25'd0, status};
+      ADDR_FRAME_COUNT:        map_rdata = frame_count;
+      ADDR_HOLE_COUNT:         map_rdata = hole_snapshot;
+      ADDR_DROP_COUNT:         map_rdata = drop_snapshot;
+      default:                 map_rdata = 32'd0;
     endcase
   end
 
diff -ruN a/rtl_final/romansh_vse.sv b/rtl_final/romansh_vse.sv
--- a/rtl_final/romansh_vse.sv	2026-12-25 11:50:04.853834517 +0000
+++ b/rtl_final/romansh_vse.sv	2026-12-25 11:50:27.793573889 +0000
@@ -1,4 +1,4 @@
-// Romansh-VSE two-view synthesis engine, top level of the final revision with the hole filler
+// Romansh-VSE two-view synthesis engine, top level of the ECO revision with the fill limit
 module romansh_vse #(
   parameter int MAX_DISP = 64
 ) (
@@ -215,6 +215,7 @@
   );
 
   // Blend, hole fill and output
+  logic [5:0] fill_limit;
   logic [7:0] blend_weight;
   logic [7:0] blend_threshold;
   logic       px_valid;
@@ -267,6 +268,7 @@
     .px_hole    (px_hole),
     .px_eol     (px_eol),
     .px_eof     (px_eof),
+    .fill_limit (fill_limit),
     .pixel_valid(pixel_valid),
     .pixel_y    (pixel_y),
     .pixel_c    (pixel_c),
@@ -345,6 +347,7 @@
     .hole_done         (hole_done),
     .dropped_left      (dropped_left),
     .dropped_right     (dropped_right),
+    .fill_limit        (fill_limit),
     .boundary_threshold(boundary_threshold),
     .drop_rows         (drop_rows),
     .left_factor       (left_factor),
diff -ruN a/rtl_final/vse_fill_limit.sv b/rtl_final/vse_fill_limit.sv
--- a/rtl_final/vse_fill_limit.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl_final/vse_fill_limit.sv	2026-12-25 11:53:50.031838128 +0000
@@ -0,0 +1,50 @@
+// Run limit of the hole filler in the ECO revision. A run that grows past its frame's limit
+// is marked too long, as a run of more than 32 holes already is, so the filler leaves it
+// unfilled. The filler takes the stored-side limit when the first pixel of a frame reaches
+// it, so a tail row and the next frame's row 0 each keep their own frame's limit.
+// The unit keeps its borders in synthesis, so that the ECO meets the filler at the run
+// counter's next value and nowhere else.
+(* keep_hierarchy *)
+module vse_fill_limit #(
+  parameter int RUN_BITS = 6,
+  parameter int MAX_RUN  = 32
+) (
+  input  logic                clk,
+  input  logic                rst,
+  input  logic                held_valid,
+  input  logic                held_eof,
+  input  logic [5:0]          limit,
+  input  logic [RUN_BITS-1:0] run_count,
+  output logic [RUN_BITS-1:0] run_next
+);
+
+  localparam logic [5:0]          LIMIT_MAX = 6'(MAX_RUN);
+  localparam logic [RUN_BITS-1:0] RUN_FULL  = RUN_BITS'(MAX_RUN + 1);
+
+  logic       frame_first;
+  logic [5:0] limit_clipped;
+  logic [5:0] limit_active;
+  logic [5:0] limit_now;
+  logic       take_limit;
+
+  assign limit_clipped = (limit > LIMIT_MAX) ? LIMIT_MAX : limit;
+  assign take_limit    = held_valid & frame_first;
+  assign limit_now     = take_limit ? limit_clipped : limit_active;
+
+  // Frame's own limit
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      frame_first  <= 1'b1;
+      limit_active <= LIMIT_MAX;
+    end else begin
+      if (held_valid)
+        frame_first <= held_eof;
+      if (take_limit)
+        limit_active <= limit_clipped;
+    end
+  end
+
+  // Runs past the limit
+  assign run_next = (run_count > RUN_BITS'(limit_now)) ? RUN_FULL : run_count;
+
+endmodule
diff -ruN a/rtl_final/vse_fill_limit_regs.sv b/rtl_final/vse_fill_limit_regs.sv
--- a/rtl_final/vse_fill_limit_regs.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl_final/vse_fill_limit_regs.sv	2026-12-25 11:53:50.036053897 +0000
@@ -0,0 +1,61 @@
+// FILL_LIMIT register of the ECO revision and the revision byte of ID. The limit is staged,
+// committed and carried to the stored side like the other frame settings. The unit sits on
+// the low byte of the read data, so the rest of the register file keeps its release 1.0 logic.
+// It keeps its borders in synthesis, so that the ECO meets the register file at that byte.
+(* keep_hierarchy *)
+module vse_fill_limit_regs (
+  input  logic       clk,
+  input  logic       rst,
+  input  logic       write,
+  input  logic [7:0] acc_addr,
+  input  logic [5:0] acc_wdata,
+  input  logic       frame_load,
+  input  logic       stored_start,
+  input  logic [7:0] map_rdata,
+  output logic [7:0] acc_rdata,
+  output logic [5:0] fill_limit
+);
+
+  localparam logic [7:0] ADDR_ID         = 8'h00;
+  localparam logic [7:0] ADDR_FILL_LIMIT = 8'h08;
+  localparam logic [7:0] REVISION        = 8'h02;
+  localparam logic [5:0] LIMIT_RESET     = 6'd32;
+
+  logic [5:0] staging;
+  logic [5:0] frame_live;
+
+  // Staging, frame and stored copies
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      staging <= LIMIT_RESET;
+    end else if (write && acc_addr == ADDR_FILL_LIMIT) begin
+      staging <= acc_wdata;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      frame_live <= LIMIT_RESET;
+    end else if (frame_load) begin
+      frame_live <= staging;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fill_limit <= LIMIT_RESET;
+    end else if (stored_start) begin
+      fill_limit <= frame_live;
+    end
+  end
+
+  // Read data, low byte
+  always_comb begin
+    case (acc_addr)
+      ADDR_ID:         acc_rdata = REVISION;
+      ADDR_FILL_LIMIT: acc_rdata = {2'd0, staging};
+      default:         acc_rdata = map_rdata;
+    endcase
+  end
+
+endmodule
diff -ruN a/rtl_final/vse_hole_fill.sv b/rtl_final/vse_hole_fill.sv
--- a/rtl_final/vse_hole_fill.sv	2026-12-25 11:50:04.853908776 +0000
+++ b/rtl_final/vse_hole_fill.sv	2026-12-25 11:50:27.792792834 +0000
@@ -3,6 +3,7 @@
 // leaves. We keep the last covered pixel of the row (colour and depth) in side registers. When
 // a run of at most 32 holes ends, at a covered pixel or at the row end, we write the colour of
 // the farther border (smaller depth, the left one on a tie) into the run's words as they move.
+// In the ECO revision a run longer than its frame's FILL_LIMIT counts as too long.
 module vse_hole_fill (
   input  logic       clk,
   input  logic       rst,
@@ -16,6 +17,7 @@
   input  logic       px_hole,
   input  logic       px_eol,
   input  logic       px_eof,
+  input  logic [5:0] fill_limit,
   output logic       pixel_valid,
   output logic [9:0] pixel_y,
   output logic [9:0] pixel_c,
@@ -144,26 +146,43 @@
   // left_known says that a covered pixel precedes that run in its row.
   logic                left_known;
   logic [RUN_BITS-1:0] run_length;
+  logic [RUN_BITS-1:0] run_count;
+  logic [RUN_BITS-1:0] run_next;
   logic                row_end;
 
   assign row_end = line_eol[0];
 
+  always_comb begin
+    if (rst || !held_valid || !held_hole)
+      run_count = '0;
+    else if (row_end)
+      run_count = RUN_BITS'(1);
+    else if (run_length < RUN_FULL)
+      run_count = run_length + 1'b1;
+    else
+      run_count = RUN_FULL;
+  end
+
+  vse_fill_limit #(
+    .RUN_BITS(RUN_BITS),
+    .MAX_RUN (MAX_RUN)
+  ) u_limit (
+    .clk       (step_clk),
+    .rst       (rst),
+    .held_valid(held_valid),
+    .held_eof  (held_eof),
+    .limit     (fill_limit),
+    .run_count (run_count),
+    .run_next  (run_next)
+  );
+
   always_ff @(posedge step_clk) begin
     right_farther <= (px_depth < side_depth);
-    if (rst) begin
-      run_length <= '0;
+    run_length    <= run_next;
+    if (rst)
       left_known <= 1'b0;
-    end else begin
-      if (!held_valid || !held_hole)
-        run_length <= '0;
-      else if (row_end)
-        run_length <= RUN_BITS'(1);
-      else if (run_length < RUN_FULL)
-        run_length <= run_length + 1'b1;
-      else
-        run_length <= RUN_FULL;
+    else
       left_known <= in_covered | (left_known & ~row_end);
-    end
   end
 
   // Run end and fill source
