// Sindoro-TCE top level

`include "tce_defaults.svh"

module tce_top #(
  parameter int STAGING_SLOTS = `TCE_STAGING_SLOTS,
  parameter int CONTEXTS = 16,
  parameter int ROB_ENTRIES = 128,
  parameter int L2W_CREDITS = 128,
  parameter int SCAN_CHAINS = 64
) (
  // clocks and resets
  input  logic                   clk_eng,
  input  logic                   clk_ctl,
  input  logic                   rst_eng_n,
  input  logic                   rst_ctl_n,

  // tile snapshot port
  output logic                   snap_rd_valid,
  output logic [5:0]             snap_rd_row,
  input  logic                   snap_valid,
  input  logic [5:0]             snap_row,
  input  logic [1023:0]          snap_data,

  // tile restore port
  output logic                   rest_valid,
  output logic [5:0]             rest_row,
  output logic [1:0]             rest_we,
  output logic [1:0]             rest_poison,
  output logic [1023:0]          rest_data,

  // switch commands
  input  logic                   sw_valid,
  output logic                   sw_ready,
  input  logic [2:0]             sw_op,
  input  logic [3:0]             sw_out_ctx,
  input  logic [3:0]             sw_in_ctx,
  output logic                   sw_done,

  // hazard lookup
  input  logic                   haz_valid,
  input  logic [2:0]             haz_tile_a,
  input  logic [2:0]             haz_tile_b,
  input  logic [2:0]             haz_tile_c,
  input  logic [2:0]             haz_read,
  input  logic                   haz_write,
  input  logic                   haz_overwrite,
  input  logic [15:0]            haz_rows,
  output logic                   haz_stall,

  // L2 write channel
  output logic                   l2w_valid,
  input  logic                   l2w_ready,
  output logic [41:0]            l2w_addr,
  output logic [1:0]             l2w_id,
  output logic [511:0]           l2w_data,
  output logic                   l2w_poison,
  input  logic                   l2w_credit,
  input  logic [1:0]             l2w_credit_id,

  // L2 read channel
  output logic                   l2r_req_valid,
  input  logic                   l2r_req_ready,
  output logic [41:0]            l2r_req_addr,
  output logic [6:0]             l2r_req_tag,
  input  logic                   l2r_rsp_valid,
  input  logic [6:0]             l2r_rsp_tag,
  input  logic [511:0]           l2r_rsp_data,
  input  logic                   l2r_rsp_err,

  // AXI4-Lite slave
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [11:0]            axi_awaddr,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [11:0]            axi_araddr,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,

  // trap and interrupt
  output logic                   trap_valid,
  output logic [3:0]             trap_ctx,
  output logic                   irq_status,

  // scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Synchronize the resets and open the clock gates in reset or scan
  logic eng_reset;
  logic eng_port_reset;
  logic ctl_reset;
  logic ctl_port_reset;
  logic eng_gate_test;

  tce_reset_sync u_eng_reset (
    .clk        (clk_eng),
    .rst_n      (rst_eng_n),
    .scan_mode  (scan_mode),
    .reset      (eng_reset),
    .port_reset (eng_port_reset)
  );

  tce_reset_sync u_ctl_reset (
    .clk        (clk_ctl),
    .rst_n      (rst_ctl_n),
    .scan_mode  (scan_mode),
    .reset      (ctl_reset),
    .port_reset (ctl_port_reset)
  );

  assign eng_gate_test = scan_en | eng_reset;

  // Force readies and valids low, and the stall high, while a domain is in reset
  logic awready_raw;
  logic bvalid_raw;
  logic rvalid_raw;
  logic wready_raw;
  logic arready_raw;
  logic irq_raw;
  logic sw_ready_raw;
  logic sw_done_raw;
  logic haz_stall_raw;
  logic [1:0] rest_we_raw;
  logic [1:0] rest_poison_raw;
  logic l2w_valid_raw;
  logic trap_raw;
  logic snap_rd_valid_raw;
  logic l2r_req_valid_raw;

  assign axi_awready = awready_raw & ~ctl_port_reset;
  assign axi_wready = wready_raw & ~ctl_port_reset;
  assign axi_arready = arready_raw & ~ctl_port_reset;
  assign axi_bvalid = bvalid_raw & ~ctl_port_reset;
  assign axi_rvalid = rvalid_raw & ~ctl_port_reset;
  assign irq_status = irq_raw & ~ctl_port_reset;
  assign sw_ready = sw_ready_raw & ~eng_port_reset;
  assign sw_done = sw_done_raw & ~eng_port_reset;
  assign haz_stall = haz_stall_raw | eng_port_reset;
  assign rest_we = rest_we_raw & {2{~eng_port_reset}};
  assign rest_poison = rest_poison_raw & {2{~eng_port_reset}};
  assign rest_valid = |rest_we;
  assign l2w_valid = l2w_valid_raw & ~eng_port_reset;
  assign trap_valid = trap_raw & ~eng_port_reset;
  assign snap_rd_valid = snap_rd_valid_raw & ~eng_port_reset;
  assign l2r_req_valid = l2r_req_valid_raw & ~eng_port_reset;

  // Tie off the chains, which are stitched after synthesis, so scan_in has no load yet
  assign scan_out = '0;

  // Connect the control domain
  logic                       table_valid;
  logic [CONTEXTS-1:0][41:0]  table_base;
  logic [CONTEXTS-1:0]        table_enable;
  logic [CONTEXTS-1:0]        full_control;
  logic                       status_write;
  logic                       inject_write;
  logic                       ctx_write;
  logic [7:0]                 write_data;
  logic                       write_low;
  logic                       write_full;
  logic [3:0]                 write_ctx;

  logic [5:0]                 status;
  logic [31:0]                corrected_count;
  logic [31:0]                uncorrectable_count;
  logic [31:0]                command_count;
  logic [1:0]                 inject_mode;
  logic                       inject_repeat;
  logic [3:0]                 inject_column;
  logic [CONTEXTS-1:0]        full_bits;
  logic [CONTEXTS-1:0]        full_next;
  logic                       enable_write;
  logic [3:0]                 enable_ctx;
  logic                       enable_value;

  logic                       matrix_enabled;
  logic [3:0]                 running_ctx;
  logic                       engine_busy;
  logic [31:0]                slot_view;
  logic [CONTEXTS-1:0]        not_current;

  tce_regs #(
    .CONTEXTS (CONTEXTS)
  ) u_regs (
    .clk                 (clk_ctl),
    .reset               (ctl_reset),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (awready_raw),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (wready_raw),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (bvalid_raw),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (arready_raw),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (rvalid_raw),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .irq_status          (irq_raw),
    .table_valid         (table_valid),
    .table_base          (table_base),
    .table_enable        (table_enable),
    .full_control        (full_control),
    .status_write        (status_write),
    .inject_write        (inject_write),
    .ctx_write           (ctx_write),
    .write_data          (write_data),
    .write_low           (write_low),
    .write_full          (write_full),
    .write_ctx           (write_ctx),
    .engine_reset        (eng_reset),
    .status              (status),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .command_count       (command_count),
    .inject_mode         (inject_mode),
    .inject_repeat       (inject_repeat),
    .inject_column       (inject_column),
    .running_ctx         (running_ctx),
    .matrix_enabled      (matrix_enabled),
    .engine_busy         (engine_busy),
    .slot_view           (slot_view),
    .not_current         (not_current),
    .full_bits           (full_bits)
  );

  // Keep the engine status
  logic          decoded_valid;
  logic [1023:0] decoded_data;
  logic [15:0]   decoded_corrected;
  logic [15:0]   decoded_uncorrectable;
  logic          read_error;
  logic          header_error;
  logic          bad_command;
  logic          full_update;
  logic [3:0]    full_ctx;
  logic          full_value;
  logic          inject_used;

  tce_status #(
    .CONTEXTS (CONTEXTS)
  ) u_status (
    .clk                   (clk_eng),
    .reset                 (eng_reset),
    .ctl_reset             (ctl_reset),
    .status_write          (status_write),
    .inject_write          (inject_write),
    .ctx_write             (ctx_write),
    .write_data            (write_data),
    .write_low             (write_low),
    .write_full            (write_full),
    .write_ctx             (write_ctx),
    .full_control          (full_control),
    .decoded_valid         (decoded_valid),
    .decoded_corrected     (decoded_corrected),
    .decoded_uncorrectable (decoded_uncorrectable),
    .read_error            (read_error),
    .header_error          (header_error),
    .bad_command           (bad_command),
    .command_done          (sw_done_raw),
    .full_update           (full_update),
    .full_ctx              (full_ctx),
    .full_value            (full_value),
    .inject_used           (inject_used),
    .status                (status),
    .corrected_count       (corrected_count),
    .uncorrectable_count   (uncorrectable_count),
    .command_count         (command_count),
    .inject_mode           (inject_mode),
    .inject_repeat         (inject_repeat),
    .inject_column         (inject_column),
    .full_bits             (full_bits),
    .full_next             (full_next),
    .enable_write          (enable_write),
    .enable_ctx            (enable_ctx),
    .enable_value          (enable_value)
  );

  // Sequence the commands
  logic         switch_in;
  logic [3:0]   switch_ctx;
  logic         switch_enable;
  logic         release_flags;
  logic         snapshot_capture;
  logic         snapshot_start;
  logic [1:0]   snapshot_slot;
  logic         half_rate;
  logic         snapshot_done;
  logic [127:0] saved_in_use;
  logic [127:0] saved_zero;
  logic [127:0] saved_poison;
  logic         staged_start;
  logic [1:0]   staged_slot;
  logic [127:0] staged_in_use;
  logic [127:0] staged_zero;
  logic [127:0] staged_poison;
  logic         staged_done;
  logic         staged_active;
  logic         zero_start;
  logic         zero_done;
  logic         fill_busy;
  logic         fetch_start;
  logic [41:0]  fetch_base;
  logic         fetch_full;
  logic         fetch_done;
  logic         drain_start;
  logic [1:0]   drain_slot;
  logic [3:0]   drain_ctx;
  logic [41:0]  drain_base;
  logic         drain_full;
  logic [127:0] drain_live;
  logic [127:0] drain_poison;
  logic         drain_abandon;
  logic         drain_finished;
  logic [STAGING_SLOTS-1:0][7:0]   outstanding;
  logic [STAGING_SLOTS-1:0][3:0]   outstanding_ctx;
  logic [STAGING_SLOTS-1:0][127:0] slot_in_use;
  logic [STAGING_SLOTS-1:0][127:0] slot_zero;

  tce_switch_ctrl #(
    .STAGING_SLOTS (STAGING_SLOTS),
    .CONTEXTS      (CONTEXTS)
  ) u_switch (
    .clk              (clk_eng),
    .reset            (eng_reset),
    .sw_valid         (sw_valid),
    .sw_ready         (sw_ready_raw),
    .sw_op            (sw_op),
    .sw_out_ctx       (sw_out_ctx),
    .sw_in_ctx        (sw_in_ctx),
    .sw_done          (sw_done_raw),
    .ctl_reset        (ctl_reset),
    .table_valid      (table_valid),
    .table_base       (table_base),
    .table_enable     (table_enable),
    .full_next        (full_next),
    .matrix_enabled   (matrix_enabled),
    .running_ctx      (running_ctx),
    .switch_in        (switch_in),
    .switch_ctx       (switch_ctx),
    .switch_enable    (switch_enable),
    .release_flags    (release_flags),
    .snapshot_capture (snapshot_capture),
    .snapshot_start   (snapshot_start),
    .snapshot_slot    (snapshot_slot),
    .half_rate        (half_rate),
    .snapshot_done    (snapshot_done),
    .saved_in_use     (saved_in_use),
    .saved_zero       (saved_zero),
    .saved_poison     (saved_poison),
    .staged_start     (staged_start),
    .staged_slot      (staged_slot),
    .staged_in_use    (staged_in_use),
    .staged_zero      (staged_zero),
    .staged_poison    (staged_poison),
    .staged_done      (staged_done),
    .zero_start       (zero_start),
    .zero_done        (zero_done),
    .fill_busy        (fill_busy),
    .fetch_start      (fetch_start),
    .fetch_base       (fetch_base),
    .fetch_full       (fetch_full),
    .fetch_done       (fetch_done),
    .drain_start      (drain_start),
    .drain_slot       (drain_slot),
    .drain_ctx        (drain_ctx),
    .drain_base       (drain_base),
    .drain_full       (drain_full),
    .drain_live       (drain_live),
    .drain_poison     (drain_poison),
    .drain_abandon    (drain_abandon),
    .drain_finished   (drain_finished),
    .outstanding      (outstanding),
    .outstanding_ctx  (outstanding_ctx),
    .slot_in_use      (slot_in_use),
    .slot_zero        (slot_zero),
    .bad_command      (bad_command),
    .full_update      (full_update),
    .full_ctx         (full_ctx),
    .full_value       (full_value),
    .not_current      (not_current),
    .slot_view        (slot_view),
    .busy             (engine_busy)
  );

  // Track slices and answer lookups
  logic [127:0] in_use_next;
  logic [127:0] zero_next;
  logic [127:0] poison_next;
  logic         lookup_update;
  logic [2:0]   update_tile;
  logic [15:0]  update_rows;
  logic         update_zeroing;
  logic         disabled_stall;
  logic [6:0]   rows_considered;
  logic [63:0]  check_rows;
  logic [5:0]   check_row;
  logic [6:0]   rows_considered_next;
  logic [1:0]   check_write;
  logic [1:0]   check_exact;
  logic [7:0]   check_version;
  logic [1:0]   check_ok;
  logic [5:0]   row_query;
  logic [7:0]   row_versions;
  logic [127:0] slice_select;
  logic         slice_pending;
  logic [3:0]   slice_version;
  logic [127:0] pending_bits;
  logic [1:0]   tracker_write;
  logic [1:0]   tracker_in_use;
  logic [1:0]   tracker_zero;
  logic [1:0]   tracker_poison;

  tce_tracker u_tracker (
    .clk            (clk_eng),
    .reset          (eng_reset),
    .lookup_update  (lookup_update),
    .update_tile    (update_tile),
    .update_rows    (update_rows),
    .update_zeroing (update_zeroing),
    .disabled_stall (disabled_stall),
    .restore_rows   (check_rows),
    .restore_write  (tracker_write),
    .restore_in_use (tracker_in_use),
    .restore_zero   (tracker_zero),
    .restore_poison (tracker_poison),
    .switch_in      (switch_in),
    .switch_ctx     (switch_ctx),
    .switch_enable  (switch_enable),
    .release_flags  (release_flags),
    .table_enable   (table_enable),
    .enable_write   (enable_write),
    .enable_ctx     (enable_ctx),
    .enable_value   (enable_value),
    .in_use_next    (in_use_next),
    .zero_next      (zero_next),
    .poison_next    (poison_next),
    .matrix_state   (matrix_enabled),
    .running_ctx    (running_ctx),
    .trap_valid     (trap_raw),
    .trap_ctx       (trap_ctx)
  );



  tce_scoreboard u_scoreboard (
    .clk             (clk_eng),
    .reset           (eng_reset),
    .haz_valid       (haz_valid),
    .haz_tile_a      (haz_tile_a),
    .haz_tile_b      (haz_tile_b),
    .haz_tile_c      (haz_tile_c),
    .haz_read        (haz_read),
    .haz_write       (haz_write),
    .haz_overwrite   (haz_overwrite),
    .haz_rows        (haz_rows),
    .haz_stall       (haz_stall_raw),
    .matrix_enabled  (matrix_enabled),
    .rows_considered_next (rows_considered_next),
    .switch_in       (switch_in),
    .lookup_update   (lookup_update),
    .update_tile     (update_tile),
    .update_rows     (update_rows),
    .update_zeroing  (update_zeroing),
    .disabled_stall  (disabled_stall),
    .check_rows      (check_rows),
    .check_row       (check_row),
    .check_write     (check_write),
    .check_exact     (check_exact),
    .check_version   (check_version),
    .check_ok        (check_ok),
    .row_query       (row_query),
    .row_versions    (row_versions),
    .slice_select    (slice_select),
    .slice_pending   (slice_pending),
    .slice_version   (slice_version),
    .pending_bits    (pending_bits)
  );

  // Snapshot the tile file
  logic          write_request;
  logic [1:0]    write_slot;
  logic [5:0]    write_row;
  logic [1023:0] staging_write_data;
  logic [127:0]  staging_write_check;

  tce_snapshot u_snapshot (
    .clk             (clk_eng),
    .reset           (eng_reset),
    .gate_test       (eng_gate_test),
    .capture         (snapshot_capture),
    .in_use_next     (in_use_next),
    .zero_next       (zero_next),
    .poison_next     (poison_next),
    .start           (snapshot_start),
    .start_slot      (snapshot_slot),
    .start_half_rate (half_rate),
    .snap_rd_valid   (snap_rd_valid_raw),
    .snap_rd_row     (snap_rd_row),
    .snap_valid      (snap_valid),
    .snap_row        (snap_row),
    .snap_data       (snap_data),
    .rows_considered (rows_considered),
    .rows_considered_next (rows_considered_next),
    .write_request   (write_request),
    .write_slot      (write_slot),
    .write_row       (write_row),
    .write_data      (staging_write_data),
    .write_check     (staging_write_check),
    .inject_mode     (inject_mode),
    .inject_column   (inject_column),
    .inject_used     (inject_used),
    .done            (snapshot_done),
    .saved_in_use    (saved_in_use),
    .saved_zero      (saved_zero),
    .saved_poison    (saved_poison)
  );



  // Stage rows, with the read path shared by restore and drain
  logic          restore_read;
  logic [1:0]    restore_read_slot;
  logic [5:0]    restore_read_row;
  logic          drain_read;
  logic [1:0]    drain_read_slot;
  logic [5:0]    drain_read_row;
  logic          read_valid;
  logic [1023:0] read_data;
  logic [127:0]  read_check;
  logic          macro_read;

  tce_staging #(
    .STAGING_SLOTS (STAGING_SLOTS)
  ) u_staging (
    .clk           (clk_eng),
    .reset         (eng_reset),
    .gate_test     (eng_gate_test),
    .write_request (write_request),
    .write_slot    (write_slot),
    .write_row     (write_row),
    .write_data    (staging_write_data),
    .write_check   (staging_write_check),
    .read_request  (restore_read | drain_read),
    .read_slot     (restore_read ? restore_read_slot : drain_read_slot),
    .read_row      (restore_read ? restore_read_row : drain_read_row),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_check    (read_check),
    .macro_read    (macro_read)
  );

  // Fetch from L2
  logic         fetch_early_data;
  logic         release_valid;
  logic [5:0]   release_row;
  logic [1:0]   release_write;
  logic [511:0] release_data;
  logic [1:0]   release_poison;
  logic [1:0]   release_in_use;
  logic [1:0]   release_zero;
  logic [7:0]   release_version;
  logic [1:0]   release_exact;

  tce_fetch #(
    .ROB_ENTRIES (ROB_ENTRIES)
  ) u_fetch (
    .clk             (clk_eng),
    .reset           (eng_reset),
    .gate_test       (eng_gate_test),
    .start           (fetch_start),
    .start_base      (fetch_base),
    .start_full      (fetch_full),
    .rows_considered (rows_considered),
    .query_select    (slice_select),
    .query_pending   (slice_pending),
    .query_version   (slice_version),
    .pending_bits    (pending_bits),
    .l2r_req_valid   (l2r_req_valid_raw),
    .l2r_req_ready   (l2r_req_ready),
    .l2r_req_addr    (l2r_req_addr),
    .l2r_req_tag     (l2r_req_tag),
    .l2r_rsp_valid   (l2r_rsp_valid),
    .l2r_rsp_tag     (l2r_rsp_tag),
    .l2r_rsp_data    (l2r_rsp_data),
    .l2r_rsp_err     (l2r_rsp_err),
    .early_data      (fetch_early_data),
    .release_valid   (release_valid),
    .release_row     (release_row),
    .release_write   (release_write),
    .release_data    (release_data),
    .release_poison  (release_poison),
    .release_in_use  (release_in_use),
    .release_zero    (release_zero),
    .release_version (release_version),
    .release_exact   (release_exact),
    .done            (fetch_done),
    .read_error      (read_error),
    .header_error    (header_error)
  );



  // Restore into the tile file
  tce_restore u_restore (
    .clk                   (clk_eng),
    .reset                 (eng_reset),
    .gate_test             (eng_gate_test),
    .staged_start          (staged_start),
    .staged_slot           (staged_slot),
    .staged_half_rate      (half_rate),
    .staged_in_use         (staged_in_use),
    .staged_zero           (staged_zero),
    .staged_poison         (staged_poison),
    .staged_active         (staged_active),
    .staged_done           (staged_done),
    .zero_start            (zero_start),
    .zero_done             (zero_done),
    .fill_busy             (fill_busy),
    .rows_considered       (rows_considered),
    .read_request          (restore_read),
    .read_slot             (restore_read_slot),
    .read_row              (restore_read_row),
    .read_valid            (read_valid),
    .read_data             (read_data),
    .read_check            (read_check),
    .macro_read            (macro_read),
    .decoded_valid         (decoded_valid),
    .decoded_data          (decoded_data),
    .decoded_corrected     (decoded_corrected),
    .decoded_uncorrectable (decoded_uncorrectable),
    .fetch_early_data      (fetch_early_data),
    .fetch_valid           (release_valid),
    .fetch_row             (release_row),
    .fetch_write           (release_write),
    .fetch_data            (release_data),
    .fetch_poison          (release_poison),
    .fetch_in_use          (release_in_use),
    .fetch_zero            (release_zero),
    .fetch_version         (release_version),
    .fetch_exact           (release_exact),
    .check_rows            (check_rows),
    .check_row             (check_row),
    .check_write           (check_write),
    .check_exact           (check_exact),
    .check_version         (check_version),
    .check_ok              (check_ok),
    .row_query             (row_query),
    .row_versions          (row_versions),
    .tracker_write         (tracker_write),
    .tracker_in_use        (tracker_in_use),
    .tracker_zero          (tracker_zero),
    .tracker_poison        (tracker_poison),
    .rest_row              (rest_row),
    .rest_we               (rest_we_raw),
    .rest_poison           (rest_poison_raw),
    .rest_data             (rest_data)
  );

  // Drain to L2
  tce_drain #(
    .STAGING_SLOTS (STAGING_SLOTS),
    .L2W_CREDITS   (L2W_CREDITS)
  ) u_drain (
    .clk                   (clk_eng),
    .reset                 (eng_reset),
    .gate_test             (eng_gate_test),
    .start                 (drain_start),
    .start_slot            (drain_slot),
    .start_ctx             (drain_ctx),
    .start_base            (drain_base),
    .start_full            (drain_full),
    .abandon               (drain_abandon),
    .live                  (drain_live),
    .poison                (drain_poison),
    .slot_in_use           (slot_in_use),
    .slot_zero             (slot_zero),
    .restore_busy          (staged_active),
    .snapshot_write        (write_request),
    .snapshot_bank         (write_row[0]),
    .read_request          (drain_read),
    .read_slot             (drain_read_slot),
    .read_row              (drain_read_row),
    .decoded_valid         (decoded_valid),
    .decoded_data          (decoded_data),
    .decoded_uncorrectable (decoded_uncorrectable),
    .l2w_valid             (l2w_valid_raw),
    .l2w_ready             (l2w_ready),
    .l2w_addr              (l2w_addr),
    .l2w_id                (l2w_id),
    .l2w_data              (l2w_data),
    .l2w_poison            (l2w_poison),
    .l2w_credit            (l2w_credit),
    .l2w_credit_id         (l2w_credit_id),
    .finished              (drain_finished),
    .outstanding           (outstanding),
    .outstanding_ctx       (outstanding_ctx)
  );

endmodule

