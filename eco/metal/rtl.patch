diff -ruN a/rtl_low_power/romansh_vse.sv b/rtl_low_power/romansh_vse.sv
--- a/rtl_low_power/romansh_vse.sv	2026-12-25 19:25:10.586399848 +0000
+++ b/rtl_low_power/romansh_vse.sv	2026-12-25 19:25:10.741247691 +0000
@@ -1,6 +1,5 @@
-// Romansh-VSE two-view synthesis engine, top level of the low-power revision: the ECO
-// revision's function with the fill limit, with finer clock gates in the delays and the
-// line memories
+// Romansh-VSE two-view synthesis engine, top level of the metal revision: the low-power
+// revision with the output stall bit, STATUS bit 7, and revision 0x03 in ID
 module romansh_vse #(
   parameter int MAX_DISP = 64
 ) (
@@ -350,6 +349,7 @@
     .hole_done         (hole_done),
     .dropped_left      (dropped_left),
     .dropped_right     (dropped_right),
+    .out_stall         (out_valid & ~out_ready),
     .fill_limit        (fill_limit),
     .boundary_threshold(boundary_threshold),
     .drop_rows         (drop_rows),
diff -ruN a/rtl_low_power/vse_fill_limit_regs.sv b/rtl_low_power/vse_fill_limit_regs.sv
--- a/rtl_low_power/vse_fill_limit_regs.sv	2026-12-25 19:25:10.586341899 +0000
+++ b/rtl_low_power/vse_fill_limit_regs.sv	2026-12-25 19:25:10.741115453 +0000
@@ -1,4 +1,5 @@
-// FILL_LIMIT register of the ECO revision and the revision byte of ID. The limit is staged,
+// FILL_LIMIT register of the ECO revision and the revision byte of ID, 0x03 in the metal
+// revision. The limit is staged,
 // committed and carried to the stored side like the other frame settings. The unit sits on
 // the low byte of the read data, so the rest of the register file keeps its release 1.0 logic.
 // It keeps its borders in synthesis, so that the ECO meets the register file at that byte.
@@ -18,7 +19,7 @@
 
   localparam logic [7:0] ADDR_ID         = 8'h00;
   localparam logic [7:0] ADDR_FILL_LIMIT = 8'h08;
-  localparam logic [7:0] REVISION        = 8'h02;
+  localparam logic [7:0] REVISION        = 8'h03;
   localparam logic [5:0] LIMIT_RESET     = 6'd32;
 
   logic [5:0] staging;
diff -ruN a/rtl_low_power/vse_regs.sv b/rtl_low_power/vse_regs.sv
--- a/rtl_low_power/vse_regs.sv	2026-12-25 19:25:10.585595022 +0000
+++ b/rtl_low_power/vse_regs.sv	2026-12-25 19:25:10.740951956 +0000
@@ -4,7 +4,8 @@
 // when the stored read of that frame's row 0 begins, so every pixel keeps its own frame's set.
 // A read of FRAME_COUNT also copies the hole and drop counts into their snapshots, so that the
 // reads that follow describe the same frame. FILL_LIMIT and the revision byte of ID come from
-// a unit of their own in the ECO revision.
+// a unit of their own in the ECO revision. In the metal revision STATUS bit 7 records a stall
+// of the output: a clk edge with out_valid high and out_ready low.
 module vse_regs #(
   parameter int MAX_DISP = 64
 ) (
@@ -28,6 +29,7 @@
   input  logic        hole_done,
   input  logic        dropped_left,
   input  logic        dropped_right,
+  input  logic        out_stall,
   output logic [5:0]  fill_limit,
   output logic [7:0]  boundary_threshold,
   output logic [9:0]  drop_rows,
@@ -78,7 +80,7 @@
   logic [7:0]  stored_right_factor;
   logic [7:0]  stored_blend_weight;
   logic [7:0]  stored_blend_threshold;
-  logic [6:0]  status;
+  logic [7:0]  status;
   logic [31:0] frame_count;
   logic [31:0] frame_holes;
   logic [31:0] last_frame_holes;
@@ -151,16 +153,16 @@
   assign blend_threshold = stored_blend_threshold;
 
   // Sticky status, a new event wins over its clear
-  logic [6:0] status_events;
-  logic [6:0] status_clear;
+  logic [7:0] status_events;
+  logic [7:0] status_clear;
 
-  assign status_events = {lost_eof, drop_right, drop_left, early_eof_right, early_eof_left,
+  assign status_events = {out_stall, lost_eof, drop_right, drop_left, early_eof_right, early_eof_left,
                           eol_err_right, eol_err_left};
-  assign status_clear = (write && acc_addr == ADDR_STATUS) ? acc_wdata[6:0] : 7'd0;
+  assign status_clear = (write && acc_addr == ADDR_STATUS) ? acc_wdata[7:0] : 8'd0;
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      status <= 7'd0;
+      status <= 8'd0;
     end else begin
       status <= (status & ~status_clear) | status_events;
     end
@@ -225,7 +227,7 @@
       ADDR_BOUNDARY_THRESHOLD: map_rdata = {24'd0, staging.boundary_threshold};
       ADDR_BLEND_THRESHOLD:    map_rdata = {24'd0, staging.blend_threshold};
       ADDR_DROP_ROWS:          map_rdata = {22'd0, staging.drop_rows};
-      ADDR_STATUS:             map_rdata = {25'd0, status};
+      ADDR_STATUS:             map_rdata = {24'd0, status};
       ADDR_FRAME_COUNT:        map_rdata = frame_count;
       ADDR_HOLE_COUNT:         map_rdata = hole_snapshot;
       ADDR_DROP_COUNT:         map_rdata = drop_snapshot;
