--- a/rtl/tce_fetch.sv
+++ b/rtl/tce_fetch.sv
@@ -16,6 +16,7 @@
   output logic [127:0] query_select,
   input  logic         query_pending,
   input  logic [3:0]   query_version,
+  input  logic [127:0] pending_bits,
 
   // L2 read channel
   output logic         l2r_req_valid,
@@ -84,6 +85,10 @@
   logic [ROB_ENTRIES-1:0][3:0] tag_version;
 
   logic request_free;
+  logic request_waiting;
+  logic request_taken;
+  logic head_live;
+  logic withdraw;
   logic [1:0]  queue_count;
   logic        queue_push;
   logic        queue_pop;
@@ -236,9 +241,118 @@
 
   assign request_free = (queue_count != 2'd2);
   assign queue_push = header_issue | slice_issue;
-  assign queue_pop = l2r_req_valid & l2r_req_ready;
+  assign queue_pop = request_waiting & request_taken;
   assign push_address = header_issue ? base : decide_address;
-  assign l2r_req_valid = (queue_count != 2'd0);
+  assign request_waiting = (queue_count != 2'd0);
+  assign l2r_req_valid = request_waiting & head_live;
+
+  // Recheck queued reads against the pending bits
+  //
+  // A slice granted while its read waits in the queue loses its read. The
+  // queue holds the newest one or two pushes, so each push shifts the slice
+  // and its live flag along. The flags take the pending bits a cycle late,
+  // so a read can still transfer in the cycle after its slice is granted.
+  // The header is never withdrawn.
+  //
+  // A push settles late in its cycle, behind the scoreboard query, so the
+  // entries take it in the next cycle from a registered copy of the push and
+  // of the decided slice. Slices are kept as a one-hot tile and row, and the
+  // pending bits of the held and the pushed slices are found side by side,
+  // so that the push only chooses among the results.
+  logic        push_seen;
+  logic [7:0]  pushed_tile;
+  logic [15:0] pushed_row;
+  logic [7:0]  newest_tile;
+  logic [15:0] newest_row;
+  logic [7:0]  older_tile;
+  logic [15:0] older_row;
+  logic        newest_live;
+  logic        older_live;
+  logic        pushed_pending;
+  logic        newest_held_pending;
+  logic        older_held_pending;
+  logic        newest_pending;
+  logic        older_pending;
+  logic        newest_live_now;
+  logic        older_live_now;
+
+  function automatic logic pending_of(input logic [127:0] bits, input logic [7:0] tile, input logic [15:0] row);
+    pending_of = 1'b0;
+    for (int index = 0; index < 8; index++) begin
+      pending_of = pending_of | (tile[index] & |(bits[16*index +: 16] & row));
+    end
+  endfunction
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      push_seen <= 1'b0;
+    end else begin
+      push_seen <= queue_push;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    pushed_tile <= 8'd1 << decide_slice[6:4];
+    pushed_row <= 16'd1 << decide_slice[3:0];
+  end
+
+  assign pushed_pending = pending_of(pending_bits, pushed_tile, pushed_row);
+  assign newest_held_pending = pending_of(pending_bits, newest_tile, newest_row);
+  assign older_held_pending = pending_of(pending_bits, older_tile, older_row);
+
+  // Take a push of the last cycle into the entries
+  assign newest_pending = push_seen ? pushed_pending : newest_held_pending;
+  assign older_pending = push_seen ? newest_held_pending : older_held_pending;
+  assign newest_live_now = push_seen | newest_live;
+  assign older_live_now = push_seen ? newest_live : older_live;
+
+  assign head_live = (queue_count == 2'd2) ? older_live_now : newest_live_now;
+  assign withdraw = request_waiting & ~head_live;
+
+  always_ff @(posedge clk) begin
+    if (push_seen) begin
+      newest_tile <= pushed_tile;
+      newest_row <= pushed_row;
+      older_tile <= newest_tile;
+      older_row <= newest_row;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      newest_live <= 1'b0;
+      older_live <= 1'b0;
+    end else begin
+      newest_live <= newest_live_now & (header_waiting | newest_pending);
+      older_live <= older_live_now & (header_waiting | older_pending);
+    end
+  end
+
+  // Pop a withdrawn read into a register of one tag, and pass that tag on
+  // as an error-free response in the next cycle without an L2 response, so
+  // the in-order release frees its tag and buffer entry. The scoreboard then
+  // refuses the stale slice by its version. Keeping l2r_rsp_valid out of the
+  // pop keeps it off the queue's paths.
+  logic       withdrawn_full;
+  logic [6:0] withdrawn_tag;
+
+  assign request_taken = head_live ? l2r_req_ready : ~withdrawn_full;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      withdrawn_full <= 1'b0;
+    end else if (withdrawn_full) begin
+      withdrawn_full <= l2r_rsp_valid;
+    end else begin
+      withdrawn_full <= withdraw;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (withdraw && !withdrawn_full) begin
+      withdrawn_tag <= l2r_req_tag;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -277,21 +391,26 @@
   end
 
   // Register the responses
+  // Take the tag and error of an L2 response that is registered outside reset
+  logic response_now;
+
+  assign response_now = l2r_rsp_valid & ~reset;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       response_valid <= 1'b0;
       read_error <= 1'b0;
       header_error <= 1'b0;
     end else begin
-      response_valid <= l2r_rsp_valid;
+      response_valid <= l2r_rsp_valid | withdrawn_full;
       read_error <= response_valid & ~response_header & response_error;
       header_error <= response_header & header_bad_now;
     end
   end
 
   always_ff @(posedge clk) begin
-    response_tag <= l2r_rsp_tag;
-    response_error <= l2r_rsp_err;
+    response_tag <= response_now ? l2r_rsp_tag : withdrawn_tag;
+    response_error <= response_now & l2r_rsp_err;
   end
 
   for (genvar macro = 0; macro < 8; macro++) begin : g_response
@@ -526,7 +645,7 @@
     end
   end
 
-  assign finished = active & header_done & release_slice[7] & (stage_valid == 2'd0) & ~release_last & (tags_used == 8'd0) & ~l2r_req_valid;
+  assign finished = active & header_done & release_slice[7] & (stage_valid == 2'd0) & ~release_last & (tags_used == 8'd0) & ~request_waiting;
 
   always_ff @(posedge clk) begin
     if (reset) begin
--- a/rtl/tce_scoreboard.sv
+++ b/rtl/tce_scoreboard.sv
@@ -39,7 +39,8 @@
   output logic [7:0]  row_versions,
   input  logic [127:0] slice_select,
   output logic        slice_pending,
-  output logic [3:0]  slice_version
+  output logic [3:0]  slice_version,
+  output logic [127:0] pending_bits
 );
 
   logic [127:0]      pending;
@@ -229,5 +230,6 @@
   end
 
   assign slice_pending = |(pending & slice_select);
+  assign pending_bits = pending;
 
 endmodule
--- a/rtl/tce_top.sv
+++ b/rtl/tce_top.sv
@@ -424,6 +424,7 @@
   logic [127:0] slice_select;
   logic         slice_pending;
   logic [3:0]   slice_version;
+  logic [127:0] pending_bits;
   logic [1:0]   tracker_write;
   logic [1:0]   tracker_in_use;
   logic [1:0]   tracker_zero;
@@ -490,7 +491,8 @@
     .row_versions    (row_versions),
     .slice_select    (slice_select),
     .slice_pending   (slice_pending),
-    .slice_version   (slice_version)
+    .slice_version   (slice_version),
+    .pending_bits    (pending_bits)
   );
 
   // Snapshot the tile file
@@ -591,6 +593,7 @@
     .query_select    (slice_select),
     .query_pending   (slice_pending),
     .query_version   (slice_version),
+    .pending_bits    (pending_bits),
     .l2r_req_valid   (l2r_req_valid_raw),
     .l2r_req_ready   (l2r_req_ready),
     .l2r_req_addr    (l2r_req_addr),
