deliberate test bug: release 1.1's skip, which refuses every lane until 263 cycles after the first lane's code word

--- a/build/eco2/src/rtl/cce_rx_window.sv
+++ b/build/eco2/src/rtl/cce_rx_window.sv
@@ -62,7 +62,7 @@
 
   always_ff @(posedge clk) begin
     for (int lane = 0; lane < 16; lane++) begin
-      lane_waiting[lane] <= closing | (skip_count > {7'd0, lane_tap[2*lane +: 2]});
+      lane_waiting[lane] <= closing | (skip_count != 9'd0);
     end
   end
 
