--- a/tb/engine_tb.sv
+++ b/tb/engine_tb.sv
@@ -39,6 +39,7 @@
   class stream_pass;
     int head;
     int number;
+    bit error;
     attn_pass data;
     int4_row_t query[16];
     bit [15:0] query_scale[16];
@@ -362,6 +363,11 @@
     int vector_cursor = 0;
     attn_tile_model tile_model = new;
 
+    // pass error flag: pulses since the last capture, and the flag of every
+    // pass captured so far
+    bit error_seen = 1'b0;
+    bit captured_flag[$];
+
     function void finish_pass(stream_pass pass);
       for (int t = 0; t < TILES; t++) begin
         tile_model.run(pass.data, pass.query[t], pass.query_scale[t]);
@@ -371,6 +377,7 @@
           if (k == 16) begin
             entry.beat[51:48] = 4'(t);
             entry.beat[59:52] = 8'(pass.head);
+            entry.beat[61] = pass.error;
             entry.beat[128] = t == TILES - 1;
           end
           entry.pass_number = pass.number;
@@ -415,6 +422,7 @@
     function void push_beat(beat_t beat);
       tag_t tag = '0;
       bit [1:0] kind = beat.side[1:0];
+      stream_pass closing = null;
       case (walk_state)
         IDLE:
           if (kind == CONFIG && config_good(beat)) begin
@@ -440,8 +448,7 @@
               set_value(walk_previous.data, 16 * (walk_previous.data.blocks() - 1) + slot, quarter, beat.value);
             walk_count++;
             if (walk_count == 64) begin
-              if (walk_previous != null)
-                finish_pass(walk_previous);
+              closing = walk_previous;
               walk_previous = null;
               walk_state = KEYING;
               walk_count = 0;
@@ -490,7 +497,7 @@
           set_value(walk_current.data, 16 * (walk_current.data.blocks() - 1) + walk_count / 4, walk_count % 4, beat.value);
           walk_count++;
           if (walk_count == 64) begin
-            finish_pass(walk_current);
+            closing = walk_current;
             walk_current = null;
             tag.series_end = 1'b1;
             walk_state = IDLE;
@@ -498,6 +505,17 @@
         end else
           tag.error = 1'b1;
       end
+
+      // a pulse belongs to the pass whose banks are captured next, and the
+      // capturing beat's own pulse counts in
+      if (tag.error)
+        error_seen = 1'b1;
+      if (closing != null) begin
+        closing.error = error_seen;
+        error_seen = 1'b0;
+        captured_flag.push_back(closing.error);
+        finish_pass(closing);
+      end
       stream.push_back(beat);
       stream_tag.push_back(tag);
     endfunction
@@ -553,6 +571,7 @@
     int beats_accepted = 0;
     int results_checked = 0;
     int passes_checked = 0;
+    int passes_flagged = 0;
     int errors_seen = 0;
     int dones_seen = 0;
     int pass_start_edges[$];
@@ -569,6 +588,7 @@
       walk_state = IDLE;
       walk_current = null;
       walk_previous = null;
+      error_seen = 1'b0;
       error_due.delete();
       done_due.delete();
       owed = 0;
@@ -634,9 +654,15 @@
       begin
         expected_t entry = expected.pop_front();
         results_checked++;
-        if (seen !== entry.beat)
+        if (entry.index == 16 && seen[61] !== entry.beat[61]
+            && {seen[128:62], seen[60:0]} === {entry.beat[128:62], entry.beat[60:0]})
+          fail($sformatf("pass error flag of pass %0d tile %0d at edge %0d: expected %b seen %b",
+                         entry.pass_number, entry.tile, edge_number, entry.beat[61], seen[61]));
+        else if (seen !== entry.beat)
           fail($sformatf("result of pass %0d tile %0d beat %0d at edge %0d: expected %h seen %h",
                          entry.pass_number, entry.tile, entry.index, edge_number, entry.beat, seen));
+        if (entry.index == 16 && entry.tile == 0 && entry.beat[61])
+          passes_flagged++;
         if (entry.beat[128])
           passes_checked++;
       end
