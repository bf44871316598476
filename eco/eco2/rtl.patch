--- a/rtl/tce_regs.sv
+++ b/rtl/tce_regs.sv
@@ -192,8 +192,9 @@
   end
 
   // Mirror the engine, frozen while the engine is in reset. A format write
-  // that the engine misses in reset goes to this copy, which the engine
-  // reloads from when it leaves reset.
+  // in an engine reset goes to this copy when its pulse ends, and the engine
+  // reloads from it until it leaves reset. The engine also takes the pulse
+  // over its reload, so the write stands when the engine leaves reset first.
   always_ff @(posedge clk) begin
     if (reset) begin
       mirror <= '0;
--- a/rtl/tce_restore.sv
+++ b/rtl/tce_restore.sv
@@ -424,7 +424,16 @@
   assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(zero_running && fetch_valid));
 
   // Check that a staged slice reaches rest_data exactly five cycles after its staging read
+  // The five-cycle check stays off until five edges after a reset, since
+  // its history would reach back to reads that the reset cleared. Synthesis
+  // drops this history, which only the assertion reads.
+  logic [5:1] reset_history = '1;
+
+  always_ff @(posedge clk) begin
+    reset_history <= {reset_history[4:1], reset};
+  end
+
   assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) (token_valid[2] && token_read[2]) |-> macro_read);
-  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) $past(token_valid[2] && token_read[2], 5) |-> port_staged);
+  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen || (reset_history != '0)) $past(token_valid[2] && token_read[2], 5) |-> port_staged);
 
 endmodule
--- a/rtl/tce_status.sv
+++ b/rtl/tce_status.sv
@@ -153,11 +153,17 @@
   end
 
   // Keep the format bits, reloaded from the control copy during an engine reset.
+  // A set_full pulse that arrives in reset goes over the reload, because the
+  // control copy takes it a control cycle later, after the engine's last
+  // reloads when the engine leaves reset within two cycles.
   // A drain ending in the cycle of a software write of the same bit wins,
   // because it describes the image just committed.
   always_ff @(posedge clk) begin
     if (reset) begin
       full_bits <= ctl_reset ? '0 : full_control;
+      if (ctx_write && write_full && !ctl_reset) begin
+        full_bits[write_ctx] <= write_data[1];
+      end
     end else begin
       if (ctx_strobe && write_full) begin
         full_bits[write_ctx] <= write_data[1];
