# ----------------------------------------------------------------------------
# rtl.patch
# ECO 1: Gray write pointer steps with the row write
# ----------------------------------------------------------------------------
--- a/rtl/rfa_lane_buffers.sv
+++ b/rtl/rfa_lane_buffers.sv
@@ -148,14 +148,20 @@
   logic [1:0] line_flush_age;
   logic       line_request_next;
   logic       core_stopped;
+  logic [7:0] wr_ptr_next;
 
   assign core_stopped      = core_request_line || core_ack_line;
   assign line_flush        = line_request || line_pending || line_ack || core_stopped;
   assign line_request_next = line_request || !core_ack_line;
 
+  // The Gray copy takes the pointer's next value, so it steps on the edge
+  // that writes the row's last column and its tags. A reset is left out,
+  // since a step to zero under a running reader would move several bits.
+  assign wr_ptr_next = line_flush ? 8'd0 : wr_ptr + 8'(row_done);
+
   always_ff @(posedge clk_line_free) begin
     if (!((line_request || line_pending) && !core_stopped)) begin
-      wr_gray <= gray_from_binary(wr_ptr);
+      wr_gray <= gray_from_binary(wr_ptr_next);
     end
 
     if (rst_line) begin
@@ -188,11 +194,24 @@
   // at most one row completes per line cycle
   always_ff @(posedge clk_line_free) begin
     if (!rst_line && !line_flush) begin
-      assert (((gray_from_binary(wr_ptr) ^ wr_gray) & ((gray_from_binary(wr_ptr) ^ wr_gray) - 8'd1)) == '0)
+      assert (((gray_from_binary(wr_ptr_next) ^ wr_gray) & ((gray_from_binary(wr_ptr_next) ^ wr_gray) - 8'd1)) == '0)
         else $error("write pointer moved by more than one row in a line cycle");
     end
   end
 
+  // The Gray copy steps from the next value on the free branch, so it only
+  // matches the pointer if the gated branch gets every edge of a row write.
+  always_ff @(posedge clk_line_free) begin
+    if (!rst_line && !line_flush) begin
+      assert (wr_gray == gray_from_binary(wr_ptr))
+        else $error("Gray copy %0h differs from the write pointer %0d", wr_gray, wr_ptr);
+    end
+    if (!rst_line && line_ack) begin
+      assert (wr_ptr == '0)
+        else $error("flush acknowledged with the write pointer at %0d", wr_ptr);
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Core flush handshake
   // --------------------------------------------------------------------------
