diff -ruN a/tb/tce_bench.svh b/tb/tce_bench.svh
--- a/tb/tce_bench.svh
+++ b/tb/tce_bench.svh
@@ -86,6 +86,8 @@
   int poll_percent;
   longint axi_write_at;
   longint axi_read_at;
+  longint write_cycles[$];
+  longint ctl_origin;
 
   function new(longint unsigned seed, int slot_setting);
     rng = new(seed);
@@ -137,6 +139,7 @@
     poll_percent = 6;
     axi_write_at = 0;
     axi_read_at = 0;
+    ctl_origin = 0;
   endfunction
 
   // Print the ports of one cycle, for debugging a run
@@ -329,6 +332,7 @@
     bit in_reset = model.ctl_sync;
     bit was_reset = ctl_sync_before;
     ctl_count++;
+    ctl_origin = c - 2 * ctl_count;
     ctl_sync_before = in_reset;
     if (!now_in.rst_ctl_n && ctl_cycle_pin_before) ctl_fall = ctl_count;
     ctl_cycle_pin_before = now_in.rst_ctl_n;
@@ -408,6 +412,8 @@
     if (w_state == 1 && now_in.axi_awvalid) begin
       if (o.axi_awready === 1'b1 && o.axi_wready === 1'b1) begin
         model.register_write(w_op.addr, w_op.data, w_op.strb);
+        write_cycles.push_back(c);
+        while (write_cycles.size() > 16) void'(write_cycles.pop_front());
         w_state = 2;
         w_due = ctl_count + 1;
       end else if (o.axi_awready === 1'b1 || o.axi_wready === 1'b1) begin
diff -ruN a/tb/tce_ref_model.svh b/tb/tce_ref_model.svh
--- a/tb/tce_ref_model.svh
+++ b/tb/tce_ref_model.svh
@@ -64,6 +64,7 @@
   longint ctl_clear_at;
   bit fill_expected;
   longint fill_deadline;
+  longint eng_leave_at;
 
   // tracker and scoreboard
   bit [127:0] pending;
@@ -74,6 +75,7 @@
   longint granted_at[SLICES];
   bit matrix_enabled;
   int running;
+  bit running_known;
   bit trap_armed;
   bit leading[8];
   bit stall_predicted[8];
@@ -303,6 +305,7 @@
     idle_since = -1;
     irq_expect_since = -1;
     fill_expected = 0;
+    eng_leave_at = -1;
     // The control domain's first reset acts at its third edge, near cycle 6
     ctl_reset_enter = 6;
     ctl_clear_at = -1;
@@ -336,6 +339,7 @@
     foreach (granted_at[s]) granted_at[s] = -1;
     matrix_enabled = 0;
     running = 0;
+    running_known = 0;
     trap_armed = 1;
     foreach (leading[i]) leading[i] = 0;
     enable_window = 0;
@@ -428,6 +432,7 @@
       reset_lookup_limit = c - 1;
       trap_loose = 1;
       trap_loose_from = c;
+      eng_leave_at = c;
       note("engine leaves reset");
     end
     eng_sync = eng_now;
@@ -1605,6 +1610,7 @@
       core_written = '0;
       foreach (granted_at[s]) granted_at[s] = -1;
       running = in_ctx;
+      running_known = 1;
       matrix_enabled = enable[in_ctx];
       trap_armed = 1;
       trap_loose = 0;
@@ -1851,6 +1857,13 @@
     return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
   endfunction
 
