deliberate test bug: the unload copies the pass error flag when the pass's
last result beat is written, so every pass carries the flag of the pass before
--- a/rtl/top_unload.v
+++ b/rtl/top_unload.v
@@ -117,7 +117,7 @@
     always @(posedge clk) begin
         if (!rst_n)
             head_error <= 1'b0;
-        else if ((state == STATE_IDLE) & end_event)
+        else if (finished)
             head_error <= pass_error;
     end
 
