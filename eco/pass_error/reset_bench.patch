--- a/tb/reset_top_tb.sv
+++ b/tb/reset_top_tb.sv
@@ -46,6 +46,21 @@
     wire [5:0] control = {kv_ready, res_valid, res_last, seq_busy, seq_done, seq_error};
     string names [6] = '{"seq_error", "seq_done", "seq_busy", "res_last", "res_valid", "kv_ready"};
 
+    // Registers of the pass error flag, probed by name when a run defines
+    // PASS_ERROR_PROBE_RTL or PASS_ERROR_PROBE_NETLIST. No error is offered, so
+    // each must hold 0 from the end of reset. A spare flop gives only QN.
+`ifdef PASS_ERROR_PROBE_RTL
+    `define PASS_ERROR_PROBE
+    wire [2:0] flags = {dut.u_centre.u_unload.head_error, dut.u_centre.u_decode.closing_error,
+                        dut.u_centre.u_decode.error_seen};
+`elsif PASS_ERROR_PROBE_NETLIST
+    `define PASS_ERROR_PROBE
+    wire [2:0] flags = ~{dut.spare_c10r1_flop_0.QN, dut.spare_c11r3_flop_1.QN, dut.spare_c11r3_flop_0.QN};
+`endif
+`ifdef PASS_ERROR_PROBE
+    string flag_names [3] = '{"error_seen", "closing_error", "head_error"};
+`endif
+
     int errors = 0;
     int cycle = 0;
 
@@ -62,6 +77,11 @@
                 fail({names[index], " is unknown"});
         if (res_valid === 1'b1 && $isunknown(res_data))
             fail("res_data is unknown in a valid result beat");
+`ifdef PASS_ERROR_PROBE
+        foreach (flag_names[index])
+            if (flags[index] !== 1'b0)
+                fail($sformatf("%s is %b, not 0", flag_names[index], flags[index]));
+`endif
     endtask
 
     // one pass of 16 tokens: CONFIG, 64 QLOAD beats, one key block, TAIL
@@ -101,6 +121,11 @@
             idle = WATCH;
         $display("top reset: rst_n low for %0d cycles, control outputs watched from %0d cycles after reset, pass offered after %0d",
                  reset_cycles, LATENCY, idle);
+`ifdef PASS_ERROR_PROBE_RTL
+        $display("pass error flags probed in the RTL: u_centre.u_decode.error_seen, u_centre.u_decode.closing_error, u_centre.u_unload.head_error");
+`elsif PASS_ERROR_PROBE_NETLIST
+        $display("pass error flags probed in the netlist: spare_c11r3_flop_0, spare_c11r3_flop_1, spare_c10r1_flop_0");
+`endif
         build_pass();
 
         // The inputs stay unknown until the last cycle of reset. scan_en is held
