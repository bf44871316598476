diff --git a/tb/tce_l2_model.svh b/tb/tce_l2_model.svh
index de14138..18c3c34 100644
--- a/tb/tce_l2_model.svh
+++ b/tb/tce_l2_model.svh
@@ -19,6 +19,7 @@ class tce_l2;
   int read_min;
   int read_max;
   bit read_shuffle;
+  bit hold_reads;
   addr_t err_addr[$];
 
   typedef struct {
@@ -67,6 +68,7 @@ class tce_l2;
     read_min = 4;
     read_max = 20;
     read_shuffle = 1;
+    hold_reads = 0;
     writes_seen = 0;
     reads_seen = 0;
     clear_outputs();
@@ -163,9 +165,10 @@ class tce_l2;
       end
     end
 
+    // responses wait while hold_reads is set, and then come back to back
     pick = -1;
     foreach (reads[i]) begin
-      if (reads[i].due <= c + 1) begin
+      if (reads[i].due <= c + 1 && !hold_reads) begin
         if (pick < 0) pick = i;
         else if (read_shuffle && rng.chance(50)) pick = i;
       end
diff --git a/tb/tce_ref_model.svh b/tb/tce_ref_model.svh
index aa2b189..589a2af 100644
--- a/tb/tce_ref_model.svh
+++ b/tb/tce_ref_model.svh
@@ -142,6 +142,13 @@ class tce_ref_model;
   bit req_seen;
   bit [48:0] req_key;
   longint req_since;
+  longint rs_read_at[SLICES];
+  bit [127:0] rs_withdrawn;
+  int rs_withdrawn_count;
+  bit rs_end_late;
+  int withdrawn_reads;
+  int last_withdrawn_slice;
+  longint last_withdrawn_at;
   int staged_full_cycles;
 
   // command in progress
@@ -282,6 +289,9 @@ class tce_ref_model;
     staged_restores = 0;
     fetched_restores = 0;
     zero_restores = 0;
+    withdrawn_reads = 0;
+    last_withdrawn_slice = -1;
+    last_withdrawn_at = -1;
     commands_ended = 0;
     total_accepted = 0;
     total_done = 0;
@@ -948,6 +958,7 @@ class tce_ref_model;
             check_data = 1;
           end else if (rs_layout.live(s)) begin
             if (rs_arrival[s] < 0 || rs_arrival[s] >= c) fail($sformatf("slice %0d written before its beat arrived", s));
+            if (rs_withdrawn[s]) fail($sformatf("slice %0d written on the restore port after its read was withdrawn", s));
             want = truth_known[rs_ctx] ? rs_image.data[s] : value;
             want_poison = rs_err[s];
             if (!truth_known[rs_ctx]) check_data = 0;
@@ -1270,11 +1281,18 @@ class tce_ref_model;
       end
     end
 
+    // A request that leaves the port without a transfer is withdrawn, which
+    // the engine may do only for a slice that a grant has cleared. The reset
+    // override of cycle 3 is not a withdrawal.
     if (out.l2r_req_valid !== 1'b1) begin
+      if (req_seen && !eng_sync) withdraw_read(addr_t'(req_key[41:0]));
       req_seen = 0;
       return;
     end
     key = {out.l2r_req_tag, out.l2r_req_addr};
+    if (req_seen && key != req_key)
+      fail($sformatf("L2 read request changed from tag %0d address %h to tag %0d address %h before its transfer",
+                     req_key[48:42], req_key[41:0], out.l2r_req_tag, out.l2r_req_addr));
     if (!req_seen || key != req_key) begin
       req_seen = 1;
       req_key = key;
@@ -1313,8 +1331,14 @@ class tce_ref_model;
     end
     if (rs_requested[j]) fail($sformatf("beat %0d read twice", j));
     rs_requested[j] = 1;
+    // A read may transfer at the latest in the cycle in which haz_stall
+    // answers the granting lookup, whenever it first appeared.
     if (s >= 0 && !pending[s] && granted_at[s] >= 0 && granted_at[s] <= req_since - 3)
       fail($sformatf("read issued for slice %0d, which a grant had cleared", s));
+    else if (s >= 0 && !pending[s] && granted_at[s] >= 0 && c >= granted_at[s] + 2)
+      fail($sformatf("read of slice %0d transferred in cycle %0d, after haz_stall answered its grant in cycle %0d",
+                     s, c, granted_at[s] + 1));
+    if (s >= 0) rs_read_at[s] = c;
     tag_beat[tag] = int'(j);
     tag_out[tag] = 1;
     reads_out++;
@@ -1322,6 +1346,58 @@ class tce_ref_model;
     l2.accept_read(c, out.l2r_req_tag, out.l2r_req_addr);
   endfunction
 
+  // Check a read request withdrawn before its transfer
+  function void withdraw_read(addr_t addr);
+    longint j;
+    int s;
+    if (!(rs_active && rs_src == SRC_FETCH)) begin
+      fail("L2 read request withdrawn with no fetch running");
+      return;
+    end
+    j = longint'(addr - rs_base);
+    if (addr < rs_base || j >= SLICES) begin
+      fail($sformatf("L2 read request of %h withdrawn, outside the save area at %h", addr, rs_base));
+      return;
+    end
+    if (!rs_full && j == 0) begin
+      fail("header read withdrawn before its transfer");
+      return;
+    end
+    if (!rs_full && (rs_header_state != 2 || rs_layout == null)) begin
+      fail($sformatf("read of beat %0d withdrawn before the header arrived", j));
+      return;
+    end
+    s = rs_full ? int'(j) : rs_layout.beat_slice(int'(j));
+    if (s < 0) begin
+      fail($sformatf("read of beat %0d withdrawn, past the saved slices", j));
+      return;
+    end
+    if (pending[s]) fail($sformatf("read of slice %0d withdrawn while the slice is still pending", s));
+    rs_withdrawn[s] = 1'b1;
+    rs_withdrawn_count++;
+    withdrawn_reads++;
+    last_withdrawn_slice = s;
+    last_withdrawn_at = c;
+    event_at(c);
+  endfunction
+
+  // A fetch that withdrew a read must still end. Once no read is outstanding
+  // or waiting and the snapshot has considered every row, the next restore
+  // write or sw_done must come within the bound that finish_command applies,
+  // plus two cycles.
+  function void check_withdrawn_end();
+    longint slack;
+    if (!cmd_active || !cmd_restore || rs_src != SRC_FETCH || rs_withdrawn_count == 0 || rs_end_late) return;
+    if (reads_out != 0 || out.l2r_req_valid === 1'b1) return;
+    if (cmd_snapshot && !sn_all_considered) return;
+    slack = 4 + 2 * (ROWS - 1 - rs_last_row);
+    if (c > cmd_last_event + slack + 2) begin
+      fail($sformatf("fetch of context %0d not ended %0d cycles after its last port event, with the read of slice %0d withdrawn",
+                     rs_ctx, c - cmd_last_event, last_withdrawn_slice));
+      rs_end_late = 1;
+    end
+  endfunction
+
   //--------------------------------------------------------------------
   // Switch commands
   //--------------------------------------------------------------------
@@ -1458,6 +1534,10 @@ class tce_ref_model;
         rs_err[s] = 0;
       end
       foreach (rs_requested[j]) rs_requested[j] = 0;
+      foreach (rs_read_at[s]) rs_read_at[s] = -1;
+      rs_withdrawn = '0;
+      rs_withdrawn_count = 0;
+      rs_end_late = 0;
       in_slot = slot_of(in_ctx);
       if (!enable[in_ctx]) begin
         rs_src = SRC_ZERO;
@@ -1566,6 +1646,8 @@ class tce_ref_model;
         if (span > staged_full_cycles) staged_full_cycles = span;
       end
       compare_tiles(tiles);
+      if (rs_src == SRC_FETCH && rs_withdrawn_count > 0)
+        note($sformatf("fetch of context %0d ended after %0d withdrawn read requests", rs_ctx, rs_withdrawn_count));
       if (op == OP_RESTORE && rs_src == SRC_STAGED && rs_slot >= 0) free_slot(rs_slot);
       rs_active = 0;
       rs_src = SRC_NONE;
@@ -1633,6 +1715,8 @@ class tce_ref_model;
       finish_command(tiles);
     end
 
+    check_withdrawn_end();
+
     if (in.sw_valid && out.sw_ready === 1'b1) begin
       note($sformatf("accepted op %0d out %0d in %0d", op, out_ctx, in_ctx));
       accept(int'(op), int'(out_ctx), int'(in_ctx), tiles);
diff --git a/tb/tce_tb.sv b/tb/tce_tb.sv
index 1b02034..f2dd6fc 100644
--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -421,9 +421,9 @@ module tce_tb;
                        bench.core.executed, bench.core.replays, model.stalls_seen, model.grants_seen));
     progress($sformatf("%0d restores from staging, %0d from L2, %0d zero-filled, %0d commands",
                        model.staged_restores, model.fetched_restores, model.zero_restores, model.total_done));
-    progress($sformatf("%0d drains, %0d abandoned with %0d late beats, %0d L2 writes, %0d L2 reads",
+    progress($sformatf("%0d drains, %0d abandoned with %0d late beats, %0d L2 writes, %0d L2 reads, %0d withdrawn",
                        model.drains_done, model.abandoned_drains, model.late_beats, bench.l2.writes_seen,
-                       bench.l2.reads_seen));
+                       bench.l2.reads_seen, model.withdrawn_reads));
     finish_run("");
   end
 endmodule
diff --git a/tb/tce_tb_runs.svh b/tb/tce_tb_runs.svh
index 7f8fcc3..fd5070d 100644
--- a/tb/tce_tb_runs.svh
+++ b/tb/tce_tb_runs.svh
@@ -127,6 +127,11 @@
   // Stalls, grants and stale beats
   //----------------------------------------------------------------------
 
+  // grant timings of a queued read
+  localparam int QUEUED_SECOND = 0;
+  localparam int QUEUED_HEAD = 1;
+  localparam int QUEUED_TAKEN = 2;
+
   task automatic run_hazards();
     start();
     add_context(1, 100, 0);
@@ -214,10 +219,291 @@
     wait_core_idle();
     switch_to(pick_other(1, 3, model.running));
     wait_drained();
+
+    // grants of slices whose reads wait for l2r_req_ready
+    progress("overwrites of slices whose L2 reads wait in the request queue");
+    add_context(4, 100, 0);
+    add_context(5, 100, 0);
+    add_context(6, 100, 0);
+    grant_queued_read(4, QUEUED_SECOND);
+    grant_queued_read(5, QUEUED_HEAD);
+    grant_queued_read(6, QUEUED_TAKEN);
+
+    // the last slice of a fetch, and responses around a withdrawal
+    progress("overwrites of the last slice that a fetch reads");
+    grant_last_read(7, -1, 93);
+    grant_last_read(8, 21, 106);
+    progress("overwrites of queued reads while the L2 responds in every cycle");
+    add_context(9, 100, 0);
+    withdraw_among_responses(9, 0);
+    bench.l2.req_ready_percent = 60;
+    wait_drained();
     read_status_registers();
     figures(0);
   endtask
 
+  // Switch to a full context from L2 with l2r_req_ready low, so the reads of
+  // slices 0 and 1 wait in the request queue, and overwrite one of them. The
+  // grant falls while slice 1 waits behind slice 0, while slice 0 waits at the
+  // head, or in the cycle in which the L2 takes slice 0.
+  task automatic grant_queued_read(int in_ctx, int timing);
+    string name = timing == QUEUED_SECOND ? "second entry" : timing == QUEUED_HEAD ? "head" : "taken";
+    int slice = (timing == QUEUED_SECOND) ? 1 : 0;
+    addr_t head = bench.base_of(in_ctx);
+    longint shown_at = -1;
+    longint granted;
+    longint read_at;
+    int guard = 0;
+
+    // hold the requests back
+    wait_core_idle();
+    wait_drained();
+    bench.core_on = 1;
+    bench.l2.req_ready_percent = 0;
+    issue(OP_SWITCH, model.running, in_ctx);
+
+    // wait for the read of slice 0, then give slice 1 time to queue behind it
+    while (guard++ < 200) begin
+      if (model.out.l2r_req_valid === 1'b1 && model.out.l2r_req_addr == head) begin
+        shown_at = model.c;
+        break;
+      end
+      @(stepped);
+    end
+    if (shown_at < 0) begin
+      model.fail($sformatf("%s: no read of slice 0 waited on the port", name));
+      bench.l2.req_ready_percent = 100;
+      wait_done();
+      return;
+    end
+    cycles(4);
+
+    // The lookup pushed now is presented in the next cycle and granted in the
+    // cycle after, so the ready raised one cycle later meets the grant.
+    push_look(look(0, 0, 0, 3'b000, 1, 1, 16'(1 << slice)));
+    cycles(timing == QUEUED_TAKEN ? 1 : 12);
+    bench.l2.req_ready_percent = 100;
+    wait_fetch_end(in_ctx, slice);
+
+    // report the timing and check that the case met it
+    granted = model.granted_at[slice];
+    read_at = model.rs_read_at[slice];
+    if (granted < 0) begin
+      model.fail($sformatf("%s: slice %0d was never granted", name, slice));
+    end else if (model.rs_withdrawn[slice]) begin
+      progress($sformatf("%s: slice %0d granted in cycle %0d, its read withdrawn in cycle %0d", name, slice, granted,
+                         model.last_withdrawn_at));
+    end else if (read_at >= 0) begin
+      progress($sformatf("%s: slice %0d granted in cycle %0d, its read taken in cycle %0d", name, slice, granted, read_at));
+    end else begin
+      progress($sformatf("%s: slice %0d granted in cycle %0d, never read", name, slice, granted));
+    end
+    if (timing == QUEUED_TAKEN && read_at != granted)
+      model.fail($sformatf("taken: slice 0 granted in cycle %0d but taken in cycle %0d", granted, read_at));
+    if (timing != QUEUED_TAKEN && granted >= 0 && (read_at >= 0 && read_at <= granted))
+      model.fail($sformatf("%s: slice %0d taken in cycle %0d, before its grant", name, slice, read_at));
+  endtask
+
+  // Wait for the end of a fetch once l2r_req_ready has risen. A read that
+  // was withdrawn before it was shown leaves nothing at the ports but the end
+  // of its fetch, so a missing end fails here and not only at the guard of
+  // wait_done.
+  task automatic wait_fetch_end(int ctx, int slice);
+    longint raised = model.c;
+    int guard = 0;
+    while (model.cmd_active || bench.commands.size() > 0) begin
+      @(stepped);
+      if (++guard > 600) begin
+        model.fail($sformatf("fetch of context %0d not ended %0d cycles after l2r_req_ready rose, with slice %0d granted",
+                             ctx, model.c - raised, slice));
+        wait_done();
+        return;
+      end
+    end
+  endtask
+
+  // Hold l2r_req_ready high for the one cycle that takes the header read
+  // waiting on the port
+  task automatic take_header(addr_t head, string name);
+    int guard = 0;
+    while (!(model.out.l2r_req_valid === 1'b1 && model.out.l2r_req_addr == head)) begin
+      @(stepped);
+      if (++guard > 200) begin
+        model.fail($sformatf("%s: no header read waited on the port", name));
+        return;
+      end
+    end
+    bench.l2.req_ready_percent = 100;
+    @(stepped);
+    bench.l2.req_ready_percent = 0;
+  endtask
+
+  // Switch to a context whose live slices are last and, if first is not -1,
+  // first. The header read alone is taken, so the slice reads wait in the
+  // request queue, and last is overwritten there: alone at the head, or as
+  // the second entry behind first. The fetch must still end.
+  task automatic grant_last_read(int in_ctx, int first, int last);
+    string name = first < 0 ? "only slice" : "last of two slices";
+    tce_image image = new(in_ctx);
+    addr_t head = bench.base_of(in_ctx);
+    int guard = 0;
+
+    // build the context
+    if (first >= 0) begin
+      image.inuse[first] = 1'b1;
+      image.data[first] = bench.rng.beat();
+    end
+    image.inuse[last] = 1'b1;
+    image.data[last] = bench.rng.beat();
+    add_image(image);
+
+    // take the header and hold the slice reads
+    wait_core_idle();
+    wait_drained();
+    bench.core_on = 1;
+    bench.l2.read_min = 8;
+    bench.l2.read_max = 8;
+    bench.l2.req_ready_percent = 0;
+    issue(OP_SWITCH, model.running, in_ctx);
+    take_header(head, name);
+    while (!(model.out.l2r_req_valid === 1'b1 && model.out.l2r_req_addr == head + 1)) begin
+      @(stepped);
+      if (++guard > 200) begin
+        model.fail($sformatf("%s: no slice read waited on the port", name));
+        bench.l2.req_ready_percent = 100;
+        wait_done();
+        return;
+      end
+    end
+    cycles(4);
+
+    // Wait for the outgoing snapshot to consider every row, because rule 4
+    // would stall the overwrite of a high slice until then.
+    guard = 0;
+    while (model.sn_active && !model.sn_all_considered && guard < 400) begin
+      @(stepped);
+      guard++;
+    end
+
+    // overwrite the last slice, then let the reads go
+    push_look(look(0, 0, last / 16, 3'b000, 1, 1, 16'(1 << (last % 16))));
+    cycles(12);
+    bench.l2.req_ready_percent = 100;
+    wait_fetch_end(in_ctx, last);
+
+    // report what the port showed
+    if (model.granted_at[last] < 0) model.fail($sformatf("%s: slice %0d was never granted", name, last));
+    else if (model.rs_withdrawn[last])
+      progress($sformatf("%s: slice %0d granted in cycle %0d, its read withdrawn in cycle %0d", name, last,
+                         model.granted_at[last], model.last_withdrawn_at));
+    else if (model.rs_read_at[last] >= 0)
+      progress($sformatf("%s: slice %0d granted in cycle %0d, its read taken in cycle %0d", name, last,
+                         model.granted_at[last], model.rs_read_at[last]));
+    else
+      progress($sformatf("%s: slice %0d granted in cycle %0d, never shown on the port", name, last,
+                         model.granted_at[last]));
+    bench.l2.read_min = 4;
+    bench.l2.read_max = 20;
+  endtask
+
+  // Switch to a full context with the L2's responses held back until 12
+  // reads are outstanding, then hold the requests and overwrite the two
+  // slices that wait in the request queue. The held responses are let go in
+  // the same cycle, so the L2 responds in the cycle of the withdrawal and the
+  // cycles after it, and the withdrawn tags must wait for a cycle without a
+  // response. With reset, rst_eng_n falls in the second cycle after the
+  // withdrawal, and the L2 keeps responding for three cycles of the reset.
+  task automatic withdraw_among_responses(int in_ctx, bit reset);
+    string name = reset ? "reset after a withdrawal" : "withdrawal among responses";
+    addr_t head = bench.base_of(in_ctx);
+    int withdrawn_before = model.withdrawn_reads;
+    longint withdrawn_at = -1;
+    bit [1:0] responded = '0;
+    longint granted[2] = '{-1, -1};
+    int slice;
+    int guard = 0;
+
+    // hold the responses, then the requests
+    wait_core_idle();
+    wait_drained();
+    bench.core_on = 1;
+    bench.l2.read_min = 4;
+    bench.l2.read_max = 4;
+    bench.l2.req_ready_percent = 100;
+    bench.l2.hold_reads = 1;
+    issue(OP_SWITCH, model.running, in_ctx);
+    while (model.reads_out < 12 && guard < 400) begin
+      @(stepped);
+      guard++;
+    end
+    bench.l2.req_ready_percent = 0;
+    cycles(6);
+    if (model.out.l2r_req_valid !== 1'b1) begin
+      model.fail($sformatf("%s: no read waited on the port", name));
+      bench.l2.hold_reads = 0;
+      bench.l2.req_ready_percent = 100;
+      wait_done();
+      return;
+    end
+
+    // overwrite the head and the entry behind it, and let the responses go
+    slice = int'(model.out.l2r_req_addr - head);
+    if (slice % 16 != 15) begin
+      push_look(look(0, 0, slice / 16, 3'b000, 1, 1, 16'(3 << (slice % 16))));
+    end else begin
+      push_look(look(0, 0, slice / 16, 3'b000, 1, 1, 16'h8000));
+      push_look(look(0, 0, slice / 16 + 1, 3'b000, 1, 1, 16'h0001));
+    end
+    bench.l2.hold_reads = 0;
+    if (reset) bench.l2_reset_lag = 3;
+
+    // record the responses around the withdrawal
+    guard = 0;
+    while (guard++ < 40) begin
+      @(stepped);
+      if (withdrawn_at < 0 && model.withdrawn_reads > withdrawn_before) begin
+        withdrawn_at = model.c;
+        responded[0] = model.in.l2r_rsp_valid;
+        granted = '{model.granted_at[slice], model.granted_at[slice + 1]};
+        if (reset) begin
+          bench.eng_reset_length = 6;
+          bench.eng_reset_at = bench.c + 1;
+        end
+      end else if (withdrawn_at >= 0 && model.c == withdrawn_at + 1) begin
+        responded[1] = model.in.l2r_rsp_valid;
+        break;
+      end
+    end
+
+    // end the fetch, or let the reset end it
+    if (reset && withdrawn_at >= 0) begin
+      engine_reset_from(bench.eng_reset_at, 6);
+      bench.l2_reset_lag = 0;
+      bench.l2.req_ready_percent = 100;
+      if (!bench.eng_fall_in[2].l2r_rsp_valid)
+        model.fail($sformatf("%s: no L2 response in cycle 2 of the reset", name));
+    end else begin
+      bench.l2_reset_lag = 0;
+      cycles(12);
+      bench.l2.req_ready_percent = 100;
+      wait_done();
+    end
+
+    bench.l2.read_min = 4;
+    bench.l2.read_max = 20;
+
+    // check that the case met its timing
+    if (withdrawn_at < 0) begin
+      model.fail($sformatf("%s: no read of slice %0d or %0d withdrawn", name, slice, slice + 1));
+    end else begin
+      progress($sformatf("%s: slices %0d and %0d granted in cycles %0d and %0d, a read withdrawn in cycle %0d",
+                         name, slice, slice + 1, granted[0], granted[1], withdrawn_at));
+      if (responded != 2'b11)
+        model.fail($sformatf("%s: L2 responses %b in the cycle of the withdrawal and the next, expected 11", name,
+                             responded));
+    end
+  endtask
+
   //----------------------------------------------------------------------
   // Command order and the simple commands
   //----------------------------------------------------------------------
@@ -894,6 +1180,18 @@
     switch_to(5);
     switch_to(2);
     wait_drained();
+
+    // withdrawn reads wait in the request queue and for a cycle without a response
+    progress("engine reset while withdrawn reads wait");
+    bench.core.random_ops = 0;
+    add_context(12, 100, 0);
+    withdraw_among_responses(12, 1);
+    core_stop();
+    reg_read(REG_LOST);
+    reg_read(ctx_reg(12, 2));
+    switch_to(12);
+    switch_to(2);
+    wait_drained();
     engine_reset_ports();
     read_status_registers();
     figures(0);
