deliberate test bug: the pass error flag is set on every summary beat,
because head_error no longer gates it
--- a/rtl/top_unload.v
+++ b/rtl/top_unload.v
@@ -160,7 +160,7 @@
     // centre merge
     // The pass error flag joins bit 61 ahead of the merge register, where
     // the tiles hold it at 0 on beat 16, so no output net is rewired.
-    assign summary_error = tag_summary[ROUND_TRIP-2] & head_error;
+    assign summary_error = tag_summary[ROUND_TRIP-2];
 
     always @(posedge clk) begin
         merged <= west_far_data | west_near_data | east_near_data | east_far_data | {66'd0, summary_error, 61'd0};
