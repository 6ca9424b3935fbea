--- a/tests/tb/romansh_vse_tb.sv
+++ b/tests/tb/romansh_vse_tb.sv
@@ -21,12 +21,13 @@
   localparam logic [7:0] BOUNDARY_THRESHOLD = 8'h05;
   localparam logic [7:0] BLEND_THRESHOLD    = 8'h06;
   localparam logic [7:0] DROP_ROWS          = 8'h07;
+  localparam logic [7:0] FILL_LIMIT         = 8'h08;
   localparam logic [7:0] STATUS             = 8'h10;
   localparam logic [7:0] FRAME_COUNT        = 8'h11;
   localparam logic [7:0] HOLE_COUNT         = 8'h12;
   localparam logic [7:0] DROP_COUNT         = 8'h13;
-  localparam logic [7:0] LAST_STAGING       = DROP_ROWS;
-  localparam logic [7:0] ID_REVISION        = 8'h01;
+  localparam logic [7:0] LAST_STAGING       = FILL_LIMIT;
+  localparam logic [7:0] ID_REVISION        = 8'h02;
 
   // Monitor modes
   localparam int DISCARD = 0;
@@ -417,6 +418,7 @@
   logic [22:0] captured [MAX_WORDS];
   int          captured_count = 0;
   bit          stalled_before = 1'b0;
+  int          eof_sent [$];
   logic [22:0] stalled_word   = '0;
 
   function automatic string pixel_text(logic [22:0] word);
@@ -458,6 +460,7 @@
     end
     if (word[22]) begin
       frames_out++;
+      eof_sent.push_back(sent[0]);
       eof_released = 1'b0;
     end
     received++;
@@ -743,6 +746,7 @@
     first_output = -1;
     last_output = -1;
     eof_released = 1'b0;
