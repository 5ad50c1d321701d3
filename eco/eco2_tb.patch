# ----------------------------------------------------------------------------
# eco2_tb.patch
# ECO 2: FRAME_ROWS changes checked in the offsets run
# ----------------------------------------------------------------------------
--- a/tb/rfa_model.sv
+++ b/tb/rfa_model.sv
@@ -326,7 +326,7 @@
         if (!locked) begin
           locked = 1;
           gap_pending = 1;
-          start_frame();
+          start_frame(capture_ns);
         end else if (position == 0) begin
           sof_run = 0;
         end else begin
@@ -336,7 +336,7 @@
             sof_run = 0;
             reloads++;
             gap_pending = 1;
-            start_frame();
+            start_frame(capture_ns);
           end
         end
       end
@@ -347,7 +347,7 @@
       for (int lane = 0; lane < 8; lane++) begin
         if (valid[lane]) begin
           if (position == 0)
-            start_frame();
+            start_frame(capture_ns);
           row_words[position % 8] = data[64 * lane +: 64];
           row_times[position % 8] = capture_ns;
           if (position % 8 == 7)
@@ -359,10 +359,16 @@
       end
     endfunction
 
-    // A new frame length takes effect at a frame start.
-    function void start_frame();
+    // A new frame length takes effect at a frame start. A change made under
+    // traffic is taken here at word 0 of the frame, because the aligner takes
+    // it only at its check of row 0, one row later.
+    function void start_frame(real capture_ns);
+      frame_config_t line_config;
+      line_config = config_value;
+      if (next_config_pending && capture_ns > next_config_after)
+        line_config = next_config;
       position = 0;
-      frame_length = 8 * effective_rows(config_value);
+      frame_length = 8 * effective_rows(line_config);
     endfunction
 
     function void finish_row();
--- a/tb/rfa_tb.sv
+++ b/tb/rfa_tb.sv
@@ -1517,6 +1517,8 @@
 
   task automatic run_offsets();
     frame_config_t value;
+    int            frame;
+    int            segments_before;
 
     value = make_config(64, 3, 6, MODE_400GE);
     line_pattern = PATTERN_NOMINAL;
@@ -1556,6 +1558,49 @@
     drain("1040-row frames", 200.0);
     expect_register("CORE_STATUS", ADDR_CORE_STATUS, 32'h01ff_0001, {7'h0, 9'd257, 15'h0, 1'b1});
     end_group("1040-row frames, 63 pad words, offset 257");
+
+    // The 1040 rows above landed with the line idle at a frame end, so the
+    // tracker must have used them from the first frame after.
+    check_status_clean("1040-row frames", 257);
+
+    // FRAME_ROWS under traffic
+    // The write is made early in a 1040-row frame and must land before that
+    // frame ends, so that the line takes 300 rows at the next frame start.
+    // The core restarts when its own transfer lands and acquires again.
+    begin_group();
+    line_start(line_frame + 2);
+    wait_line_frames(2);
+    #100.0;
+    value = make_config(300, 63, 6, MODE_400GE);
+    frame = line_frame;
+    segments_before = scoreboard.segments_started;
+    scoreboard.window = 1'b1;
+    withdraw_allowed = 1'b1;
+    model.set_config_after(value, $realtime);
+    source_next = value;
+    source_pending = 1'b1;
+    write_register(ADDR_FRAME_ROWS, value.frame_rows);
+    wait_config_landed();
+    model.restart_aligner();
+    if (line_frame != frame)
+      fail("FRAME_ROWS transfer did not land inside the 1040-row frame");
+    wait_resumed(segments_before, 4000.0, "300-row frames after a change under traffic");
+    scoreboard.window = 1'b0;
+    withdraw_allowed = 1'b0;
+    wait_line_frames(3);
+    drain("300-row frames", 200.0);
+    end_group("FRAME_ROWS 1040 to 300 under traffic");
+    check_status_clean("300-row frames", 257);
+
+    // FRAME_ROWS at an idle frame end, shorter frames
+    begin_group();
+    reconfigure(make_config(128, 63, 6, MODE_400GE));
+    line_start(line_frame + 2);
+    acquire("acquisition at 128 rows");
+    wait_line_frames(4);
+    drain("128-row frames", 200.0);
+    end_group("FRAME_ROWS 300 to 128 at an idle frame end");
+    check_status_clean("128-row frames", 257);
   endtask
 
   // ==========================================================================
