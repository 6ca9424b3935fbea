--- a/tests/tb/romansh_vse_tb.sv
+++ b/tests/tb/romansh_vse_tb.sv
@@ -27,7 +27,8 @@
   localparam logic [7:0] HOLE_COUNT         = 8'h12;
   localparam logic [7:0] DROP_COUNT         = 8'h13;
   localparam logic [7:0] LAST_STAGING       = FILL_LIMIT;
-  localparam logic [7:0] ID_REVISION        = 8'h02;
+  localparam logic [7:0] ID_REVISION        = 8'h03;
+  localparam logic [31:0] OUT_STALL         = 32'h80;
 
   // Monitor modes
   localparam int DISCARD = 0;
@@ -419,6 +420,12 @@
   int          captured_count = 0;
   bit          stalled_before = 1'b0;
   int          eof_sent [$];
+  bit          ready_follows_valid = 1'b0;
+  int          stall_edge     = -1;
+  bit          stall_edge_hit = 1'b0;
+  bit          stall_edge_valid = 1'b0;
+  bit          stall_seen     = 1'b0;
+  int          idle_low_edges = 0;
   logic [22:0] stalled_word   = '0;
 
   function automatic string pixel_text(logic [22:0] word);
@@ -476,7 +483,24 @@
     quiet = output_hold || output_burst_left > 0 || roll(2, output_gap);
     if (hold_before_eof && monitor_mode == CHECK && received < expected_count && expected_words[received][22] && !eof_released)
       quiet = 1'b1;
+    if (ready_follows_valid)
+      quiet = !out_valid;
+    if (cycle + 1 == stall_edge) begin
+      quiet = 1'b1;
+      stall_edge_hit = 1'b1;
+      stall_edge_valid = out_valid;
+    end
     out_ready = !quiet;
+
+    // Bit 7 of STATUS as the block must hold it: set at every edge at which a pixel is offered
+    // and not taken, cleared while the core reset acts. A test that writes 1 to bit 7 clears
+    // this copy itself, at a time when no stall can follow.
+    if (core_sync2)
+      stall_seen = 1'b0;
+    else if (out_valid && !out_ready)
+      stall_seen = 1'b1;
+    else if (!out_valid && !out_ready && received > 0 && received < expected_count)
+      idle_low_edges++;
     word = {out_eof, out_eol, out_hole, out_c, out_y};
 
     // A pixel offered and not taken must stay until it is taken, unless a core reset intervenes.
@@ -863,10 +887,12 @@
     end
   endtask
 