+    eof_sent.delete();
   endtask
 
   task automatic apply_settings(input int frame, input bit at_once = 1'b0);
@@ -1327,6 +1331,7 @@
       end
     join
     write_register(DROP_ROWS, 32'h2AA);
+    write_register(FILL_LIMIT, 32'h05);
     if (both) begin
       @(negedge clk_reg);
       rst_reg_n = 1'b0;
@@ -1357,6 +1362,7 @@
     expect_register(HOLE_COUNT, 32'h0, "after a reset in mid-traffic");
     expect_register(DROP_COUNT, 32'h0, "after a reset in mid-traffic");
     expect_register(DROP_ROWS, 32'd360, "after a reset in mid-traffic");
+    expect_register(FILL_LIMIT, 32'd32, "after a reset in mid-traffic");
     play_loaded(1'b0);
   endtask
 
@@ -1406,6 +1412,7 @@
       reset_delay = mode == HOLD && offset > 0 ? offset : 0;
     end
     write_register(DROP_ROWS, 32'h2AA);
+    write_register(FILL_LIMIT, 32'h05);
     since = cycle;
     if (mode == SKEW) begin
       while (!(sent[0] == resume[0] && sent[1] == resume[1]) && !stuck(since))
@@ -1444,6 +1451,7 @@
     expect_register(STATUS, 32'h0, "after a reset at a frame end");
     expect_register(FRAME_COUNT, 32'h0, "after a reset at a frame end");
     expect_register(DROP_ROWS, 32'd360, "after a reset at a frame end");
+    expect_register(FILL_LIMIT, 32'd32, "after a reset at a frame end");
     if (!load_case(rest_case)) begin
       fail($sformatf("case %s cannot be read", rest_case));
       return;
@@ -1515,6 +1523,7 @@
       BOUNDARY_THRESHOLD: return 32'h10;
       BLEND_THRESHOLD:    return 32'h20;
       DROP_ROWS:          return 32'd360;
+      FILL_LIMIT:         return 32'd32;
       default:            return 32'h0;
     endcase
   endfunction
@@ -1523,6 +1532,7 @@
     case (address)
       LEFT_FACTOR, RIGHT_FACTOR, BLEND_WEIGHT, BOUNDARY_THRESHOLD, BLEND_THRESHOLD: return 32'hFF;
       DROP_ROWS: return 32'h3FF;
+      FILL_LIMIT: return 32'h3F;
       default: return 32'h0;
     endcase
   endfunction
@@ -1903,6 +1913,271 @@
       fail("case reset_values cannot be read");
   endtask
 
+  // Fill limit
+  task automatic wait_running(input int frame);
+    int since;
+    since = cycle;
+    while (!case_abort && (sent[0] < running_point(0, frame) || sent[1] < running_point(1, frame))) begin
+      @(negedge clk);
+      if (stuck(since)) begin
+        fail($sformatf("frame %0d does not start: %0d and %0d pixels taken", frame, sent[0], sent[1]));
+        case_abort = 1'b1;
+      end
+    end
+  endtask
+
+  // The settings of the last frame are written while frame 1 runs, with no commit, and committed
+  // while the frame before the last runs. A read returns the new value at once, and the frames in
+  // between keep the old one.
+  task automatic play_staged(input string name);
+    int last;
+    if (!load_case(name)) begin
+      fail($sformatf("case %s cannot be read", name));
+      return;
+    end
+    last = frame_total() - 1;
+    if (last < 3)
+      fail($sformatf("case %s has no two frames between its settings", name));
+    set_stalls(0, 0, 0, 0, 0);
+    start_case(1'b1);
+    fork
+      wait_outputs();
+      begin
+        limit[0] = frame_start(0, last);
+        limit[1] = frame_start(1, last);
+        wait_running(1);
+        foreach (setting_frame[i])
+          if (setting_frame[i] == last) begin
+            write_register(setting_address[i], setting_data[i]);
+            expect_register(setting_address[i], setting_data[i] & field_mask(setting_address[i]),
+                            "a staging write without a commit");
+          end
+        expect_register(COMMIT, 32'h0, "a staging write without a commit");
+        wait_running(last - 1);
+        write_register(COMMIT, 32'h1);
+        limit[0] = stream_count[0];
+        limit[1] = stream_count[1];
+      end
+    join
+    finish_case();
+  endtask
+
+  // Back-to-back frames with their own limits and inputs always ready, so that every tail row
+  // overlaps the next frame's row 0. The next frame's whole row 0 has then been taken when a
+  // frame's out_eof leaves.
+  task automatic play_overlapped(input string name);
+    set_stalls(0, 0, 0, 0, 0);
+    play_case(name);
+    for (int frame = 0; frame + 1 < frame_total() && frame < eof_sent.size(); frame++)
+      if (eof_sent[frame] < frame_start(0, frame + 1) + ROW)
+        fail($sformatf("the tail row of frame %0d does not overlap row 0 of frame %0d: %0d pixels taken at its out_eof",
+                       frame, frame + 1, eof_sent[frame]));
+  endtask
+
+  // The core edge at which an access raised at this falling clk_reg edge lands: the port samples
+  // the request at the next clk_reg edge and raises its request level, and the core performs the
+  // access at the third clk edge after that. It is -1 when a clk edge falls within 10 ps of that
+  // clk_reg edge, where the simulator may order the two either way.
+  realtime clk_rise = 0.0;
+
+  always @(posedge clk)
+    clk_rise = $realtime;
+
+  task automatic landing_cycle(output int landing);
+    realtime sampled;
+    @(posedge clk_reg);
+    sampled = $realtime;
+    #0.01;
+    landing = clk_rise > sampled - 0.01 ? -1 : cycle + 3;
+  endtask
+
+  // FILL_LIMIT against the frame start. The case holds one frame twice, with limits X and Y, and
+  // the model's output for each. Every step sends the frame twice. First a commit of X is pending
+  // and a write of Y is raised at a set time. Then the staging value differs from the live one and
+  // a commit is raised at the same time. The inputs go step cycles after a reference edge. Either
+  // access reaches the frame only if it lands before the frame start, so the frames that took the
+  // new value must all have landed earlier against their first pixels than those that kept the
+  // old one, over both kinds.
+  localparam int LIMIT_STEPS_FIRST = 10;
+  localparam int LIMIT_STEPS_LAST  = 22;
+
+  string       access_name [2] = '{"FILL_LIMIT write", "commit"};
+  logic [31:0] limit_read;
+  int          limit_frame    = 0;
+  int          limit_outputs  = 0;
+  logic [31:0] limit_value [2];
+
+  // Index of the limit whose output the captured frame matches, or -1
+  function automatic int limit_match();
+    int first_difference [2];
+    for (int set = 0; set < 2; set++) begin
+      first_difference[set] = -1;
+      for (int i = 0; i < limit_outputs && first_difference[set] < 0; i++)
+        if (captured[i] !== expected_words[set * limit_outputs + i][22:0])
+          first_difference[set] = i;
+    end
+    if (first_difference[0] < 0 && first_difference[1] < 0) begin
+      fail("the two limits give the same frame");
+      return -1;
+    end
+    for (int set = 0; set < 2; set++)
+      if (first_difference[1 - set] >= 0 && first_difference[set] < 0)
+        return set;
+    for (int set = 0; set < 2; set++)
+      fail($sformatf("frame differs from limit %0d at pixel %0d: got %s, expected %s", limit_value[set],
+                     first_difference[set], pixel_text(captured[first_difference[set]]),
+                     pixel_text(expected_words[set * limit_outputs + first_difference[set]][22:0])));
+    return -1;
+  endfunction
+
+  task automatic send_limit_frame(input int release_after = 0);
+    int since;
+    captured_count = 0;
+    for (int side = 0; side < 2; side++) begin
+      sent[side] = 0;
+      first_taken[side] = -1;
+      limit[side] = 0;
+    end
+    wait_cycles(release_after);
+    limit[0] = limit_frame;
+    limit[1] = limit_frame;
+    since = cycle;
+    while (captured_count < limit_outputs) begin
+      @(negedge clk);
+      if (stuck(since)) begin
+        fail($sformatf("frame stops after %0d pixels", captured_count));
+        break;
+      end
+    end
+    wait_cycles(50);
+    if (captured_count != limit_outputs)
+      fail($sformatf("frame has %0d pixels, expected %0d", captured_count, limit_outputs));
+  endtask
+
+  // One step: the access (a FILL_LIMIT write of the new value, or a commit) is raised 4 clk_reg
+  // cycles after the reference edge and the inputs step core cycles after it. Returns whether the
+  // frame took the new value and where the access landed against the frame's first pixels.
+  task automatic limit_step(input bit commit, input int step, input int new_set, output bit took_new,
+                            output int landing_offset, output bit known);
+    int landing;
+    int taken;
+    int got;
+    repeat (6) @(negedge clk_reg);
+    fork
+      begin
+        repeat (4) @(negedge clk_reg);
+        fork
+          register_access(1'b1, commit ? COMMIT : FILL_LIMIT, commit ? 32'h1 : limit_value[new_set], limit_read,
+                          1'b1);
+          landing_cycle(landing);
+        join
+        if (access_latency < 3 || access_latency > 4)
+          landing = -1;
+      end
+      send_limit_frame(step);
+    join
+    got = limit_match();
+    taken = first_taken[0] > first_taken[1] ? first_taken[0] : first_taken[1];
+    took_new = got == new_set;
+    known = got >= 0 && landing >= 0;
+    landing_offset = landing - taken;
+    $display("limit sweep step %0d, %s: lands %0d cycles from the first pixels, limit %0d", step,
+             access_name[commit], landing_offset, got < 0 ? -1 : int'(limit_value[got]));
+  endtask
+
+  task automatic limit_sweep(input string name);
+    string       outcomes [2];
+    int          landing_offset;
+    int          newest_new;
+    int          oldest_old;
+    int          switches;
+    int          live;
+    bit          took_new;
+    bit          known;
+    logic [31:0] data;
+    if (!load_case(name)) begin
+      fail($sformatf("case %s cannot be read", name));
+      return;
+    end
+    current_case = {name, " sweep"};
+    limit_frame = frame_start(0, 1);
+    limit_outputs = expected_count / 2;
+    limit_value = '{32'h0, 32'h0};
+    foreach (setting_frame[i])
+      if (setting_address[i] == FILL_LIMIT && setting_frame[i] < 2)
+        limit_value[setting_frame[i]] = setting_data[i];
+    if (limit_frame != frame_start(1, 1) || 2 * limit_frame != stream_count[0] || limit_value[0] == limit_value[1])
+      fail($sformatf("case %s does not hold one frame twice with two limits", name));
+
+    set_stalls(0, 0, 0, 0, 0);
+    quiet_streams();
+    clear_monitor(CAPTURE);
+    pulse_resets(1'b1, 1'b1);
+    apply_settings(0, 1'b1);
+    streams_on = 1'b1;
+    send_limit_frame();
+    if (limit_match() != 0)
+      fail("the first frame does not have the limit of frame 0");
+
+    outcomes = '{"", ""};
+    newest_new = -1000000;
+    oldest_old = 1000000;
+    for (int step = LIMIT_STEPS_FIRST; step <= LIMIT_STEPS_LAST; step++) begin
+      // A write of Y with a commit of X pending
+      write_register(FILL_LIMIT, limit_value[0]);
+      write_register(COMMIT, 32'h1);
+      limit_step(1'b0, step, 1, took_new, landing_offset, known);
+      outcomes[0] = {outcomes[0], took_new ? "n" : "o"};
+      if (known && took_new && landing_offset > newest_new)
+        newest_new = landing_offset;
+      if (known && !took_new && landing_offset < oldest_old)
+        oldest_old = landing_offset;
+      expect_register(COMMIT, 32'h0, "after a frame that had a commit pending");
+      expect_register(FILL_LIMIT, limit_value[1], "after a FILL_LIMIT write at the frame start");
+
+      // A commit of the staging value, which the live one differs from
+      live = took_new ? 1 : 0;
+      if (took_new)
+        write_register(FILL_LIMIT, limit_value[0]);
+      limit_step(1'b1, step, 1 - live, took_new, landing_offset, known);
+      outcomes[1] = {outcomes[1], took_new ? "n" : "o"};
+      if (known && took_new && landing_offset > newest_new)
+        newest_new = landing_offset;
+      if (known && !took_new && landing_offset < oldest_old)
+        oldest_old = landing_offset;
+      read_register(COMMIT, data);
+      if (data !== (took_new ? 32'h0 : 32'h1))
+        fail($sformatf("COMMIT reads 0x%08h after the frame, which took the commit: %0d", data, took_new));
+    end
+
+    $display("limit sweep outcomes by step (o old value, n new value): write %s, commit %s", outcomes[0],
+             outcomes[1]);
+    $display("limit sweep: new values landed up to %0d cycles, old ones from %0d cycles, from the first pixels",
+             newest_new, oldest_old);
+    for (int kind = 0; kind < 2; kind++) begin
+      switches = 0;
+      for (int i = 1; i < outcomes[kind].len(); i++)
+        if (outcomes[kind][i] != outcomes[kind][i - 1])
+          switches++;
+      if (outcomes[kind][0] != "o" || outcomes[kind][outcomes[kind].len() - 1] != "n" || switches != 1)
+        fail($sformatf("the %s does not cross the frame start exactly once from the old to the new value",
+                       access_name[kind]));
+    end
+    if (newest_new >= oldest_old)
+      fail("a FILL_LIMIT write and a commit that land at the same edge against the frame start differ");
+    quiet_streams();
+    clear_monitor(DISCARD);
+  endtask
+
+  task automatic run_fill_limit();
+    set_stalls(50, 0, 50, 0, 0);
+    play_list("fill_limits");
+    play_staged("limit_staging");
+    play_overlapped("limit_overlap");
+    limit_sweep("limit_edge");
+    core_reset_at_frame_end("limit_reset", "limit_reset_0", 0, FLOWING);
+  endtask
+
   // Both resets are low from time zero for exactly their minimum lengths, and a read follows in
   // the first clk_reg cycle after the later one rises. From here on reg_rdata is defined.
   task automatic power_up();
@@ -1951,6 +2226,7 @@
       "commit":   run_commit();
       "core_reset": run_core_reset();
       "registers": run_registers();
+      "fill_limit": run_fill_limit();
       "cases":    run_directed("");
       default:    fail($sformatf("unknown test %s", test));
     endcase
