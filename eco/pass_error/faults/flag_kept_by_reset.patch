deliberate test bug: a reset no longer clears error_seen, so pulses
before the reset still set the flag of the next pass captured
--- a/rtl/top_decode.v
+++ b/rtl/top_decode.v
@@ -207,9 +207,7 @@
     // A pulse belongs to the pass whose banks are captured next, at its last
     // value beat, and the pulse of that beat is counted in.
     always @(posedge clk) begin
-        if (!rst_n)
-            error_seen <= 1'b0;
-        else if (capture)
+        if (capture)
             error_seen <= 1'b0;
         else if (error)
             error_seen <= 1'b1;