+  // A write taken at a clk_ctl edge acts in the engine cycle after that edge.
+  // A STATUS write of a cycle in which the engine is in reset is dropped,
+  // because the reset clears STATUS and then sets context_lost.
+  function bit engine_in_reset_next();
+    return (c >= 2) ? !in_ring[(c + 6) % 8].rst_eng_n : 1'b1;
+  endfunction
+
   function void register_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
     bit [31:0] mask = strobe_mask(strb);
     bit [11:0] a = {addr[11:2], 2'b00};
@@ -1871,7 +1884,8 @@
         end
         2: begin
           if (strb[0]) begin
-            if (data[0] && !enable[ctx] && ctx == running && !matrix_enabled) begin
+            // no context runs after an engine reset until the next switch-in
+            if (data[0] && !enable[ctx] && ctx == running && running_known && !matrix_enabled) begin
               enable_window = 1;
               enable_window_end = c + 12;
             end
@@ -1892,7 +1906,7 @@
         table_valid = data[0];
         table_valid_at = c;
       end
-      REG_STATUS: begin
+      REG_STATUS: if (!engine_in_reset_next()) begin
         status = status & ~w[5:0];
         status_maybe = status_maybe & ~w[5:0];
       end
diff -ruN a/tb/tce_tb_runs.svh b/tb/tce_tb_runs.svh
--- a/tb/tce_tb_runs.svh
+++ b/tb/tce_tb_runs.svh
@@ -988,6 +988,7 @@
     overlap_trial(1);
     overlap_trial(2);
     control_reset_ports();
+    format_writes_at_reset_end(1);
     read_status_registers();
     figures(0);
   endtask
@@ -1193,6 +1194,8 @@
     switch_to(2);
     wait_drained();
     engine_reset_ports();
+    format_writes_at_reset_end(0);
+    staged_short_resets();
     read_status_registers();
     figures(0);
   endtask
@@ -1277,6 +1280,218 @@
     wait_drained();
   endtask
 
+  //----------------------------------------------------------------------
+  // Register writes at the end of an engine reset
+  //----------------------------------------------------------------------
+
+  localparam int TRIAL_CTX = 3;
+  localparam int FIRST_OFFSET = -9;
+  localparam int LAST_OFFSET = 4;
+  localparam int NO_WRITE = 1000;
+
+  function automatic axi_op_t write_op(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
+    axi_op_t op;
+    op.write = 1;
+    op.addr = addr;
+    op.data = data;
+    op.strb = strb;
+    return op;
+  endfunction
+
+  // Queue writes whose transfers end six engine cycles apart, the first at
+  // edge first, which must be a clk_ctl edge. The write responses are taken
+  // at once, so the slave never waits on bready.
+  task automatic timed_writes(longint first, axi_op_t ops[$]);
+    bench.bready_percent = 100;
+    bench.write_cycles.delete();
+    bench.axi_write_at = (first - 5 - bench.ctl_origin) / 2 + 1;
+    foreach (ops[i]) bench.axi_writes.push_back(ops[i]);
+  endtask
+
+  // Write CTX_CTRL of context 3 with bit 31 so that its full bit changes, in
+  // the control cycle that ends offset engine cycles after the edge at which
+  // the engine leaves reset. With overlap, rst_ctl_n falls four cycles before
+  // rst_eng_n and rises 21 to 34 cycles before it. A STATUS write of
+  // context_lost, an ECC_INJECT write or an enable of context 0 goes six
+  // cycles before or after. Then a RESTORE must fetch the save area of
+  // context 3 in the format written.
+  task automatic format_write_trial(bit overlap, bit set_full, int offset);
+    string name = $sformatf("full %0d written at offset %0d", set_full, offset);
+    bit [31:0] full_value = {1'b1, 29'b0, set_full, 1'b1};
+    bit [31:0] inject_value = {24'b0, 4'((offset + 16) % 16), 4'b0001};
+    int status_at = NO_WRITE;
+    int inject_at = NO_WRITE;
+    int enable_at = NO_WRITE;
+    axi_op_t ops[$];
+    longint main_edge;
+    longint rise;
+    longint fall;
+    longint first;
+    bit [31:0] value;
+    tce_image image;
+
+    // choose the writes
+    if (!overlap) begin
+      reg_write(ctx_reg(TRIAL_CTX, 2), {1'b1, 29'b0, !set_full, 1'b1}, 4'b1001);
+      status_at = set_full ? -6 : 6;
+      inject_at = -status_at;
+    end else if (set_full) begin
+      enable_at = -6;
+      status_at = 6;
+    end else begin
+      // overlapping resets clear full, so set it before clearing it
+      ops.push_back(write_op(ctx_reg(TRIAL_CTX, 2), 32'h8000_0003, 4'b1001));
+      inject_at = -6;
+      enable_at = 6;
+    end
+    for (int at = -6; at <= 6; at += 6) begin
+      if (at == 0) ops.push_back(write_op(ctx_reg(TRIAL_CTX, 2), full_value, 4'b1001));
+      else if (at == status_at) ops.push_back(write_op(REG_STATUS, 32'h1));
+      else if (at == inject_at) ops.push_back(write_op(REG_ECC_INJECT, inject_value));
+      else if (at == enable_at) ops.push_back(write_op(ctx_reg(0, 2), 32'h1));
+    end
+
+    // place the resets around the write of CTX_CTRL at that edge
+    wait_axi();
+    main_edge = bench.c + (overlap ? 42 : 27);
+    if ((main_edge - 5 - bench.ctl_origin) % 2 != 0) main_edge++;
+    rise = main_edge - 3 - offset;
+    if (overlap) begin
+      bench.ctl_reset_at = (main_edge - 39 - bench.ctl_origin) / 2 + 1;
+      bench.ctl_reset_length = 5;
+      fall = main_edge - 34;
+    end else begin
+      fall = main_edge - 23;
+    end
+    bench.eng_reset_at = fall;
+    bench.eng_reset_length = int'(rise - fall);
+    first = main_edge - 6 * (ops.size() == 4 ? 2 : 1);
+    timed_writes(first, ops);
+    while (bench.c <= rise + 3 || model.eng_sync || model.ctl_sync || model.fill_expected) @(stepped);
+    wait_axi();
+    bench.eng_reset_at = -1;
+    bench.ctl_reset_at = -1;
+    bench.axi_write_at = 0;
+    bench.bready_percent = 85;
+    progress(name);
+
+    // check that the trial met its timing
+    if (model.eng_leave_at != rise + 3)
+      model.fail($sformatf("%s: the engine left reset at edge %0d, planned %0d", name, model.eng_leave_at, rise + 3));
+    if (bench.write_cycles.size() != ops.size()) begin
+      model.fail($sformatf("%s: %0d writes taken, planned %0d", name, bench.write_cycles.size(), ops.size()));
+    end else begin
+      foreach (ops[i])
+        if (bench.write_cycles[i] + 1 != first + 6 * i)
+          model.fail($sformatf("%s: write %0d taken at edge %0d, planned %0d", name, i, bench.write_cycles[i] + 1,
+                               first + 6 * i));
+    end
+
+    // read back what each write left
+    read_value(ctx_reg(TRIAL_CTX, 2), value);
+    if (value != {30'b0, set_full, 1'b1})
+      model.fail($sformatf("%s: CTX_CTRL of context %0d reads %08h, expected %08h", name, TRIAL_CTX, value,
+                           {30'b0, set_full, 1'b1}));
+    read_value(REG_STATUS, value);
+    if (status_at != NO_WRITE && value[ST_CONTEXT_LOST] != (offset + status_at < 0))
+      model.fail($sformatf("%s: context_lost %b after a STATUS write at offset %0d", name, value[ST_CONTEXT_LOST],
+                           offset + status_at));
+    if (inject_at != NO_WRITE) begin
+      read_value(REG_ECC_INJECT, value);
+      if (value != inject_value)
+        model.fail($sformatf("%s: ECC_INJECT reads %08h after a write of %08h at offset %0d", name, value,
+                             inject_value, offset + inject_at));
+      reg_write(REG_ECC_INJECT, 32'h0);
+    end
+    if (enable_at != NO_WRITE) begin
+      read_value(ctx_reg(0, 2), value);
+      if (!value[0]) model.fail($sformatf("%s: context 0 not enabled by a write at offset %0d", name, offset + enable_at));
+    end
+    read_value(REG_RUNNING, value);
+    if (value[5:0] != 6'd0) model.fail($sformatf("%s: RUNNING reads %08h after the reset, expected 0", name, value));
+
+    // fetch the context in the format written
+    if (overlap) begin
+      addr_t where = bench.base_of(TRIAL_CTX);
+      reg_write(ctx_reg(TRIAL_CTX, 0), {where[25:0], 6'b0});
+      reg_write(ctx_reg(TRIAL_CTX, 1), {16'b0, where[41:26]});
+      table_ready();
+    end
+    if (set_full) image = bench.make_full_image(TRIAL_CTX);
+    else image = bench.make_image(TRIAL_CTX, 60, 10);
+    bench.preload(image, bench.base_of(TRIAL_CTX));
+    issue(OP_RESTORE, 0, TRIAL_CTX);
+    if (model.rs_src != SRC_FETCH) model.fail($sformatf("%s: context %0d not fetched from L2", name, TRIAL_CTX));
+    wait_done();
+    read_value(REG_STATUS, value);
+    if (value[ST_HEADER_ERROR] || value[ST_L2_READ_ERROR])
+      model.fail($sformatf("%s: STATUS %08h after the fetch", name, value));
+  endtask
+
+  task automatic format_writes_at_reset_end(bit overlap);
+    if (overlap) progress("format writes at the end of overlapping resets");
+    else progress("format writes at the end of an engine reset");
+    core_stop();
+    wait_drained();
+    program_context(TRIAL_CTX, 1, 0);
+    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
+      format_write_trial(overlap, 1, offset);
+      format_write_trial(overlap, 0, offset);
+    end
+    reg_write(REG_LOST, 32'hFFFF);
+  endtask
+
+  //----------------------------------------------------------------------
+  // Short engine resets during a staged restore
+  //----------------------------------------------------------------------
+
+  // Restore context 13 from staging while context 14 is snapshotted into the
+  // same slot, and hold rst_eng_n low for length cycles from offset cycles
+  // after the transfer. Four cycles is the shortest reset allowed.
+  task automatic staged_short_reset(int length, int offset);
+    bit [31:0] value;
+    add_context(13, 100, 0);
+    add_context(14, 60, 10);
+    command(OP_SWITCH, model.running, 13);
+    command(OP_SWITCH, 13, 14);
+    bench.core_on = 1;
+    issue(OP_SWITCH, 14, 13);
+    if (model.rs_src != SRC_STAGED) model.fail("context 13 not restored from staging");
+    engine_reset_from(model.cmd_accept + offset, length);
+    core_stop();
+    progress($sformatf("engine reset of %0d cycles from %0d cycles after a staged SWITCH", length, offset));
+    read_value(REG_LOST, value);
+    if (value[14:13] != 2'b11) model.fail($sformatf("LOST reads %04h, expected contexts 13 and 14", value));
+    reg_read(REG_STATUS);
+    reg_read(REG_RUNNING);
+    reg_read(REG_SLOTS);
+    reg_read(REG_NOT_CURRENT);
+    reg_write(REG_LOST, 32'h6000);
+  endtask
+
+  task automatic staged_short_resets();
+    progress("short engine resets during a staged restore");
+    core_stop();
+    wait_drained();
+    core_profile(8'hFF, 40, 3);
+    bench.core.random_ops = 1;
+    staged_short_reset(4, 10);
+    staged_short_reset(4, 41);
+    staged_short_reset(5, 20);
+    staged_short_reset(5, 61);
+
+    // commands after the last reset
+    add_context(13, 100, 0);
+    add_context(14, 60, 10);
+    command(OP_SWITCH, model.running, 13);
+    command(OP_SWITCH, 13, 14);
+    issue(OP_SWITCH, 14, 13);
+    if (model.rs_src != SRC_STAGED) model.fail("context 13 not restored from staging");
+    wait_done();
+    core_stop();
+    wait_drained();
+  endtask
+
   //----------------------------------------------------------------------
   // ECC, poison and L2 errors
   //----------------------------------------------------------------------