-  // Drain, look for extra pixels, then compare the status registers.
-  task automatic finish_case();
+  // Drain, look for extra pixels, then compare the status registers. STATUS must also hold
+  // bit 7 if an output pixel was stalled since the last clear or core reset.
+  task automatic finish_case(input bit clear = 1'b1);
     int          since;
     logic [31:0] status_read;
+    logic [31:0] status_expected;
     logic [31:0] frames_read;
     logic [31:0] holes_read;
     logic [31:0] dropped_read;
@@ -886,20 +912,24 @@
     read_register(DROP_COUNT, dropped_read);
     if (frames_read !== status_words[1])
       fail($sformatf("FRAME_COUNT 0x%08h, expected 0x%08h", frames_read, status_words[1]));
-    if (status_read !== status_words[0])
-      fail($sformatf("STATUS 0x%08h, expected 0x%08h", status_read, status_words[0]));
+    status_expected = status_words[0] | (stall_seen ? OUT_STALL : 32'h0);
+    if (status_read !== status_expected)
+      fail($sformatf("STATUS 0x%08h, expected 0x%08h with the output stalled %0d", status_read, status_expected,
+                     stall_seen));
     if (holes_read !== status_words[2])
       fail($sformatf("HOLE_COUNT 0x%08h, expected 0x%08h", holes_read, status_words[2]));
     if (dropped_read !== status_words[3])
       fail($sformatf("DROP_COUNT 0x%08h, expected 0x%08h", dropped_read, status_words[3]));
 
-    // Sticky bits clear by writing ones, one bit first and then the rest
-    if (status_read != 0) begin
+    // Sticky bits clear by writing ones, one bit first and then the rest. The output has
+    // drained, so no stall can set bit 7 again.
+    if (clear && status_read != 0) begin
       logic [31:0] lowest;
       lowest = status_read & -status_read;
       write_register(STATUS, lowest);
       expect_register(STATUS, status_read & ~lowest, "STATUS after clearing its lowest bit");
       write_register(STATUS, 32'hFFFF_FFFF);
+      stall_seen = 1'b0;
       expect_register(STATUS, 32'h0, "STATUS after clearing all bits");
     end
     $display("case %s: %0d of %0d pixels in %0d frames, %0d mismatches, status 0x%02h frames %0d holes %0d dropped %0d",
@@ -935,20 +965,17 @@
     gap_high = 0;
   endtask
 
-  // Case lists
+  // Case and test lists
   string case_list [$];
 
-  task automatic take_cases(input string defaults);
-    string text;
+  task automatic split_names(input string text, output string names [$]);
     string name;
-    if (!$value$plusargs("cases=%s", text))
-      text = defaults;
-    case_list.delete();
+    names.delete();
     name = "";
     for (int i = 0; i < text.len(); i++) begin
       if (text[i] == ",") begin
         if (name.len() > 0)
-          case_list.push_back(name);
+          names.push_back(name);
         name = "";
       end
       else begin
@@ -956,7 +983,14 @@
       end
     end
     if (name.len() > 0)
-      case_list.push_back(name);
+      names.push_back(name);
+  endtask
+
+  task automatic take_cases(input string defaults);
+    string text;
+    if (!$value$plusargs("cases=%s", text))
+      text = defaults;
+    split_names(text, case_list);
     if (case_list.size() == 0)
       fail("no case to play");
   endtask
@@ -2178,6 +2212,250 @@
     core_reset_at_frame_end("limit_reset", "limit_reset_0", 0, FLOWING);
   endtask
 
+  // Output stall bit
+  task automatic port_reset_status(input logic [31:0] value, input string what);
+    logic [31:0] data;
+    repeat (8) @(negedge clk_reg);
+    while (reg_lock)
+      @(negedge clk_reg);
+    reg_lock = 1'b1;
+    pulse_resets(1'b0, 1'b1);
+    reg_lock = 1'b0;
+    first_access(1'b0, STATUS, 32'h0, data, what);
+    if (data !== value)
+      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", what, data, value));
+  endtask
+
+  // Writes of 0 and of ones above bit 7 change nothing. Then a 1 goes to one bit at a time, upwards
+  // or downwards, and each write must clear its own bit alone.
+  task automatic clear_status_bits(input logic [31:0] value, input bit downwards, input string what);
+    logic [31:0] left;
+    int          index;
+    left = value;
+    write_register(STATUS, 32'h0);
+    expect_register(STATUS, left, {what, ", a write of 0"});
+    write_register(STATUS, 32'hFFFF_FF00);
+    expect_register(STATUS, left, {what, ", a write of ones above bit 7"});
+    for (int i = 0; i < 8; i++) begin
+      index = downwards ? 7 - i : i;
+      write_register(STATUS, 32'h1 << index);
+      left &= ~(32'h1 << index);
+      expect_register(STATUS, left, $sformatf("%s, a write of 1 to bit %0d", what, index));
+    end
+    stall_seen = 1'b0;
+  endtask
+
+  // A marker case with out_ready low exactly when no pixel is offered, or under output stalls.
+  // STATUS must hold the case's bits, with bit 7 exactly when a pixel was stalled.
+  task automatic status_case(input string name, input bit stalled, input bit downwards);
+    string what;
+    if (!load_case(name)) begin
+      fail($sformatf("case %s cannot be read", name));
+      return;
+    end
+    if (stalled)
+      what = {name, ", output stalled"};
+    else
+      what = {name, ", out_ready low only without a pixel"};
+    set_stalls(150, 1, stalled ? 150 : 0, stalled ? 1 : 0, 300);
+    ready_follows_valid = !stalled;
+    idle_low_edges = 0;
+    start_case(1'b1);
+    current_case = what;
+    fork
+      release_frames();
+      wait_outputs();
+    join
+    finish_case(1'b0);
+    ready_follows_valid = 1'b0;
+    if (stalled && !stall_seen)
+      fail("no output pixel was stalled");
+    if (!stalled && (stall_seen || idle_low_edges < 100))
+      fail($sformatf("out_ready was low without a pixel at %0d edges between pixels, stalled %0d", idle_low_edges,
+                     stall_seen));
+    if (!stalled)
+      $display("%s: %0d edges with out_ready low between pixels", what, idle_low_edges);
+    clear_status_bits(status_words[0] | (stall_seen ? OUT_STALL : 32'h0), downwards, what);
+  endtask
+
+  // One STATUS access raised with the port idle, and out_ready low at one clk edge, offset edges
+  // from the edge at which the access lands (landing_cycle). Known is 0 when that edge cannot be
+  // told or no pixel was offered at the stalled edge.
+  task automatic status_at_stall(input bit write, input int offset, output logic [31:0] data, output bit known);
+    int landing;
+    repeat (8) @(negedge clk_reg);
+    stall_edge_hit = 1'b0;
+    stall_edge_valid = 1'b0;
+    fork
+      register_access(write, STATUS, OUT_STALL, data, 1'b1);
+      begin
+        landing_cycle(landing);
+        if (landing >= 0)
+          stall_edge = landing + offset;
+      end
+    join
+    wait_cycles(4);
+    stall_edge = -1;
+    known = landing >= 0 && access_latency >= 3 && access_latency <= 4 && stall_edge_hit && stall_edge_valid;
+  endtask
+
+  // With pixels flowing at one per cycle, a write of 1 to bit 7 and a read of STATUS each meet a
+  // one-edge stall one edge before, at and one edge after their own edge. A step whose edges
+  // cannot be told is tried again with clk_reg moved by a quarter of a core period.
+  task automatic stall_edges(input string name);
+    logic [31:0] data;
+    logic [31:0] after;
+    logic [31:0] first_expected;
+    logic [31:0] after_expected;
+    bit          known;
+    int          tries;
+    string       kind;
+    if (!load_case(name)) begin
+      fail($sformatf("case %s cannot be read", name));
+      return;
+    end
+    current_case = {name, " with one-edge stalls at STATUS accesses"};
+    set_stalls(0, 0, 0, 0, 0);
+    start_case(1'b1);
+    fork
+      release_frames();
+      wait_outputs();
+      begin
+        while (received < 500 && !case_abort)
+          @(negedge clk);
+        for (int write = 1; write >= 0; write--)
+          for (int offset = -1; offset <= 1; offset++) begin
+            kind = write ? "write of 1 to bit 7" : "read of STATUS";
+            known = 1'b0;
+            for (tries = 0; tries < 4 && !known && !case_abort; tries++) begin
+              if (tries > 0) begin
+                $display("%s with a stall %0d edges from it not placed at cycle %0d, clk_reg moved", kind, offset,
+                         cycle);
+                @(negedge clk_reg);
+                reg_slip_ns = period_ns / 4.0;
+              end
+              write_register(STATUS, OUT_STALL);
+              stall_seen = 1'b0;
+              expect_register(STATUS, 32'h0, "a write of 1 to bit 7 with pixels flowing");
+              status_at_stall(write[0], offset, data, known);
+              read_register(STATUS, after);
+              if (!known)
+                continue;
+              first_expected = write || offset >= 0 ? 32'h0 : OUT_STALL;
+              after_expected = write && offset < 0 ? 32'h0 : OUT_STALL;
+              if (write)
+                $display("%s with a stall %0d edges from it: STATUS then reads 0x%02h", kind, offset, after);
+              else
+                $display("%s with a stall %0d edges from it: returns 0x%02h, then 0x%02h", kind, offset, data, after);
+              if (!write && data !== first_expected)
+                fail($sformatf("a %s with a stall %0d edges from it returns 0x%08h, expected 0x%08h", kind, offset, data,
+                               first_expected));
+              if (after !== after_expected)
+                fail($sformatf("STATUS reads 0x%08h after a %s with a stall %0d edges from it, expected 0x%08h", after,
+                               kind, offset, after_expected));
+            end
+            if (!known)
+              fail($sformatf("the %s with a stall %0d edges from it could not be placed in 4 tries", kind, offset));
+          end
+        write_register(STATUS, OUT_STALL);
+        stall_seen = 1'b0;
+      end
+    join
+    finish_case();
+  endtask
+
+  // Register port resets with bit 7 clear, during an output stall and after it. Only a core reset
+  // may clear the bit.
+  task automatic stall_port_resets(input string name);
+    if (!load_case(name)) begin
+      fail($sformatf("case %s cannot be read", name));
+      return;
+    end
+    current_case = {name, " with register port resets around an output stall"};
+    set_stalls(0, 0, 0, 0, 0);
+    start_case(1'b1);
+    fork
+      release_frames();
+      wait_outputs();
+      begin
+        while (received < 1000 && !case_abort)
+          @(negedge clk);
+        expect_register(STATUS, 32'h0, "pixels flowing without a stall");
+        port_reset_status(32'h0, "a register port reset with bit 7 clear");
+        output_hold = 1'b1;
+        wait_cycles(50);
+        if (!out_valid)
+          fail("no pixel offered while the output is held");
+        expect_register(STATUS, OUT_STALL, "a held output pixel");
+        port_reset_status(OUT_STALL, "a register port reset during an output stall");
+        output_hold = 1'b0;
+        wait_cycles(20);
+        port_reset_status(OUT_STALL, "a register port reset after an output stall");
+        write_register(STATUS, OUT_STALL);
+        stall_seen = 1'b0;
+        expect_register(STATUS, 32'h0, "a write of 1 to bit 7 with pixels flowing");
+      end
+    join
+    finish_case();
+  endtask
+
+  // A core reset while an output pixel is held, with out_ready kept low through the reset and
+  // after it. The bit reads 0 from the first access on, and only stalls after the reset set it.
+  task automatic core_reset_in_stall(input string name);
+    int          since;
+    logic [31:0] data;
+    if (!load_case(name)) begin
+      fail($sformatf("case %s cannot be read", name));
+      return;
+    end
+    current_case = {name, ", core reset during an output stall"};
+    set_stalls(0, 0, 0, 0, 0);
+    start_case(1'b1);
+    since = cycle;
+    fork
+      release_frames();
+      begin
+        while (received < 2000 && !stuck(since))
+          @(negedge clk);
+        output_hold = 1'b1;
+        wait_cycles(100);
+        if (!out_valid)
+          fail("no pixel offered while the output is held");
+        expect_register(STATUS, OUT_STALL, "a held output pixel before a core reset");
+        case_abort = 1'b1;
+      end
+    join
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (CORE_RESET) @(negedge clk);
+    quiet_streams();
+    clear_monitor(CHECK);
+    rst_n = 1'b1;
+    first_access(1'b0, STATUS, 32'h0, data, current_case);
+    if (data !== 32'h0)
+      fail($sformatf("STATUS 0x%08h in the first access after a core reset during an output stall", data));
+    wait_cycles(100);
+    expect_register(STATUS, 32'h0, "out_ready held low after a core reset");
+    output_hold = 1'b0;
+    current_case = {name, " after a core reset during an output stall"};
+    set_stalls(0, 0, 150, 1, 0);
+    play_loaded(1'b0);
+  endtask
+
+  task automatic run_out_stall();
+    logic [31:0] data;
+    current_case = "ID";
+    read_register(ID, data);
+    if (data !== 32'h5653_4003)
+      fail($sformatf("ID reads 0x%08h, expected 0x56534003", data));
+    status_case("eol_errors", 1'b0, 1'b1);
+    status_case("early_eof", 1'b1, 1'b0);
+    status_case("lost_eof", 1'b1, 1'b1);
+    stall_edges("workload");
+    stall_port_resets("masks");
+    core_reset_in_stall("row_ends");
+  endtask
+
   // Both resets are low from time zero for exactly their minimum lengths, and a read follows in
   // the first clk_reg cycle after the later one rises. From here on reg_rdata is defined.
   task automatic power_up();
@@ -2200,7 +2478,9 @@
       fail($sformatf("ID reads 0x%08h after power-up", data));
   endtask
 
+  // +test= takes one run or a list, played in order in one simulation
   initial begin : main
+    string tests [$];
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("case_root=%s", case_root));
@@ -2216,20 +2496,25 @@
     $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
     power_up();
 
-    case (test)
-      "workload": run_workload();
-      "stalls":   run_stalls();
-      "warp":     run_directed("disparity_zero,max_disp_and_clamp,row_ends,same_slot_and_ties,pair_chroma");
-      "blend":    run_directed("masks,blend_threshold,boundary_threshold,reset_values");
-      "markers":  run_markers();
-      "frames":   run_frames();
-      "commit":   run_commit();
-      "core_reset": run_core_reset();
-      "registers": run_registers();
-      "fill_limit": run_fill_limit();
-      "cases":    run_directed("");
-      default:    fail($sformatf("unknown test %s", test));
-    endcase
+    split_names(test, tests);
+    if (tests.size() == 0)
+      fail("no test to run");
+    foreach (tests[i])
+      case (tests[i])
+        "workload": run_workload();
+        "stalls":   run_stalls();
+        "warp":     run_directed("disparity_zero,max_disp_and_clamp,row_ends,same_slot_and_ties,pair_chroma");
+        "blend":    run_directed("masks,blend_threshold,boundary_threshold,reset_values");
+        "markers":  run_markers();
+        "frames":   run_frames();
+        "commit":   run_commit();
+        "core_reset": run_core_reset();
+        "registers": run_registers();
+        "fill_limit": run_fill_limit();
+        "out_stall": run_out_stall();
+        "cases":    run_directed("");
+        default:    fail($sformatf("unknown test %s", tests[i]));
+      endcase
     finish_run();
   end
 
