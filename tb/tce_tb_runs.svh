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

  // grant timings of a queued read
  localparam int QUEUED_SECOND = 0;
  localparam int QUEUED_HEAD = 1;
  localparam int QUEUED_TAKEN = 2;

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

    // grants of slices whose reads wait for l2r_req_ready
    progress("overwrites of slices whose L2 reads wait in the request queue");
    add_context(4, 100, 0);
    add_context(5, 100, 0);
    add_context(6, 100, 0);
    grant_queued_read(4, QUEUED_SECOND);
    grant_queued_read(5, QUEUED_HEAD);
    grant_queued_read(6, QUEUED_TAKEN);

    // the last slice of a fetch, and responses around a withdrawal
    progress("overwrites of the last slice that a fetch reads");
    grant_last_read(7, -1, 93);
    grant_last_read(8, 21, 106);
    progress("overwrites of queued reads while the L2 responds in every cycle");
    add_context(9, 100, 0);
    withdraw_among_responses(9, 0);
    bench.l2.req_ready_percent = 60;
    wait_drained();
    read_status_registers();
    figures(0);
  endtask

  // Switch to a full context from L2 with l2r_req_ready low, so the reads of
  // slices 0 and 1 wait in the request queue, and overwrite one of them. The
  // grant falls while slice 1 waits behind slice 0, while slice 0 waits at the
  // head, or in the cycle in which the L2 takes slice 0.
  task automatic grant_queued_read(int in_ctx, int timing);
    string name = timing == QUEUED_SECOND ? "second entry" : timing == QUEUED_HEAD ? "head" : "taken";
    int slice = (timing == QUEUED_SECOND) ? 1 : 0;
    addr_t head = bench.base_of(in_ctx);
    longint shown_at = -1;
    longint granted;
    longint read_at;
    int guard = 0;

    // hold the requests back
    wait_core_idle();
    wait_drained();
    bench.core_on = 1;
    bench.l2.req_ready_percent = 0;
    issue(OP_SWITCH, model.running, in_ctx);

    // wait for the read of slice 0, then give slice 1 time to queue behind it
    while (guard++ < 200) begin
      if (model.out.l2r_req_valid === 1'b1 && model.out.l2r_req_addr == head) begin
        shown_at = model.c;
        break;
      end
      @(stepped);
    end
    if (shown_at < 0) begin
      model.fail($sformatf("%s: no read of slice 0 waited on the port", name));
      bench.l2.req_ready_percent = 100;
      wait_done();
      return;
    end
    cycles(4);

    // The lookup pushed now is presented in the next cycle and granted in the
    // cycle after, so the ready raised one cycle later meets the grant.
    push_look(look(0, 0, 0, 3'b000, 1, 1, 16'(1 << slice)));
    cycles(timing == QUEUED_TAKEN ? 1 : 12);
    bench.l2.req_ready_percent = 100;
    wait_fetch_end(in_ctx, slice);

    // report the timing and check that the case met it
    granted = model.granted_at[slice];
    read_at = model.rs_read_at[slice];
    if (granted < 0) begin
      model.fail($sformatf("%s: slice %0d was never granted", name, slice));
    end else if (model.rs_withdrawn[slice]) begin
      progress($sformatf("%s: slice %0d granted in cycle %0d, its read withdrawn in cycle %0d", name, slice, granted,
                         model.last_withdrawn_at));
    end else if (read_at >= 0) begin
      progress($sformatf("%s: slice %0d granted in cycle %0d, its read taken in cycle %0d", name, slice, granted, read_at));
    end else begin
      progress($sformatf("%s: slice %0d granted in cycle %0d, never read", name, slice, granted));
    end
    if (timing == QUEUED_TAKEN && read_at != granted)
      model.fail($sformatf("taken: slice 0 granted in cycle %0d but taken in cycle %0d", granted, read_at));
    if (timing != QUEUED_TAKEN && granted >= 0 && (read_at >= 0 && read_at <= granted))
      model.fail($sformatf("%s: slice %0d taken in cycle %0d, before its grant", name, slice, read_at));
  endtask

  // Wait for the end of a fetch once l2r_req_ready has risen. A read that
  // was withdrawn before it was shown leaves nothing at the ports but the end
  // of its fetch, so a missing end fails here and not only at the guard of
  // wait_done.
  task automatic wait_fetch_end(int ctx, int slice);
    longint raised = model.c;
    int guard = 0;
    while (model.cmd_active || bench.commands.size() > 0) begin
      @(stepped);
      if (++guard > 600) begin
        model.fail($sformatf("fetch of context %0d not ended %0d cycles after l2r_req_ready rose, with slice %0d granted",
                             ctx, model.c - raised, slice));
        wait_done();
        return;
      end
    end
  endtask

  // Hold l2r_req_ready high for the one cycle that takes the header read
  // waiting on the port
  task automatic take_header(addr_t head, string name);
    int guard = 0;
    while (!(model.out.l2r_req_valid === 1'b1 && model.out.l2r_req_addr == head)) begin
      @(stepped);
      if (++guard > 200) begin
        model.fail($sformatf("%s: no header read waited on the port", name));
        return;
      end
    end
    bench.l2.req_ready_percent = 100;
    @(stepped);
    bench.l2.req_ready_percent = 0;
  endtask

  // Switch to a context whose live slices are last and, if first is not -1,
  // first. The header read alone is taken, so the slice reads wait in the
  // request queue, and last is overwritten there: alone at the head, or as
  // the second entry behind first. The fetch must still end.
  task automatic grant_last_read(int in_ctx, int first, int last);
    string name = first < 0 ? "only slice" : "last of two slices";
    tce_image image = new(in_ctx);
    addr_t head = bench.base_of(in_ctx);
    int guard = 0;

    // build the context
    if (first >= 0) begin
      image.inuse[first] = 1'b1;
      image.data[first] = bench.rng.beat();
    end
    image.inuse[last] = 1'b1;
    image.data[last] = bench.rng.beat();
    add_image(image);

    // take the header and hold the slice reads
    wait_core_idle();
    wait_drained();
    bench.core_on = 1;
    bench.l2.read_min = 8;
    bench.l2.read_max = 8;
    bench.l2.req_ready_percent = 0;
    issue(OP_SWITCH, model.running, in_ctx);
    take_header(head, name);
    while (!(model.out.l2r_req_valid === 1'b1 && model.out.l2r_req_addr == head + 1)) begin
      @(stepped);
      if (++guard > 200) begin
        model.fail($sformatf("%s: no slice read waited on the port", name));
        bench.l2.req_ready_percent = 100;
        wait_done();
        return;
      end
    end
    cycles(4);

    // Wait for the outgoing snapshot to consider every row, because rule 4
    // would stall the overwrite of a high slice until then.
    guard = 0;
    while (model.sn_active && !model.sn_all_considered && guard < 400) begin
      @(stepped);
      guard++;
    end

    // overwrite the last slice, then let the reads go
    push_look(look(0, 0, last / 16, 3'b000, 1, 1, 16'(1 << (last % 16))));
    cycles(12);
    bench.l2.req_ready_percent = 100;
    wait_fetch_end(in_ctx, last);

    // report what the port showed
    if (model.granted_at[last] < 0) model.fail($sformatf("%s: slice %0d was never granted", name, last));
    else if (model.rs_withdrawn[last])
      progress($sformatf("%s: slice %0d granted in cycle %0d, its read withdrawn in cycle %0d", name, last,
                         model.granted_at[last], model.last_withdrawn_at));
    else if (model.rs_read_at[last] >= 0)
      progress($sformatf("%s: slice %0d granted in cycle %0d, its read taken in cycle %0d", name, last,
                         model.granted_at[last], model.rs_read_at[last]));
    else
      progress($sformatf("%s: slice %0d granted in cycle %0d, never shown on the port", name, last,
                         model.granted_at[last]));
    bench.l2.read_min = 4;
    bench.l2.read_max = 20;
  endtask

  // Switch to a full context with the L2's responses held back until 12
  // reads are outstanding, then hold the requests and overwrite the two
  // slices that wait in the request queue. The held responses are let go in
  // the same cycle, so the L2 responds in the cycle of the withdrawal and the
  // cycles after it, and the withdrawn tags must wait for a cycle without a
  // response. With reset, rst_eng_n falls in the second cycle after the
  // withdrawal, and the L2 keeps responding for three cycles of the reset.
  task automatic withdraw_among_responses(int in_ctx, bit reset);
    string name = reset ? "reset after a withdrawal" : "withdrawal among responses";
    addr_t head = bench.base_of(in_ctx);
    int withdrawn_before = model.withdrawn_reads;
    longint withdrawn_at = -1;
    bit [1:0] responded = '0;
    longint granted[2] = '{-1, -1};
    int slice;
    int guard = 0;

    // hold the responses, then the requests
    wait_core_idle();
    wait_drained();
    bench.core_on = 1;
    bench.l2.read_min = 4;
    bench.l2.read_max = 4;
    bench.l2.req_ready_percent = 100;
    bench.l2.hold_reads = 1;
    issue(OP_SWITCH, model.running, in_ctx);
    while (model.reads_out < 12 && guard < 400) begin
      @(stepped);
      guard++;
    end
    bench.l2.req_ready_percent = 0;
    cycles(6);
    if (model.out.l2r_req_valid !== 1'b1) begin
      model.fail($sformatf("%s: no read waited on the port", name));
      bench.l2.hold_reads = 0;
      bench.l2.req_ready_percent = 100;
      wait_done();
      return;
    end

    // overwrite the head and the entry behind it, and let the responses go
    slice = int'(model.out.l2r_req_addr - head);
    if (slice % 16 != 15) begin
      push_look(look(0, 0, slice / 16, 3'b000, 1, 1, 16'(3 << (slice % 16))));
    end else begin
      push_look(look(0, 0, slice / 16, 3'b000, 1, 1, 16'h8000));
      push_look(look(0, 0, slice / 16 + 1, 3'b000, 1, 1, 16'h0001));
    end
    bench.l2.hold_reads = 0;
    if (reset) bench.l2_reset_lag = 3;

    // record the responses around the withdrawal
    guard = 0;
    while (guard++ < 40) begin
      @(stepped);
      if (withdrawn_at < 0 && model.withdrawn_reads > withdrawn_before) begin
        withdrawn_at = model.c;
        responded[0] = model.in.l2r_rsp_valid;
        granted = '{model.granted_at[slice], model.granted_at[slice + 1]};
        if (reset) begin
          bench.eng_reset_length = 6;
          bench.eng_reset_at = bench.c + 1;
        end
      end else if (withdrawn_at >= 0 && model.c == withdrawn_at + 1) begin
        responded[1] = model.in.l2r_rsp_valid;
        break;
      end
    end

    // end the fetch, or let the reset end it
    if (reset && withdrawn_at >= 0) begin
      engine_reset_from(bench.eng_reset_at, 6);
      bench.l2_reset_lag = 0;
      bench.l2.req_ready_percent = 100;
      if (!bench.eng_fall_in[2].l2r_rsp_valid)
        model.fail($sformatf("%s: no L2 response in cycle 2 of the reset", name));
    end else begin
      bench.l2_reset_lag = 0;
      cycles(12);
      bench.l2.req_ready_percent = 100;
      wait_done();
    end

    bench.l2.read_min = 4;
    bench.l2.read_max = 20;

    // check that the case met its timing
    if (withdrawn_at < 0) begin
      model.fail($sformatf("%s: no read of slice %0d or %0d withdrawn", name, slice, slice + 1));
    end else begin
      progress($sformatf("%s: slices %0d and %0d granted in cycles %0d and %0d, a read withdrawn in cycle %0d",
                         name, slice, slice + 1, granted[0], granted[1], withdrawn_at));
      if (responded != 2'b11)
        model.fail($sformatf("%s: L2 responses %b in the cycle of the withdrawal and the next, expected 11", name,
                             responded));
    end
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
    format_writes_at_reset_end(1);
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

    // withdrawn reads wait in the request queue and for a cycle without a response
    progress("engine reset while withdrawn reads wait");
    bench.core.random_ops = 0;
    add_context(12, 100, 0);
    withdraw_among_responses(12, 1);
    core_stop();
    reg_read(REG_LOST);
    reg_read(ctx_reg(12, 2));
    switch_to(12);
    switch_to(2);
    wait_drained();
    engine_reset_ports();
    format_writes_at_reset_end(0);
    staged_short_resets();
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
  // Register writes at the end of an engine reset
  //----------------------------------------------------------------------

  localparam int TRIAL_CTX = 3;
  localparam int FIRST_OFFSET = -9;
  localparam int LAST_OFFSET = 4;
  localparam int NO_WRITE = 1000;

  function automatic axi_op_t write_op(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    axi_op_t op;
    op.write = 1;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    return op;
  endfunction

  // Queue writes whose transfers end six engine cycles apart, the first at
  // edge first, which must be a clk_ctl edge. The write responses are taken
  // at once, so the slave never waits on bready.
  task automatic timed_writes(longint first, axi_op_t ops[$]);
    bench.bready_percent = 100;
    bench.write_cycles.delete();
    bench.axi_write_at = (first - 5 - bench.ctl_origin) / 2 + 1;
    foreach (ops[i]) bench.axi_writes.push_back(ops[i]);
  endtask

  // Write CTX_CTRL of context 3 with bit 31 so that its full bit changes, in
  // the control cycle that ends offset engine cycles after the edge at which
  // the engine leaves reset. With overlap, rst_ctl_n falls four cycles before
  // rst_eng_n and rises 21 to 34 cycles before it. A STATUS write of
  // context_lost, an ECC_INJECT write or an enable of context 0 goes six
  // cycles before or after. Then a RESTORE must fetch the save area of
  // context 3 in the format written.
  task automatic format_write_trial(bit overlap, bit set_full, int offset);
    string name = $sformatf("full %0d written at offset %0d", set_full, offset);
    bit [31:0] full_value = {1'b1, 29'b0, set_full, 1'b1};
    bit [31:0] inject_value = {24'b0, 4'((offset + 16) % 16), 4'b0001};
    int status_at = NO_WRITE;
    int inject_at = NO_WRITE;
    int enable_at = NO_WRITE;
    axi_op_t ops[$];
    longint main_edge;
    longint rise;
    longint fall;
    longint first;
    bit [31:0] value;
    tce_image image;

    // choose the writes
    if (!overlap) begin
      reg_write(ctx_reg(TRIAL_CTX, 2), {1'b1, 29'b0, !set_full, 1'b1}, 4'b1001);
      status_at = set_full ? -6 : 6;
      inject_at = -status_at;
    end else if (set_full) begin
      enable_at = -6;
      status_at = 6;
    end else begin
      // overlapping resets clear full, so set it before clearing it
      ops.push_back(write_op(ctx_reg(TRIAL_CTX, 2), 32'h8000_0003, 4'b1001));
      inject_at = -6;
      enable_at = 6;
    end
    for (int at = -6; at <= 6; at += 6) begin
      if (at == 0) ops.push_back(write_op(ctx_reg(TRIAL_CTX, 2), full_value, 4'b1001));
      else if (at == status_at) ops.push_back(write_op(REG_STATUS, 32'h1));
      else if (at == inject_at) ops.push_back(write_op(REG_ECC_INJECT, inject_value));
      else if (at == enable_at) ops.push_back(write_op(ctx_reg(0, 2), 32'h1));
    end

    // place the resets around the write of CTX_CTRL at that edge
    wait_axi();
    main_edge = bench.c + (overlap ? 42 : 27);
    if ((main_edge - 5 - bench.ctl_origin) % 2 != 0) main_edge++;
    rise = main_edge - 3 - offset;
    if (overlap) begin
      bench.ctl_reset_at = (main_edge - 39 - bench.ctl_origin) / 2 + 1;
      bench.ctl_reset_length = 5;
      fall = main_edge - 34;
    end else begin
      fall = main_edge - 23;
    end
    bench.eng_reset_at = fall;
    bench.eng_reset_length = int'(rise - fall);
    first = main_edge - 6 * (ops.size() == 4 ? 2 : 1);
    timed_writes(first, ops);
    while (bench.c <= rise + 3 || model.eng_sync || model.ctl_sync || model.fill_expected) @(stepped);
    wait_axi();
    bench.eng_reset_at = -1;
    bench.ctl_reset_at = -1;
    bench.axi_write_at = 0;
    bench.bready_percent = 85;
    progress(name);

    // check that the trial met its timing
    if (model.eng_leave_at != rise + 3)
      model.fail($sformatf("%s: the engine left reset at edge %0d, planned %0d", name, model.eng_leave_at, rise + 3));
    if (bench.write_cycles.size() != ops.size()) begin
      model.fail($sformatf("%s: %0d writes taken, planned %0d", name, bench.write_cycles.size(), ops.size()));
    end else begin
      foreach (ops[i])
        if (bench.write_cycles[i] + 1 != first + 6 * i)
          model.fail($sformatf("%s: write %0d taken at edge %0d, planned %0d", name, i, bench.write_cycles[i] + 1,
                               first + 6 * i));
    end

    // read back what each write left
    read_value(ctx_reg(TRIAL_CTX, 2), value);
    if (value != {30'b0, set_full, 1'b1})
      model.fail($sformatf("%s: CTX_CTRL of context %0d reads %08h, expected %08h", name, TRIAL_CTX, value,
                           {30'b0, set_full, 1'b1}));
    read_value(REG_STATUS, value);
    if (status_at != NO_WRITE && value[ST_CONTEXT_LOST] != (offset + status_at < 0))
      model.fail($sformatf("%s: context_lost %b after a STATUS write at offset %0d", name, value[ST_CONTEXT_LOST],
                           offset + status_at));
    if (inject_at != NO_WRITE) begin
      read_value(REG_ECC_INJECT, value);
      if (value != inject_value)
        model.fail($sformatf("%s: ECC_INJECT reads %08h after a write of %08h at offset %0d", name, value,
                             inject_value, offset + inject_at));
      reg_write(REG_ECC_INJECT, 32'h0);
    end
    if (enable_at != NO_WRITE) begin
      read_value(ctx_reg(0, 2), value);
      if (!value[0]) model.fail($sformatf("%s: context 0 not enabled by a write at offset %0d", name, offset + enable_at));
    end
    read_value(REG_RUNNING, value);
    if (value[5:0] != 6'd0) model.fail($sformatf("%s: RUNNING reads %08h after the reset, expected 0", name, value));

    // fetch the context in the format written
    if (overlap) begin
      addr_t where = bench.base_of(TRIAL_CTX);
      reg_write(ctx_reg(TRIAL_CTX, 0), {where[25:0], 6'b0});
      reg_write(ctx_reg(TRIAL_CTX, 1), {16'b0, where[41:26]});
      table_ready();
    end
    if (set_full) image = bench.make_full_image(TRIAL_CTX);
    else image = bench.make_image(TRIAL_CTX, 60, 10);
    bench.preload(image, bench.base_of(TRIAL_CTX));
    issue(OP_RESTORE, 0, TRIAL_CTX);
    if (model.rs_src != SRC_FETCH) model.fail($sformatf("%s: context %0d not fetched from L2", name, TRIAL_CTX));
    wait_done();
    read_value(REG_STATUS, value);
    if (value[ST_HEADER_ERROR] || value[ST_L2_READ_ERROR])
      model.fail($sformatf("%s: STATUS %08h after the fetch", name, value));
  endtask

  task automatic format_writes_at_reset_end(bit overlap);
    if (overlap) progress("format writes at the end of overlapping resets");
    else progress("format writes at the end of an engine reset");
    core_stop();
    wait_drained();
    program_context(TRIAL_CTX, 1, 0);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      format_write_trial(overlap, 1, offset);
      format_write_trial(overlap, 0, offset);
    end
    reg_write(REG_LOST, 32'hFFFF);
  endtask

  //----------------------------------------------------------------------
  // Short engine resets during a staged restore
  //----------------------------------------------------------------------

  // Restore context 13 from staging while context 14 is snapshotted into the
  // same slot, and hold rst_eng_n low for length cycles from offset cycles
  // after the transfer. Four cycles is the shortest reset allowed.
  task automatic staged_short_reset(int length, int offset);
    bit [31:0] value;
    add_context(13, 100, 0);
    add_context(14, 60, 10);
    command(OP_SWITCH, model.running, 13);
    command(OP_SWITCH, 13, 14);
    bench.core_on = 1;
    issue(OP_SWITCH, 14, 13);
    if (model.rs_src != SRC_STAGED) model.fail("context 13 not restored from staging");
    engine_reset_from(model.cmd_accept + offset, length);
    core_stop();
    progress($sformatf("engine reset of %0d cycles from %0d cycles after a staged SWITCH", length, offset));
    read_value(REG_LOST, value);
    if (value[14:13] != 2'b11) model.fail($sformatf("LOST reads %04h, expected contexts 13 and 14", value));
    reg_read(REG_STATUS);
    reg_read(REG_RUNNING);
    reg_read(REG_SLOTS);
    reg_read(REG_NOT_CURRENT);
    reg_write(REG_LOST, 32'h6000);
  endtask

  task automatic staged_short_resets();
    progress("short engine resets during a staged restore");
    core_stop();
    wait_drained();
    core_profile(8'hFF, 40, 3);
    bench.core.random_ops = 1;
    staged_short_reset(4, 10);
    staged_short_reset(4, 41);
    staged_short_reset(5, 20);
    staged_short_reset(5, 61);

    // commands after the last reset
    add_context(13, 100, 0);
    add_context(14, 60, 10);
    command(OP_SWITCH, model.running, 13);
    command(OP_SWITCH, 13, 14);
    issue(OP_SWITCH, 14, 13);
    if (model.rs_src != SRC_STAGED) model.fail("context 13 not restored from staging");
    wait_done();
    core_stop();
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

  localparam int RUNNER_CTX = 4;
  localparam int SWITCH_IN_CTX = 9;
  localparam int RESTORE_IN_CTX = 10;
  localparam int DISABLED_CTX = 11;
  localparam int FIRST_EDGE = -2;
  localparam int LAST_EDGE = 4;

  function automatic string op_name(int op);
    return (op == OP_SWITCH) ? "SWITCH" : "RESTORE";
  endfunction

  // Name a cycle or an edge relative to the transfer cycle n
  function automatic string from_transfer(longint offset);
    if (offset == 0) return "n";
    return (offset > 0) ? $sformatf("n+%0d", offset) : $sformatf("n-%0d", -offset);
  endfunction

  typedef lookup_t lookup_list_t[$];

  // Lookups that each read one tile
  function automatic lookup_list_t tile_reads();
    lookup_list_t list;
    for (int i = 0; i < 12; i++) list.push_back(look((7 * i) % 8, 0, 0, 3'b001, 0, 0, 16'h0));
    return list;
  endfunction

  // Offer a command so that it transfers in cycle n, with a write of CTX_CTRL
  // of its incoming context taken at edge n+offset. The core presents the
  // lookups from cycle n on, one a cycle, until it has executed them all.
  task automatic capture_trial(string name, int op, int in_ctx, int offset, bit [31:0] data, bit [3:0] strb,
                               lookup_list_t lookups, output longint transfer);
    command_t cmd;
    axi_op_t ops[$];
    int accepted = model.total_accepted;
    int guard = 0;

    // place the transfer so that edge n+offset is a clk_ctl edge
    wait_axi();
    transfer = bench.c + 20;
    if ((transfer + offset - 5 - bench.ctl_origin) % 2 != 0) transfer++;
    cmd.op = op;
    cmd.out_ctx = model.running;
    cmd.in_ctx = in_ctx;
    bench.command_at = transfer;
    bench.commands.push_back(cmd);
    @(stepped);

    // the first lookup goes in the transfer cycle
    foreach (lookups[i]) push_look(lookups[i]);
    bench.look_at_transfer = 1;
    bench.core_on = 1;
    ops.push_back(write_op(ctx_reg(in_ctx, 2), data, strb));
    timed_writes(transfer + offset, ops);

    while (model.total_accepted == accepted) begin
      @(stepped);
      if (++guard > 200) begin
        model.fail($sformatf("%s: command not accepted", name));
        break;
      end
    end
    bench.look_at_transfer = 0;
    bench.command_at = 0;
    wait_axi();
    bench.axi_write_at = 0;
    bench.bready_percent = 85;

    // check that the trial met its timing
    if (model.cmd_accept != transfer)
      model.fail($sformatf("%s: command transferred in cycle %0d, planned %0d", name, model.cmd_accept, transfer));
    if (bench.write_cycles.size() != 1)
      model.fail($sformatf("%s: %0d writes taken, planned 1", name, bench.write_cycles.size()));
    else if (bench.write_cycles[0] + 1 != transfer + offset)
      model.fail($sformatf("%s: write taken at edge %0d, planned %0d", name, bench.write_cycles[0] + 1,
                           transfer + offset));
  endtask

  // Check the traps since the transfer: none, or one in cycle trap_at or,
  // with late set, in the cycle after it
  function automatic void check_traps(string name, longint trap_at, int ctx, bit late = 0);
    longint n = model.cmd_accept;
    if (trap_at < 0 && bench.trap_cycles.size() != 0)
      model.fail($sformatf("%s: trap in cycle %s, expected none", name, from_transfer(bench.trap_cycles[0] - n)));
    if (trap_at >= 0 && bench.trap_cycles.size() == 0)
      model.fail($sformatf("%s: no trap, expected one in cycle %s", name, from_transfer(trap_at - n)));
    if (trap_at >= 0 && bench.trap_cycles.size() > 0) begin
      if (!(bench.trap_cycles[0] == trap_at || late && bench.trap_cycles[0] == trap_at + 1) || bench.trap_contexts[0] != ctx)
        model.fail($sformatf("%s: trap in cycle %s for context %0d, expected cycle %s for context %0d", name,
                             from_transfer(bench.trap_cycles[0] - n), bench.trap_contexts[0],
                             from_transfer(trap_at - n), ctx));
      if (bench.trap_cycles.size() > 1) model.fail($sformatf("%s: %0d traps, expected one", name, bench.trap_cycles.size()));
    end
  endfunction

  // Enable or disable the incoming context of a SWITCH or RESTORE with a
  // write taken at edge n+offset of a transfer in cycle n. A write at edge
  // n+1 or earlier is captured. A later one sets the matrix state of the
  // running context at once, and the Interface page leaves open whether the
  // lookup of cycle n+offset-1 or only the next one sees it first.
  task automatic enable_trial(int op, bit enabling, int offset);
    int in_ctx = (op == OP_SWITCH) ? SWITCH_IN_CTX : RESTORE_IN_CTX;
    string name = $sformatf("%s to context %0d, enable %0d written at edge %s", op_name(op), in_ctx, enabling,
                            from_transfer(offset));
    bit captured = (offset <= 1) ? enabling : !enabling;
    longint trap_at = -1;
    longint transfer;
    int reads;
    bit [31:0] value;
    tce_image image;

    // a compacted save area and the old enable bit
    image = bench.make_image(in_ctx, 15, 10);
    bench.preload(image, bench.base_of(in_ctx));
    reg_write(ctx_reg(in_ctx, 2), {1'b1, 29'b0, 1'b0, !enabling}, 4'b1001);
    reads = bench.l2.reads_seen;
    bench.trap_cycles.delete();
    bench.trap_contexts.delete();

    capture_trial(name, op, in_ctx, offset, {31'b0, enabling}, 4'b0001, tile_reads(), transfer);
    if (model.rs_src != (captured ? SRC_FETCH : SRC_ZERO))
      model.fail($sformatf("%s: the model restores from source %0d", name, model.rs_src));
    wait_done();

    // the trap comes with the first lookup that sees the matrix state disabled
    if (!captured) trap_at = transfer + 2;
    else if (!enabling) trap_at = transfer + offset + 1;
    check_traps(name, trap_at, in_ctx, captured && !enabling);
    if (captured && !enabling && bench.trap_cycles.size() > 0)
      progress($sformatf("%s: trap in cycle %s", name, from_transfer(bench.trap_cycles[0] - transfer)));
    core_stop();
    if ((bench.l2.reads_seen != reads) != captured)
      model.fail($sformatf("%s: %0d L2 reads, expected %s", name, bench.l2.reads_seen - reads,
                           captured ? "a fetch" : "a zero fill"));

    // what software reads afterwards
    read_value(REG_RUNNING, value);
    if (value[5:0] != {1'b0, enabling, 4'(in_ctx)})
      model.fail($sformatf("%s: RUNNING reads %08h, expected context %0d with enabled %0d", name, value, in_ctx, enabling));
    read_value(ctx_reg(in_ctx, 2), value);
    if (value != {31'b0, enabling})
      model.fail($sformatf("%s: CTX_CTRL reads %08h, expected %08h", name, value, {31'b0, enabling}));
  endtask

  // Change the full bit of an enabled incoming context with a set_full write
  // taken at edge n+offset. The save area holds the format that the command
  // captures, which is the old one when the write comes after edge n+1.
  task automatic full_trial(int op, bit set_full, int offset);
    int in_ctx = (op == OP_SWITCH) ? SWITCH_IN_CTX : RESTORE_IN_CTX;
    string name = $sformatf("%s to context %0d, full %0d written at edge %s", op_name(op), in_ctx, set_full,
                            from_transfer(offset));
    bit captured = (offset <= 1) ? set_full : !set_full;
    longint transfer;
    int reads;
    int poisoned;
    bit [31:0] value;
    tce_image image;

    // a save area in the captured format and the old full bit
    if (captured) image = bench.make_full_image(in_ctx);
    else image = bench.make_image(in_ctx, 60, 10);
    bench.preload(image, bench.base_of(in_ctx));
    reg_write(ctx_reg(in_ctx, 2), {1'b1, 29'b0, !set_full, 1'b1}, 4'b1001);
    reads = bench.l2.reads_seen;
    poisoned = bench.poisoned_writes;
    bench.trap_cycles.delete();
    bench.trap_contexts.delete();

    capture_trial(name, op, in_ctx, offset, {1'b1, 29'b0, set_full, 1'b1}, 4'b1001, tile_reads(), transfer);
    if (model.rs_src != SRC_FETCH || model.rs_full != captured)
      model.fail($sformatf("%s: the model restores from source %0d with full %0d", name, model.rs_src, model.rs_full));
    wait_done();
    check_traps(name, -1, in_ctx);
    core_stop();

    // the whole save area was read and nothing was poisoned
    if (bench.l2.reads_seen - reads != image.beat_count())
      model.fail($sformatf("%s: %0d L2 reads, expected %0d", name, bench.l2.reads_seen - reads, image.beat_count()));
    if (bench.poisoned_writes != poisoned)
      model.fail($sformatf("%s: %0d restore writes with rest_poison", name, bench.poisoned_writes - poisoned));
    read_value(REG_STATUS, value);
    if (value[ST_HEADER_ERROR] || value[ST_L2_READ_ERROR])
      model.fail($sformatf("%s: STATUS %08h after the fetch", name, value));
    read_value(ctx_reg(in_ctx, 2), value);
    if (value != {30'b0, set_full, 1'b1})
      model.fail($sformatf("%s: CTX_CTRL reads %08h, expected %08h", name, value, {30'b0, set_full, 1'b1}));
    read_value(REG_RUNNING, value);
    if (value[5:0] != {2'b01, 4'(in_ctx)})
      model.fail($sformatf("%s: RUNNING reads %08h, expected context %0d enabled", name, value, in_ctx));
  endtask

  // Overwrites of six tiles, whole or in part and with or without data, the
  // first in the transfer cycle, then reads of the first tile and of others
  function automatic lookup_list_t overwrite_lookups(int pattern);
    bit [15:0] parts[4] = '{16'hFFFF, 16'h00FF, 16'h8001, 16'h0FF0};
    lookup_list_t list;
    int first = (3 * pattern) % 8;
    for (int i = 0; i < 6; i++) begin
      int tile = (first + 3 * i) % 8;
      bit write = 1'((pattern + pattern / 2 + pattern / 4 + i) % 2);
      list.push_back(look(tile, tile, tile, 3'b000, write, 1, parts[(pattern / 2 + pattern / 8 + i) % 4]));
    end
    list.push_back(look(first, 0, 0, 3'b001, 0, 0, 16'h0));
    for (int i = 1; i < 4; i++) list.push_back(look((first + 5 * i) % 8, 0, 0, 3'b001, 0, 0, 16'h0));
    return list;
  endfunction

  // Check the overwrites against haz_stall and the restore port. A lookup of
  // cycle m that is not stalled grants each named slice that the port has
  // not written by cycle m+1, and the restore must then leave that slice
  // alone. Every other slice is written once.
  task automatic check_overwrites(string name, longint transfer, bit captured, bit never_enabled);
    bit [127:0] granted = '0;
    bit seen = 0;
    string outcome = "passed";
    foreach (bench.answered[i]) begin
      answered_t a = bench.answered[i];
      bit [127:0] named = '0;
      named[16 * a.tile_c +: 16] = a.rows;
      if (a.cycle == transfer) begin
        seen = 1;
        if (a.stalled) outcome = "stalled";
        if (!a.overwrite) model.fail($sformatf("%s: the lookup of cycle n is not an overwrite", name));
        if (a.stalled == captured)
          model.fail($sformatf("%s: haz_stall %b for the overwrite of cycle n, expected %b", name, a.stalled, !captured));
      end
      if (a.stalled || !a.overwrite) continue;
      if (never_enabled)
        model.fail($sformatf("%s: lookup of cycle %s passed while the matrix state was disabled", name,
                             from_transfer(a.cycle - transfer)));
      for (int s = 0; s < SLICES; s++)
        if (named[s] && !(bench.restored_at[s] >= 0 && bench.restored_at[s] <= a.cycle + 1)) granted[s] = 1;
    end
    if (!seen) model.fail($sformatf("%s: no lookup in the transfer cycle", name));

    // granted slices are left to the core
    for (int s = 0; s < SLICES; s++) begin
      if (granted[s] && bench.restored_count[s] != 0)
        model.fail($sformatf("%s: slice %0d written on the restore port in cycle %s after its overwrite was granted",
                             name, s, from_transfer(bench.restored_at[s] - transfer)));
      if (!granted[s] && bench.restored_count[s] != 1)
        model.fail($sformatf("%s: slice %0d written %0d times on the restore port, expected once", name, s,
                             bench.restored_count[s]));
    end
    progress($sformatf("%s: overwrite of cycle n %s, %0d slices granted", name, outcome, $countones(granted)));
  endtask

  // Present overwrites from the transfer cycle of a SWITCH or RESTORE whose
  // incoming context is enabled or disabled by a write taken at edge
  // n+offset. The outgoing matrix state of a SWITCH is disabled first, so no
  // snapshot runs and rule 4 never applies. Whether an overwrite is granted
  // then depends on the matrix state alone.
  task automatic overwrite_trial(int op, bit enabling, int offset, int pattern);
    int in_ctx = (op == OP_SWITCH) ? SWITCH_IN_CTX : RESTORE_IN_CTX;
    string name = $sformatf("%s to context %0d with overwrites, enable %0d written at edge %s", op_name(op), in_ctx,
                            enabling, from_transfer(offset));
    bit captured = (offset <= 1) ? enabling : !enabling;
    longint trap_at = -1;
    longint transfer;
    int reads;
    bit [31:0] value;
    tce_image image;

    // disable the outgoing matrix state of a SWITCH
    if (op == OP_SWITCH) begin
      if (model.matrix_enabled) reg_write(ctx_reg(model.running, 2), 32'h0, 4'b0001);
      read_value(REG_RUNNING, value);
      if (value[4]) model.fail($sformatf("%s: RUNNING reads %08h before the command, expected disabled", name, value));
    end

    // a compacted save area and the old enable bit
    image = bench.make_image(in_ctx, 15, 10);
    bench.preload(image, bench.base_of(in_ctx));
    reg_write(ctx_reg(in_ctx, 2), {1'b1, 29'b0, 1'b0, !enabling}, 4'b1001);
    reads = bench.l2.reads_seen;
    bench.trap_cycles.delete();
    bench.trap_contexts.delete();
    bench.start_record();

    capture_trial(name, op, in_ctx, offset, {31'b0, enabling}, 4'b0001, overwrite_lookups(pattern), transfer);
    if (model.rs_src != (captured ? SRC_FETCH : SRC_ZERO))
      model.fail($sformatf("%s: the model restores from source %0d", name, model.rs_src));
    wait_done();
    bench.record_ports = 0;

    // traps as in the enable cases
    if (!captured) trap_at = transfer + 2;
    else if (!enabling) trap_at = transfer + offset + 1;
    check_traps(name, trap_at, in_ctx, captured && !enabling);
    check_overwrites(name, transfer, captured, !captured && !enabling);
    core_stop();
    if ((bench.l2.reads_seen != reads) != captured)
      model.fail($sformatf("%s: %0d L2 reads, expected %s", name, bench.l2.reads_seen - reads,
                           captured ? "a fetch" : "a zero fill"));

    // what software reads afterwards
    read_value(REG_RUNNING, value);
    if (value[5:0] != {1'b0, enabling, 4'(in_ctx)})
      model.fail($sformatf("%s: RUNNING reads %08h, expected context %0d with enabled %0d", name, value, in_ctx, enabling));
    read_value(ctx_reg(in_ctx, 2), value);
    if (value != {31'b0, enabling})
      model.fail($sformatf("%s: CTX_CTRL reads %08h, expected %08h", name, value, {31'b0, enabling}));
  endtask

  // The enable and set_full trials switch out of the enabled runner
  // context, whose staged image then comes back by RESTORE. The overwrite
  // trials run while the runner waits in staging behind a disabled context.
  task automatic capture_trials();
    progress("table writes around the transfer of a switch-in");
    core_stop();
    bench.core.random_ops = 0;
    add_context(RUNNER_CTX, 10, 5);
    program_context(SWITCH_IN_CTX, 0, 0);
    program_context(RESTORE_IN_CTX, 0, 0);
    program_context(DISABLED_CTX, 0, 0);
    command(OP_RESTORE, model.running, RUNNER_CTX);
    for (int offset = FIRST_EDGE; offset <= LAST_EDGE; offset++) begin
      for (int enabling = 1; enabling >= 0; enabling--) begin
        enable_trial(OP_SWITCH, enabling, offset);
        enable_trial(OP_RESTORE, enabling, offset);
        command(OP_RESTORE, model.running, RUNNER_CTX);
      end
    end

    progress("overwrites in the transfer cycle of a switch-in");
    switch_to(DISABLED_CTX);
    for (int offset = FIRST_EDGE; offset <= LAST_EDGE; offset++) begin
      for (int enabling = 1; enabling >= 0; enabling--) begin
        int pattern = 4 * (offset - FIRST_EDGE) + 2 * (1 - enabling);
        overwrite_trial(OP_SWITCH, 1'(enabling), offset, pattern);
        overwrite_trial(OP_RESTORE, 1'(enabling), offset, pattern + 1);
      end
    end
    command(OP_RESTORE, model.running, RUNNER_CTX);

    progress("set_full writes around the transfer of a fetched switch-in");
    for (int offset = FIRST_EDGE; offset <= LAST_EDGE; offset++) begin
      for (int set_full = 1; set_full >= 0; set_full--) begin
        full_trial(OP_SWITCH, set_full, offset);
        full_trial(OP_RESTORE, set_full, offset);
        command(OP_RESTORE, model.running, RUNNER_CTX);
      end
    end
  endtask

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
    capture_trials();
    wait_drained();
    read_status_registers();
    figures(0);
  endtask
