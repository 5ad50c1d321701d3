# ----------------------------------------------------------------------------
# tb.patch
# ECO 1: latency at the listed frame maps in the quad100 run
# ----------------------------------------------------------------------------
--- a/tb/rfa_tb.sv
+++ b/tb/rfa_tb.sv
@@ -19,7 +19,7 @@
   localparam real TCK_HALF_NS    = 5.0;
   localparam real SAMPLE_LEAD_NS = 0.01;
   localparam real DRIVE_DELAY_NS = 0.1;
-  localparam real WATCHDOG_NS    = 60000.0;
+  localparam real WATCHDOG_NS    = 100000.0;
   localparam int  CFG_TIMEOUT    = 200;
   localparam int  CHAIN_LIMIT    = 450;
   localparam int  CHAIN_SHIFTS   = CHAIN_LIMIT + 50;
@@ -169,6 +169,9 @@
   // scan
   bit            chains_stitched      = 1'b0;
 
+  // worst latency of the run, in ns
+  real           run_latency          = 0.0;
+
   // ==========================================================================
   // Clocks
   // ==========================================================================
@@ -895,7 +898,7 @@
       if (scoreboard.worst_latency > worst)
         worst = scoreboard.worst_latency;
     end
-    $display("FIGURE latency_cycles %0.2f", worst / CORE_PERIOD_NS);
+    run_latency = worst;
     end_group("4 x 100GbE started at eight phases");
 
     drain("4 x 100GbE end", 200.0);
@@ -903,6 +906,79 @@
   endtask
 
   // ==========================================================================
+  // Latency at single frame maps
+  // ==========================================================================
+
+  // The 4 x 100GbE latency is measured as in quad100, in a steady window and
+  // then over eight starts of the line at the phases of its first capture
+  // edge against clk_core. Each start is measured over the given number of
+  // frames, one for the closed core pipe gate and then enough to bring every
+  // client word back to the same frame position and lane pattern.
+  task automatic run_latency_map(string label, int rows, int pad, int offset, int pattern, int frames);
+    real    window_start;
+    real    window_end;
+    longint words_start [4];
+    real    worst;
+
+    // The maps follow quad100 in its run, and each starts from a power-on,
+    // which clears the block's counters and tracker. The model and
+    // scoreboard are made again to match, and the scoreboard's errors so far
+    // are carried into the bench's count.
+    bench_errors += scoreboard.errors;
+    model = new();
+    scoreboard = new(model);
+    line_pattern = pattern;
+    ready_mode = READY_HIGH;
+    power_on(make_config(rows, pad, 6, MODE_4X100GE), offset);
+
+    begin_group();
+    line_start(1);
+    acquire({label, " acquisition"});
+    end_group($sformatf("%s, acquisition at offset %0d", label, offset));
+
+    // steady window
+    begin_group();
+    wait_line_frames(2);
+    window_start = $realtime;
+    for (int k = 0; k < 4; k++)
+      words_start[k] = scoreboard.client_words[k];
+    scoreboard.set_latency_window(window_start, window_start + 3000.0);
+    previous_client_seen = -1;
+    order_check = 1'b1;
+    #3000.0;
+    order_check = 1'b0;
+    window_end = $realtime;
+    for (int k = 0; k < 4; k++)
+      $display("client %0d: %0.1f Gb/s, worst latency %0.2f cycles", k,
+               gbps(scoreboard.client_words[k] - words_start[k], window_start, window_end),
+               scoreboard.worst_client_latency[k] / CORE_PERIOD_NS);
+    worst = scoreboard.worst_latency;
+    end_group({label, ", steady window"});
+
+    // start phases
+    begin_group();
+    for (int step = 0; step < 8; step++) begin
+      drain($sformatf("%s before start phase %0d/8", label, step), 100.0);
+      line_start_at_phase(line_frame + 1, step / 8.0);
+      scoreboard.set_latency_window($realtime, 1.0e12);
+      wait_line_frames(frames);
+      scoreboard.latency_to = $realtime;
+      #50.0;
+      $display("start phase %0.3f: worst latency %0.2f cycles", step / 8.0,
+               scoreboard.worst_latency / CORE_PERIOD_NS);
+      if (scoreboard.worst_latency > worst)
+        worst = scoreboard.worst_latency;
+    end
+    $display("%s: worst latency %0.2f cycles", label, worst / CORE_PERIOD_NS);
+    if (worst > run_latency)
+      run_latency = worst;
+    end_group({label, ", started at eight phases"});
+
+    drain({label, " end"}, 200.0);
+    check_status_clean(label, offset);
+  endtask
+
+  // ==========================================================================
   // Run: sub-rated OTUC
   // ==========================================================================
 
@@ -1946,7 +2022,19 @@
 
     case (test_name)
       "workload":     run_workload();
-      "quad100":      run_quad100();
+      "quad100": begin
+        run_quad100();
+
+        // The frame maps of the RFA Specification, section 12.3, and the
+        // worst point of the operating range (RFA Latency Bound, section 5).
+        // Client words return to the same frame position and lane pattern
+        // after 32 frames of 77 rows (603 payload words), 8 frames of 64 rows
+        // at 7 pad words (500) and 32 frames at 10 pad words (497).
+        run_latency_map("77-row 4 x 100GbE", 77, 7, 40, PATTERN_NOMINAL, 33);
+        run_latency_map("7-word 4 x 100GbE", 64, 7, 40, PATTERN_SEVEN, 9);
+        run_latency_map("worst-case 4 x 100GbE", 64, 10, 63, PATTERN_SEVEN, 33);
+        $display("FIGURE latency_cycles %0.2f", run_latency / CORE_PERIOD_NS);
+      end
       "otuc":         run_otuc();
       "backpressure": run_backpressure();
       "overflow":     run_overflow();
