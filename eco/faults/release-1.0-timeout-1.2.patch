deliberate test bug: release 1.0's frame timeout, where 0 acts as 1 and 1 gives 257 cycles

--- a/build/eco2/src/rtl/cce_frame_ctrl.sv
+++ b/build/eco2/src/rtl/cce_frame_ctrl.sv
@@ -312,7 +312,7 @@
       shift_image <= reg_shift_image;
       update_enable <= reg_update_enable;
       frame_banding <= reg_banding_enable;
-      frame_timeout <= (reg_frame_timeout < 16'd2) ? 16'd2 : reg_frame_timeout;
+      frame_timeout <= (reg_frame_timeout == 16'd0) ? 16'd1 : reg_frame_timeout;
     end
   end
 
