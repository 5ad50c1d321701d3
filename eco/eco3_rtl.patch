# ----------------------------------------------------------------------------
# eco3_rtl.patch
# ECO 3: resets, cfg reset, snapshot and frame-map fixes
# ----------------------------------------------------------------------------
--- a/rtl/rfa.sv
+++ b/rtl/rfa.sv
@@ -222,6 +222,7 @@
     .clk_core          (clk_core_pipe),
     .rst_core          (rst_core),
     .core_config_valid (core_config_valid),
+    .map_flush         (core_config_restart),
     .clear_toggle      (core_config.clear_toggle),
     .rd_valid          (rd_valid),
     .rd_data           (rd_data),
--- a/rtl/rfa_clock_controller.sv
+++ b/rtl/rfa_clock_controller.sv
@@ -8,6 +8,7 @@
   input  logic test_mode,
   input  logic scan_en,
   input  logic at_speed,
+  input  logic reset,
   output logic clk_out
 );
 
@@ -16,6 +17,7 @@
   logic pulse_start;
   logic pulse_first;
   logic pulse_enable;
+  logic pulse_gate_enable;
   logic clk_pulsed;
   logic select_scan;
 
@@ -54,9 +56,15 @@
   // Pulse gate and scan mux
   // ==========================================================================
 
+  // Outside test mode the asserted domain reset opens the gate, so the first
+  // PLL edge of a reset passes whatever the enable flop powers up with. The
+  // term is not test_mode alone because a constant enable would stop the
+  // clock in the flow's timing of the functional mode.
+  assign pulse_gate_enable = pulse_enable | (reset & !test_mode);
+
   rfa_clock_gate u_pulse_gate (
     .clk_in  (clk_pll),
-    .enable  (pulse_enable),
+    .enable  (pulse_gate_enable),
     .scan_en (1'b0),
     .clk_out (clk_pulsed)
   );
--- a/rtl/rfa_clocking.sv
+++ b/rtl/rfa_clocking.sv
@@ -67,6 +67,12 @@
   logic [2:0] cfg_reset_count;
   logic       cfg_enable;
 
+  // gate enables with the reset term
+  logic       line_gate_enable;
+  logic       core_pipe_gate_enable;
+  logic       core_egress_gate_enable;
+  logic       cfg_gate_enable;
+
   // ==========================================================================
   // Controller configuration chain
   // ==========================================================================
@@ -93,6 +99,7 @@
     .test_mode (test_mode),
     .scan_en   (scan_en),
     .at_speed  (at_speed_line),
+    .reset     (rst_line),
     .clk_out   (clk_line_free)
   );
 
@@ -102,6 +109,7 @@
     .test_mode (test_mode),
     .scan_en   (scan_en),
     .at_speed  (at_speed_core),
+    .reset     (rst_core),
     .clk_out   (clk_core_free)
   );
 
@@ -182,9 +190,14 @@
     end
   end
 
+  // The asserted reset opens the gate without waiting for the enable
+  // register, so the first edge of a reset reaches the gated registers even
+  // when the gate was closed. The same holds for the gates below.
+  assign line_gate_enable = line_enable | rst_line;
+
   rfa_clock_gate u_gate_line (
     .clk_in  (clk_line_free),
-    .enable  (line_enable),
+    .enable  (line_gate_enable),
     .scan_en (scan_en),
     .clk_out (clk_line_gated)
   );
@@ -250,16 +263,19 @@
 
   assign core_pipe_enabled = core_pipe_enable;
 
+  assign core_pipe_gate_enable   = core_pipe_enable | rst_core;
+  assign core_egress_gate_enable = core_egress_enable | rst_core;
+
   rfa_clock_gate u_gate_core_pipe (
     .clk_in  (clk_core_free),
-    .enable  (core_pipe_enable),
+    .enable  (core_pipe_gate_enable),
     .scan_en (scan_en),
     .clk_out (clk_core_pipe)
   );
 
   rfa_clock_gate u_gate_core_egress (
     .clk_in  (clk_core_free),
-    .enable  (core_egress_enable),
+    .enable  (core_egress_gate_enable),
     .scan_en (scan_en),
     .clk_out (clk_core_egress)
   );
