deliberate test bug: the pass error flag is never set, because the capture
always takes 0 into closing_error
--- a/rtl/top_decode.v
+++ b/rtl/top_decode.v
@@ -219,7 +219,7 @@
         if (!rst_n)
             closing_error <= 1'b0;
         else if (capture)
-            closing_error <= error_seen | error;
+            closing_error <= 1'b0;
     end
 
     // one pass at most waits to be read
