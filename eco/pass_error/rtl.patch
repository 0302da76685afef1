--- a/rtl/top_centre.v
+++ b/rtl/top_centre.v
@@ -111,6 +111,7 @@
     wire         series_open;
     wire         results_pending;
     wire [7:0]   closing_head;
+    wire         closing_error;
 
     wire         tap_valid;
     wire [5:0]   tap_beat;
@@ -188,7 +189,8 @@
         .error(decode_error),
         .series_open(series_open),
         .results_pending(results_pending),
-        .closing_head(closing_head)
+        .closing_head(closing_head),
+        .closing_error(closing_error)
     );
 
     top_value_delay u_value_delay (
@@ -331,6 +333,7 @@
         .rst_n(rst_copy4_n),
         .pass_end(pass_end),
         .pass_head(closing_head),
+        .pass_error(closing_error),
         .pop(pop),
         .west_far_data(west_far_data),
         .west_near_data(west_near_data),
--- a/rtl/top_decode.v
+++ b/rtl/top_decode.v
@@ -30,7 +30,8 @@
     output wire             error,
     output wire             series_open,
     output reg              results_pending,
-    output reg  [7:0]       closing_head
+    output reg  [7:0]       closing_head,
+    output reg              closing_error
 );
 
     localparam [1:0] KIND_KEY = 2'd0;
@@ -47,6 +48,7 @@
     reg  [5:0]  beat;
     reg  [11:0] block;
     reg         first_pass;
+    reg         error_seen;
 
     reg  [7:0]  pending_head;
     reg  [11:0] pending_last_block;
@@ -81,6 +83,7 @@
     wire        use_key;
     wire        use_tail;
     wire        commit;
+    wire        capture;
     wire        tail_start;
     wire        beat_last;
     wire        block_last;
@@ -128,6 +131,7 @@
     // first TAIL beat is held only while the pass before it is being read.
     assign commit = beat_valid & in_qload & is_qload & beat_last;
     assign tail_start = beat_valid & in_end & is_tail & ~results_pending;
+    assign capture = use_other & beat_last & ((in_qload & ~first_pass) | in_tail);
 
     assign beat_last = beat == 6'd63;
     assign block_last = block == current_last_block;
@@ -200,6 +204,24 @@
             closing_head <= current_head;
     end
 
+    // A pulse belongs to the pass whose banks are captured next, at its last
+    // value beat, and the pulse of that beat is counted in.
+    always @(posedge clk) begin
+        if (!rst_n)
+            error_seen <= 1'b0;
+        else if (capture)
+            error_seen <= 1'b0;
+        else if (error)
+            error_seen <= 1'b1;
+    end
+
+    always @(posedge clk) begin
+        if (!rst_n)
+            closing_error <= 1'b0;
+        else if (capture)
+            closing_error <= error_seen | error;
+    end
+
     // one pass at most waits to be read
     always @(posedge clk) begin
         if (!rst_n)
--- a/rtl/top_unload.v
+++ b/rtl/top_unload.v
@@ -5,6 +5,7 @@
     input  wire             rst_n,
     input  wire             pass_end,
     input  wire [7:0]       pass_head,
+    input  wire             pass_error,
     input  wire             pop,
     input  wire [127:0]     west_far_data,
     input  wire [127:0]     west_near_data,
@@ -41,6 +42,7 @@
     reg  [4:0]  beat;
     reg  [4:0]  credits;
     reg  [7:0]  head;
+    reg         head_error;
 
     reg  [ROUND_TRIP-1:0] tag_valid;
     reg  [ROUND_TRIP-1:0] tag_last;
@@ -51,6 +53,7 @@
     wire        issue;
     wire        beat_last;
     wire        request_last;
+    wire        summary_error;
     integer i;
 
     // sequencing
@@ -111,6 +114,13 @@
             head <= pass_head;
     end
 
+    always @(posedge clk) begin
+        if (!rst_n)
+            head_error <= 1'b0;
+        else if ((state == STATE_IDLE) & end_event)
+            head_error <= pass_error;
+    end
+
     // one credit for each FIFO entry that is neither filled nor on its way
     always @(posedge clk) begin
         if (!rst_n)
@@ -148,8 +158,12 @@
     end
 
     // centre merge
+    // The pass error flag joins bit 61 ahead of the merge register, where
+    // the tiles hold it at 0 on beat 16, so no output net is rewired.
+    assign summary_error = tag_summary[ROUND_TRIP-2] & head_error;
+
     always @(posedge clk) begin
-        merged <= west_far_data | west_near_data | east_near_data | east_far_data;
+        merged <= west_far_data | west_near_data | east_near_data | east_far_data | {66'd0, summary_error, 61'd0};
     end
 
     assign push = tag_valid[ROUND_TRIP-1];