@@ -287,9 +303,11 @@
     end
   end
 
+  assign cfg_gate_enable = cfg_enable | rst_cfg;
+
   rfa_clock_gate u_gate_cfg (
     .clk_in  (clk_cfg_free),
-    .enable  (cfg_enable),
+    .enable  (cfg_gate_enable),
     .scan_en (scan_en),
     .clk_out (clk_cfg_gated)
   );
--- a/rtl/rfa_config_link.sv
+++ b/rtl/rfa_config_link.sv
@@ -4,7 +4,9 @@
 // ----------------------------------------------------------------------------
 module rfa_config_link #(
   parameter int unsigned      WIDTH       = 1,
-  parameter logic [WIDTH-1:0] RESET_VALUE = '0
+  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
+  parameter logic [WIDTH-1:0] HELD_BITS   = '0,
+  parameter bit               LAND_HOLD   = 1'b0
 ) (
   input  logic             clk_cfg,
   input  logic             clk_cfg_free,
@@ -112,19 +114,26 @@
   end
 
   // captured configuration
+  // The bits of HELD_BITS keep their value through a cfg reset until the
+  // defaults land, so words already in the pipeline are formed by the
+  // configuration that read them.
   always_ff @(posedge clk_fast) begin
-    if (rst_fast || cfg_reset_synced) begin
+    if (rst_fast) begin
       config_out <= RESET_VALUE;
+    end else if (cfg_reset_synced) begin
+      config_out <= (config_out & HELD_BITS) | (RESET_VALUE & ~HELD_BITS);
     end else if (land) begin
       config_out <= config_copy;
     end
   end
 
+  // With LAND_HOLD, a word whose top bit is set lands held: the
+  // configuration stays invalid until a later word lands with the bit clear.
   always_ff @(posedge clk_fast) begin
     if (rst_fast || cfg_reset_synced) begin
       config_valid <= 1'b0;
     end else if (land) begin
-      config_valid <= 1'b1;
+      config_valid <= !(LAND_HOLD && config_copy[WIDTH-1]);
     end
   end
 
--- a/rtl/rfa_lane_buffers.sv
+++ b/rtl/rfa_lane_buffers.sv
@@ -19,6 +19,7 @@
   input  logic             clk_core,
   input  logic             rst_core,
   input  logic             core_config_valid,
+  input  logic             map_flush,
   input  logic             clear_toggle,
   output logic             rd_valid,
   output logic [511:0]     rd_data,
@@ -236,7 +237,9 @@
       rd_gray <= gray_from_binary(rows_read);
     end
 
-    if (rst_core) begin
+    // A frame-map landing flushes the buffers as a core reset does, so no
+    // row written under the old map is read with the new one.
+    if (rst_core || map_flush) begin
       core_request     <= core_request_next;
       core_pending     <= !core_request_next;
       core_ack         <= 1'b0;
--- a/rtl/rfa_regs.sv
+++ b/rtl/rfa_regs.sv
@@ -31,7 +31,7 @@
 );
 
   // transferred words
-  localparam int unsigned LINE_WIDTH = $bits(line_config_t);
+  localparam int unsigned LINE_WIDTH = $bits(line_config_t) + 1;
   localparam int unsigned CORE_WIDTH = $bits(core_config_t) + 1;
 
   // defaults in field order
@@ -50,6 +50,22 @@
     1'b0
   };
 
+  // frame-map fields, kept through a cfg reset until the defaults land
+  localparam line_config_t LINE_MAP_FIELDS = {
+    11'h7ff,
+    8'h00,
+    1'b0
+  };
+
+  localparam core_config_t CORE_MAP_FIELDS = {
+    2'h3,
+    11'h7ff,
+    6'h3f,
+    4'hf,
+    8'h00,
+    1'b0
+  };
+
   // configuration registers
   logic [1:0]                 client_mode;
   logic [FRAME_ROWS_BITS-1:0] frame_rows;
