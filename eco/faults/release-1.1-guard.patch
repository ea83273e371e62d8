deliberate test bug: release 1.1's skip after a sync-error window once the link is locked, which refuses every report

--- a/build/eco2/src/rtl/cce_rx_window.sv
+++ b/build/eco2/src/rtl/cce_rx_window.sv
@@ -183,7 +183,7 @@
     if (!rst_n) begin
       guard <= 1'b0;
     end else if (judged) begin
-      guard <= !good & locked;
+      guard <= 1'b0;
     end
   end
 
