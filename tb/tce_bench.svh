// Bench

typedef struct packed {
  bit        write;
  bit [11:0] addr;
  bit [31:0] data;
  bit [3:0]  strb;
} axi_op_t;

typedef struct packed {
  int op;
  int out_ctx;
  int in_ctx;
} command_t;

typedef struct packed {
  longint    cycle;
  bit [2:0]  tile_c;
  bit        write;
  bit        overwrite;
  bit [15:0] rows;
  bit        stalled;
} answered_t;

class tce_bench;
  tce_rng rng;
  tce_ref_model model;
  tce_tile_file tiles;
  tce_l2 l2;
  tce_core core;
  int slots;
  longint c;
  dut_in_t drive;
  dut_in_t now_in;

  // resets
  int eng_reset_cycles;
  int ctl_reset_cycles;
  longint eng_reset_at;
  int eng_reset_length;
  longint ctl_reset_at;
  int ctl_reset_length;
  int eng_low;
  int l2_reset_lag;
  bit reset_noise;

  // ports in the first cycles after a reset input falls
  dut_out_t eng_fall_out[10];
  dut_in_t eng_fall_in[10];
  longint eng_fall;
  dut_out_t ctl_fall_eng_out[10];
  dut_in_t ctl_fall_eng_in[10];
  longint ctl_fall_eng;
  dut_out_t ctl_fall_out[6];
  dut_in_t ctl_fall_in[6];
  longint ctl_fall;
  bit eng_pin_before;
  bit ctl_pin_before;
  bit ctl_cycle_pin_before;

  // commands
  command_t commands[$];
  command_t cmd_now;
  int cmd_phase;
  longint command_at;
  int quiet_count;
  bit core_on;
  longint resume_at;
  longint hold_until;
  longint last_accept;
  bit look_at_transfer;

  // traps and poisoned restore writes, for the directed cases
  longint trap_cycles[$];
  int trap_contexts[$];
  int poisoned_writes;

  // lookups with their haz_stall and slices written on the restore port
  bit record_ports;
  answered_t answered[$];
  int restored_count[SLICES];
  longint restored_at[SLICES];

  // AXI master
  axi_op_t axi_writes[$];
  axi_op_t axi_reads[$];
  int w_state;
  int r_state;
  axi_op_t w_op;
  axi_op_t r_op;
  int w_due;
  int r_due;
  bit b_seen;
  bit r_seen;
  bit r_exact;
  bit [31:0] r_expect;
  longint r_cycle;
  int ctl_count;
  bit ctl_sync_before;
  int bready_percent;
  int rready_percent;
  int axi_writes_done;
  int axi_reads_done;
  bit [31:0] last_read;
  longint trace_from;
  longint trace_to;
  int poll_percent;
  longint axi_write_at;
  longint axi_read_at;
  longint write_cycles[$];
  longint ctl_origin;

  function new(longint unsigned seed, int slot_setting);
    rng = new(seed);
    slots = slot_setting;
    model = new(slot_setting);
    tiles = new(rng);
    l2 = new(rng);
    core = new(rng);
    c = 0;
    drive = '0;
    now_in = '0;
    eng_reset_cycles = 16;
    ctl_reset_cycles = 8;
    eng_reset_at = -1;
    eng_reset_length = 0;
    ctl_reset_at = -1;
    ctl_reset_length = 0;
    eng_low = 0;
    l2_reset_lag = 0;
    reset_noise = 0;
    eng_fall = -100;
    ctl_fall_eng = -100;
    ctl_fall = -100;
    eng_pin_before = 0;
    ctl_pin_before = 0;
    ctl_cycle_pin_before = 0;
    command_at = 0;
    cmd_phase = 0;
    quiet_count = 0;
    core_on = 0;
    resume_at = 0;
    hold_until = 0;
    last_accept = -1;
    look_at_transfer = 0;
    poisoned_writes = 0;
    record_ports = 0;
    w_state = 0;
    r_state = 0;
    w_due = 0;
    r_due = 0;
    b_seen = 0;
    r_seen = 0;
    ctl_count = 0;
    ctl_sync_before = 1;
    bready_percent = 85;
    rready_percent = 85;
    axi_writes_done = 0;
    axi_reads_done = 0;
    last_read = '0;
    trace_from = -1;
    trace_to = -1;
    poll_percent = 6;
    axi_write_at = 0;
    axi_read_at = 0;
    ctl_origin = 0;
  endfunction

  // Print the ports of one cycle, for debugging a run
  function void trace(dut_out_t o);
    $display("T %0d rst %b%b sw v%b r%b d%b op%0d %0d>%0d | haz v%b %0d%0d%0d r%b w%b o%b %04h st%b trap%b | snap %b:%0d in %b:%0d | rest %b:%0d we%b p%b | l2w %b/%b id%0d %h cr%b:%0d | l2r %b/%b t%0d %h rsp %b:%0d e%b | axi aw%b/%b w%b/%b b%b ar%b/%b r%b %h",
             c, now_in.rst_eng_n, now_in.rst_ctl_n, now_in.sw_valid, o.sw_ready, o.sw_done, now_in.sw_op,
             now_in.sw_out_ctx, now_in.sw_in_ctx, now_in.haz_valid, now_in.haz_tile_a, now_in.haz_tile_b,
             now_in.haz_tile_c, now_in.haz_read, now_in.haz_write, now_in.haz_overwrite, now_in.haz_rows,
             o.haz_stall, o.trap_valid, o.snap_rd_valid, o.snap_rd_row, now_in.snap_valid, now_in.snap_row, o.rest_valid, o.rest_row, o.rest_we,
             o.rest_poison, o.l2w_valid, now_in.l2w_ready, o.l2w_id, o.l2w_addr, now_in.l2w_credit,
             now_in.l2w_credit_id, o.l2r_req_valid, now_in.l2r_req_ready, o.l2r_req_tag, o.l2r_req_addr,
             now_in.l2r_rsp_valid, now_in.l2r_rsp_tag, now_in.l2r_rsp_err, now_in.axi_awvalid, o.axi_awready,
             now_in.axi_wvalid, o.axi_wready, o.axi_bvalid, now_in.axi_arvalid, o.axi_arready, o.axi_rvalid,
             o.axi_rdata);
  endfunction

  function void fail(string message);
    model.fail(message);
  endfunction

  // The core writes new data into the slices that an executed lookup names
  function void core_write(lookup_t op);
    if (!(op.write || op.overwrite)) return;
    for (int r = 0; r < 16; r++) begin
      if (!op.rows[r]) continue;
      if ((!op.write && op.overwrite) || op.zero_data) tiles.write_slice(16 * op.tile_c + r, '0);
      else tiles.write_slice(16 * op.tile_c + r, rng.beat());
    end
  endfunction

  // ctl_edge tells that the edge which ends this cycle is also a clk_ctl edge
  function void step(dut_out_t o, bit ctl_edge);
    bit stall_core;
    lookup_t done_op;

    now_in = drive;
    if (trace_from >= 0 && c >= trace_from && c <= trace_to) trace(o);

    // keep the ports of the first cycles after each reset input falls
    if (!now_in.rst_eng_n && eng_pin_before) eng_fall = c;
    if (!now_in.rst_ctl_n && ctl_pin_before) ctl_fall_eng = c;
    eng_pin_before = now_in.rst_eng_n;
    ctl_pin_before = now_in.rst_ctl_n;
    if (c - eng_fall < 10) begin
      eng_fall_out[c - eng_fall] = o;
      eng_fall_in[c - eng_fall] = now_in;
    end
    if (c - ctl_fall_eng < 10) begin
      ctl_fall_eng_out[c - ctl_fall_eng] = o;
      ctl_fall_eng_in[c - ctl_fall_eng] = now_in;
    end
    model.begin_cycle(c, now_in, o);
    model.check_reset_outputs();
    model.snapshot_cycle(tiles);
    model.lookup_cycle(stall_core);
    model.reset_fill_cycle();
    model.restore_cycle(tiles);
    model.l2r_cycle(l2);
    model.l2w_cycle(l2);
    l2.commit();

    // tile file at the end of the cycle
    tiles.cycle(!model.eng_sync_before && o.snap_rd_valid === 1'b1, o.snap_rd_row);
    if (!model.eng_sync && core.settle(stall_core || model.eng_sync, done_op)) core_write(done_op);
    if (!model.eng_sync_before && o.rest_valid === 1'b1)
      tiles.restore_write(o.rest_row, o.rest_we, o.rest_poison, o.rest_data);
    if (!model.eng_sync_before && o.rest_valid === 1'b1 && o.rest_poison !== 2'b00) poisoned_writes++;
    if (model.judge && !model.eng_sync && o.trap_valid === 1'b1) begin
      trap_cycles.push_back(c);
      trap_contexts.push_back(int'(o.trap_ctx));
    end
    if (record_ports && model.judge && !model.eng_sync) record(o);

    // A command accepted in this cycle captures a table write taken at the
    // edge that ends it
    model.edge_write = ctl_edge && write_taken(o);
    model.edge_addr = w_op.addr;
    model.edge_data = w_op.data;
    model.edge_strb = w_op.strb;
    model.switch_cycle(tiles, now_in.sw_op, now_in.sw_out_ctx, now_in.sw_in_ctx);
    model.register_cycle();
    model.irq_cycle(o.irq_status);
    model.end_of_cycle();
    if (ctl_edge) axi_cycle(o);

    plan(ctl_edge, o);
    c++;
  endfunction

  // Start a record of the lookups answered and the slices restored
  function void start_record();
    answered.delete();
    foreach (restored_count[s]) begin
      restored_count[s] = 0;
      restored_at[s] = -1;
    end
    record_ports = 1;
  endfunction

  // Keep the lookup of cycle c-2 with the haz_stall of cycle c, and the
  // slices that the restore port writes in cycle c
  function void record(dut_out_t o);
    dut_in_t look = model.in_ring[(c + 6) % 8];
    if (o.rest_valid === 1'b1) begin
      for (int i = 0; i < 2; i++) begin
        int s = 2 * int'(o.rest_row) + i;
        if (o.rest_we[i] !== 1'b1) continue;
        restored_count[s]++;
        restored_at[s] = c;
      end
    end
    if (c >= 2 && look.haz_valid) begin
      answered_t a;
      a.cycle = c - 2;
      a.tile_c = look.haz_tile_c;
      a.write = look.haz_write;
      a.overwrite = look.haz_overwrite;
      a.rows = look.haz_rows;
      a.stalled = o.haz_stall === 1'b1;
      answered.push_back(a);
    end
  endfunction

  //--------------------------------------------------------------------
  // Inputs of the next cycle
  //--------------------------------------------------------------------

  function void plan(bit ctl_edge, dut_out_t o);
    bit accepted = now_in.sw_valid && o.sw_ready === 1'b1 && model.judge && !model.eng_sync;

    // resets, also those planned for a given cycle
    if (c + 1 == eng_reset_at) eng_reset_cycles = eng_reset_length;
    if (ctl_edge && ctl_count + 1 == ctl_reset_at) ctl_reset_cycles = ctl_reset_length;
    if (eng_reset_cycles > 0) begin
      drive.rst_eng_n = 0;
      eng_reset_cycles--;
    end else begin
      drive.rst_eng_n = 1;
    end
    if (ctl_edge) begin
      if (ctl_reset_cycles > 0) begin
        drive.rst_ctl_n = 0;
        ctl_reset_cycles--;
      end else begin
        drive.rst_ctl_n = 1;
      end
    end

    // tile file
    drive.snap_valid = tiles.out_valid;
    drive.snap_row = tiles.out_row;
    drive.snap_data = tiles.out_data;

    // switch commands
    if (accepted) begin
      last_accept = c;
      hold_until = c + 16;
      cmd_phase = 0;
      resume_at = (cmd_now.op == OP_RELEASE) ? c + 3 : c + 1;
    end
    drive.sw_valid = 0;
    case (cmd_phase)
      0: begin
        if (commands.size() > 0) begin
          cmd_now = commands.pop_front();
          cmd_phase = 1;
          quiet_count = 0;
        end
      end
      1: begin
        quiet_count++;
        if (quiet_count >= 6) cmd_phase = 2;
      end
      default: ;
    endcase
    if (cmd_phase == 2 && c + 1 >= command_at) begin
      drive.sw_valid = 1;
      drive.sw_op = 3'(cmd_now.op);
      drive.sw_out_ctx = 4'(cmd_now.out_ctx);
      drive.sw_in_ctx = 4'(cmd_now.in_ctx);
    end

    // credits wait while a command may still pick a clean slot
    l2.hold_credits = (c < hold_until) ||
                      (cmd_phase != 0 && !model.cmd_active &&
                       model.slot_available(cmd_now.op, cmd_now.out_ctx, cmd_now.in_ctx));
    // The L2 may keep its side running for the first l2_reset_lag cycles of
    // an engine reset. With reset_noise it then sends credits and responses
    // that no read or beat asked for, which the engine must ignore.
    begin
      int low_now = eng_low;
      eng_low = drive.rst_eng_n ? 0 : eng_low + 1;
      l2.plan(c, eng_low > l2_reset_lag || low_now > l2_reset_lag);
    end
    drive.l2w_ready = l2.ready;
    drive.l2w_credit = l2.credit;
    drive.l2w_credit_id = l2.credit_id;
    drive.l2r_req_ready = l2.req_ready;
    drive.l2r_rsp_valid = l2.rsp_valid;
    drive.l2r_rsp_tag = l2.rsp_tag;
    drive.l2r_rsp_data = l2.rsp_data;
    drive.l2r_rsp_err = l2.rsp_err;
    if (reset_noise && eng_low > 3) begin
      drive.l2w_credit = 1;
      drive.l2w_credit_id = 2'(rng.below(slots));
      drive.l2r_rsp_valid = 1;
      drive.l2r_rsp_tag = 7'(rng.below(ROB_ENTRIES));
      drive.l2r_rsp_data = rng.beat();
      drive.l2r_rsp_err = rng.chance(50);
    end

    // core, which with look_at_transfer also presents a lookup in the cycle
    // in which the command is offered
    core.quiet = !core_on || (cmd_phase != 0 && !(look_at_transfer && drive.sw_valid)) || c + 1 < resume_at;
    core.plan();
    drive.haz_valid = core.next_valid;
    drive.haz_tile_a = core.next.tile_a;
    drive.haz_tile_b = core.next.tile_b;
    drive.haz_tile_c = core.next.tile_c;
    drive.haz_read = core.next.read;
    drive.haz_write = core.next.write;
    drive.haz_overwrite = core.next.overwrite;
    drive.haz_rows = core.next.rows;
    if (!core.next_valid) begin
      drive.haz_read = '0;
      drive.haz_write = 0;
      drive.haz_overwrite = 0;
      drive.haz_rows = '0;
    end
  endfunction

  //--------------------------------------------------------------------
  // AXI4-Lite master, one step per clk_ctl cycle
  //--------------------------------------------------------------------

  // The slave takes the waiting write at the control edge that ends this cycle
  function bit write_taken(dut_out_t o);
    return model.judge && !model.ctl_sync && !ctl_sync_before && w_state == 1 && now_in.axi_awvalid &&
           o.axi_awready === 1'b1 && o.axi_wready === 1'b1;
  endfunction

  function void axi_cycle(dut_out_t o);
    bit in_reset = model.ctl_sync;
    bit was_reset = ctl_sync_before;
    ctl_count++;
    ctl_origin = c - 2 * ctl_count;
    ctl_sync_before = in_reset;
    if (!now_in.rst_ctl_n && ctl_cycle_pin_before) ctl_fall = ctl_count;
    ctl_cycle_pin_before = now_in.rst_ctl_n;
    if (ctl_count - ctl_fall < 6) begin
      ctl_fall_out[ctl_count - ctl_fall] = o;
      ctl_fall_in[ctl_count - ctl_fall] = now_in;
    end

    if (model.judge) begin
      if (in_reset && (o.axi_awready !== 1'b0 || o.axi_wready !== 1'b0 || o.axi_arready !== 1'b0))
        fail("AXI ready high during control reset");
      if ((in_reset || was_reset) && (o.axi_bvalid !== 1'b0 || o.axi_rvalid !== 1'b0))
        fail("AXI response valid during control reset");
    end
    if (in_reset || was_reset || !model.judge) begin
      if (w_state != 0) axi_writes_done++;
      if (r_state != 0) axi_reads_done++;
      w_state = 0;
      r_state = 0;
      b_seen = 0;
      r_seen = 0;
      drive.axi_awvalid = 0;
      drive.axi_wvalid = 0;
      drive.axi_arvalid = 0;
      drive.axi_bready = 1;
      drive.axi_rready = 1;
      return;
    end

    // write response
    if (o.axi_bvalid === 1'b1) begin
      if (w_state != 2 || ctl_count < w_due) fail("bvalid with no write waiting for it");
      else if (o.axi_bresp !== 2'b00) fail("bresp not OKAY");
      b_seen = 1;
      if (w_state == 2 && now_in.axi_bready) begin
        w_state = 0;
        b_seen = 0;
        axi_writes_done++;
      end
    end else if (w_state == 2) begin
      if (ctl_count == w_due) fail("no write response in the cycle after the write");
      if (b_seen) fail("bvalid dropped before bready");
    end

    // read data
    if (o.axi_rvalid === 1'b1) begin
      if (r_state != 2 || ctl_count < r_due) fail("rvalid with no read waiting for it");
      else if (o.axi_rresp !== 2'b00) fail("rresp not OKAY");
      if (r_seen && o.axi_rdata !== last_read) fail("rdata changed before rready");
      r_seen = 1;
      last_read = o.axi_rdata;
      if (r_state == 2 && now_in.axi_rready) begin
        if (r_exact) begin
          if (o.axi_rdata !== r_expect)
            fail($sformatf("read of register %03h gave %08h, expected %08h", r_op.addr, o.axi_rdata, r_expect));
        end else begin
          model.register_read(r_op.addr, o.axi_rdata, r_cycle);
        end
        r_state = 0;
        r_seen = 0;
        axi_reads_done++;
      end
    end else if (r_state == 2) begin
      if (ctl_count == r_due) fail("no read data in the cycle after the read address");
      if (r_seen) fail("rvalid dropped before rready");
    end

    // read address, taken before a write of the same cycle
    if (r_state == 1 && now_in.axi_arvalid && o.axi_arready === 1'b1) begin
      r_exact = model.ctl_register(r_op.addr, r_expect);
      r_cycle = c;
      r_state = 2;
      r_due = ctl_count + 1;
    end

    // write address and data
    if (w_state == 1 && now_in.axi_awvalid) begin
      if (o.axi_awready === 1'b1 && o.axi_wready === 1'b1) begin
        model.register_write(w_op.addr, w_op.data, w_op.strb);
        write_cycles.push_back(c);
        while (write_cycles.size() > 16) void'(write_cycles.pop_front());
        w_state = 2;
        w_due = ctl_count + 1;
      end else if (o.axi_awready === 1'b1 || o.axi_wready === 1'b1) begin
        fail("AXI write address and data not accepted together");
      end
    end

    // next control cycle
    if (w_state == 0 && axi_writes.size() > 0 && ctl_count + 1 >= axi_write_at) begin
      w_op = axi_writes.pop_front();
      w_state = 1;
    end
    drive.axi_awvalid = (w_state == 1);
    drive.axi_wvalid = (w_state == 1);
    drive.axi_awaddr = w_op.addr;
    drive.axi_wdata = w_op.data;
    drive.axi_wstrb = w_op.strb;
    drive.axi_bready = rng.chance(bready_percent);

    // read a register now and then, so the status logic is seen during traffic
    if (r_state == 0 && axi_reads.size() == 0 && ctl_count + 1 >= axi_read_at && rng.chance(poll_percent))
      axi_read(poll_address());
    if (r_state == 0 && axi_reads.size() > 0 && ctl_count + 1 >= axi_read_at) begin
      r_op = axi_reads.pop_front();
      r_state = 1;
    end
    drive.axi_arvalid = (r_state == 1);
    drive.axi_araddr = r_op.addr;
    drive.axi_rready = rng.chance(rready_percent);
  endfunction

  function bit [11:0] poll_address();
    case (rng.below(12))
      0: return REG_STATUS;
      1: return REG_RUNNING;
      2: return REG_SLOTS;
      3: return REG_LOST;
      4: return REG_COMMANDS;
      5: return REG_NOT_CURRENT;
      6: return REG_ECC_CORRECTED;
      7: return REG_ECC_UNCORRECTABLE;
      8: return REG_ECC_INJECT;
      9: return ctx_reg(rng.below(CONTEXTS), 2);
      10: return ctx_reg(rng.below(CONTEXTS), rng.below(2));
      default: return REG_CONTROL;
    endcase
  endfunction

  function void axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    axi_op_t op;
    op.write = 1;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    axi_writes.push_back(op);
  endfunction

  function void axi_read(bit [11:0] addr);
    axi_op_t op;
    op.write = 0;
    op.addr = addr;
    op.data = '0;
    op.strb = '0;
    axi_reads.push_back(op);
  endfunction

  function bit axi_idle();
    return axi_writes.size() == 0 && axi_reads.size() == 0 && w_state == 0 && r_state == 0;
  endfunction

  //--------------------------------------------------------------------
  // Contexts in L2
  //--------------------------------------------------------------------

  // Save areas are 1024 lines apart. The offset of 56 lines a context gives
  // bases with low address bits set and beats that carry across bits 8 and 9.
  function addr_t base_of(int ctx);
    return addr_t'(42'h100_0000 + 42'(ctx) * 42'h400 + 42'(ctx) * 42'h38);
  endfunction

  // Make an image with the given share of live, zero and unused slices
  function tce_image make_image(int ctx, int live_percent, int zero_percent);
    tce_image image = new(ctx);
    for (int s = 0; s < SLICES; s++) begin
      int pick = rng.below(100);
      if (pick < live_percent) begin
        image.inuse[s] = 1;
        image.data[s] = rng.beat();
      end else if (pick < live_percent + zero_percent) begin
        image.inuse[s] = 1;
        image.zero[s] = 1;
      end
    end
    return image;
  endfunction

  function tce_image make_full_image(int ctx);
    tce_image image = new(ctx);
    image.inuse = '1;
    for (int s = 0; s < SLICES; s++) image.data[s] = rng.beat();
    return image;
  endfunction

  // Place a context's save area in L2 and tell the model
  function void preload(tce_image image, addr_t where);
    int ctx = image.ctx;
    for (int j = 0; j < image.beat_count(); j++) begin
      int s = image.beat_slice(j);
      if (s == -1) l2.preload(where + addr_t'(j), image.header(), 0);
      else l2.preload(where + addr_t'(j), image.data[s], image.poison[s]);
    end
    model.truth[ctx] = image;
    model.truth_known[ctx] = 1;
  endfunction
endclass