@@ -86,6 +102,10 @@
   logic                       line_pending;
   logic                       core_pending;
   logic                       core_map_changed;
+  logic                       core_map_in_flight;
+  logic                       core_map_done;
+  logic                       line_send;
+  logic                       core_send;
   logic                       line_write;
   logic                       core_write;
   logic                       map_write;
@@ -100,6 +120,7 @@
   line_config_t               line_config_in;
   core_config_t               core_config_in;
   line_config_t               line_received;
+  logic [LINE_WIDTH-1:0]      line_received_word;
   core_config_t               core_received;
   logic [CORE_WIDTH-1:0]      core_received_word;
   logic                       core_received_restart;
@@ -256,10 +277,12 @@
   // Read data and acknowledge
   // ==========================================================================
 
+  // The line's bit stays set through a core map transfer, which ends with a
+  // transfer that releases the line.
   assign config_status = {core_in_reset,
                           line_in_reset,
                           core_pending | core_sending,
-                          line_pending | line_sending};
+                          line_pending | line_sending | core_map_in_flight};
 
   always_comb begin
     case (cfg_addr)
@@ -334,11 +357,14 @@
 
   // Pending resets to 1, so that a cfg reset sends the defaults to both
   // domains. A write in the cycle a transfer starts is sent by the next one.
+  // Every frame-map change is also sent to the line, which holds its rows
+  // until the core has the same map. The end of the core's map transfer
+  // sends the line a word that releases it.
   always_ff @(posedge clk) begin
     if (rst) begin
       line_pending <= 1'b1;
     end else begin
-      line_pending <= (line_pending & !line_started) | line_write;
+      line_pending <= (line_pending & !line_started) | line_write | map_write | core_map_done;
     end
   end
 
@@ -360,6 +386,27 @@
     end
   end
 
+  // map transfer order
+  // A frame map reaches the line before the core. The core's map transfer
+  // waits until the line has taken the latest values, and no line transfer
+  // starts while a core map transfer is under way. After a cfg reset the
+  // flag waits for an aborted core transfer to finish.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      core_map_in_flight <= 1'b1;
+    end else if (core_started) begin
+      core_map_in_flight <= core_map_changed;
+    end else if (!core_transfer_busy) begin
+      core_map_in_flight <= 1'b0;
+    end
+  end
+
+  assign core_map_done = core_map_in_flight & !core_transfer_busy;
+
+  assign line_send = (line_pending | line_in_reset) & !core_map_in_flight;
+  assign core_send = (core_pending | core_in_reset)
+                   & !(core_map_changed & (line_pending | line_in_reset | line_transfer_busy));
+
   assign line_config_in.frame_rows   = frame_rows;
   assign line_config_in.gate_hold    = line_gate_hold;
   assign line_config_in.clear_toggle = line_clear_toggle ^ line_clear_pending;
@@ -375,29 +422,35 @@
   // Line configuration
   // ==========================================================================
 
+  // The top bit of the line's word is set while the core still owes the
+  // landing of a frame map, and the line then lands the word held.
   rfa_config_link #(
     .WIDTH       (LINE_WIDTH),