@@ -855,6 +881,19 @@
       return stream.size();
     endfunction
 
+    // flags of the passes captured from index first on, a digit a pass
+    function string flag_pattern(int first);
+      string text = "";
+      for (int i = first; i < captured_flag.size(); i++)
+        text = {text, captured_flag[i] ? "1" : "0"};
+      return text;
+    endfunction
+
+    function void check_flags(string what, int first, string want);
+      if (flag_pattern(first) != want)
+        fail($sformatf("%s: pass error flags %s, expected %s", what, flag_pattern(first), want));
+    endfunction
+
     // directed: one small clean series, every handshake open
     task test_directed();
       stream_pass series[$];
@@ -1026,7 +1065,10 @@
 
     // one-cycle resets in mid-traffic, then a beat in the first cycle with kv_ready high
     task test_reset();
+      stream_pass series[$];
       int from;
+      int first;
+      int errors_before;
       traffic(100, 1, 6, 150, 10);
       random_series(3, 30, 70);
       while (results_checked < 40)
@@ -1073,6 +1115,51 @@
       end
       random_series(1, 20, 20);
       drain("series after resets at the end of a pass");
+
+      // a reset drops the pulses that no capture has taken yet, in mid-pass
+      // and with no series open; pulses after it flag the next first pass
+      series.push_back(random_pass(48, 8'he0));
+      series.push_back(random_pass(16, 8'he1));
+      stage_series(series);
+      staged.insert(key_at(series, 0, 1, 0), stray_beat(QLOAD));
+      errors_before = errors_seen;
+      commit_staged();
+      while (errors_seen == errors_before)
+        @(posedge clk);
+      cycles(20);
+      series.delete();
+      series.push_back(random_pass(16, 8'he2));
+      series.push_back(random_pass(16, 8'he3));
+      stage_series(series);
+      first = captured_flag.size();
+      reset_engine(1);
+      check_flags("series after a reset in mid-pass", first, "00");
+      drain("series after a reset that followed a rejected beat");
+
+      staged.push_back(stray_beat(TAIL));
+      staged.push_back(config_beat(12, 0, 0));
+      errors_before = errors_seen;
+      commit_staged();
+      while (errors_seen < errors_before + 2)
+        @(posedge clk);
+      series.delete();
+      series.push_back(random_pass(16, 8'he4));
+      series.push_back(random_pass(16, 8'he5));
+      stage_series(series);
+      first = captured_flag.size();
+      reset_engine(1);
+      check_flags("series after a reset with no series open", first, "00");
+      drain("series after a reset that followed rejected beats");
+
+      staged.push_back(stray_beat(KEY));
+      series.delete();
+      series.push_back(random_pass(16, 8'he6));
+      series.push_back(random_pass(16, 8'he7));
+      stage_series(series);
+      first = captured_flag.size();
+      reset_engine(1);
+      check_flags("series after a reset and a rejected beat", first, "10");
+      drain("series after a reset and a rejected beat");
     endtask
 
     // CONFIG beats alone at the edges of L and B; a good one opens a pass,
@@ -1113,9 +1200,85 @@
       $display("configuration checks: %0d of %0d CONFIG beats rejected", rejected, lengths.size() + 30);
     endtask
 
+    // The first beat of a pass's last value block is held while the results
+    // of the pass before are read, and a beat at or behind it then gives its
+    // seq_error pulse only once the hold ends, later than the bench allows.
+    // Staged beats from index at on are therefore committed once every
+    // result has been read.
+    task commit_after_results(int at);
+      for (int i = 0; i < staged.size(); i++) begin
+        if (i == at)
+          while (expected.size() > 0)
+            @(posedge clk);
+        push_beat(staged[i]);
+      end
+      staged.delete();
+    endtask
+
+    // rejected and mislabelled beats at each position of the flag rule, with
+    // clean passes beside the flagged ones
+    task flag_positions();
+      stream_pass series[$];
+      int first;
+      traffic(100, 1, 4, 100, 6);
+
+      // rejected CONFIG beats before a series
+      staged.push_back(config_beat(12, 0, 0));
+      staged.push_back(config_beat(12, 33, 2));
+      commit_staged();
+      series.push_back(random_pass(16, 8'h80));
+      series.push_back(random_pass(16, 8'h81));
+      first = captured_flag.size();
+      push_series(series);
+      check_flags("rejected CONFIG beats before a series", first, "10");
+
+      // QLOAD beat 30 of a first pass, beat 0 and beat 63 of later passes
+      series.delete();
+      for (int p = 0; p < 6; p++)
+        series.push_back(random_pass(p == 0 ? 20 : 16, 8'h90 + p));
+      stage_series(series);
+      staged[qload_at(series, 0, 30)].side[23:22] = 2'd1;
+      staged[qload_at(series, 3, 0)].side[21:18] = 4'd5;
+      staged[qload_at(series, 5, 63)].side[21:18] = 4'd3;
+      first = captured_flag.size();
+      commit_after_results(qload_at(series, 3, 0));
+      check_flags("mislabelled QLOAD beats", first, "101010");
+
+      // before the last key beat, after the key section, and a pass whose
+      // CONFIG is rejected, so that its QLOAD and KEY beats are rejected too
+      series.delete();
+      for (int p = 0; p < 7; p++)
+        series.push_back(random_pass(p == 0 ? 32 : 16, 8'ha0 + p));
+      stage_series(series);
+      staged[pass_offset(series, 5)].side[47:32] = 16'd2;
+      staged.insert(pass_offset(series, 3), stray_beat(QLOAD));
+      staged.insert(key_at(series, 0, 1, 63), stray_beat(TAIL));
+      first = captured_flag.size();
+      commit_staged();
+      check_flags("rejected beats at the end of a key section", first, "101010");
+
+      // inside a TAIL block, and right after its last beat
+      series.delete();
+      series.push_back(random_pass(16, 8'hb0));
+      series.push_back(random_pass(20, 8'hb1));
+      stage_series(series);
+      staged.push_back(stray_beat(KEY));
+      staged.insert(tail_at(series, 63), stray_beat(KEY));
+      staged.insert(tail_at(series, 1), config_beat(12, 16, 1));
+      first = captured_flag.size();
+      commit_after_results(tail_at(series, 0));
+      series.delete();
+      series.push_back(random_pass(16, 8'hb2));
+      series.push_back(random_pass(16, 8'hb3));
+      push_series(series);
+      check_flags("rejected beats in and after a TAIL block", first, "0110");
+      drain("series with a pass error flag at each position");
+    endtask
+
     // every row of the decode table, then clean passes
     task test_errors();
       stream_pass series[$];
+      int first = captured_flag.size();
       traffic(100, 1, 4, 100, 6);
       staged.push_back(stray_beat(KEY));
       staged.push_back(stray_beat(QLOAD));
@@ -1151,14 +1314,20 @@
       staged.push_back(config_beat(3, 0, 0));
       staged.push_back(stray_beat(TAIL));
       commit_staged();
+      check_flags("series with decode errors", first, "11");
       drain("series with decode errors");
       if (errors_seen != 26)
         fail($sformatf("%0d seq_error pulses, expected 26", errors_seen));
 
+      // the beats rejected after that series flag the first pass of this one
       traffic(0, 1, 1, 0, 1);
+      first = captured_flag.size();
       random_series(2, 10, 50);
+      check_flags("clean series after the errors", first, "10");
       drain("clean series after the errors");
 
+      flag_positions();
+
       config_edges();
       random_series(1, 10, 50);
       drain("clean series after the configuration checks");
@@ -1180,6 +1349,7 @@
     task test_heads();
       stream_pass series[$];
       int from;
+      int first;
 
       // A, B and C back to back while nothing is read: C's CONFIG is decoded
       // before A's first result beat leaves, so A's beats must still carry A's head
@@ -1213,6 +1383,20 @@
         series.push_back(random_pass(random_range(1, 16), 8'(200 + p)));
       push_series(series);
       drain("short passes with long sink stalls");
+
+      // passes of one token back to back, each flagged by its own pulses alone
+      traffic(100, 1, 3, 400, 8);
+      series.delete();
+      for (int p = 0; p < 6; p++)
+        series.push_back(random_pass(1, 8'hc0 + p));
+      stage_series(series);
+      staged[qload_at(series, 5, 63)].side[23:22] = 2'd0;
+      staged.insert(pass_offset(series, 3), stray_beat(QLOAD));
+      staged.insert(key_at(series, 0, 0, 63), stray_beat(QLOAD));
+      first = captured_flag.size();
+      commit_staged();
+      check_flags("passes of one token", first, "101010");
+      drain("passes of one token with rejected beats");
     endtask
 
     // seq_enable is sampled only where a series would start
@@ -1220,6 +1404,7 @@
       stream_pass series[$];
       int taken;
       int done_count;
+      int first;
       traffic(0, 1, 1, 0, 1);
 
       // held low from the start, nothing enters
@@ -1279,6 +1464,30 @@
         fail($sformatf("%0d beats of the next series accepted with seq_enable low", sent - taken));
       enable_request = 1'b1;
       drain("series after seq_enable returned");
+
+      // Pulses before a hold go to the first pass of the held series. The
+      // rejected beats are decoded before seq_enable falls, because a beat
+      // held with no series open gives its pulse only when it is taken.
+      staged.push_back(stray_beat(TAIL));
+      staged.push_back(config_beat(12, 0, 0));
+      commit_staged();
+      while (sent < stream.size())
+        @(posedge clk);
+      cycles(16);
+      enable_request = 1'b0;
+      cycles(8);
+      series.delete();
+      series.push_back(random_pass(20, 8'hd0));
+      series.push_back(random_pass(16, 8'hd1));
+      first = captured_flag.size();
+      done_count = results_checked;
+      push_series(series);
+      check_flags("series held after rejected beats", first, "10");
+      cycles(300);
+      if (results_checked != done_count || res_valid !== 1'b0)
+        fail("results appeared with the series held back");
+      enable_request = 1'b1;
+      drain("held series after rejected beats");
     endtask
 
     // sustained workload, which also gives the activity for power
@@ -1307,9 +1516,21 @@
         fail($sformatf("%s: the package model gives %0d results, the file %0d", name, vector_cursor, results));
     endfunction
 
+    // The cases are read from the tree that holds this file, so that a
+    // patched copy of the bench reads the cases regenerated beside it.
+    function string case_folder();
+      string bench = `__FILE__;
+      int root = bench.len() - 15;
+      if (root < 0 || bench.substr(root, bench.len() - 1) != "tb/engine_tb.sv") begin
+        fail($sformatf("no tree holds the bench file %s", bench));
+        return "";
+      end
+      return {bench.substr(0, root - 1), "tests/cases/"};
+    endfunction
+
     task replay(string name);
-      string stream_file = {"tests/cases/", name, ".stream.hex"};
-      string result_file = {"tests/cases/", name, ".result.hex"};
+      string stream_file = {case_folder(), name, ".stream.hex"};
+      string result_file = {case_folder(), name, ".result.hex"};
       int beats = 0;
       int results = 0;
       int errors_before = errors_seen;
@@ -1357,6 +1578,7 @@
         return;
       end
       vectors_mode = 1'b1;
+      $display("cases from %s", case_folder());
       traffic(50, 1, 6, 100, 8);
       foreach (names[i])
         replay(names[i]);
@@ -1394,8 +1616,8 @@
         default: fail($sformatf("unknown test %s", test_name));
       endcase
 
-      $display("%s: %0d passes, %0d result beats and %0d stream beats checked in %0d cycles",
-               test_name, passes_checked, results_checked, beats_accepted, cycle);
+      $display("%s: %0d passes (%0d with the pass error flag), %0d result beats and %0d stream beats checked in %0d cycles",
+               test_name, passes_checked, passes_flagged, results_checked, beats_accepted, cycle);
       finish_run();
     endtask
 
