# ----------------------------------------------------------------------------
# eco3_tb.patch
# ECO 3: port rules in resets, frame map changes
# ----------------------------------------------------------------------------
--- a/tb/rfa_model.sv
+++ b/tb/rfa_model.sv
@@ -192,6 +192,7 @@
   typedef struct {
     logic [63:0] value;
     real         capture_ns;
+    real         frame_ns;
     bit          frame_start;
     bit          start_ok;
     bit          sync;
@@ -230,6 +231,11 @@
     longint          rows_written;
     longint          gap_rows;
 
+    // line flush at a frame map change under traffic
+    bit              flush_open;
+    real             flush_landed_ns;
+    longint          rows_uncertain;
+
     // aligner
     line_row_t       previous_row;
     bit              have_previous;
@@ -240,6 +246,7 @@
     int              misses;
     longint          oof_events;
     bit              frame_emit;
+    real             frame_ns;
     int              frame_offset;
     bit              frame_start_ok;
     bit              frame_first_pending;
@@ -264,6 +271,9 @@
       reloads = 0;
       rows_written = 0;
       gap_rows = 0;
+      flush_open = 0;
+      flush_landed_ns = 0.0;
+      rows_uncertain = 0;
       have_previous = 0;
       in_frame = 0;
       lock_offset = 0;
@@ -272,6 +282,7 @@
       misses = 0;
       oof_events = 0;
       frame_emit = 0;
+      frame_ns = 0.0;
       frame_offset = 0;
       frame_start_ok = 0;
       frame_first_pending = 0;
@@ -304,6 +315,29 @@
       sof_errors = 0;
       reloads = 0;
       rows_written = 0;
+      rows_uncertain = 0;
+    endfunction
+
+    // A frame map change flushes the buffers at both ends. With the line idle
+    // at a frame end the tracker simply loads again from the next ing_sof,
+    // with the gap tag on its first row.
+    function void flush_line();
+      locked = 0;
+      sof_run = 0;
+    endfunction
+
+    // Under traffic the flush starts at a line edge that the bench cannot
+    // see, so the rows from the write up to the first ing_sof after the
+    // transfer has been seen to land may or may not have been written. The
+    // model keeps following the stream and counts the one gap row directly.
+    function void flush_line_under_traffic();
+      gap_rows++;
+      flush_open = 1;
+      flush_landed_ns = 1.0e15;
+    endfunction
+
+    function void flush_landed(real at_ns);
+      flush_landed_ns = at_ns;
     endfunction
 
     function void clear_core_counters();
@@ -319,6 +353,8 @@
     function void push_cycle(logic [511:0] data, logic [7:0] valid, bit sof, real capture_ns);
       if (valid == 0)
         return;
+      if (sof && flush_open && capture_ns > flush_landed_ns)
+        flush_open = 0;
 
       // frame start check
       if (sof) begin
@@ -382,6 +418,8 @@
       row.gap = gap_pending;
       gap_pending = 0;
       rows_written++;
+      if (flush_open)
+        rows_uncertain++;
       take_row(row);
     endfunction
 
@@ -423,6 +461,7 @@
         next_config_pending = 0;
       end
 
+      frame_ns = row0.capture_ns[0];
       window = window_of(row0, row1);
       hit = -1;
       for (int offset = 0; offset < 512; offset++) begin
@@ -477,6 +516,7 @@
         word.value = window[start_bit +: 64];
         word.capture_ns = (start_bit < 512) ? lower.capture_ns[start_bit / 64]
                                             : upper.capture_ns[start_bit / 64 - 8];
+        word.frame_ns = frame_ns;
         word.frame_start = frame_first_pending;
         word.start_ok = frame_first_pending && frame_start_ok;
         word.sync = frame_first_pending && sync_pending;
@@ -508,13 +548,17 @@
   // runs in segments that each start at a frame start on a fresh gearbox word.
   // A new segment is accepted only inside a window opened around a
   // disturbance, or at a sync point that the model predicts, where the old
-  // segment must first deliver every complete word.
+  // segment must first deliver every complete word. After a frame map change
+  // or a reset a new segment must also start at a frame that began after it,
+  // so that no word formed from old rows with a new map is taken.
   class rfa_scoreboard;
 
     rfa_model model;
 
     int       mode;
     bit       window;
+    real      fresh_after_ns;
+    bit       stale_match;
     int       errors;
     int       printed;
 
@@ -547,6 +591,8 @@
       model = model_handle;
       mode = MODE_400GE;
       window = 1;
+      fresh_after_ns = 0.0;
+      stale_match = 0;
       errors = 0;
       printed = 0;
       segment = 0;
@@ -660,6 +706,7 @@
       longint candidate;
 
       total_words++;
+      stale_match = 0;
 
       // continuation of the client's own stream
       accepted = 0;
@@ -684,6 +731,11 @@
         end
       end
 
+      if (!accepted && stale_match) begin
+        fail($sformatf("client 0 word at %0.3f ns starts a stream at a frame older than the map change or reset at %0.3f ns",
+                       time_ns, fresh_after_ns));
+        return;
+      end
       if (!accepted) begin
         report_mismatch(data, sof, client, time_ns);
         return;
@@ -705,8 +757,13 @@
           continue;
         if (!window && !(model.expected[p].sync && p == forced_end))
           continue;
-        if (word_matches(mode, p, 0, 0, data, sof, status))
-          return p;
+        if (!word_matches(mode, p, 0, 0, data, sof, status))
+          continue;
+        if (model.expected[p].frame_ns < fresh_after_ns) begin
+          stale_match = 1;
+          continue;
+        end
+        return p;
       end
       return -1;
     endfunction
--- a/tb/rfa_tb.sv
+++ b/tb/rfa_tb.sv
@@ -20,6 +20,10 @@
   localparam real SAMPLE_LEAD_NS = 0.01;
   localparam real DRIVE_DELAY_NS = 0.1;
   localparam real WATCHDOG_NS    = 100000.0;
+  localparam real CORE_START_NS  = 0.37;
+  localparam real LINE_START_NS  = 0.81;
+  localparam real CFG_START_NS   = 2.9;
+  localparam real POWER_UP_NS    = 0.2;
   localparam int  CFG_TIMEOUT    = 200;
   localparam int  CHAIN_LIMIT    = 450;
   localparam int  CHAIN_SHIFTS   = CHAIN_LIMIT + 50;
@@ -64,9 +68,9 @@
   logic         clk_core   = 1'b0;
   logic         clk_cfg    = 1'b0;
   logic         tck_scan   = 1'b0;
-  logic         rst_line_n = 1'b0;
-  logic         rst_core_n = 1'b0;
-  logic         rst_cfg_n  = 1'b0;
+  logic         rst_line_n = 1'b1;
+  logic         rst_core_n = 1'b1;
+  logic         rst_cfg_n  = 1'b1;
   logic [511:0] ing_data   = '0;
   logic [7:0]   ing_valid  = '0;
   logic         ing_sof    = 1'b0;
@@ -164,8 +168,18 @@
   real           core_edge_ns         = 0.0;
   int            core_reset_edges     = 0;
   int            cfg_reset_edges      = 0;
+  bit            core_reset_sampled   = 1'b0;
+  bit            cfg_reset_sampled    = 1'b0;
+  bit            core_reset_checked   = 1'b0;
+  bit            cfg_reset_checked    = 1'b0;
+  bit            core_reset_reported  = 1'b0;
+  bit            cfg_reset_reported   = 1'b0;
   bit            previous_ack         = 1'b0;
 
+  // frame map registers as the cfg domain holds them
+  frame_config_t held_config;
+  bit            map_changed          = 1'b0;
+
   // scan
   bit            chains_stitched      = 1'b0;
 
@@ -182,7 +196,7 @@
   // The sample events fire just ahead of each rising edge, so that outputs
   // and the bench's own inputs are read settled, without a race at the edge.
   initial begin
-    #0.37;
+    #(CORE_START_NS);
     forever begin
       clk_core = 1'b1;
       #(CORE_HALF_NS);
@@ -194,7 +208,7 @@
   end
 
   initial begin
-    #0.81;
+    #(LINE_START_NS);
     forever begin
       clk_line = 1'b1;
       #(LINE_HALF_NS);
@@ -204,7 +218,7 @@
   end
 
   initial begin
-    #2.9;
+    #(CFG_START_NS);
     forever begin
       clk_cfg = 1'b1;
       #(CFG_HALF_NS);
@@ -451,14 +465,82 @@
   // Port monitors
   // ==========================================================================
 
+  // An edge counts as an edge of the reset when the reset port was already
+  // low at the sample point before it, so that a reset falling at the edge
+  // itself is not judged on that edge. The first edge of each clock has no
+  // sample point of its own, so the port is read just before it here.
+  initial begin
+    #(CORE_START_NS - SAMPLE_LEAD_NS);
+    core_reset_sampled = !rst_core_n;
+    forever begin
+      @(core_sample);
+      core_reset_sampled = !rst_core_n;
+    end
+  end
+
+  initial begin
+    #(CFG_START_NS - SAMPLE_LEAD_NS);
+    cfg_reset_sampled = !rst_cfg_n;
+    forever begin
+      @(cfg_sample);
+      cfg_reset_sampled = !rst_cfg_n;
+    end
+  end
+
   always @(posedge clk_core)
-    core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;
+    core_reset_edges <= core_reset_sampled ? core_reset_edges + 1 : 0;
 
   always @(posedge clk_core)
     core_edge_ns = $realtime;
 
   always @(posedge clk_cfg)
-    cfg_reset_edges <= rst_cfg_n ? 0 : cfg_reset_edges + 1;
+    cfg_reset_edges <= cfg_reset_sampled ? cfg_reset_edges + 1 : 0;
+
+  // The port rules of a reset are checked for every reset that starts in
+  // functional mode, including the power-up reset, whether or not the
+  // traffic checks are on. A reset held from test mode is not checked,
+  // because the shift leaves the flops in a state the bench cannot know.
+  always @(negedge rst_core_n)
+    core_reset_checked = !test_mode;
+
+  always @(negedge rst_cfg_n) begin
+    cfg_reset_checked = !test_mode;
+    held_config = default_config();
+  end
+
+  always @(posedge test_mode) begin
+    core_reset_checked = 1'b0;
+    cfg_reset_checked = 1'b0;
+  end
+
+  // egress in a core reset
+  initial begin
+    forever begin
+      @(core_sample);
+      if (core_reset_edges == 0) begin
+        core_reset_reported = 1'b0;
+      end else if (core_reset_checked && !test_mode && !core_reset_reported
+                   && (egr_valid || egr_sof || egr_client != 2'd0)) begin
+        core_reset_reported = 1'b1;
+        fail($sformatf("egress not low %0d clk_core edges into a core reset: egr_valid %b, egr_sof %b, egr_client %0d",
+                       core_reset_edges, egr_valid, egr_sof, egr_client));
+      end
+    end
+  end
+
+  // register port in a cfg reset
+  initial begin
+    forever begin
+      @(cfg_sample);
+      if (cfg_reset_edges == 0) begin
+        cfg_reset_reported = 1'b0;
+      end else if (cfg_reset_checked && !test_mode && !cfg_reset_reported && (cfg_ack || cfg_rdata != '0)) begin
+        cfg_reset_reported = 1'b1;
+        fail($sformatf("register port not low %0d clk_cfg edges into a cfg reset: cfg_ack %b, cfg_rdata 0x%08h",
+                       cfg_reset_edges, cfg_ack, cfg_rdata));
+      end
+    end
+  end
 
   // egress protocol and scoreboard
   initial begin
@@ -469,9 +551,6 @@
         continue;
       end
 
-      if (core_reset_edges >= 1 && egr_valid)
-        fail("egr_valid high while the core domain is in reset");
-
       // Only a core reset or a pipeline restart may withdraw a presented word.
       if (previous_valid && !previous_ready && !withdraw_allowed) begin
         if (!egr_valid)
@@ -504,8 +583,6 @@
       if (checks_on && !test_mode) begin
         if (cfg_ack && !previous_ack && !cfg_req)
           fail("cfg_ack rose without cfg_req");
-        if (cfg_reset_edges >= 1 && cfg_ack)
-          fail("cfg_ack high while the cfg domain is in reset");
       end
       previous_ack = cfg_ack;
     end
@@ -554,8 +631,28 @@
       fail($sformatf("cfg_ack stuck high after access to 0x%03h", address));
   endtask
 
+  // A new value in a frame map register flushes the buffers when it lands.
+  function automatic bit map_write_changes(logic [11:0] address, logic [31:0] data);
+    case (address)
+      ADDR_CONTROL:      return data[1:0] != held_config.client_mode[1:0];
+      ADDR_FRAME_ROWS:   return data[10:0] != held_config.frame_rows[10:0];
+      ADDR_PAD_WORDS:    return data[5:0] != held_config.pad_words[5:0];
+      ADDR_OTUC_COLUMNS: return data[3:0] != held_config.otuc_columns[3:0];
+      default:           return 1'b0;
+    endcase
+  endfunction
+
   task automatic write_register(logic [11:0] address, logic [31:0] data);
     logic [31:0] unused;
+    if (map_write_changes(address, data))
+      map_changed = 1'b1;
+    case (address)
+      ADDR_CONTROL:      held_config.client_mode = data[1:0];
+      ADDR_FRAME_ROWS:   held_config.frame_rows = data[10:0];
+      ADDR_PAD_WORDS:    held_config.pad_words = data[5:0];
+      ADDR_OTUC_COLUMNS: held_config.otuc_columns = data[3:0];
+      default: ;
+    endcase
     cfg_access(1'b1, address, data, unused);
   endtask
 
@@ -571,6 +668,23 @@
                      name, address, value, expected, mask));
   endtask
 
+  // After a frame map change under traffic the model knows ROWS_WRITTEN only
+  // within the rows that the flush may have dropped, and takes the block's
+  // count once it lies in that range.
+  task automatic expect_rows_written(string name);
+    logic [31:0] value;
+    longint      low;
+    read_register(ADDR_ROWS_WRITTEN, value);
+    low = model.rows_written - model.rows_uncertain;
+    if (value < low || value > model.rows_written) begin
+      fail($sformatf("%s (0x%03h) reads %0d, expected %0d to %0d", name, ADDR_ROWS_WRITTEN, value, low,
+                     model.rows_written));
+    end else begin
+      model.rows_written = value;
+      model.rows_uncertain = 0;
+    end
+  endtask
+
   task automatic wait_config_landed();
     logic [31:0] value;
     int          tries;
@@ -618,12 +732,22 @@
     scoreboard.mode = effective_mode(value);
   endfunction
 
-  task automatic power_on(frame_config_t value, int offset);
-    source.offset = offset;
-    use_config(value);
+  // At power-up the reset ports fall together just before the first clock
+  // edges, so that those edges find every register as it powered up. The RTL
+  // runs start from zeros, and only a run from random starts makes this a
+  // test of the reset.
+  task automatic power_up_reset();
+    if ($realtime < POWER_UP_NS)
+      #(POWER_UP_NS - $realtime);
     rst_line_n = 1'b0;
     rst_core_n = 1'b0;
     rst_cfg_n = 1'b0;
+  endtask
+
+  task automatic power_on(frame_config_t value, int offset);
+    source.offset = offset;
+    use_config(value);
+    power_up_reset();
     #20.3;
     rst_cfg_n = 1'b1;
     #3.7;
@@ -638,11 +762,34 @@
 
   // The line must idle at a frame end while the configuration changes.
   task automatic reconfigure(frame_config_t value);
+    real written;
+    written = $realtime;
+    map_changed = 1'b0;
     write_config(value);
     wait_config_landed();
+    if (map_changed) begin
+      model.flush_line();
+      scoreboard.fresh_after_ns = written;
+    end
     use_config(value);
   endtask
 
+  // A frame map change under traffic flushes the line from an edge that the
+  // bench cannot see, so the model is told when the write starts and when
+  // the transfer is seen to have landed.
+  task automatic change_map_under_traffic(logic [11:0] address, logic [31:0] data, real fresh_ns);
+    bit changes;
+    changes = map_write_changes(address, data);
+    if (changes) begin
+      model.flush_line_under_traffic();
+      scoreboard.fresh_after_ns = fresh_ns;
+    end
+    write_register(address, data);
+    wait_config_landed();
+    if (changes)
+      model.flush_landed($realtime);
+  endtask
+
   task automatic wait_egress_idle(real quiet_ns);
     while ($realtime - last_transfer_ns < quiet_ns)
       @(posedge clk_core);
@@ -698,7 +845,7 @@
     expect_register("SOF_ERRORS", ADDR_SOF_ERRORS, 32'hffff, model.sof_errors);
     expect_register("RELOADS", ADDR_RELOADS, 32'hffff, model.reloads);
     expect_register("DROPPED_ROWS", ADDR_DROPPED_ROWS, 32'hffff, 0);
-    expect_register("ROWS_WRITTEN", ADDR_ROWS_WRITTEN, 32'hffff_ffff, model.rows_written);
+    expect_rows_written("ROWS_WRITTEN");
     expect_register("CORE_STATUS", ADDR_CORE_STATUS, 32'h01ff_0001, {7'h0, offset[8:0], 15'h0, 1'b1});
     expect_register("OOF_EVENTS", ADDR_OOF_EVENTS, 32'hffff, model.oof_events);
     expect_register("CLIENT_WORDS", ADDR_CLIENT_WORDS, 32'hffff_ffff, scoreboard.total_words);
@@ -1037,6 +1184,63 @@
   // Run: back-pressure
   // ==========================================================================
 
+  // One frame map register changes while egr_ready is low and rows of the
+  // old map stand in the buffers behind the stalled pipeline. egr_ready
+  // falls at row 5 or 12 of a 64-row frame and the line stops at the end of
+  // the next frame, which leaves about 126 or 118 rows in the buffers, close
+  // to the 127 that they take, with no row refused. No word formed from the
+  // old rows with the new map may leave.
+  localparam int BACKLOG_ROWS [2] = '{5, 12};
+
+  task automatic change_with_backlog(string label, logic [11:0] address, frame_config_t value, int ready_row);
+    int          segments_before;
+    logic [31:0] status;
+    logic [31:0] data;
+
+    begin_group();
+    line_start(line_frame + 2);
+    wait_line_frames(2);
+    while (line_word < 8 * ready_row)
+      @(posedge clk_line);
+    ready_mode = READY_LOW;
+    wait_line_frames(1);
+    line_stop_at_frame_end();
+    #50.0;
+    read_register(ADDR_LINE_STATUS, status);
+    if (status[1])
+      fail($sformatf("%s: the backlog overflowed the buffers", label));
+
+    case (address)
+      ADDR_CONTROL:    data = value.client_mode;
+      ADDR_FRAME_ROWS: data = value.frame_rows;
+      ADDR_PAD_WORDS:  data = value.pad_words;
+      default:         data = value.otuc_columns;
+    endcase
+    segments_before = scoreboard.segments_started;
+    scoreboard.window = 1'b1;
+    withdraw_allowed = 1'b1;
+    scoreboard.fresh_after_ns = $realtime;
+    scoreboard.mode = effective_mode(value);
+    model.set_config_after(value, $realtime);
+    source_next = value;
+    source_pending = 1'b1;
+    write_register(address, data);
+    wait_config_landed();
+    model.restart_aligner();
+    model.flush_line();
+
+    // backlog released, then frames of the new map
+    ready_mode = READY_HIGH;
+    #300.0;
+    line_start(line_frame + 2);
+    wait_resumed(segments_before, 3000.0, label);
+    scoreboard.window = 1'b0;
+    withdraw_allowed = 1'b0;
+    wait_line_frames(2);
+    drain(label, 200.0);
+    end_group($sformatf("map change with a backlog, %s, egr_ready low from row %0d", label, ready_row));
+  endtask
+
   task automatic run_backpressure();
     frame_config_t value;
 
@@ -1074,6 +1278,21 @@
     drain("400GbE back-pressure", 200.0);
     end_group("egr_ready toggling every cycle");
 
+    // frame map changes with a backlog
+    line_pattern = PATTERN_NOMINAL;
+    foreach (BACKLOG_ROWS[i]) begin
+      change_with_backlog("CONTROL 400GbE to 4 x 100GbE", ADDR_CONTROL, make_config(64, 7, 6, MODE_4X100GE),
+                          BACKLOG_ROWS[i]);
+      change_with_backlog("CONTROL 4 x 100GbE to 400GbE", ADDR_CONTROL, make_config(64, 7, 6, MODE_400GE),
+                          BACKLOG_ROWS[i]);
+      change_with_backlog("PAD_WORDS 7 to 3", ADDR_PAD_WORDS, make_config(64, 3, 6, MODE_400GE), BACKLOG_ROWS[i]);
+      change_with_backlog("PAD_WORDS 3 to 7", ADDR_PAD_WORDS, make_config(64, 7, 6, MODE_400GE), BACKLOG_ROWS[i]);
+      change_with_backlog("FRAME_ROWS 64 to 128", ADDR_FRAME_ROWS, make_config(128, 7, 6, MODE_400GE),
+                          BACKLOG_ROWS[i]);
+      reconfigure(make_config(64, 7, 6, MODE_400GE));
+    end
+    line_pattern = PATTERN_RANDOM;
+
     // 4 x 100GbE under back-pressure
     // FRAME_ROWS is written as 10 here, which must act as 64.
     begin_group();
@@ -1292,6 +1511,7 @@
     ready_at_negedge = 1'b1;
     rst_core_n = 1'b0;
     asserted = $realtime;
+    scoreboard.fresh_after_ns = asserted;
     if (width_ns >= 150.0) begin
       #30.0;
       read_register(ADDR_CONFIG_STATUS, value);
@@ -1338,8 +1558,21 @@
     end_group("core reset 150 ns mid-traffic");
 
     // reset with the core gates closed
+    // The egress register takes the next client in turn when egr_valid
+    // falls, so the egress is left idle after a client 2 word with
+    // egr_client at 3 behind the closed egress gate. Each frame of 63
+    // gearbox words moves the last client by one. The reset falls 0.3 ns
+    // after a clk_core edge.
     begin_group();
     drain("before the core reset with the line down", 300.0);
+    for (int frames = 0; frames < 4 && egr_client != 2'd3; frames++) begin
+      line_start(line_frame);
+      drain("before the core reset with the line down", 300.0);
+    end
+    if (egr_valid || egr_client != 2'd3)
+      fail($sformatf("egress idle with egr_client %0d after client %0d, meant 3", egr_client, previous_client_seen));
+    @(posedge clk_core);
+    #0.3;
     core_reset_pulse(20.0, 1'b0);
     #200.0;
     scoreboard.window = 1'b1;
@@ -1362,6 +1595,41 @@
   // Run: cfg reset alone
   // ==========================================================================
 
+  // Rows of the frame at which the cfg resets under traffic fall
+  localparam int OTUC_RESET_ROWS [9] = '{3, 14, 26, 37, 49, 60, 72, 84, 89};
+  localparam int QUAD_RESET_ROWS [6] = '{4, 25, 47, 70, 93, 117};
+
+  task automatic cfg_reset_under_traffic(real width_ns);
+    scoreboard.window = 1'b0;
+    withdraw_allowed = 1'b1;
+    scoreboard.fresh_after_ns = $realtime;
+    rst_cfg_n = 1'b0;
+    #(width_ns);
+    rst_cfg_n = 1'b1;
+  endtask
+
+  // The defaults that the reset sends do not fit the decoder's frames, so
+  // after the words already in the pipeline no word may leave. The line
+  // stops at the end of the frame, and the next map is written with the
+  // line idle.
+  task automatic cfg_reset_with_map(string label, frame_config_t value, int row, real delay_ns);
+    begin_group();
+    reconfigure(value);
+    line_start(line_frame + 2);
+    acquire({label, " acquisition"});
+    wait_line_frames(1);
+    while (line_word < 8 * row)
+      @(posedge clk_line);
+    #(delay_ns);
+    cfg_reset_under_traffic(20.0);
+    line_stop_at_frame_end();
+    wait_config_landed();
+    model.restart_aligner();
+    wait_egress_idle(100.0);
+    withdraw_allowed = 1'b0;
+    end_group($sformatf("cfg reset under traffic, %s, row %0d", label, row));
+  endtask
+
   task automatic run_cfg_reset();
     frame_config_t value;
     logic [31:0]   read_value;
@@ -1370,6 +1638,22 @@
     line_pattern = PATTERN_NOMINAL;
     ready_mode = READY_HIGH;
     power_on(value, 5);
+
+    // cfg reset with the port idle after a read
+    // The read leaves VERSION on cfg_rdata behind the closed cfg gate, and
+    // the reset falls 1 ns after a clk_cfg edge.
+    begin_group();
+    expect_register("VERSION", ADDR_VERSION, 32'hffff_ffff, VERSION_VALUE);
+    repeat (12) @(posedge clk_cfg);
+    #1.0;
+    rst_cfg_n = 1'b0;
+    repeat (3) @(posedge clk_cfg);
+    #2.0;
+    rst_cfg_n = 1'b1;
+    expect_register("VERSION in the first cfg cycle after a cfg reset", ADDR_VERSION, 32'hffff_ffff, VERSION_VALUE);
+    wait_config_landed();
+    end_group("cfg reset with the port idle after a VERSION read");
+
     write_register(ADDR_LINE_GATE_HOLD, 20);
     write_register(ADDR_CORE_GATE_HOLD, 3);
     wait_config_landed();
@@ -1379,23 +1663,35 @@
     wait_line_frames(2);
 
     // mid-traffic with cfg_req low
+    // Until the defaults land only words already in the pipeline may leave,
+    // and the stream that follows must start at a frame after the reset.
     begin_group();
-    scoreboard.window = 1'b1;
-    withdraw_allowed = 1'b1;
     #(3.0 + $urandom_range(9, 0));
-    rst_cfg_n = 1'b0;
-    #30.0;
-    rst_cfg_n = 1'b1;
+    cfg_reset_under_traffic(30.0);
     read_register(ADDR_LINE_GATE_HOLD, read_value);
     expect_value("LINE_GATE_HOLD in the first cfg cycle after a cfg reset", read_value[7:0], 8);
     expect_register("CORE_GATE_HOLD", ADDR_CORE_GATE_HOLD, 32'hff, 8);
     wait_config_landed();
-    wait_line_frames(4);
-    scoreboard.window = 1'b0;
+    model.restart_aligner();
+    acquire("stream after a cfg reset mid-traffic");
     withdraw_allowed = 1'b0;
     wait_line_frames(3);
     end_group("cfg reset mid-traffic");
 
+    // cfg reset under traffic with a frame map other than the defaults, at
+    // several places in the frame
+    drain("before the cfg resets with other frame maps", 100.0);
+    foreach (OTUC_RESET_ROWS[i])
+      cfg_reset_with_map("OTUC 91 rows, 5 columns", make_config(91, 7, 5, MODE_OTUC), OTUC_RESET_ROWS[i], 0.13 * i);
+    foreach (QUAD_RESET_ROWS[i])
+      cfg_reset_with_map("4 x 100GbE 124 rows", make_config(124, 7, 6, MODE_4X100GE), QUAD_RESET_ROWS[i], 0.29 * i);
+    begin_group();
+    reconfigure(default_config());
+    line_start(line_frame + 2);
+    acquire("default configuration after the cfg resets");
+    wait_line_frames(2);
+    end_group("default configuration after the cfg resets");
+
     // cfg reset with the gates closed
     begin_group();
     drain("before 4 x 100GbE at 64 rows", 100.0);
@@ -1579,8 +1875,7 @@
     model.set_config_after(value, $realtime);
     source_next = value;
     source_pending = 1'b1;
-    write_register(ADDR_FRAME_ROWS, value.frame_rows);
-    wait_config_landed();
+    change_map_under_traffic(ADDR_FRAME_ROWS, value.frame_rows, $realtime);
     model.restart_aligner();
     if (line_frame != frame)
       fail("FRAME_ROWS transfer did not land inside the 1040-row frame");
@@ -1617,6 +1912,8 @@
     logic [31:0]   read_value;
     int            segments_before;
     longint        words_at_clear;
+    real           map_start;
+    int            tries;
 
     value = default_config();
     ready_mode = READY_HIGH;
@@ -1718,8 +2015,7 @@
       source_next = value;
       source_pending = 1'b1;
       scoreboard.mode = effective_mode(value);
-      write_register(ADDR_CONTROL, modes[i]);
-      wait_config_landed();
+      change_map_under_traffic(ADDR_CONTROL, modes[i], $realtime + 60.0);
       wait_resumed(segments_before, 3000.0, $sformatf("client mode %0d under traffic", modes[i]));
       scoreboard.window = 1'b0;
       withdraw_allowed = 1'b0;
@@ -1734,7 +2030,7 @@
     expect_register("SOF_ERRORS", ADDR_SOF_ERRORS, 32'hffff, model.sof_errors);
     expect_register("RELOADS", ADDR_RELOADS, 32'hffff, 0);
     expect_register("DROPPED_ROWS", ADDR_DROPPED_ROWS, 32'hffff, 0);
-    expect_register("ROWS_WRITTEN", ADDR_ROWS_WRITTEN, 32'hffff_ffff, model.rows_written);
+    expect_rows_written("ROWS_WRITTEN");
     expect_register("CORE_STATUS", ADDR_CORE_STATUS, 32'h01ff_0001, {7'h0, 9'd333, 15'h0, 1'b1});
     expect_register("OOF_EVENTS", ADDR_OOF_EVENTS, 32'hffff, 0);
     expect_register("CLIENT_WORDS", ADDR_CLIENT_WORDS, 32'hffff_ffff, scoreboard.total_words);
@@ -1785,6 +2081,45 @@
       expect_register("ROWS_WRITTEN", ADDR_ROWS_WRITTEN, 32'hffff_ffff, model.rows_written);
     end
     end_group("configuration writes keep the counters");
+
+    // frame-map write during a core reset
+    // The core stays in reset until the line has landed the new map, held,
+    // and its transfer has ended, so the core's map transfer can only start
+    // after the reset. The change must then complete and the stream resume
+    // with the new map.
+    begin_group();
+    value = make_config(64, 7, 6, MODE_400GE);
+    map_start = $realtime;
+    rst_core_n = 1'b0;
+    #30.0;
+    write_register(ADDR_PAD_WORDS, value.pad_words);
+    tries = 0;
+    do begin
+      read_register(ADDR_CONFIG_STATUS, read_value);
+      tries++;
+    end while (read_value[0] && tries < 20);
+    expect_value("CONFIG_STATUS with the map landed at the line in a core reset", read_value[3:0], 4'b1010);
+    repeat (8) @(posedge clk_cfg);
+    rst_core_n = 1'b1;
+
+    tries = 0;
+    do begin
+      read_register(ADDR_CONFIG_STATUS, read_value);
+      tries++;
+    end while (read_value[3:0] != 0 && tries < 40);
+    if (read_value[3:0] != 0)
+      fail($sformatf("map written in a core reset still pending after the reset, CONFIG_STATUS 0x%0h", read_value));
+
+    model.flush_line();
+    scoreboard.fresh_after_ns = map_start;
+    use_config(value);
+    line_start(line_frame + 2);
+    acquire("acquisition after a map written in a core reset");
+    wait_line_frames(3);
+    drain("after a map written in a core reset", 200.0);
+    expect_register("PAD_WORDS", ADDR_PAD_WORDS, 32'h3f, 7);
+    expect_register("CORE_STATUS", ADDR_CORE_STATUS, 32'h01ff_0001, {7'h0, 9'd333, 15'h0, 1'b1});
+    end_group("frame-map write in a core reset");
   endtask
 
   // ==========================================================================
@@ -1921,6 +2256,40 @@
     end
   endtask
 
+  // scan_en rises and falls without a shift, and tck_scan then stays low
+  // while the window is held open.
+  task automatic capture_window(real open_ns);
+    scan_en = 1'b1;
+    #20.0;
+    scan_en = 1'b0;
+    #(open_ns);
+  endtask
+
+  // A LINE_GATE_HOLD write on tck_scan goes to the line alone. Its request
+  // crosses two synchronizer stages on line edges and lands on the next
+  // edge, so with one launch and one capture pulse per capture it lands in
+  // the second capture. Between captures tck_scan lets cfg see the
+  // acknowledge.
+  task automatic captures_to_land_line(logic [7:0] hold, real open_ns, output int captures);
+    logic [31:0] status;
+
+    scan_cfg_access(1'b1, ADDR_LINE_GATE_HOLD, {24'h0, hold}, status);
+    repeat (30) tck_pulse();
+    scan_cfg_access(1'b0, ADDR_CONFIG_STATUS, 32'h0, status);
+    expect_value("CONFIG_STATUS line bit in test mode before a capture", status[0], 1);
+
+    captures = 0;
+    while (status[0] && captures < 6) begin
+      capture_window(open_ns);
+      captures++;
+      repeat (8) tck_pulse();
+      scan_cfg_access(1'b0, ADDR_CONFIG_STATUS, 32'h0, status);
+    end
+  endtask
+
+  // capture windows of the line captures
+  localparam real LINE_WINDOWS_NS [2] = '{30.0, 600.0};
+
   task automatic run_scan();
     logic [63:0]   pattern;
     logic          bit_a;
@@ -1928,12 +2297,14 @@
     int            updates;
     logic [31:0]   status;
     frame_config_t value;
+    int            captures;
 
     // Bits B = 1 and A = 0 go in with a whole load before power-up, with the
     // resets held. A shift after the traffic would move the datapath flops
     // of a stitched netlist and leave the egress in a state that the bench
     // cannot know, so the capture below follows the traffic without a shift.
     begin_group();
+    power_up_reset();
     set_test_mode(1'b1);
     #20.0;
     load_chains(1'b1, 1'b0);
@@ -1961,6 +2332,20 @@
     set_test_mode(1'b1);
     #20.0;
 
+    // With A = 0 from the load the line takes no pulse, so a write to the
+    // line alone stays pending through a capture held open with clk_line
+    // running. The core takes its two pulses here with egr_ready low.
+    begin_group();
+    scan_cfg_access(1'b1, ADDR_LINE_GATE_HOLD, 32'd12, status);
+    repeat (30) tck_pulse();
+    scan_cfg_access(1'b0, ADDR_CONFIG_STATUS, 32'h0, status);
+    expect_value("CONFIG_STATUS line bit in test mode before a capture", status[0], 1);
+    capture_window(200.0);
+    repeat (8) tck_pulse();
+    scan_cfg_access(1'b0, ADDR_CONFIG_STATUS, 32'h0, status);
+    expect_value("CONFIG_STATUS line bit after a capture with the line at-speed bit clear", status[0], 1);
+    end_group("no line pulse in a capture with bit A clear");
+
     // With B = 1 from the load, scan_en rises and falls without a shift, and
     // each capture pulse moves the held words one place at the egress.
     begin_group();
@@ -2027,6 +2412,17 @@
     scan_in[31] = 1'b0;
     end_group("controller chain holds with scan_en low");
 
+    // A = 1 and B = 0 for the line captures after the functional reset
+    begin_group();
+    scan_en = 1'b1;
+    scan_shift(1'b0);
+    scan_shift(1'b1);
+    if (scan_out[31] !== 1'b0)
+      fail("bit B is not 0 after shifting in B = 0 and A = 1");
+    scan_en = 1'b0;
+    scan_in[31] = 1'b0;
+    end_group("controller chain set to A = 1, B = 0");
+
     // back to functional mode
     begin_group();
     #20.0;
@@ -2049,6 +2445,29 @@
     acquire("acquisition after scan");
     wait_line_frames(4);
     end_group("functional mode after scan");
+
+    // Only the line takes pulses now. Each write starts from a settled
+    // transfer, so test mode is left in between, and it must land in the
+    // second capture whether the window stays open for 30 ns or for 600 ns.
+    begin_group();
+    drain("before the line captures", 200.0);
+    foreach (LINE_WINDOWS_NS[i]) begin
+      checks_on = 1'b0;
+      set_test_mode(1'b1);
+      #20.0;
+      captures_to_land_line(8'd20 + 8'(i), LINE_WINDOWS_NS[i], captures);
+      expect_value($sformatf("captures to land a line transfer with the window open %0.0f ns", LINE_WINDOWS_NS[i]),
+                   captures, 2);
+      set_test_mode(1'b0);
+      #50.0;
+      checks_on = 1'b1;
+      wait_config_landed();
+    end
+    expect_register("LINE_GATE_HOLD after the line captures", ADDR_LINE_GATE_HOLD, 32'hff, 21);
+    line_start(line_frame + 2);
+    wait_line_frames(4);
+    drain("after the line captures", 200.0);
+    end_group("one launch and one capture pulse of clk_line per capture");
   endtask
 
   // ==========================================================================
@@ -2059,6 +2478,7 @@
     source = new();
     model = new();
     scoreboard = new(model);
+    held_config = default_config();
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("period_ns=%f", period_ns))