-    .RESET_VALUE (LINE_DEFAULT)
+    .RESET_VALUE ({1'b0, LINE_DEFAULT}),
+    .HELD_BITS   ({1'b0, LINE_MAP_FIELDS}),
+    .LAND_HOLD   (1'b1)
   ) u_line_config (
     .clk_cfg         (clk),
     .clk_cfg_free    (clk_free),
     .rst_cfg         (rst),
     .cfg_in_reset    (cfg_in_reset),
-    .send            (line_pending | line_in_reset),
-    .config_in       (line_config_in),
+    .send            (line_send),
+    .config_in       ({core_map_changed, line_config_in}),
     .started         (line_started),
     .sending         (line_sending),
     .busy            (line_transfer_busy),
     .domain_in_reset (line_in_reset),
     .clk_fast        (clk_line_free),
     .rst_fast        (rst_line),
-    .config_out      (line_received),
+    .config_out      (line_received_word),
     .config_valid    (line_config_valid),
     .landed          (),
     .cfg_reset       (line_cfg_reset),
     .hold_open       (line_config_hold)
   );
 
+  assign line_received = line_received_word[LINE_WIDTH-2:0];
+
   // The toggle is applied as a change of the received bit. A cfg reset
   // returns the received bit and its applied copy to 0 together, so it never
   // clears the counters.
@@ -423,13 +476,14 @@
 
   rfa_config_link #(
     .WIDTH       (CORE_WIDTH),
-    .RESET_VALUE ({CORE_DEFAULT, 1'b0})
+    .RESET_VALUE ({CORE_DEFAULT, 1'b0}),
+    .HELD_BITS   ({CORE_MAP_FIELDS, 1'b0})
   ) u_core_config (
     .clk_cfg         (clk),
     .clk_cfg_free    (clk_free),
     .rst_cfg         (rst),
     .cfg_in_reset    (cfg_in_reset),
-    .send            (core_pending | core_in_reset),
+    .send            (core_send),
     .config_in       ({core_config_in, core_map_changed}),
     .started         (core_started),
     .sending         (core_sending),
@@ -501,7 +555,6 @@
     .busy            (line_snapshot_busy),
     .snapshot_word   (line_snapshot_word),
     .clk_fast        (clk_line_free),
-    .rst_fast        (rst_line),
     .status_words    (line_status_words),
     .hold_open       (line_snapshot_hold)
   );
@@ -520,7 +573,6 @@
     .busy            (core_snapshot_busy),
     .snapshot_word   (core_snapshot_word),
     .clk_fast        (clk_core_free),
-    .rst_fast        (rst_core),
     .status_words    (core_status_words),
     .hold_open       (core_snapshot_hold)
   );
--- a/rtl/rfa_status_link.sv
+++ b/rtl/rfa_status_link.sv
@@ -16,7 +16,6 @@
   output logic             busy,
   output logic [31:0]      snapshot_word,
   input  logic             clk_fast,
-  input  logic             rst_fast,
   input  logic [4:0][31:0] status_words,
   output logic             hold_open
 );
@@ -86,9 +85,13 @@
   // Snapshot on the fast free clock
   // ==========================================================================
 
+  // The fast side of the handshake takes no fast reset. A reset that cleared
+  // the acknowledge under a request still high would take the word again
+  // while cfg may be capturing it. These flops settle within four fast
+  // edges once the cfg reset has lowered the request.
   rfa_sync u_request_sync (
     .clk      (clk_fast),
-    .rst      (rst_fast),
+    .rst      (1'b0),
     .async_in (request),
     .sync_out (request_synced)
   );
@@ -96,25 +99,17 @@
   // The index is taken one cycle ahead of the word, so that no select logic
   // sits between the cfg register and a fast-side capture flop.
   always_ff @(posedge clk_fast) begin
-    if (rst_fast) begin
-      taking <= 1'b0;
-    end else begin
-      taking <= request_synced & !ack & !taking;
-    end
+    taking <= request_synced & !ack & !taking;
   end
 
   always_ff @(posedge clk_fast) begin
-    if (rst_fast) begin
-      index_fast <= 3'd0;
-    end else if (request_synced && !ack && !taking) begin
+    if (request_synced && !ack && !taking) begin
       index_fast <= index_held;
     end
   end
 
   always_ff @(posedge clk_fast) begin
-    if (rst_fast) begin
-      ack <= 1'b0;
-    end else if (taking) begin
+    if (taking) begin
       ack <= 1'b1;
     end else if (!request_synced) begin
       ack <= 1'b0;
