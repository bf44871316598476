// Sindoro-TCE testbench

`timescale 1ns/1ps

module tce_tb;
  import tce_tb_pkg::*;

  localparam int SCAN_CHAINS = 64;

  logic clk_eng;
  logic clk_ctl;
  logic rst_eng_n;
  logic rst_ctl_n;
  logic snap_rd_valid;
  logic [5:0] snap_rd_row;
  logic snap_valid;
  logic [5:0] snap_row;
  logic [1023:0] snap_data;
  logic rest_valid;
  logic [5:0] rest_row;
  logic [1:0] rest_we;
  logic [1:0] rest_poison;
  logic [1023:0] rest_data;
  logic sw_valid;
  logic sw_ready;
  logic [2:0] sw_op;
  logic [3:0] sw_out_ctx;
  logic [3:0] sw_in_ctx;
  logic sw_done;
  logic haz_valid;
  logic [2:0] haz_tile_a;
  logic [2:0] haz_tile_b;
  logic [2:0] haz_tile_c;
  logic [2:0] haz_read;
  logic haz_write;
  logic haz_overwrite;
  logic [15:0] haz_rows;
  logic haz_stall;
  logic l2w_valid;
  logic l2w_ready;
  logic [41:0] l2w_addr;
  logic [1:0] l2w_id;
  logic [511:0] l2w_data;
  logic l2w_poison;
  logic l2w_credit;
  logic [1:0] l2w_credit_id;
  logic l2r_req_valid;
  logic l2r_req_ready;
  logic [41:0] l2r_req_addr;
  logic [6:0] l2r_req_tag;
  logic l2r_rsp_valid;
  logic [6:0] l2r_rsp_tag;
  logic [511:0] l2r_rsp_data;
  logic l2r_rsp_err;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic trap_valid;
  logic [3:0] trap_ctx;
  logic irq_status;
  logic scan_en;
  logic scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  tce_top dut (.*);

  tce_bench bench;
  tce_ref_model model;
  event stepped;
  real period_ns;
  string test;
  longint unsigned seed;
  longint limit;
  bit started = 1'b0;

  //----------------------------------------------------------------------
  // Clocks
  //----------------------------------------------------------------------

  // Raise clk_ctl with every second rising edge of clk_eng
  initial begin
    static int edge_count = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.714;
    clk_eng = 1'b0;
    clk_ctl = 1'b0;
    forever begin
      #(period_ns / 2.0);
      edge_count++;
      clk_eng = 1'b1;
      clk_ctl = edge_count[0];
      #(period_ns / 2.0);
      clk_eng = 1'b0;
    end
  end

  //----------------------------------------------------------------------
  // One step of the bench at every engine edge
  //----------------------------------------------------------------------

  function automatic dut_out_t sample();
    dut_out_t o;
    o.snap_rd_valid = snap_rd_valid;
    o.snap_rd_row = snap_rd_row;
    o.rest_valid = rest_valid;
    o.rest_row = rest_row;
    o.rest_we = rest_we;
    o.rest_poison = rest_poison;
    o.rest_data = rest_data;
    o.sw_ready = sw_ready;
    o.sw_done = sw_done;
    o.haz_stall = haz_stall;
    o.l2w_valid = l2w_valid;
    o.l2w_addr = l2w_addr;
    o.l2w_id = l2w_id;
    o.l2w_data = l2w_data;
    o.l2w_poison = l2w_poison;
    o.l2r_req_valid = l2r_req_valid;
    o.l2r_req_addr = l2r_req_addr;
    o.l2r_req_tag = l2r_req_tag;
    o.axi_awready = axi_awready;
    o.axi_wready = axi_wready;
    o.axi_bvalid = axi_bvalid;
    o.axi_bresp = axi_bresp;
    o.axi_arready = axi_arready;
    o.axi_rvalid = axi_rvalid;
    o.axi_rdata = axi_rdata;
    o.axi_rresp = axi_rresp;
    o.trap_valid = trap_valid;
    o.trap_ctx = trap_ctx;
    o.irq_status = irq_status;
    return o;
  endfunction

  task automatic apply(dut_in_t d);
    rst_eng_n = d.rst_eng_n;
    rst_ctl_n = d.rst_ctl_n;
    snap_valid = d.snap_valid;
    snap_row = d.snap_row;
    snap_data = d.snap_data;
    sw_valid = d.sw_valid;
    sw_op = d.sw_op;
    sw_out_ctx = d.sw_out_ctx;
    sw_in_ctx = d.sw_in_ctx;
    haz_valid = d.haz_valid;
    haz_tile_a = d.haz_tile_a;
    haz_tile_b = d.haz_tile_b;
    haz_tile_c = d.haz_tile_c;
    haz_read = d.haz_read;
    haz_write = d.haz_write;
    haz_overwrite = d.haz_overwrite;
    haz_rows = d.haz_rows;
    l2w_ready = d.l2w_ready;
    l2w_credit = d.l2w_credit;
    l2w_credit_id = d.l2w_credit_id;
    l2r_req_ready = d.l2r_req_ready;
    l2r_rsp_valid = d.l2r_rsp_valid;
    l2r_rsp_tag = d.l2r_rsp_tag;
    l2r_rsp_data = d.l2r_rsp_data;
    l2r_rsp_err = d.l2r_rsp_err;
    axi_awvalid = d.axi_awvalid;
    axi_awaddr = d.axi_awaddr;
    axi_wvalid = d.axi_wvalid;
    axi_wdata = d.axi_wdata;
    axi_wstrb = d.axi_wstrb;
    axi_bready = d.axi_bready;
    axi_arvalid = d.axi_arvalid;
    axi_araddr = d.axi_araddr;
    axi_rready = d.axi_rready;
  endtask

  // Sample the outputs in the middle of each cycle and apply the next inputs a
  // little after the following rising edge. Inputs that change at the edge
  // itself would race with the gated clocks in a cycle-based simulator.
  always begin
    @(negedge clk_eng);
    if (started) begin
      bench.step(sample(), !clk_ctl);
      if (model.errors >= model.max_errors) finish_run("too many errors");
      if (bench.c > limit) begin
        model.fail($sformatf("watchdog: test %s still running at cycle %0d", test, bench.c));
        finish_run("watchdog");
      end
    end
    @(posedge clk_eng);
    #(period_ns / 8.0);
    if (started) begin
      apply(bench.drive);
      -> stepped;
    end
  end

  function automatic void finish_run(string why);
    if (why != "") $display("run ends early: %s", why);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", model.errors);
    $finish;
  endfunction

  //----------------------------------------------------------------------
  // Helpers for the runs
  //----------------------------------------------------------------------

  task automatic cycles(int n);
    repeat (n) @(stepped);
  endtask

  task automatic progress(string message);
    $display("[%s] cycle %0d: %s", test, bench.c, message);
  endtask

  task automatic wait_axi();
    int guard = 0;
    while (!bench.axi_idle()) begin
      @(stepped);
      if (++guard > 4000) begin
        model.fail("AXI access never completed");
        return;
      end
    end
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    bench.axi_write(addr, data, strb);
    wait_axi();
  endtask

  task automatic reg_read(bit [11:0] addr);
    bench.axi_read(addr);
    wait_axi();
  endtask

  // Issue a command and wait until it is accepted
  task automatic issue(int op, int out_ctx, int in_ctx);
    command_t cmd;
    int target = model.total_accepted + bench.commands.size() + (bench.cmd_phase != 0 ? 1 : 0) + 1;
    cmd.op = op;
    cmd.out_ctx = out_ctx;
    cmd.in_ctx = in_ctx;
    bench.commands.push_back(cmd);
    while (model.total_accepted < target) @(stepped);
  endtask

  task automatic wait_done();
    int guard = 0;
    while (model.cmd_active || bench.commands.size() > 0 || bench.cmd_phase != 0) begin
      @(stepped);
      if (++guard > 30000) begin
        model.fail("command never ended");
        return;
      end
    end
  endtask

  task automatic command(int op, int out_ctx, int in_ctx);
    issue(op, out_ctx, in_ctx);
    wait_done();
  endtask

  task automatic switch_to(int in_ctx);
    command(OP_SWITCH, model.running, in_ctx);
  endtask

  // Wait until every held slot has drained and every beat is committed
  task automatic wait_drained(int guard_cycles = 20000);
    int guard = 0;
    forever begin
      bit busy = model.uncommitted != 0;
      for (int s = 0; s < bench.slots; s++)
        if (model.st[s] == SLOT_HELD || model.st[s] == SLOT_DRAIN || model.st[s] == SLOT_FILL) busy = 1;
      if (!busy) break;
      @(stepped);
      if (++guard > guard_cycles) begin
        model.fail("staging never drained");
        return;
      end
    end
  endtask

  task automatic program_context(int ctx, bit enabled, bit full);
    addr_t where = bench.base_of(ctx);
    reg_write(ctx_reg(ctx, 0), {where[25:0], 6'b0});
    reg_write(ctx_reg(ctx, 1), {16'b0, where[41:26]});
    reg_write(ctx_reg(ctx, 2), {1'b1, 29'b0, full, enabled});
  endtask

  // Put a context in L2 and enable it in the table
  task automatic add_context(int ctx, int live_percent, int zero_percent);
    tce_image image;
    if (live_percent >= 100) image = bench.make_full_image(ctx);
    else image = bench.make_image(ctx, live_percent, zero_percent);
    bench.preload(image, bench.base_of(ctx));
    program_context(ctx, 1, image.is_full());
  endtask

  task automatic add_image(tce_image image);
    bench.preload(image, bench.base_of(image.ctx));
    program_context(image.ctx, 1, image.is_full());
  endtask

  task automatic read_status_registers();
    reg_read(REG_ID);
    reg_read(REG_CONTROL);
    reg_read(REG_STATUS);
    reg_read(REG_RUNNING);
    reg_read(REG_SLOTS);
    reg_read(REG_LOST);
    reg_read(REG_COMMANDS);
    reg_read(REG_NOT_CURRENT);
    reg_read(REG_ECC_CORRECTED);
    reg_read(REG_ECC_UNCORRECTABLE);
    reg_read(REG_ECC_INJECT);
    reg_read(REG_IRQ_ENABLE);
  endtask

  // Power up, wait for the zero fill and set up the table
  task automatic start();
    int guard = 0;
    while (model.eng_sync || model.ctl_sync || model.fill_expected || bench.c < 24) begin
      @(stepped);
      if (++guard > 400) begin
        model.fail("engine never left reset");
        return;
      end
    end
    progress("out of reset, zero fill done");
    reg_read(REG_ID);
    reg_read(REG_STATUS);
    reg_write(REG_IRQ_ENABLE, 32'h3E);
  endtask

  task automatic table_ready();
    reg_write(REG_CONTROL, 32'h1);
    reg_read(REG_CONTROL);
  endtask

  function automatic void core_profile(bit [7:0] tiles, int write_percent, int zero_percent);
    bench.core.tile_mask = tiles;
    bench.core.write_percent = write_percent;
    bench.core.zero_data_percent = zero_percent;
    bench.core.zeroing_percent = zero_percent;
  endfunction

  function automatic lookup_t look(int a, int b, int cc, bit [2:0] rd, bit wr, bit ow, bit [15:0] rows);
    lookup_t op = '0;
    op.tile_a = 3'(a);
    op.tile_b = 3'(b);
    op.tile_c = 3'(cc);
    op.read = rd;
    op.write = wr;
    op.overwrite = ow;
    op.rows = rows;
    return op;
  endfunction

  task automatic figures(bit all);
    if (model.stalls_seen > 0 || all) $display("FIGURE hazard_latency_cycles %0d", model.hazard_latency);
    if (!all) return;
    if (model.snapshot_full_cycles == 0) model.fail("no full snapshot was measured");
    if (model.drain_full_cycles == 0) model.fail("no full drain with the L2 always ready was measured");
    if (model.staged_full_cycles == 0) model.fail("no staged restore of a full context was measured");
    $display("FIGURE snapshot_cycles %0d", model.snapshot_full_cycles);
    $display("FIGURE drain_cycles %0d", model.drain_full_cycles);
    $display("FIGURE staged_restore_cycles %0d", model.staged_full_cycles);
  endtask

  `include "tce_tb_runs.svh"

  //----------------------------------------------------------------------
  // Run selection
  //----------------------------------------------------------------------

  initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    limit = 200000;
    bench = new(seed * 7919 + 17, SLOTS);
    model = bench.model;
    if (!$value$plusargs("max_errors=%d", model.max_errors)) model.max_errors = 12;
    if (!$value$plusargs("trace_from=%d", bench.trace_from)) bench.trace_from = -1;
    if (!$value$plusargs("trace_to=%d", bench.trace_to)) bench.trace_to = bench.trace_from + 200;
    apply(bench.drive);
    rst_eng_n = 1'b0;
    rst_ctl_n = 1'b0;
    started = 1;
    $display("[%s] seed %0d, %0d staging slots, period %0.3f ns", test, seed, SLOTS, period_ns);
    case (test)
      "workload": run_workload();
      "hazards": run_hazards();
      "switch_order": run_switch_order();
      "round_robin": run_round_robin();
      "formats": run_formats();
      "credits": run_credits();
      "compacted": run_compacted();
      "reset_ctl": run_reset_ctl();
      "reset_eng": run_reset_eng();
      "ecc": run_ecc();
      "ecc_sweep": run_ecc_sweep();
      "trap": run_trap();
      default: model.fail($sformatf("unknown test %s", test));
    endcase
    cycles(20);
    progress($sformatf("%0d lookups executed, %0d replays, %0d stalls, %0d grants",
                       bench.core.executed, bench.core.replays, model.stalls_seen, model.grants_seen));
    progress($sformatf("%0d restores from staging, %0d from L2, %0d zero-filled, %0d commands",
                       model.staged_restores, model.fetched_restores, model.zero_restores, model.total_done));
    progress($sformatf("%0d drains, %0d abandoned with %0d late beats, %0d L2 writes, %0d L2 reads, %0d withdrawn",
                       model.drains_done, model.abandoned_drains, model.late_beats, bench.l2.writes_seen,
                       bench.l2.reads_seen, model.withdrawn_reads));
    finish_run("");
  end
endmodule
