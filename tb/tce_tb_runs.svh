// Runs of the testbench

  task automatic push_idle(int n);
    lookup_t op = '0;
    op.idle = 1;
    repeat (n) bench.core.push(op);
  endtask

  task automatic push_look(lookup_t op);
    bench.core.push(op);
  endtask

  // Read every tile, so the core waits until the whole context is back
  task automatic push_read_all();
    for (int t = 0; t < 8; t += 3) push_look(look(t, (t + 1) % 8, (t + 2) % 8, 3'b111, 0, 0, 16'h0));
  endtask

  // Stop the core and drop the lookups that it still had to replay
  task automatic core_stop();
    bench.core_on = 0;
    while (bench.core.busy()) @(stepped);
    cycles(4);
    bench.core.queue.delete();
  endtask

  task automatic wait_core_idle();
    int guard = 0;
    while (bench.core.queue.size() > 0 || bench.core.busy()) begin
      @(stepped);
      if (++guard > 20000) begin
        model.fail("core lookups never completed");
        return;
      end
    end
    cycles(4);
  endtask

  // Wait until every beat of a context's drain is on its way, committed or not
  task automatic wait_beats_sent(int ctx);
    int guard = 0;
    forever begin
      int s = model.slot_of(ctx);
      if (s < 0) break;
      if (model.st[s] == SLOT_CLEAN) break;
      if (model.st[s] == SLOT_DRAIN && model.is_finished(model.slot_drain[s])) break;
      @(stepped);
      if (++guard > 20000) begin
        model.fail("drain never sent its beats");
        return;
      end
    end
  endtask

  function automatic int pick_other(int lo, int hi, int avoid);
    int ctx;
    do ctx = bench.rng.range(lo, hi); while (ctx == avoid);
    return ctx;
  endfunction

  //----------------------------------------------------------------------
  // Sustained workload
  //----------------------------------------------------------------------

  task automatic run_workload();
    start();
    add_context(1, 100, 0);
    add_context(2, 100, 0);
    add_context(3, 70, 10);
    add_context(4, 50, 20);
    add_context(5, 15, 5);
    add_context(6, 35, 30);
    table_ready();
    bench.core_on = 1;
    bench.core.random_ops = 1;
    bench.l2.read_min = 4;
    bench.l2.read_max = 40;
    bench.l2.credit_min = 2;
    bench.l2.credit_max = 24;

    // measure with the L2 always ready
    progress("full contexts with the L2 always ready");
    bench.l2.ready_percent = 100;
    core_profile(8'hFF, 40, 0);
    switch_to(1);
    cycles(150);
    switch_to(2);
    wait_drained();
    cycles(60);
    switch_to(1);
    cycles(150);

    // mix of switches among six contexts
    progress("sustained mix");
    bench.l2.ready_percent = 85;
    bench.l2.req_ready_percent = 70;
    for (int i = 0; i < 44; i++) begin
      int next = pick_other(1, 6, model.running);
      int pick = bench.rng.below(100);
      if (next <= 2) core_profile(8'hFF, 40, 0);
      else if (next == 5) core_profile(8'h03, 30, 5);
      else core_profile(8'hFF, 35, 5);
      if (pick < 8 && model.running > 2) command(OP_SAVE, model.running, model.running);
      else if (pick < 14) command(OP_FLUSH, pick_other(1, 6, model.running), 0);
      else if (pick < 18 && model.running > 2) command(OP_RELEASE, model.running, model.running);
      else begin
        if (next <= 2) core_profile(8'hFF, 40, 0);
        switch_to(next);
      end
      if (i % 5 == 0) begin
        bench.axi_read(REG_RUNNING);
        bench.axi_read(REG_NOT_CURRENT);
        bench.axi_read(REG_COMMANDS);
      end
      cycles(bench.rng.range(60, 260));
      if (i % 4 == 0) progress($sformatf("switch %0d, running context %0d", i, model.running));
    end
    core_stop();
    wait_done();
    wait_drained();
    cycles(40);
    read_status_registers();
    for (int ctx = 1; ctx <= 6; ctx++) reg_read(ctx_reg(ctx, 2));
    figures(1);
  endtask

  //----------------------------------------------------------------------
  // Stalls, grants and stale beats
  //----------------------------------------------------------------------

  task automatic run_hazards();
    start();
    add_context(1, 100, 0);
    add_context(2, 80, 5);
    add_context(3, 60, 10);
    table_ready();
    bench.core_on = 1;
    bench.core.random_ops = 0;
    switch_to(2);
    push_read_all();
    wait_core_idle();

    // a read of pending tile 1 stalls, and the overwrite behind it must not pass
    progress("stalled successors after a fetched restore");
    bench.l2.read_min = 60;
    bench.l2.read_max = 70;
    push_idle(30);
    push_look(look(1, 1, 1, 3'b001, 0, 0, 16'h0));
    push_look(look(0, 0, 1, 3'b000, 1, 1, 16'hFFFF));
    push_look(look(3, 3, 3, 3'b001, 0, 0, 16'h0));
    push_look(look(0, 0, 3, 3'b000, 0, 1, 16'h0F0F));
    push_read_all();
    switch_to(1);
    wait_core_idle();

    // overwrite tiles 0 and 7 in the first cycle that grants them
    progress("overwrite of tiles 0 and 7 after a switch-in from L2");
    push_look(look(0, 0, 0, 3'b000, 1, 1, 16'hFFFF));
    push_look(look(0, 0, 7, 3'b000, 1, 1, 16'hFFFF));
    push_read_all();
    switch_to(3);
    wait_core_idle();

    progress("overwrite of tiles 0 and 7 after a switch-in from staging");
    bench.l2.read_min = 4;
    bench.l2.read_max = 20;
    push_look(look(0, 0, 0, 3'b000, 1, 1, 16'hFFFF));
    push_look(look(0, 0, 7, 3'b000, 1, 1, 16'hFFFF));
    push_read_all();
    switch_to(1);
    wait_core_idle();

    progress("zeroing overwrite of tiles 0 and 7 after a switch-in from staging");
    push_look(look(0, 0, 0, 3'b000, 0, 1, 16'hFFFF));
    push_look(look(0, 0, 7, 3'b000, 0, 1, 16'hFFFF));
    push_read_all();
    switch_to(3);
    wait_core_idle();

    // A grant of slice 67 alone leaves row 33 to the restore with rest_we = 01.
    // Slice 66 is zeroed after it, so the next snapshot must skip row 33.
    progress("zeroing overwrite of slice 67 before row 33 comes from staging");
    push_look(look(0, 0, 4, 3'b000, 0, 1, 16'h0008));
    push_read_all();
    push_look(look(0, 0, 4, 3'b000, 0, 1, 16'h0004));
    switch_to(1);
    wait_core_idle();
    switch_to(3);
    wait_drained();

    // a partial overwrite clears only the named slices
    progress("partial overwrite 0x00FF then a read of the whole tile");
    bench.l2.read_min = 40;
    bench.l2.read_max = 60;
    command(OP_FLUSH, 2, 0);
    push_look(look(0, 0, 2, 3'b000, 1, 1, 16'h00FF));
    push_look(look(2, 2, 2, 3'b001, 0, 0, 16'h0));
    push_look(look(0, 0, 5, 3'b000, 1, 0, 16'hF00F));
    push_read_all();
    switch_to(2);
    wait_core_idle();

    // random traffic over the same contexts
    progress("random lookups across switches");
    bench.l2.read_min = 4;
    bench.l2.read_max = 50;
    bench.l2.req_ready_percent = 60;
    bench.core.random_ops = 1;
    core_profile(8'hFF, 45, 6);
    for (int i = 0; i < 16; i++) begin
      switch_to(pick_other(1, 3, model.running));
      cycles(bench.rng.range(20, 200));
    end
    bench.core.random_ops = 0;
    wait_core_idle();
    switch_to(pick_other(1, 3, model.running));
    wait_drained();
    read_status_registers();
    figures(0);
  endtask

  //----------------------------------------------------------------------
  // Command order and the simple commands
  //----------------------------------------------------------------------

  task automatic run_switch_order();
    start();
    add_context(1, 90, 5);
    add_context(2, 100, 0);
    add_context(3, 40, 20);
    add_context(4, 60, 0);
    table_ready();
    switch_to(1);

    // the second SWITCH waits for every L2 read of the first
    progress("second SWITCH at the first cycle sw_ready allows");
    bench.l2.read_min = 40;
    bench.l2.read_max = 55;
    issue(OP_SWITCH, 1, 2);
    bench.commands.push_back('{OP_SWITCH, 2, 1});
    wait_done();
    bench.l2.read_min = 4;
    bench.l2.read_max = 20;

    progress("SWITCH 1 to 1");
    bench.core_on = 1;
    bench.core.random_ops = 1;
    core_profile(8'hFF, 40, 5);
    cycles(80);
    command(OP_SWITCH, 1, 1);
    cycles(40);

    progress("SAVE, FLUSH and RELEASE of the running context");
    command(OP_SAVE, 1, 1);
    cycles(60);
    command(OP_FLUSH, 1, 0);
    reg_read(REG_SLOTS);
    cycles(60);
    command(OP_FLUSH, 3, 0);
    command(OP_RELEASE, 1, 1);
    core_profile(8'h0F, 40, 5);
    cycles(80);
    switch_to(3);
    cycles(60);
    switch_to(1);
    cycles(60);

    progress("RESTORE drops the tile file");
    command(OP_SAVE, 1, 1);
    command(OP_RESTORE, 1, 3);
    reg_read(REG_SLOTS);
    cycles(60);
    command(OP_RESTORE, 3, 1);
    reg_read(REG_SLOTS);
    cycles(60);

    // a RESTORE from L2 frees no slot
    progress("RESTORE from L2 beside a clean slot");
    command(OP_SAVE, 1, 1);
    wait_drained();
    reg_read(REG_SLOTS);
    command(OP_RESTORE, 1, 4);
    reg_read(REG_SLOTS);
    cycles(60);
    command(OP_RESTORE, 4, 1);
    reg_read(REG_SLOTS);
    cycles(60);

    progress("reserved operations");
    for (int op = 5; op <= 7; op++) command(op, 1, 2);
    reg_read(REG_STATUS);
    reg_write(REG_STATUS, 32'h20);
    reg_read(REG_STATUS);
    reg_read(REG_COMMANDS);

    progress("AXI write and read in one cycle");
    bench.axi_write(REG_IRQ_ENABLE, 32'h0F);
    bench.axi_read(REG_IRQ_ENABLE);
    wait_axi();
    reg_read(REG_IRQ_ENABLE);
    bench.axi_write(ctx_reg(4, 0), 32'h1234_5678, 4'b0101);
    bench.axi_read(ctx_reg(4, 0));
    wait_axi();
    reg_read(ctx_reg(4, 0));
    reg_write(ctx_reg(4, 0), {bench.base_of(4)} << 6);
    reg_read(12'h030);
    reg_read(12'h3FC);
    reg_write(REG_IRQ_ENABLE, 32'h3E);

    progress("SWITCH that names another outgoing context");
    cycles(40);
    command(OP_SWITCH, 4, 2);
    cycles(80);
    switch_to(4);
    cycles(60);
    core_stop();

    // two held slots wait behind a stalled drain, and the younger is flushed
    // it needs three slots besides the one that drains
    if (SLOTS >= 4) begin
      progress("FLUSH moves a held slot ahead of an older one");
      wait_drained();
      bench.l2.ready_low = 1;
      switch_to(1);
      switch_to(2);
      switch_to(3);
      cycles(20);
      issue(OP_FLUSH, 2, 0);
      cycles(30);
      bench.l2.ready_low = 0;
      wait_done();
      wait_drained();
    end

    progress("FLUSH of a clean slot, then the context comes from L2");
    switch_to(3);
    wait_drained();
    command(OP_FLUSH, 4, 0);
    issue(OP_SWITCH, 3, 4);
    if (model.rs_src != SRC_FETCH) model.fail("context came from staging after its FLUSH");
    wait_done();
    wait_drained();
    read_status_registers();
    figures(0);
  endtask

  //----------------------------------------------------------------------
  // Five contexts on four slots
  //----------------------------------------------------------------------

  task automatic run_round_robin();
    start();
    add_context(1, 100, 0);
    add_context(2, 70, 10);
    add_context(3, 50, 20);
    add_context(4, 85, 5);
    add_context(5, 30, 30);
    table_ready();
    bench.core_on = 1;
    bench.core.random_ops = 1;
    core_profile(8'hFF, 40, 3);
    bench.l2.ready_percent = 50;
    for (int ctx = 1; ctx <= 5; ctx++) begin
      switch_to(ctx);
      cycles(70);
    end
    progress("round robin from staging");
    for (int i = 0; i < 30; i++) begin
      int next = model.running % 5 + 1;
      issue(OP_SWITCH, model.running, next);
      if (model.rs_src != SRC_STAGED) model.fail($sformatf("context %0d not restored from staging", next));
      wait_done();
      cycles(bench.rng.range(60, 80));
      if (i % 5 == 4) progress($sformatf("%0d staged switches", i + 1));
    end
    bench.l2.ready_percent = 100;
    core_stop();
    wait_drained();
    read_status_registers();
    figures(0);
  endtask

  //----------------------------------------------------------------------
  // Full and compacted save areas
  //----------------------------------------------------------------------

  task automatic run_formats();
    tce_image empty;
    start();
    add_context(1, 100, 0);
    add_context(2, 60, 10);
    add_context(3, 100, 0);
    empty = new(4);
    add_image(empty);
    table_ready();
    bench.l2.ready_percent = 100;

    progress("fetch of a full context, drain of 128 beats");
    switch_to(1);
    switch_to(2);
    wait_drained();
    reg_read(ctx_reg(1, 2));
    command(OP_FLUSH, 1, 0);
    switch_to(3);
    progress("full context back from L2");
    switch_to(1);
    progress("context with no slice in use");
    switch_to(4);
    switch_to(2);

    progress("full context that becomes compacted");
    bench.core_on = 1;
    bench.core.random_ops = 0;
    push_look(look(0, 0, 6, 3'b000, 0, 1, 16'h0003));
    push_look(look(0, 0, 1, 3'b000, 1, 1, 16'hFF00));
    wait_core_idle();
    switch_to(1);
    push_look(look(0, 0, 6, 3'b000, 0, 1, 16'h0003));
    wait_core_idle();
    switch_to(3);
    wait_drained();
    reg_read(ctx_reg(1, 2));
    command(OP_FLUSH, 1, 0);
    switch_to(1);
    switch_to(4);
    wait_drained();
    reg_read(ctx_reg(1, 2));
    reg_read(ctx_reg(3, 2));
    read_status_registers();
    figures(0);
    if (model.drain_full_cycles > 0) $display("FIGURE drain_cycles %0d", model.drain_full_cycles);
  endtask

  //----------------------------------------------------------------------
  // Tagged credits, late commits and FLUSH
  //----------------------------------------------------------------------

  task automatic run_credits();
    start();
    add_context(1, 70, 10);
    add_context(2, 100, 0);
    add_context(3, 50, 10);
    table_ready();
    bench.l2.credit_min = 1;
    bench.l2.credit_max = 40;
    bench.l2.slow_addr.push_back(bench.base_of(1));
    bench.l2.slow_delay = 400;
    bench.core_on = 1;
    bench.core.random_ops = 1;
    core_profile(8'hFF, 40, 5);

    progress("header of context 1 committed late, then FLUSH and fetch");
    switch_to(1);
    cycles(100);
    switch_to(2);
    wait_beats_sent(1);
    command(OP_FLUSH, 1, 0);
    issue(OP_SWITCH, 2, 1);
    if (model.rs_src != SRC_FETCH) model.fail("context 1 came from staging after its FLUSH");
    wait_done();
    cycles(100);

    progress("clean slot freed by FLUSH");
    switch_to(3);
    wait_drained();
    command(OP_FLUSH, 1, 0);
    issue(OP_SWITCH, 3, 1);
    if (model.rs_src != SRC_FETCH) model.fail("context 1 came from staging after its FLUSH");
    wait_done();

    progress("credits held back for a whole full context");
    bench.l2.slow_addr.delete();
    bench.l2.credit_min = 150;
    bench.l2.credit_max = 220;
    switch_to(2);
    cycles(100);
    switch_to(3);
    cycles(40);
    switch_to(1);
    cycles(40);
    switch_to(2);
    bench.l2.credit_min = 1;
    bench.l2.credit_max = 30;
    core_stop();
    wait_drained();

    // every slot clean, then each snapshot takes the lowest clean slot while
    // the drains wait, and the last one finds no slot
    progress("snapshots into the lowest clean slot");
    for (int ctx = 4; ctx < 6 + 2 * SLOTS; ctx++) add_context(ctx, 60, 10);
    for (int ctx = 4; ctx < 5 + SLOTS; ctx++) switch_to(ctx);
    wait_drained();
    reg_read(REG_SLOTS);
    bench.l2.ready_low = 1;
    for (int ctx = 5 + SLOTS; ctx < 5 + 2 * SLOTS; ctx++) begin
      switch_to(ctx);
      reg_read(REG_SLOTS);
    end
    progress("SWITCH that waits for a drain");
    issue(OP_SWITCH, model.running, 5 + 2 * SLOTS);
    cycles(100);
    if (!model.cmd_active) model.fail("SWITCH ended with no slot for its snapshot");
    reg_read(REG_SLOTS);
    bench.l2.ready_low = 0;
    wait_done();
    wait_drained();
    reg_read(REG_SLOTS);
    read_status_registers();
    figures(0);
  endtask

  //----------------------------------------------------------------------
  // Compacted snapshots against the staged restore
  //----------------------------------------------------------------------

  function automatic tce_image row_pattern(int ctx, int kind);
    tce_image image = new(ctx);
    for (int k = 0; k < ROWS; k++) begin
      bit keep = (kind == 0) ? (k % 2 == 0) : (k % 3 != 1);
      if (!keep) continue;
      for (int i = 0; i < 2; i++) begin
        image.inuse[2*k + i] = 1;
        image.data[2*k + i] = bench.rng.beat();
      end
    end
    return image;
  endfunction

  task automatic check_staged_span(string what);
    int want = 63 * model.rs_step + 1;
    int span = int'(model.rs_last_write - model.rs_first_write + 1);
    progress($sformatf("%s: staged restore took %0d cycles", what, span));
    if (span != want) model.fail($sformatf("%s: staged restore took %0d cycles, expected %0d", what, span, want));
  endtask

  task automatic run_compacted();
    start();
    add_image(row_pattern(1, 0));
    add_image(row_pattern(2, 1));
    table_ready();
    switch_to(2);
    switch_to(1);
    for (int i = 0; i < 3; i++) begin
      progress("even rows out, rows 0,2,3,5,6,... in from staging");
      issue(OP_SWITCH, 1, 2);
      if (model.rs_src != SRC_STAGED) model.fail("context 2 not restored from staging");
      wait_done();
      check_staged_span("pattern 0,2,3,5,6 in");
      cycles(20 + 30 * i);
      progress("rows 0,2,3,5,6,... out, even rows in from staging");
      issue(OP_SWITCH, 2, 1);
      if (model.rs_src != SRC_STAGED) model.fail("context 1 not restored from staging");
      wait_done();
      check_staged_span("even rows in");
      cycles(10 + 40 * i);
    end
    wait_drained();
    read_status_registers();
    if (model.staged_full_cycles > 0) $display("FIGURE staged_restore_cycles %0d", model.staged_full_cycles);
    figures(0);
  endtask

  //----------------------------------------------------------------------
  // Reset timing at the ports
  //----------------------------------------------------------------------

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  function automatic void expect_port(bit ok, string what);
    if (!ok) model.fail($sformatf("reset timing: %s", what));
  endfunction

  // Read a register with polling held off, so that no other read ends after it
  task automatic read_value(bit [11:0] addr, output bit [31:0] value);
    int poll = bench.poll_percent;
    bench.poll_percent = 0;
    reg_read(addr);
    value = bench.last_read;
    bench.poll_percent = poll;
  endtask

  // Start an engine reset whose input falls in cycle at, and wait until the
  // zero fill after it has ended
  task automatic engine_reset_from(longint at, int length);
    bench.eng_reset_at = at;
    bench.eng_reset_length = length;
    while (bench.c <= at + 3) @(stepped);
    while (model.eng_sync || model.fill_expected) @(stepped);
    bench.eng_reset_at = -1;
  endtask

  // Start a control reset whose input falls in control cycle at
  task automatic control_reset_from(longint at);
    bench.ctl_reset_at = at;
    bench.ctl_reset_length = 5;
    while (bench.ctl_count <= at + 8) @(stepped);
    bench.ctl_reset_at = -1;
  endtask

  //----------------------------------------------------------------------
  // Control reset alone
  //----------------------------------------------------------------------

  task automatic rewrite_table(int count);
    for (int ctx = 1; ctx <= count; ctx++) begin
      addr_t where = bench.base_of(ctx);
      reg_write(ctx_reg(ctx, 0), {where[25:0], 6'b0});
      reg_write(ctx_reg(ctx, 1), {16'b0, where[41:26]});
      reg_write(ctx_reg(ctx, 2), 32'h1);
    end
  endtask

  // Release a control reset, start an engine reset lag cycles after
  // rst_ctl_n rises, and read back the full bit of context 1. The control
  // domain leaves reset six engine cycles after the rise, so the two resets
  // overlap for a lag of 1 and not for a lag of 2.
  task automatic overlap_trial(int lag);
    reg_write(ctx_reg(1, 2), 32'h8000_0002);
    reg_read(ctx_reg(1, 2));
    bench.ctl_reset_cycles = 5;
    cycles(2);
    while (bench.ctl_reset_cycles > 0 || !bench.drive.rst_ctl_n) @(stepped);
    cycles(lag);
    bench.eng_reset_cycles = 6;
    cycles(10);
    while (model.eng_sync || model.ctl_sync || model.fill_expected) @(stepped);
    progress($sformatf("engine reset %0d cycles after the control reset", lag));
    cycles(10);
    reg_read(ctx_reg(1, 2));
    reg_read(REG_LOST);
    reg_read(REG_STATUS);
  endtask

  task automatic run_reset_ctl();
    start();
    add_context(1, 100, 0);
    add_context(2, 60, 10);
    add_context(3, 80, 5);
    add_context(4, 40, 20);
    table_ready();
    bench.core_on = 1;
    bench.core.random_ops = 1;
    core_profile(8'h7F, 40, 0);
    switch_to(1);
    cycles(100);
    switch_to(2);
    wait_drained();
    switch_to(3);
    cycles(50);

    progress("control reset while a fetch runs");
    bench.l2.read_min = 30;
    bench.l2.read_max = 50;
    issue(OP_SWITCH, 3, 4);
    cycles(20);
    bench.ctl_reset_cycles = 6;
    bench.commands.push_back('{OP_SWITCH, 4, 1});
    bench.axi_read(REG_ID);
    bench.axi_write(REG_IRQ_ENABLE, 32'h3F);
    bench.axi_read(REG_IRQ_ENABLE);
    cycles(4);
    while (model.ctl_sync || bench.ctl_reset_cycles > 0) @(stepped);
    progress("control domain out of reset");
    wait_axi();
    cycles(60);
    while (model.cmd_active) @(stepped);
    reg_read(REG_CONTROL);
    reg_read(REG_LOST);
    reg_read(ctx_reg(1, 2));
    reg_read(ctx_reg(1, 0));
    cycles(100);
    if (model.cmd_active) model.fail("SWITCH accepted before table_valid was set");

    progress("table rewritten, full bits kept");
    rewrite_table(4);
    reg_read(ctx_reg(1, 2));
    reg_read(ctx_reg(2, 2));
    reg_write(REG_IRQ_ENABLE, 32'h3E);
    table_ready();
    wait_done();
    progress("SWITCH after the control reset ended");
    cycles(100);
    switch_to(2);
    cycles(60);

    progress("control reset with no traffic");
    core_stop();
    wait_drained();
    bench.ctl_reset_cycles = 5;
    bench.axi_read(REG_SLOTS);
    cycles(30);
    wait_axi();
    rewrite_table(4);
    table_ready();
    switch_to(3);
    wait_drained();

    // an engine reset alone first, so NOT_CURRENT is empty and LOST stays clear
    progress("resets that overlap by one cycle and miss by one");
    bench.eng_reset_cycles = 6;
    cycles(10);
    while (model.eng_sync || model.fill_expected) @(stepped);
    overlap_trial(1);
    overlap_trial(2);
    control_reset_ports();
    read_status_registers();
    figures(0);
  endtask

  // One AXI4-Lite access first offered in control cycle 1 after rst_ctl_n
  // falls is taken in cycle 2, and one first offered in cycle 2 is refused in
  // cycle 3. Responses valid in cycle 2 are taken or withdrawn.
  task automatic control_write_read(bit write_first, longint at);
    bench.axi_write_at = at + (write_first ? 1 : 2);
    bench.axi_read_at = at + (write_first ? 2 : 1);
    if (write_first) bench.axi_write(REG_STATUS, 32'h1);
    else bench.axi_write(REG_IRQ_ENABLE, 32'h3F);
    bench.axi_read(REG_ID);
    control_reset_from(at);
    bench.axi_write_at = 0;
    bench.axi_read_at = 0;
    wait_axi();
    expect_port(bench.ctl_fall_in[2].axi_awvalid && bench.ctl_fall_in[2].axi_arvalid,
                "AW, W and AR not offered in control cycle 2");
    for (int j = 3; j < 6; j++)
      expect_port(bench.ctl_fall_out[j].axi_bvalid === 1'b0 && bench.ctl_fall_out[j].axi_rvalid === 1'b0,
                  $sformatf("a response in control cycle %0d", j));
    if (write_first) begin
      expect_port(bench.ctl_fall_out[2].axi_awready === 1'b1 && bench.ctl_fall_out[2].axi_wready === 1'b1,
                  "the write offered from control cycle 1 was not taken in cycle 2");
      expect_port(bench.ctl_fall_out[2].axi_arready === 1'b0 && bench.ctl_fall_out[3].axi_arready === 1'b0 &&
                  bench.ctl_fall_in[3].axi_arvalid, "the read offered from control cycle 2 was not refused in cycle 3");
    end else begin
      expect_port(bench.ctl_fall_out[2].axi_arready === 1'b1, "the read offered from control cycle 1 was not taken in cycle 2");
      expect_port(bench.ctl_fall_out[2].axi_awready === 1'b0 && bench.ctl_fall_out[3].axi_awready === 1'b0 &&
                  bench.ctl_fall_out[3].axi_wready === 1'b0 && bench.ctl_fall_in[3].axi_awvalid,
                  "the write offered from control cycle 2 was not refused in cycle 3");
    end
  endtask

  task automatic control_responses(bit take_write, longint at);
    bench.bready_percent = take_write ? 100 : 0;
    bench.rready_percent = take_write ? 0 : 100;
    bench.axi_write_at = at;
    bench.axi_read_at = at;
    bench.axi_write(REG_IRQ_ENABLE, 32'h3F);
    bench.axi_read(REG_ID);
    control_reset_from(at);
    bench.axi_write_at = 0;
    bench.axi_read_at = 0;
    bench.bready_percent = 85;
    bench.rready_percent = 85;
    wait_axi();
    expect_port(bench.ctl_fall_out[2].axi_bvalid === 1'b1 && bench.ctl_fall_out[2].axi_rvalid === 1'b1,
                "no write and read response in control cycle 2");
    expect_port(bench.ctl_fall_in[2].axi_bready == take_write && bench.ctl_fall_in[2].axi_rready == !take_write,
                "bready and rready in control cycle 2 not as planned");
    expect_port(bench.ctl_fall_out[3].axi_bvalid === 1'b0 && bench.ctl_fall_out[3].axi_rvalid === 1'b0,
                "a response in control cycle 3");
  endtask

  task automatic control_reset_ports();
    longint at;
    longint fall_before = bench.ctl_fall_eng;
    bit [31:0] value;

    progress("control reset with AXI accesses and a SWITCH at its edges");
    add_context(5, 100, 0);
    table_ready();
    read_value(REG_STATUS, value);
    expect_port(value[0], "context_lost not set before the trial");
    bench.command_at = NEVER;
    bench.commands.push_back('{OP_SWITCH, model.running, 5});
    at = bench.ctl_count + 8;
    fork
      control_write_read(1, at);
      begin
        while (bench.ctl_fall_eng == fall_before || bench.c <= bench.ctl_fall_eng) @(stepped);
        bench.command_at = bench.ctl_fall_eng + 6;
      end
    join
    wait_done();
    bench.command_at = 0;
    for (int k = 0; k < 7; k++)
      expect_port(bench.ctl_fall_eng_out[k].sw_ready === 1'b1, $sformatf("sw_ready low in engine cycle %0d", k));
    expect_port(!bench.ctl_fall_eng_in[5].sw_valid && bench.ctl_fall_eng_in[6].sw_valid,
                "the SWITCH was not offered in engine cycle 6");
    expect_port(bench.ctl_fall_eng_out[7].sw_ready === 1'b0, "sw_ready high in engine cycle 7");
    read_value(REG_STATUS, value);
    expect_port(!value[0], "the STATUS write taken in control cycle 2 did not clear context_lost");

    progress("control reset with the read taken and the write refused");
    control_write_read(0, bench.ctl_count + 8);
    progress("control reset with a write response taken and a read response withdrawn");
    control_responses(1, bench.ctl_count + 8);
    progress("control reset with a read response taken and a write response withdrawn");
    control_responses(0, bench.ctl_count + 8);
    reg_write(REG_IRQ_ENABLE, 32'h3E);
    add_context(6, 60, 10);
    table_ready();
    switch_to(6);
    wait_drained();
  endtask

  //----------------------------------------------------------------------
  // Engine reset alone
  //----------------------------------------------------------------------

  task automatic run_reset_eng();
    start();
    add_context(1, 100, 0);
    add_context(2, 60, 10);
    add_context(3, 80, 5);
    add_context(4, 40, 20);
    add_context(5, 70, 0);
    table_ready();
    bench.core_on = 1;
    bench.core.random_ops = 1;
    core_profile(8'hFF, 40, 3);
    switch_to(1);
    cycles(100);
    switch_to(2);
    wait_drained();
    cycles(50);

    progress("engine reset in mid-fetch with lookups of tile 7");
    bench.l2.read_min = 50;
    bench.l2.read_max = 70;
    bench.core.random_ops = 0;
    wait_core_idle();
    issue(OP_SWITCH, 2, 3);
    bench.core_on = 1;
    bench.core.random_ops = 1;
    core_profile(8'h80, 0, 0);
    cycles(25);
    bench.eng_reset_cycles = 6;
    cycles(10);
    while (model.eng_sync || model.fill_expected) @(stepped);
    progress("engine out of reset and zero-filled");
    cycles(30);
    reg_read(REG_STATUS);
    reg_read(REG_LOST);
    reg_read(REG_RUNNING);
    reg_read(REG_SLOTS);
    reg_read(REG_NOT_CURRENT);
    reg_read(REG_COMMANDS);
    for (int ctx = 1; ctx <= 5; ctx++) reg_read(ctx_reg(ctx, 2));
    reg_write(REG_IRQ_ENABLE, 32'h3E);
    reg_write(ctx_reg(9, 0), 32'hFFFF_FFC0);
    reg_read(REG_LOST);
    reg_write(REG_LOST, 32'h0000_FF04, 4'b0001);
    reg_read(REG_LOST);
    reg_write(REG_LOST, 32'hFFFF);
    reg_write(REG_STATUS, 32'h3F);
    reg_read(REG_LOST);
    reg_read(REG_STATUS);

    progress("SWITCH out after the reset");
    bench.core.random_ops = 0;
    core_stop();
    bench.l2.read_min = 4;
    bench.l2.read_max = 20;
    switch_to(4);
    bench.core_on = 1;
    bench.core.random_ops = 1;
    core_profile(8'hFF, 40, 3);
    cycles(120);
    core_stop();
    wait_drained();

    progress("engine reset with no traffic, then a SWITCH in the first cycle");
    cycles(40);
    bench.eng_reset_cycles = 5;
    bench.commands.push_back('{OP_SWITCH, 4, 5});
    cycles(10);
    wait_done();
    if (model.rs_src != SRC_NONE) model.fail("restore still open");
    reg_read(REG_LOST);
    reg_read(ctx_reg(4, 2));
    reg_read(REG_RUNNING);
    bench.core_on = 1;
    cycles(100);
    core_stop();

    // the outgoing context of an accepted SWITCH must be lost as well
    progress("engine reset in the cycle after a SWITCH is accepted");
    issue(OP_SWITCH, 5, 1);
    bench.eng_reset_cycles = 6;
    cycles(10);
    while (model.eng_sync || model.fill_expected) @(stepped);
    cycles(20);
    reg_read(REG_LOST);
    reg_read(ctx_reg(5, 2));
    reg_read(ctx_reg(1, 2));
    switch_to(5);
    switch_to(2);
    wait_drained();
    engine_reset_ports();
    read_status_registers();
    figures(0);
  endtask

  // Every engine port carries a transfer in cycle 2 after rst_eng_n falls and
  // refuses from cycle 3. The L2 keeps its side running for three cycles, and
  // then sends credits and responses that nothing asked for.
  task automatic engine_reset_ports();
    longint at;
    bit [31:0] value;

    progress("engine reset with lookups and a drain at the ports");
    add_context(6, 100, 0);
    add_context(7, 100, 0);
    bench.l2.ready_low = 1;
    switch_to(6);
    switch_to(7);
    bench.l2.ready_low = 0;
    bench.core_on = 1;
    bench.core.random_ops = 1;
    core_profile(8'hFF, 40, 3);
    cycles(8);
    bench.l2_reset_lag = 3;
    bench.reset_noise = 1;
    at = bench.c + 3;
    bench.eng_reset_at = at;
    bench.eng_reset_length = 20;
    while (!model.eng_sync) @(stepped);
    reg_read(REG_ID);
    expect_port(model.eng_sync, "an AXI read took until the engine left reset");
    engine_reset_from(at, 20);
    core_stop();
    bench.reset_noise = 0;
    for (int k = 0; k < 3; k++)
      expect_port(bench.eng_fall_in[k].haz_valid, $sformatf("no lookup presented in cycle %0d", k));
    expect_port(bench.eng_fall_out[2].haz_stall === 1'b0, "the lookup of cycle 0 was stalled");
    expect_port(bench.eng_fall_out[3].haz_stall === 1'b1, "the lookup of cycle 1 was not stalled");
    expect_port(bench.eng_fall_out[2].l2w_valid === 1'b1 && bench.eng_fall_in[2].l2w_ready,
                "no L2 write beat transferred in cycle 2");
    expect_port(bench.eng_fall_out[3].l2w_valid === 1'b0, "l2w_valid high in cycle 3");

    progress("engine reset with a SWITCH offered in cycle 2");
    add_context(8, 100, 0);
    bench.command_at = NEVER;
    bench.commands.push_back('{OP_SWITCH, model.running, 8});
    while (bench.cmd_phase != 2) @(stepped);
    at = bench.c + 3;
    bench.command_at = at + 2;
    engine_reset_from(at, 6);
    bench.command_at = 0;
    for (int k = 0; k < 3; k++)
      expect_port(bench.eng_fall_out[k].sw_ready === 1'b1, $sformatf("sw_ready low in cycle %0d", k));
    expect_port(!bench.eng_fall_in[1].sw_valid && bench.eng_fall_in[2].sw_valid, "the SWITCH was not offered in cycle 2");
    expect_port(bench.eng_fall_out[3].sw_ready === 1'b0, "sw_ready high in cycle 3");
    read_value(ctx_reg(8, 2), value);
    expect_port(value[0], "the dropped SWITCH disabled its incoming context");
    switch_to(8);

    progress("engine reset in mid-snapshot and mid-fetch");
    add_context(9, 100, 0);
    bench.l2.read_min = 4;
    bench.l2.read_max = 4;
    issue(OP_SWITCH, 8, 9);
    engine_reset_from(model.cmd_accept + 30, 6);
    bench.l2.read_min = 4;
    bench.l2.read_max = 20;
    bench.l2_reset_lag = 0;
    expect_port(bench.eng_fall_out[2].snap_rd_valid === 1'b1, "no snapshot request in cycle 2");
    expect_port(bench.eng_fall_in[2].snap_valid, "no snapshot data in cycle 2");
    expect_port(bench.eng_fall_out[3].snap_rd_valid === 1'b0, "snap_rd_valid high in cycle 3");
    expect_port(bench.eng_fall_out[2].l2r_req_valid === 1'b1 && bench.eng_fall_in[2].l2r_req_ready,
                "no L2 read request transferred in cycle 2");
    expect_port(bench.eng_fall_in[2].l2r_rsp_valid, "no L2 read response in cycle 2");
    expect_port(bench.eng_fall_out[3].l2r_req_valid === 1'b0, "l2r_req_valid high in cycle 3");

    // drains and fetches after the noise show that no stray credit or response counted
    add_context(10, 100, 0);
    switch_to(10);
    add_context(11, 60, 10);
    switch_to(11);
    switch_to(10);
    wait_drained();
  endtask

  //----------------------------------------------------------------------
  // ECC, poison and L2 errors
  //----------------------------------------------------------------------

  task automatic run_ecc();
    tce_image image;
    start();
    add_context(1, 100, 0);
    add_context(2, 100, 0);
    add_context(3, 70, 10);
    table_ready();
    bench.l2.ready_percent = 100;
    switch_to(1);

    progress("one-shot single-bit injection");
    reg_write(REG_ECC_INJECT, 32'h31);
    reg_read(REG_ECC_INJECT);
    switch_to(2);
    reg_read(REG_ECC_INJECT);
    switch_to(1);
    reg_read(REG_ECC_CORRECTED);
    reg_read(REG_STATUS);
    cycles(20);
    reg_write(REG_STATUS, 32'h02);
    reg_read(REG_STATUS);

    progress("injection on back-to-back rows");
    reg_write(REG_ECC_INJECT, 32'h95);
    switch_to(2);
    reg_write(REG_ECC_INJECT, 32'h00);
    switch_to(1);
    reg_read(REG_ECC_CORRECTED);
    wait_drained();
    reg_read(REG_ECC_CORRECTED);

    progress("double-bit injection before a staged restore");
    reg_write(REG_ECC_INJECT, 32'hC2);
    switch_to(2);
    switch_to(1);
    reg_read(REG_ECC_UNCORRECTABLE);
    reg_read(REG_STATUS);
    cycles(20);

    // poisoned beats wait on l2w_ready beside clean ones
    progress("poison kept across switches");
    bench.l2.ready_percent = 40;
    switch_to(2);
    wait_drained();
    switch_to(1);
    switch_to(2);
    wait_drained();
    command(OP_FLUSH, 1, 0);
    switch_to(1);
    reg_read(REG_STATUS);
    reg_write(REG_STATUS, 32'h0E);

    progress("L2 errors on a slice and on a header");
    image = bench.make_image(3, 70, 10);
    add_image(image);
    bench.l2.err_addr.push_back(bench.base_of(3) + 3);
    switch_to(3);
    reg_read(REG_STATUS);
    command(OP_FLUSH, 3, 0);
    switch_to(2);
    wait_drained();
    command(OP_FLUSH, 3, 0);
    bench.l2.err_addr.push_back(bench.base_of(3));
    switch_to(3);
    reg_read(REG_STATUS);
    bench.core_on = 1;
    bench.core.random_ops = 1;
    core_profile(8'hFF, 50, 0);
    cycles(100);
    core_stop();
    switch_to(1);
    wait_drained();
    read_status_registers();
    figures(0);
  endtask

  //----------------------------------------------------------------------
  // Errors at every bit of every staged word, through the macro model
  //----------------------------------------------------------------------

  // Syndrome of a wrong bit at a word position, 0 to 63 for data and 64 to
  // 71 for check bits, in the code of the Poison and ECC section
  function automatic bit [7:0] code_column(int position);
    int weight3 = 0;
    int weight5 = 0;
    if (position >= 64) return 8'(1 << (position - 64));
    for (int value = 1; value < 256; value++) begin
      if ($countones(8'(value)) == 3) begin
        if (weight3 == position) return 8'(value);
        weight3++;
      end
      if ($countones(8'(value)) == 5) begin
        if (56 + weight5 == position) return 8'(value);
        weight5++;
      end
    end
    return 8'h00;
  endfunction

  // Every even syndrome of weight 2, 4 or 6, with the position pairs that give it
  bit [7:0] sweep_syndromes[$];
  int sweep_pairs[256][$];

  function automatic void sweep_build_pairs();
    sweep_syndromes.delete();
    for (int value = 1; value < 256; value++) begin
      sweep_pairs[value].delete();
      if ($countones(8'(value)) inside {2, 4, 6}) sweep_syndromes.push_back(8'(value));
    end
    for (int first = 0; first < 72; first++)
      for (int second = first + 1; second < 72; second++)
        sweep_pairs[code_column(first) ^ code_column(second)].push_back(72 * first + second);
  endfunction

  // Invert a word position of a column in the masks of a row's 18 macros
  function automatic void sweep_flip(ref bit [63:0] masks[18], input int column, input int position);
    if (position < 64) masks[column][position] ^= 1'b1;
    else masks[16 + column % 2][8 * (column / 2) + position - 64] ^= 1'b1;
  endfunction

  function automatic void sweep_single(ref bit [63:0] masks[18], input int column, input int position);
    sweep_flip(masks, column, position % 72);
  endfunction

  // Two wrong bits whose syndrome is the index-th even syndrome, with the pair
  // among those that give it chosen by variant
  function automatic void sweep_double(ref bit [63:0] masks[18], input int column, input int index, input int variant);
    bit [7:0] syndrome = sweep_syndromes[index % sweep_syndromes.size()];
    int pair = sweep_pairs[syndrome][variant % sweep_pairs[syndrome].size()];
    sweep_flip(masks, column, pair / 72);
    sweep_flip(masks, column, pair % 72);
  endfunction

  // Rounds 0 to 3 leave rows 0 to 4 clean, because a drain stalled by the L2
  // reads them ahead and would blur the counters. Over their other 236 rows,
  // each half of a row carries one kind of error in its eight columns: the 72
  // single positions, the 126 even syndromes, or a lone double in one column.
  // The second half runs 118 rows behind the first, so singles meet doubles
  // in one row. Round 4 mixes the kinds for the drain.
  function automatic void sweep_plan(int round, int k, ref bit [63:0] masks[18]);
    foreach (masks[m]) masks[m] = '0;
    for (int column = 0; column < 16; column++) begin
      int half = column / 8;
      if (round < 4) begin
        int r = 59 * round + k - 5;
        int i = (half == 0) ? r : (r + 118) % 236;
        if (k < 5) continue;
        if (i < 72) sweep_single(masks, column, i + 9 * column);
        else if (i < 198) sweep_double(masks, column, i - 72 + 16 * column, column);
        else if (column % 8 == i % 8) sweep_double(masks, column, 5 * i + column, i);
      end else begin
        int kind = (k + 2 * half) % 3;
        if (kind == 1) sweep_single(masks, column, 5 * k + 11 * column);
        if (kind == 2) sweep_double(masks, column, 7 * k + 3 * column, k + column);
      end
    end
  endfunction

  // Ask for a round's errors in every slot, so whichever slot the next
  // snapshot takes gets them
  task automatic sweep_arm(int round);
    bit [63:0] masks[18];
    fakeram7_faults::flips.delete();
    for (int k = 0; k < ROWS; k++) begin
      sweep_plan(round, k, masks);
      for (int s = 0; s < SLOTS; s++)
        for (int m = 0; m < 18; m++) set_staged_flips(s, k, m, masks[m]);
    end
  endtask

  // Read the counters and STATUS, then clear the ECC bits of STATUS
  task automatic sweep_counters(string what);
    progress($sformatf("%s: %0d corrected and %0d uncorrectable words expected", what,
                       model.corrected_lo, model.uncorrectable_lo));
    reg_read(REG_ECC_CORRECTED);
    reg_read(REG_ECC_UNCORRECTABLE);
    reg_read(REG_STATUS);
    cycles(20);
    reg_write(REG_STATUS, 32'h06);
    reg_read(REG_STATUS);
  endtask

  // Let the core write every slice, which clears the poison of the restore
  task automatic sweep_rewrite();
    for (int t = 0; t < 8; t++) push_look(look(0, 0, t, 3'b000, 1, 0, 16'hFFFF));
    wait_core_idle();
  endtask

  task automatic run_ecc_sweep();
    start();
    add_context(1, 100, 0);
    add_context(2, 100, 0);
    table_ready();
    sweep_build_pairs();
    bench.core_on = 1;
    bench.core.random_ops = 0;
    switch_to(1);

    // two contexts swap through one slot while the L2 holds the drains
    progress("staged restores of rounds 0 to 3, drains held");
    bench.l2.ready_low = 1;
    sweep_arm(0);
    switch_to(2);
    for (int round = 1; round <= 4; round++) begin
      sweep_arm(round);
      issue(OP_SWITCH, model.running, 3 - model.running);
      if (model.rs_src != SRC_STAGED) model.fail("sweep context not restored from staging");
      wait_done();
      sweep_rewrite();
      sweep_counters($sformatf("round %0d restored", round - 1));
    end

    // the drain reads round 4, then a staged restore reads it again
    progress("drain of round 4");
    fakeram7_faults::flips.delete();
    bench.l2.ready_low = 0;
    wait_drained();
    sweep_counters("round 4 drained");
    issue(OP_SWITCH, model.running, 3 - model.running);
    if (model.rs_src != SRC_STAGED) model.fail("sweep context not restored from staging");
    wait_done();
    sweep_counters("round 4 restored");
    core_stop();
    wait_drained();
    read_status_registers();
    figures(0);
  endtask

  //----------------------------------------------------------------------
  // Disabled contexts and the trap
  //----------------------------------------------------------------------

  task automatic run_trap();
    start();
    add_context(1, 80, 5);
    add_context(2, 60, 10);
    program_context(6, 0, 0);
    program_context(7, 0, 0);
    reg_read(ctx_reg(2, 2));
    table_ready();
    switch_to(1);

    progress("switch-in of a disabled context");
    bench.core_on = 1;
    bench.core.random_ops = 1;
    core_profile(8'hFF, 40, 3);
    switch_to(6);
    cycles(80);
    reg_read(REG_RUNNING);
    reg_read(REG_NOT_CURRENT);

    progress("the operating system enables the context");
    reg_write(ctx_reg(6, 2), 32'h1);
    cycles(150);
    reg_read(REG_RUNNING);
    switch_to(2);
    cycles(60);
    switch_to(6);
    cycles(100);

    progress("a second disabled context traps again");
    switch_to(7);
    cycles(60);
    command(OP_SWITCH, 7, 7);
    cycles(30);
    reg_write(ctx_reg(7, 2), 32'h1);
    cycles(80);
    switch_to(1);
    cycles(40);

    progress("a staged context that is disabled comes back as zeros");
    core_stop();
    reg_write(ctx_reg(7, 2), 32'h0);
    reg_read(ctx_reg(2, 2));
    issue(OP_SWITCH, 1, 7);
    if (model.rs_src != SRC_ZERO) model.fail("disabled context not zero-filled");
    wait_done();
    reg_read(REG_SLOTS);
    bench.core_on = 1;
    cycles(40);
    reg_write(ctx_reg(7, 2), 32'h1);
    cycles(60);
    core_stop();
    switch_to(2);
    wait_drained();
    read_status_registers();
    figures(0);
  endtask
