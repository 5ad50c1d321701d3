# ----------------------------------------------------------------------------
# eco2_rtl.patch
# ECO 2: frame length loaded at every frame start
# ----------------------------------------------------------------------------
--- a/rtl/rfa_ingress.sv
+++ b/rtl/rfa_ingress.sv
@@ -309,8 +309,11 @@
       completed_last <= 1'b0;
     end
 
-    // a new frame length takes effect at a frame start
-    if (restart || (segment_a && wrap)) begin
+    // A new frame length is loaded at every frame start, which is a restart,
+    // a wrap, or the first words at the origin after a frame that ended on a
+    // row boundary. The origin term reads registers only, so the position
+    // loop carries no new logic.
+    if (restart || (segment_a && (wrap || at_origin))) begin
       penultimate_row <= penultimate_next;
     end
   end
