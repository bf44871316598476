// Reference model

// One drain of a slot, as seen on the L2 write channel
class tce_drain;
  int slot;
  int ctx;
  tce_image image;
  addr_t base;
  bit full;
  int count;
  int next;
  bit abandoned;
  bit closed;
  bit [15:0] corrected[ROWS];
  bit [15:0] uncorrectable[ROWS];
  bit row_read[ROWS];
  longint first_cycle;
  longint last_cycle;
  bit ready_always;
  bit restore_overlap;

  function new(int slot_number, tce_image slot_image, addr_t slot_base);
    slot = slot_number;
    image = slot_image;
    ctx = slot_image.ctx;
    base = slot_base;
    full = slot_image.is_full();
    count = slot_image.beat_count();
    next = 0;
    abandoned = 0;
    closed = 0;
    foreach (row_read[k]) row_read[k] = 0;
    first_cycle = -1;
    last_cycle = -1;
    ready_always = 1;
    restore_overlap = 0;
  endfunction

  function bit done();
    return next >= count;
  endfunction

  function bit open_for_beats();
    return !closed && !done();
  endfunction
endclass

class tce_ref_model;
  int slots;
  longint c;
  int errors;
  int max_errors;
  dut_in_t in_ring[8];
  dut_out_t out_ring[8];
  dut_in_t in;
  dut_out_t out;
  bit judge;

  // reset state
  bit eng_sync;
  bit eng_sync_before;
  bit ctl_sync;
  longint ctl_reset_enter;
  longint ctl_clear_at;
  bit fill_expected;
  longint fill_deadline;
  longint eng_leave_at;

  // tracker and scoreboard
  bit [127:0] pending;
  bit [127:0] inuse;
  bit [127:0] zero_flag;
  bit [127:0] poison_flag;
  bit [127:0] core_written;
  longint granted_at[SLICES];
  bit matrix_enabled;
  int running;
  bit running_known;
  bit trap_armed;
  bit leading[8];
  bit stall_predicted[8];
  longint onset_from;
  bit matrix_change;
  bit matrix_change_value;
  longint matrix_change_at;
  bit trap_loose;
  longint trap_loose_from;
  int hazard_latency;
  int stalls_seen;
  int grants_seen;
  longint reset_lookup_limit;

  // table write taken at the edge that ends this cycle
  bit edge_write;
  bit [11:0] edge_addr;
  bit [31:0] edge_data;
  bit [3:0] edge_strb;

  // snapshot of the command in progress
  bit sn_active;
  longint sn_accept;
  longint sn_start;
  int sn_step;
  bit [63:0] sn_need;
  int sn_first;
  int sn_last;
  tce_image sn_image;
  addr_t sn_base;
  int sn_slot;
  int sn_ctx;
  bit sn_all_considered;
  longint sn_held_at;
  longint sn_first_req;
  longint sn_last_req;
  typedef struct {
    longint stage;
    bit [63:0] rows;
    bit stalled;
  } guess_t;
  guess_t guesses[$];

  // restore of the command in progress
  bit rs_active;
  int rs_src;
  int rs_ctx;
  tce_image rs_image;
  int rs_slot;
  bit [15:0] rs_corrected[ROWS];
  bit [15:0] rs_uncorrectable[ROWS];
  bit rs_row_known[ROWS];
  longint rs_start;
  int rs_step;
  int rs_last_row;
  int rs_last_slice;
  longint rs_first_write;
  longint rs_last_write;
  bit rs_row0_written;
  bit rs_row63_written;
  bit rs_counted[ROWS];
  addr_t rs_base;
  bit rs_full;
  int rs_header_state;
  longint rs_header_arrival;
  bit rs_header_bad;
  tce_image rs_layout;
  longint rs_arrival[SLICES];
  bit rs_err[SLICES];
  bit rs_requested[SLICES + 1];
  int tag_beat[ROB_ENTRIES];
  bit tag_out[ROB_ENTRIES];
  int reads_out;
  bit req_seen;
  bit [48:0] req_key;
  longint req_since;
  longint rs_read_at[SLICES];
  bit [127:0] rs_withdrawn;
  int rs_withdrawn_count;
  bit rs_end_late;
  int withdrawn_reads;
  int last_withdrawn_slice;
  longint last_withdrawn_at;
  int staged_full_cycles;

  // command in progress
  bit cmd_active;
  int cmd_op;
  longint cmd_accept;
  longint cmd_last_event;
  bit cmd_immediate;
  int cmd_flush_slot;
  bit cmd_restore;
  bit cmd_snapshot;
  int commands_ended;
  int total_accepted;
  int total_done;
  longint idle_since;

  // staging slots
  int st[SLOTS];
  int slot_ctx[SLOTS];
  tce_image slot_image[SLOTS];
  addr_t slot_base[SLOTS];
  int slot_count[SLOTS];
  int slot_count_ctx[SLOTS];
  longint slot_held_order[SLOTS];
  longint slot_held_at[SLOTS];
  longint slot_quiet_since[SLOTS];
  longint flush_at;
  int flush_busy_slot;
  longint held_counter;
  tce_drain slot_drain[SLOTS];
  tce_drain drains[$];
  bit [15:0] row_corrected[SLOTS][ROWS];
  bit [15:0] row_uncorrectable[SLOTS][ROWS];
  bit row_written[SLOTS][ROWS];
  int uncommitted;
  int flush_front;
  int drain_full_cycles;
  int drains_done;
  int late_beats;
  int abandoned_drains;
  int staged_restores;
  int fetched_restores;
  int zero_restores;

  // contexts
  tce_image truth[CONTEXTS];
  bit truth_known[CONTEXTS];

  // registers
  addr_t base[CONTEXTS];
  bit enable[CONTEXTS];
  bit full_ctl[CONTEXTS];
  bit full_eng[CONTEXTS];
  bit table_valid;
  longint table_valid_at;
  bit [5:0] irq_enable;
  bit [1:0] inject_armed_mode;
  bit inject_repeat;
  bit [3:0] inject_col;
  bit [15:0] lost;
  bit [15:0] lost_maybe;
  bit [15:0] frozen_not_current;
  bit [15:0] frozen_unsure;
  bit [15:0] enable_maybe;
  bit [5:0] status;
  bit [5:0] status_maybe;
  longint corrected_lo;
  longint corrected_hi;
  longint uncorrectable_lo;
  longint uncorrectable_hi;
  tce_track t_status;
  tce_track t_running;
  tce_track t_slots;
  tce_track t_not_current;
  tce_track t_commands;
  tce_track t_corrected;
  tce_track t_uncorrectable;
  tce_track t_lost;
  tce_track t_inject;
  tce_track t_ctx_ctrl[CONTEXTS];
  bit [31:0] not_current_hist[16];
  longint irq_expect_since;
  bit irq_expect;

  // figures
  int snapshot_full_cycles;

  // reads checked a few cycles late, once the model has seen the events
  // that the engine counted before the read was sampled
  typedef struct {
    bit [11:0] addr;
    bit [31:0] value;
    longint when;
  } late_read_t;
  late_read_t late_reads[$];

  function new(int slot_count_setting);
    slots = slot_count_setting;
    errors = 0;
    max_errors = 12;
    judge = 0;
    c = 0;
    foreach (in_ring[i]) begin
      in_ring[i] = '0;
      out_ring[i] = '0;
    end
    t_status = new();
    t_running = new();
    t_slots = new();
    t_not_current = new();
    t_commands = new();
    t_corrected = new(1);
    t_uncorrectable = new(1);
    t_lost = new();
    t_inject = new();
    foreach (t_ctx_ctrl[i]) t_ctx_ctrl[i] = new();
    foreach (truth[i]) begin
      truth[i] = new(i);
      truth_known[i] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_image[s] = new(0);
      for (int k = 0; k < ROWS; k++) begin
        row_corrected[s][k] = '0;
        row_uncorrectable[s][k] = '0;
        row_written[s][k] = 0;
      end
    end
    hazard_latency = 0;
    stalls_seen = 0;
    grants_seen = 0;
    snapshot_full_cycles = 0;
    staged_full_cycles = 0;
    drain_full_cycles = 0;
    drains_done = 0;
    late_beats = 0;
    abandoned_drains = 0;
    staged_restores = 0;
    fetched_restores = 0;
    zero_restores = 0;
    withdrawn_reads = 0;
    last_withdrawn_slice = -1;
    last_withdrawn_at = -1;
    commands_ended = 0;
    total_accepted = 0;
    total_done = 0;
    held_counter = 0;
    reset_lookup_limit = -100;
    onset_from = -1;
    foreach (stall_predicted[i]) stall_predicted[i] = 0;
    trap_loose = 0;
    idle_since = -1;
    irq_expect_since = -1;
    fill_expected = 0;
    eng_leave_at = -1;
    // The control domain's first reset acts at its third edge, near cycle 6
    ctl_reset_enter = 6;
    ctl_clear_at = -1;
    table_valid_at = 0;
    flush_at = 0;
    both_reset();
    eng_sync = 1;
    eng_sync_before = 1;
    ctl_sync = 1;
  endfunction

  function void fail(string message);
    errors++;
    if (errors <= max_errors) $display("ERROR cycle %0d: %s", c, message);
  endfunction

  function void note(string message);
    $display("cycle %0d: %s", c, message);
  endfunction

  //--------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------

  function void clear_engine();
    pending = '0;
    inuse = '0;
    zero_flag = '0;
    poison_flag = '0;
    core_written = '0;
    foreach (granted_at[s]) granted_at[s] = -1;
    matrix_enabled = 0;
    running = 0;
    running_known = 0;
    trap_armed = 1;
    foreach (leading[i]) leading[i] = 0;
    matrix_change = 0;
    sn_active = 0;
    sn_image = null;
    guesses.delete();
    rs_active = 0;
    rs_src = SRC_NONE;
    cmd_active = 0;
    reads_out = 0;
    foreach (tag_out[t]) tag_out[t] = 0;
    req_seen = 0;
    for (int s = 0; s < SLOTS; s++) begin
      st[s] = SLOT_FREE;
      slot_ctx[s] = 0;
      slot_count[s] = 0;
      slot_count_ctx[s] = -1;
      slot_drain[s] = null;
      slot_held_order[s] = 0;
      slot_held_at[s] = 0;
      slot_quiet_since[s] = 0;
    end
    drains.delete();
    uncommitted = 0;
    flush_front = -1;
    inject_armed_mode = 0;
    status = '0;
    status[ST_CONTEXT_LOST] = 1'b1;
    status_maybe = '0;
    corrected_lo = 0;
    corrected_hi = 0;
    uncorrectable_lo = 0;
    uncorrectable_hi = 0;
    commands_ended = 0;
  endfunction

  function void clear_control();
    foreach (base[i]) begin
      base[i] = '0;
      enable[i] = 0;
      full_ctl[i] = full_eng[i];
    end
    table_valid = 0;
    table_valid_at = c;
    irq_enable = '0;
    inject_armed_mode = 0;
    inject_repeat = 0;
    inject_col = '0;
    lost = '0;
    lost_maybe = '0;
    enable_maybe = '0;
  endfunction

  function void both_reset();
    foreach (full_eng[i]) begin
      full_eng[i] = 0;
      full_ctl[i] = 0;
    end
    frozen_not_current = '0;
    frozen_unsure = '0;
    clear_engine();
    clear_control();
  endfunction

  function bit [15:0] not_current_now();
    bit [15:0] mask = '0;
    if (matrix_enabled) mask[running] = 1'b1;
    if (sn_active && sn_slot < 0) mask[sn_ctx] = 1'b1;
    for (int s = 0; s < slots; s++)
      if (st[s] == SLOT_FILL || st[s] == SLOT_HELD || st[s] == SLOT_DRAIN) mask[slot_ctx[s]] = 1'b1;
    return mask;
  endfunction

  // Track the reset inputs and act at the edges where a domain enters reset
  function void reset_tracking();
    dut_in_t three_ago = in_ring[(c + 5) % 8];
    dut_in_t six_ago = in_ring[(c + 2) % 8];
    bit eng_now = (c >= 3) ? !three_ago.rst_eng_n : 1'b1;
    bit ctl_now = (c >= 6) ? !six_ago.rst_ctl_n : 1'b1;

    eng_sync_before = eng_sync;
    if (eng_now && !eng_sync && !ctl_now) engine_reset_enter();
    if (eng_now && !eng_sync && ctl_now) begin
      note("engine enters reset inside the control reset");
      both_reset();
    end
    if (!eng_now && eng_sync) begin
      fill_expected = 1;
      fill_deadline = c + 40;
      reset_lookup_limit = c - 1;
      trap_loose = 1;
      trap_loose_from = c;
      eng_leave_at = c;
      note("engine leaves reset");
    end
    eng_sync = eng_now;

    // The control registers clear at the next control edge, two engine cycles
    // after the domain enters reset, so a command accepted in the engine cycle
    // of the entry still captures the table as it was.
    if (ctl_now && !ctl_sync) begin
      ctl_reset_enter = c;
      if (!eng_now) ctl_clear_at = c + 2;
      note("control domain enters reset");
    end
    if (c == ctl_clear_at) begin
      if (!eng_now) clear_control();
      ctl_clear_at = -1;
    end
    if (!ctl_now && ctl_sync) begin
      note("control domain leaves reset");
    end
    ctl_sync = ctl_now;
  endfunction

  function void engine_reset_enter();
    bit [15:0] always_set = '1;
    bit [15:0] ever_set = '0;
    // The control domain's last sample of NOT_CURRENT is from cycle 1 or 2
    // after the reset input fell, so the value of this cycle (3) is left out.
    for (int i = 1; i < 7; i++) begin
      always_set &= not_current_hist[i][15:0];
      ever_set |= not_current_hist[i][15:0];
    end
    note($sformatf("engine enters reset, NOT_CURRENT %04h", not_current_hist[1][15:0]));
    for (int i = 0; i < CONTEXTS; i++) begin
      if (ever_set[i]) begin
        lost[i] = 1'b1;
        enable[i] = 0;
        truth_known[i] = 0;
      end
    end
    lost_maybe = ever_set & ~always_set;
    enable_maybe = ever_set & ~always_set;
    frozen_not_current = always_set;
    frozen_unsure = ever_set & ~always_set;
    for (int i = 0; i < CONTEXTS; i++) full_eng[i] = full_ctl[i];
    clear_engine();
  endfunction

  //--------------------------------------------------------------------
  // Per-cycle entry
  //--------------------------------------------------------------------

  function void begin_cycle(longint cycle, dut_in_t inputs, dut_out_t outputs);
    c = cycle;
    in = inputs;
    out = outputs;
    in_ring[c % 8] = inputs;
    out_ring[c % 8] = outputs;
    for (int i = 15; i > 0; i--) not_current_hist[i] = not_current_hist[i-1];
    not_current_hist[0] = {16'h0, not_current_now()};
    reset_tracking();

    // Judge outputs once the first reset has acted in both domains
    // The synchronizers assert through three stages, so from a random start
    // the control domain's outputs hold old values for up to eight engine
    // cycles after time 0.
    judge = (c >= 10);
  endfunction

  function bit known(logic value);
    return !$isunknown(value);
  endfunction

  // Outputs that the reset fixes
  function void check_reset_outputs();
    if (!judge) return;
    if (eng_sync) begin
      if (out.sw_ready !== 1'b0) fail("sw_ready not low while the engine is in reset");
      if (out.haz_stall !== 1'b1) fail("haz_stall not high while the engine is in reset");
    end
    if (eng_sync) begin
      if (out.snap_rd_valid !== 1'b0) fail("snap_rd_valid during engine reset");
      if (out.rest_valid !== 1'b0) fail("rest_valid during engine reset");
      if (out.l2w_valid !== 1'b0) fail("l2w_valid during engine reset");
      if (out.l2r_req_valid !== 1'b0) fail("l2r_req_valid during engine reset");
      if (out.trap_valid !== 1'b0) fail("trap_valid during engine reset");
      if (out.sw_done !== 1'b0) fail("sw_done during engine reset");
    end
    if (!eng_sync_before) begin
      if (!known(out.snap_rd_valid) || !known(out.rest_valid) || !known(out.l2w_valid) ||
          !known(out.l2r_req_valid) || !known(out.trap_valid) || !known(out.sw_done) ||
          !known(out.sw_ready) || !known(out.haz_stall))
        fail("unknown control output");
    end
  endfunction

  //--------------------------------------------------------------------
  // Snapshot
  //--------------------------------------------------------------------

  function bit must_save(int s);
    return (inuse[s] && !zero_flag[s]) || poison_flag[s];
  endfunction

  function tce_image capture(int ctx, tce_tile_file tiles);
    tce_image image = new(ctx);
    for (int s = 0; s < SLICES; s++) begin
      if (poison_flag[s]) begin
        image.inuse[s] = 1;
        image.poison[s] = 1;
        image.data[s] = tiles.slice(s);
      end else if (inuse[s] && zero_flag[s]) begin
        image.inuse[s] = 1;
        image.zero[s] = 1;
      end else if (inuse[s]) begin
        image.inuse[s] = 1;
        image.data[s] = tiles.slice(s);
        if (image.data[s] == '0) image.zero[s] = 1;
      end
    end
    return image;
  endfunction

  function longint considered_at(int k);
    return sn_start + longint'(k) * sn_step;
  endfunction

  // Rows named by a lookup's write
  function bit [63:0] written_rows(dut_in_t look);
    bit [63:0] rows = '0;
    if (!(look.haz_write || look.haz_overwrite)) return rows;
    for (int r = 0; r < 16; r++)
      if (look.haz_rows[r]) rows[8 * look.haz_tile_c + r / 2] = 1'b1;
    return rows;
  endfunction

  function void snapshot_cycle(tce_tile_file tiles);
    int k;
    if (!judge || eng_sync) return;
    if (out.snap_rd_valid === 1'b1) begin
      k = int'(out.snap_rd_row);
      if (!sn_active || sn_slot < 0) begin
        fail($sformatf("snapshot request of row %0d with no snapshot running", k));
        return;
      end
      if (sn_start < 0) begin
        sn_start = c - longint'(k) * sn_step;
        if (sn_start <= sn_accept) fail($sformatf("snapshot row %0d requested too early", k));
        for (int j = 0; j < k; j++)
          if (sn_need[j]) fail($sformatf("snapshot skipped row %0d, which holds live slices", j));
        verify_guesses();
      end
      if (c != considered_at(k)) fail($sformatf("snapshot row %0d out of cadence (expected cycle %0d)", k, considered_at(k)));
      else if (!sn_need[k]) fail($sformatf("snapshot requested row %0d, which holds nothing to save", k));
      if (sn_first_req < 0) sn_first_req = c;
      sn_last_req = c;
      event_at(c + 6);
      stage_row_write(sn_slot, k);
    end
    if (sn_active && sn_start >= 0) begin
      k = int'((c - sn_start) / sn_step);
      if (c >= sn_start && k < ROWS && (c - sn_start) % sn_step == 0 && sn_need[k] && out.snap_rd_valid !== 1'b1)
        fail($sformatf("snapshot did not request row %0d", k));
      if (!sn_all_considered && c >= considered_at(ROWS - 1)) begin
        sn_all_considered = 1;
        event_at(c + 6);
        sn_held_at = c + 6;
        if (sn_need == '1 && int'(sn_last_req - sn_first_req + 1) > snapshot_full_cycles)
          snapshot_full_cycles = int'(sn_last_req - sn_first_req + 1);
      end
    end
    if (sn_active && sn_all_considered && c >= sn_held_at && sn_slot >= 0 && st[sn_slot] == SLOT_FILL) begin
      st[sn_slot] = SLOT_HELD;
      slot_held_order[sn_slot] = ++held_counter;
      slot_held_at[sn_slot] = c;
    end
  endfunction

  // The snapshot writes a requested row into staging, with the bits that
  // ECC_INJECT and the macro model's flip table invert
  function void stage_row_write(int slot, int k);
    row_written[slot][k] = 1;
    row_corrected[slot][k] = '0;
    row_uncorrectable[slot][k] = '0;
    for (int column = 0; column < 16; column++) begin
      bit [63:0] data = staged_flips(slot, k, column);
      bit [63:0] check = staged_flips(slot, k, 16 + column % 2);
      int wrong;
      if (inject_armed_mode != 0 && int'(inject_col) == column) data ^= (inject_armed_mode == 2) ? 64'h3 : 64'h1;
      wrong = $countones(data) + $countones(check[8 * (column / 2) +: 8]);
      if (wrong == 1) row_corrected[slot][k][column] = 1'b1;
      if (wrong == 2) row_uncorrectable[slot][k][column] = 1'b1;
      if (wrong > 2) fail($sformatf("%0d wrong bits in column %0d of staged row %0d, which the Interface page leaves open", wrong, column, k));
    end
    if (inject_armed_mode != 0 && !inject_repeat) inject_armed_mode = 0;
  endfunction

  // Rule 4 decisions taken before the snapshot's first row was seen
  function void verify_guesses();
    foreach (guesses[i]) begin
      bit must_stall = 0;
      for (int k = 0; k < ROWS; k++) begin
        if (!guesses[i].rows[k]) continue;
        if (considered_at(k) > guesses[i].stage) must_stall = 1;
      end
      if (must_stall && !guesses[i].stalled)
        fail($sformatf("lookup at stage %0d wrote a row that the snapshot had not considered", guesses[i].stage));
      if (!must_stall && guesses[i].stalled) begin
        bit boundary = 0;
        for (int k = 0; k < ROWS; k++)
          if (guesses[i].rows[k] && sn_step > 1 && considered_at(k) > guesses[i].stage - sn_step) boundary = 1;
        if (!boundary) fail($sformatf("lookup at stage %0d stalled on rows already considered", guesses[i].stage));
      end
    end
    guesses.delete();
  endfunction

  //--------------------------------------------------------------------
  // Hazard lookup
  //--------------------------------------------------------------------

  function bit [127:0] tile_slices(int tile);
    bit [127:0] mask = '0;
    mask[16*tile +: 16] = 16'hFFFF;
    return mask;
  endfunction

  function bit [127:0] named_slices(dut_in_t look);
    bit [127:0] mask = '0;
    mask[16*look.haz_tile_c +: 16] = look.haz_rows;
    return mask;
  endfunction

  // Measure the latency from a lookup that starts a run of stalls to the
  // first cycle in which haz_stall rises for it
  function void measure_latency();
    if (onset_from < 0) return;
    if (out.haz_stall === 1'b1 && c > onset_from) begin
      int latency = int'(c - onset_from);
      if (latency > hazard_latency) hazard_latency = latency;
      onset_from = -1;
    end else if (c - onset_from > 6) begin
      hazard_latency = 7;
      onset_from = -1;
    end
  endfunction

  // A write of the running context's enable bit taken at edge e sets the
  // matrix state, which the lookup of cycle e-1 sees in its stage at the
  // earliest and the lookup of cycle e at the latest
  function void apply_matrix_change();
    if (matrix_change_value && !matrix_enabled) trap_armed = 1;
    matrix_enabled = matrix_change_value;
    matrix_change = 0;
  endfunction

  // Evaluate the lookup of cycle c-2 in its stage (cycle c-1) and compare the
  // answer with haz_stall and trap_valid of cycle c.
  function void lookup_cycle(output bit stalled_for_core);
    longint presented = c - 2;
    dut_in_t look = in_ring[(c + 6) % 8];
    bit r1, r2, r3, r4, r4_maybe, r5, base_flag, stall;
    bit [63:0] rows;
    bit [127:0] named;
    bit expect_trap;

    stalled_for_core = out.haz_stall === 1'b1;
    if (matrix_change && c > matrix_change_at) apply_matrix_change();
    measure_latency();
    leading[presented % 8] = 0;
    stall_predicted[presented % 8] = 0;
    if (!judge) return;
    if (eng_sync) begin
      if (look.haz_valid) stalls_seen++;
      return;
    end

    if (!look.haz_valid) begin
      if (presented > reset_lookup_limit && out.haz_stall !== 1'b0)
        fail("haz_stall high two cycles after no lookup");
      if (out.trap_valid === 1'b1 && !(trap_loose && presented <= reset_lookup_limit)) fail("trap_valid without a stalled lookup");
      if (out.trap_valid === 1'b1 && trap_loose) begin
        trap_loose = 0;
        trap_armed = 0;
      end
      return;
    end

    // lookups that the engine saw while in reset
    if (presented <= reset_lookup_limit && presented >= reset_lookup_limit - 8) begin
      if (out.haz_stall !== 1'b1) fail("lookup presented during engine reset was not stalled");
      if (out.trap_valid === 1'b1) begin
        if (!trap_loose) fail("second trap after an engine reset");
        trap_loose = 0;
        trap_armed = 0;
      end
      return;
    end

    named = named_slices(look);
    rows = written_rows(look);
    r1 = !matrix_enabled;
    r2 = 0;
    if (look.haz_read[0] && (pending & tile_slices(look.haz_tile_a)) != 0) r2 = 1;
    if (look.haz_read[1] && (pending & tile_slices(look.haz_tile_b)) != 0) r2 = 1;
    if (look.haz_read[2] && (pending & tile_slices(look.haz_tile_c)) != 0) r2 = 1;
    r3 = look.haz_write && !look.haz_overwrite && (pending & named) != 0;
    r4 = 0;
    r4_maybe = 0;
    if (sn_active && rows != 0) begin
      if (sn_start >= 0) begin
        for (int k = 0; k < ROWS; k++) begin
          if (!rows[k]) continue;
          if (considered_at(k) > c - 1) r4 = 1;
          else if (sn_step > 1 && considered_at(k) > c - 1 - sn_step) r4_maybe = 1;
        end
        if (r4) r4_maybe = 0;
      end else begin
        for (int k = 0; k < ROWS; k++) begin
          if (!rows[k]) continue;
          if (sn_slot < 0 || k >= sn_first || sn_accept + 1 + k * sn_step > c - 1) r4 = 1;
          else r4_maybe = 1;
        end
        if (r4) r4_maybe = 0;
      end
    end
    // rule 5: the two cycles after a leading stall, whether or not they
    // carry a lookup
    r5 = leading[(presented + 7) % 8] || leading[(presented + 6) % 8];

    // The lookup of cycle e-1 follows the engine when only the matrix state
    // decides its answer
    if (matrix_change && c == matrix_change_at) begin
      bit other = r2 || r3 || r4 || r5;
      bit stall_old = !matrix_enabled || other;
      bit trap_old = stall_old && !matrix_enabled && trap_armed;
      bit stall_new = !matrix_change_value || other;
      bit trap_new = stall_new && !matrix_change_value && trap_armed;
      if ({out.haz_stall, out.trap_valid} === {stall_new, trap_new} &&
          {out.haz_stall, out.trap_valid} !== {stall_old, trap_old}) begin
        apply_matrix_change();
        r1 = !matrix_enabled;
      end
    end
    base_flag = r1 || r2 || r3 || r4;
    stall = base_flag || r5;

    // A stall that only the first considered cycle of a row decides follows
    // the engine's answer
    if (!stall && r4_maybe) begin
      stall = out.haz_stall === 1'b1;
      if (sn_start < 0) begin
        guess_t g;
        g.stage = c - 1;
        g.rows = rows;
        g.stalled = stall;
        guesses.push_back(g);
      end
      base_flag = stall;
    end
    leading[presented % 8] = base_flag && !r5;

    if (out.haz_stall !== stall) begin
      fail($sformatf("haz_stall %b, expected %b (lookup of cycle %0d: tiles %0d/%0d/%0d read %b write %b overwrite %b rows %04h; disabled %b pending-read %b pending-write %b snapshot %b follows %b)",
                     out.haz_stall, stall, presented, look.haz_tile_a, look.haz_tile_b, look.haz_tile_c,
                     look.haz_read, look.haz_write, look.haz_overwrite, look.haz_rows, r1, r2, r3, r4, r5));
    end
    if (stall) stalls_seen++;
    if (stall && onset_from < 0 && !stall_predicted[(presented + 7) % 8] && !stall_predicted[(presented + 6) % 8] &&
        !stall_predicted[(presented + 5) % 8] && !stall_predicted[(presented + 4) % 8])
      onset_from = presented;
    stall_predicted[presented % 8] = stall;
    measure_latency();

    expect_trap = stall && !matrix_enabled && trap_armed;
    if (trap_loose) begin
      if (out.trap_valid === 1'b1) begin
        trap_loose = 0;
        trap_armed = 0;
      end else if (expect_trap) begin
        fail("no trap after an engine reset");
        trap_loose = 0;
        trap_armed = 0;
      end
    end else if (expect_trap) begin
      if (out.trap_valid !== 1'b1) fail("trap_valid missing for the first stalled lookup while disabled");
      else if (out.trap_ctx !== 4'(running)) fail($sformatf("trap_ctx %0d, expected %0d", out.trap_ctx, running));
      trap_armed = 0;
    end else if (out.trap_valid !== 1'b0) begin
      fail("unexpected trap_valid");
    end

    if (!stall) begin
      if (look.haz_write || look.haz_overwrite) begin
        for (int s = 0; s < SLICES; s++) begin
          if (!named[s]) continue;
          inuse[s] = 1;
          poison_flag[s] = 0;
          zero_flag[s] = !look.haz_write && look.haz_overwrite;
          core_written[s] = 1;
          if (look.haz_overwrite && pending[s]) begin
            pending[s] = 0;
            granted_at[s] = c - 1;
            grants_seen++;
          end
        end
      end
    end
  endfunction

  //--------------------------------------------------------------------
  // Restore port
  //--------------------------------------------------------------------

  // A slice is poisoned by an uncorrectable word among its eight columns
  function bit unc_slice(bit [15:0] uncorrectable, int half);
    return |uncorrectable[8*half +: 8];
  endfunction

  // Count the ECC result of a staged row read
  function void count_staged_row(int k);
    if (rs_counted[k]) return;
    rs_counted[k] = 1;
    if (!rs_row_known[k]) begin
      corrected_hi += 16;
      uncorrectable_hi += 16;
      status_maybe[ST_ECC_CORRECTED] = 1'b1;
      status_maybe[ST_ECC_UNCORRECTABLE] = 1'b1;
    end else begin
      corrected_lo += $countones(rs_corrected[k]);
      corrected_hi += $countones(rs_corrected[k]);
      uncorrectable_lo += $countones(rs_uncorrectable[k]);
      uncorrectable_hi += $countones(rs_uncorrectable[k]);
      if (rs_corrected[k] != 0) status[ST_ECC_CORRECTED] = 1'b1;
      if (rs_uncorrectable[k] != 0) status[ST_ECC_UNCORRECTABLE] = 1'b1;
    end
  endfunction

  function void restore_cycle(tce_tile_file tiles);
    int k;
    bit [1:0] we;
    bit [1:0] expected_we;
    if (!judge || eng_sync_before) return;
    if (out.rest_valid !== (|out.rest_we)) fail("rest_valid differs from the OR of rest_we");
    if (out.rest_valid !== 1'b1) begin
      if (out.rest_we !== 2'b00 || out.rest_poison !== 2'b00) fail("rest_we or rest_poison set while rest_valid is low");
    end

    // rows that a fixed-cadence restore owes in this cycle
    if (rs_active && rs_start >= 0 && rs_src != SRC_FETCH) begin
      longint offset = c - rs_start;
      if (offset >= 0 && offset % rs_step == 0 && offset / rs_step < ROWS) begin
        k = int'(offset / rs_step);
        if (rs_src == SRC_STAGED) count_staged_row(k);
        expected_we = (rs_src == SRC_RESET) ? 2'b11 : pending[2*k +: 2];
        event_at(c);
        if (expected_we != 0 && (out.rest_valid !== 1'b1 || out.rest_row !== 6'(k)))
          fail($sformatf("restore row %0d missing in its cycle", k));
      end
    end

    if (out.rest_valid !== 1'b1) return;
    k = int'(out.rest_row);
    we = out.rest_we;
    if (!rs_active) begin
      fail($sformatf("restore write of row %0d with no restore running", k));
      return;
    end
    // A fetch writes slices in increasing order and may split a row, so it is
    // checked by slice. The other sources write whole rows in order.
    if (rs_src == SRC_FETCH) begin
      int first = we[0] ? 2*k : 2*k + 1;
      int fetched = 0;
      if (first <= rs_last_slice) fail($sformatf("fetched slice %0d after slice %0d", first, rs_last_slice));
      for (int j = rs_last_slice + 1; j < first; j++)
        if (pending[j]) fail($sformatf("fetch skipped slice %0d", j));
      rs_last_slice = we[1] ? 2*k + 1 : 2*k;
      for (int i = 0; i < 2; i++)
        if (we[i] && !rs_header_bad && rs_layout != null && rs_layout.live(2*k + i)) fetched++;
      if (fetched > 0 && we != 2'b01 && we != 2'b10)
        fail($sformatf("fetched slice written together with another slice in row %0d", k));
      if (fetched > 0 && out.rest_data[511:0] !== out.rest_data[1023:512])
        fail($sformatf("fetched slice of row %0d not on both halves of rest_data", k));
    end else begin
      if (rs_last_row >= k) fail($sformatf("restore row %0d after row %0d", k, rs_last_row));
      for (int j = rs_last_row + 1; j < k; j++)
        if (rs_src == SRC_RESET || pending[2*j +: 2] != 0) fail($sformatf("restore skipped row %0d", j));
    end
    rs_last_row = k;
    if (rs_first_write < 0) rs_first_write = c;
    rs_last_write = c;
    event_at(c);
    if (k == 0) rs_row0_written = 1;
    if (k == ROWS - 1) rs_row63_written = 1;

    if (rs_src != SRC_FETCH) begin
      if (rs_start < 0) begin
        rs_start = c - longint'(k) * rs_step;
        if (rs_src == SRC_STAGED)
          for (int j = 0; j < k; j++) count_staged_row(j);
      end else if (c != rs_start + longint'(k) * rs_step) begin
        fail($sformatf("restore row %0d out of cadence", k));
      end
      if (rs_src == SRC_STAGED) count_staged_row(k);
    end

    if (sn_active && sn_start >= 0 && c < considered_at(k))
      fail($sformatf("restore wrote row %0d before the snapshot considered it", k));
    if (sn_active && sn_start < 0 && (sn_slot < 0 || (k >= sn_first && sn_first < ROWS)))
      fail($sformatf("restore wrote row %0d before the snapshot reached it", k));

    expected_we = (rs_src == SRC_RESET) ? 2'b11 : pending[2*k +: 2];
    if (rs_src == SRC_FETCH) begin
      if ((we & ~expected_we) != 0) fail($sformatf("rest_we %b for row %0d, whose pending slices are %b", we, k, expected_we));
    end else if (we !== expected_we) begin
      fail($sformatf("rest_we %b for row %0d, expected %b", we, k, expected_we));
    end

    for (int i = 0; i < 2; i++) begin
      int s = 2*k + i;
      beat_t value = out.rest_data[512*i +: 512];
      bit poisoned = out.rest_poison[i];
      beat_t want = '0;
      bit want_poison = 0;
      bit check_data = 1;
      if (!we[i]) continue;
      case (rs_src)
        SRC_RESET, SRC_ZERO: begin
          want = '0;
        end
        SRC_STAGED: begin
          want = rs_image.restored(s);
          if (rs_image.live(s)) begin
            want_poison = rs_image.poison[s] || (rs_row_known[k] && unc_slice(rs_uncorrectable[k], i));
          end
        end
        SRC_FETCH: begin
          if (!rs_full && (rs_header_state != 2 || rs_header_arrival >= c)) begin
            fail($sformatf("fetched row %0d written before its header arrived", k));
          end else if (rs_header_bad) begin
            want = '0;
            want_poison = 1;
            check_data = 1;
          end else if (rs_layout.live(s)) begin
            if (rs_arrival[s] < 0 || rs_arrival[s] >= c) fail($sformatf("slice %0d written before its beat arrived", s));
            if (rs_withdrawn[s]) fail($sformatf("slice %0d written on the restore port after its read was withdrawn", s));
            want = truth_known[rs_ctx] ? rs_image.data[s] : value;
            want_poison = rs_err[s];
            if (!truth_known[rs_ctx]) check_data = 0;
          end
        end
        default: ;
      endcase
      if (poisoned !== want_poison) fail($sformatf("rest_poison %b for slice %0d, expected %b", poisoned, s, want_poison));
      if (check_data && !want_poison && value !== want) fail($sformatf("rest_data of slice %0d differs from the saved image", s));
      if (check_data && want_poison && rs_header_bad && value !== want) fail($sformatf("slice %0d of a bad header not written as zeros", s));

      pending[s] = 0;
      if (rs_src == SRC_STAGED) begin
        inuse[s] = rs_image.inuse[s];
        zero_flag[s] = rs_image.zero[s];
        poison_flag[s] = want_poison;
      end else if (rs_src == SRC_FETCH) begin
        inuse[s] = 1'b1;
        zero_flag[s] = 1'b0;
        if (!rs_header_bad && rs_layout != null) begin
          inuse[s] = rs_layout.inuse[s];
          zero_flag[s] = rs_layout.zero[s];
        end
        poison_flag[s] = want_poison;
      end else begin
        inuse[s] = 0;
        zero_flag[s] = 0;
        poison_flag[s] = 0;
      end
    end

    if (rs_src == SRC_RESET && k == ROWS - 1) begin
      rs_active = 0;
      rs_src = SRC_NONE;
      fill_expected = 0;
      note("zero fill after reset complete");
    end
  endfunction

  // The zero fill after an engine reset
  function void reset_fill_cycle();
    if (!fill_expected || eng_sync) return;
    if (!rs_active) begin
      rs_active = 1;
      rs_src = SRC_RESET;
      rs_start = -1;
      rs_step = 1;
      rs_last_row = -1;
      rs_first_write = -1;
    end
    if (rs_start < 0 && c > fill_deadline) begin
      fail("no zero fill after the engine reset");
      fill_expected = 0;
      rs_active = 0;
    end
  endfunction

  //--------------------------------------------------------------------
  // L2 write channel
  //--------------------------------------------------------------------

  // Null-safe tests of a drain record
  function bit is_open(tce_drain d);
    if (d == null) return 0;
    return d.open_for_beats();
  endfunction

  function bit is_finished(tce_drain d);
    if (d == null) return 0;
    if (d.abandoned) return 0;
    return d.done();
  endfunction

  function int slot_of(int ctx);
    for (int s = 0; s < slots; s++)
      if (st[s] != SLOT_FREE && slot_ctx[s] == ctx) return s;
    return -1;
  endfunction

  function bit beats_of_context(int ctx, int except_slot);
    for (int s = 0; s < slots; s++)
      if (slot_count[s] > 0 && slot_count_ctx[s] == ctx) return 1;
    foreach (drains[i])
      if (drains[i].open_for_beats() && drains[i].ctx == ctx && drains[i].slot != except_slot && !drains[i].abandoned) return 1;
    return 0;
  endfunction

  function bit beat_matches(tce_drain d, addr_t addr, beat_t data, logic poisoned, output string why);
    int j = d.next;
    int s = d.image.beat_slice(j);
    bit want_poison;
    why = "";
    if (addr !== d.base + addr_t'(j)) begin
      why = $sformatf("address %h, expected %h", addr, d.base + addr_t'(j));
      return 0;
    end
    if (s == -1) begin
      if (data !== d.image.header()) begin
        why = "header differs";
        return 0;
      end
      if (poisoned !== 1'b0) begin
        why = "header beat poisoned";
        return 0;
      end
      return 1;
    end
    want_poison = d.image.poison[s] || unc_slice(d.uncorrectable[s / 2], s % 2);
    if (poisoned !== want_poison) begin
      why = $sformatf("l2w_poison %b for slice %0d, expected %b", poisoned, s, want_poison);
      return 0;
    end
    if (!want_poison && data !== d.image.data[s]) begin
      why = $sformatf("data of slice %0d differs (%h, expected %h)", s, data[63:0], d.image.data[s][63:0]);
      return 0;
    end
    return 1;
  endfunction

  function void count_drain_row(tce_drain d, int s);
    int k = s / 2;
    int count_corr = $countones(d.corrected[k]);
    int count_unc = $countones(d.uncorrectable[k]);
    if (!d.row_read[k]) begin
      d.row_read[k] = 1;
      corrected_lo += count_corr;
      uncorrectable_lo += count_unc;
    end
    corrected_hi += count_corr;
    uncorrectable_hi += count_unc;
    if (count_corr > 0) status[ST_ECC_CORRECTED] = 1'b1;
    if (count_unc > 0) status[ST_ECC_UNCORRECTABLE] = 1'b1;
  endfunction

  function void l2w_cycle(tce_l2 l2);
    tce_drain d;
    string why;
    bit accepted = 0;
    int id;
    int s;
    if (!judge || eng_sync_before) return;

    // drains in progress see the ready input of every cycle
    foreach (drains[i]) begin
      if (drains[i].first_cycle >= 0 && drains[i].open_for_beats()) begin
        if (!in.l2w_ready) drains[i].ready_always = 0;
        if (rs_active && rs_src == SRC_STAGED) drains[i].restore_overlap = 1;
      end
    end

    // a waiting beat must hold
    begin
      dut_out_t prior = out_ring[(c + 7) % 8];
      dut_in_t prior_in = in_ring[(c + 7) % 8];
      if (c > 3 && !eng_sync && prior.l2w_valid === 1'b1 && !prior_in.l2w_ready) begin
        if (out.l2w_valid !== 1'b1 || out.l2w_addr !== prior.l2w_addr || out.l2w_id !== prior.l2w_id ||
            out.l2w_data !== prior.l2w_data || out.l2w_poison !== prior.l2w_poison)
          fail("L2 write beat changed before it transferred");
      end
    end

    // credit of this cycle, ignored once the engine is in reset
    if (in.l2w_credit && !eng_sync) begin
      id = int'(in.l2w_credit_id);
      slot_count[id]--;
      uncommitted--;
      if (slot_count[id] < 0) fail("credit for a slot with no uncommitted beat");
      if (slot_count[id] == 0) slot_quiet_since[id] = c;
      if (cmd_active && cmd_flush_slot == id) event_at(c);
    end

    if (out.l2w_valid === 1'b1 && in.l2w_ready) begin
      id = int'(out.l2w_id);
      if (id >= slots) begin
        fail($sformatf("l2w_id %0d beyond the slots", id));
        return;
      end

      // Late beats of abandoned drains come first, the oldest drain's first.
      // A record that a beat does not match has sent all it had read.
      d = null;
      foreach (drains[i]) begin
        if (accepted) break;
        if (drains[i].slot == id && drains[i].abandoned && drains[i].open_for_beats()) begin
          d = drains[i];
          accepted = beat_matches(d, out.l2w_addr, out.l2w_data, out.l2w_poison, why);
          if (!accepted) d.closed = 1;
          else late_beats++;
        end
      end
      if (!accepted) begin
        d = slot_drain[id];
        if (is_open(d)) begin
          accepted = beat_matches(d, out.l2w_addr, out.l2w_data, out.l2w_poison, why);
          if (!accepted) fail($sformatf("drain beat %0d of slot %0d (context %0d): %s", d.next, id, d.ctx, why));
          accepted = 1;
        end
      end

      // otherwise a new drain of the slot begins
      if (!accepted) begin
        bit snapshot_over = sn_active && id == sn_slot &&
                            (sn_all_considered || (sn_start < 0 && sn_need == 0 && c >= sn_accept + 64));
        if (!(st[id] == SLOT_HELD || (st[id] == SLOT_FILL && snapshot_over))) begin
          fail($sformatf("L2 write beat from slot %0d, which has nothing to drain (state %0d)", id, st[id]));
          return;
        end
        if (slot_count[id] != 0) fail($sformatf("drain of slot %0d started with uncommitted beats", id));
        if (beats_of_context(slot_ctx[id], id)) fail($sformatf("drain of context %0d started while its earlier beats were uncommitted", slot_ctx[id]));
        foreach (drains[i]) begin
          if (drains[i].open_for_beats() && !drains[i].abandoned) fail("a drain started before the previous one ended");
          if (drains[i].abandoned) drains[i].closed = 1;
        end
        check_drain_order(id);
        d = new(id, slot_image[id], slot_base[id]);
        for (int k = 0; k < ROWS; k++) begin
          d.corrected[k] = row_corrected[id][k];
          d.uncorrectable[k] = row_uncorrectable[id][k];
        end
        slot_drain[id] = d;
        drains.push_back(d);
        while (drains.size() > 16) void'(drains.pop_front());
        st[id] = SLOT_DRAIN;
        if (flush_front == id) flush_front = -1;
        if (!beat_matches(d, out.l2w_addr, out.l2w_data, out.l2w_poison, why))
          fail($sformatf("first beat of the drain of slot %0d (context %0d): %s", id, d.ctx, why));
      end
      if (d.first_cycle < 0) d.first_cycle = c;
      d.last_cycle = c;
      s = d.image.beat_slice(d.next);
      if (s >= 0) count_drain_row(d, s);
      d.next++;
      slot_count[id]++;
      slot_count_ctx[id] = d.ctx;
      uncommitted++;
      if (uncommitted > L2W_CREDITS) fail("more than L2W_CREDITS beats uncommitted");
      l2.accept_write(c, out.l2w_addr, out.l2w_data, out.l2w_poison, id, d.ctx);
      if (d.done() && !d.abandoned) begin
        drains_done++;
        if (d.full) begin
          int span = int'(d.last_cycle - d.first_cycle + 1);
          if (d.ready_always && !d.restore_overlap && span > drain_full_cycles) drain_full_cycles = span;
        end
      end
    end

    // slots whose last beat is committed
    for (int i = 0; i < slots; i++) begin
      d = slot_drain[i];
      if (st[i] == SLOT_DRAIN && is_finished(d) && slot_count[i] == 0) begin
        st[i] = SLOT_CLEAN;
        full_eng[d.ctx] = d.full;
        slot_drain[i] = null;
      end
    end
  endfunction

  // Drains take the oldest held slot, or the flushed one. A slot counts only
  // when it has been eligible long enough for the engine to have seen it.
  function void check_drain_order(int id);
    if (flush_front >= 0) begin
      if (id != flush_front && id != flush_busy_slot && c > flush_at + 12 && slot_count[flush_front] == 0 &&
          c > slot_quiet_since[flush_front] + 12 && !beats_of_context(slot_ctx[flush_front], flush_front))
        fail($sformatf("drain of slot %0d started ahead of the flushed slot %0d", id, flush_front));
      return;
    end
    for (int i = 0; i < slots; i++) begin
      if (i == id || st[i] != SLOT_HELD) continue;
      if (slot_held_order[i] < slot_held_order[id] && slot_held_order[i] > 0 &&
          slot_count[i] == 0 && c > slot_quiet_since[i] + 12 && c > slot_held_at[i] + 12 &&
          !beats_of_context(slot_ctx[i], i))
        fail($sformatf("drain of slot %0d started before the older held slot %0d", id, i));
    end
  endfunction

  //--------------------------------------------------------------------
  // L2 read channel
  //--------------------------------------------------------------------

  function void l2r_cycle(tce_l2 l2);
    bit [48:0] key;
    int tag;
    longint j;
    int s;
    if (!judge || eng_sync_before) begin
      req_seen = 0;
      return;
    end

    // responses of this cycle, ignored once the engine is in reset
    if (in.l2r_rsp_valid && !eng_sync) begin
      tag = int'(in.l2r_rsp_tag);
      if (!tag_out[tag]) begin
        fail("response for a tag with no read");
      end else begin
        tag_out[tag] = 0;
        reads_out--;
        event_at(c);
        j = tag_beat[tag];
        if (rs_active && rs_src == SRC_FETCH) begin
          if (!rs_full && j == 0) begin
            beat_t header = in.l2r_rsp_data;
            rs_header_state = 2;
            rs_header_arrival = c;
            rs_layout = new(rs_ctx);
            rs_layout.inuse = header[127:0];
            rs_layout.zero = header[255:128];
            rs_header_bad = in.l2r_rsp_err || header[319:288] != FORMAT_WORD || (header[255:128] & ~header[127:0]) != 0;
            if (rs_header_bad) status[ST_HEADER_ERROR] = 1'b1;
          end else begin
            s = int'(j);
            if (!rs_full) s = rs_layout.beat_slice(int'(j));
            if (s >= 0) begin
              rs_arrival[s] = c;
              rs_err[s] = in.l2r_rsp_err;
              if (in.l2r_rsp_err) status[ST_L2_READ_ERROR] = 1'b1;
            end
          end
        end
      end
    end

    // A request that leaves the port without a transfer is withdrawn, which
    // the engine may do only for a slice that a grant has cleared. The reset
    // override of cycle 3 is not a withdrawal.
    if (out.l2r_req_valid !== 1'b1) begin
      if (req_seen && !eng_sync) withdraw_read(addr_t'(req_key[41:0]));
      req_seen = 0;
      return;
    end
    key = {out.l2r_req_tag, out.l2r_req_addr};
    if (req_seen && key != req_key)
      fail($sformatf("L2 read request changed from tag %0d address %h to tag %0d address %h before its transfer",
                     req_key[48:42], req_key[41:0], out.l2r_req_tag, out.l2r_req_addr));
    if (!req_seen || key != req_key) begin
      req_seen = 1;
      req_key = key;
      req_since = c;
    end
    if (!in.l2r_req_ready) return;
    req_seen = 0;
    tag = int'(out.l2r_req_tag);
    if (tag_out[tag]) fail($sformatf("tag %0d reused before its response", tag));
    if (!(rs_active && rs_src == SRC_FETCH)) begin
      fail("L2 read with no fetch running");
      return;
    end
    j = longint'(out.l2r_req_addr - rs_base);
    if (out.l2r_req_addr < rs_base || j >= SLICES) begin
      fail($sformatf("L2 read of %h outside the save area at %h", out.l2r_req_addr, rs_base));
      return;
    end
    if (rs_full) begin
      s = int'(j);
    end else if (j == 0) begin
      if (rs_requested[0]) fail("header read twice");
      s = -1;
      rs_header_state = 1;
    end else begin
      if (rs_header_state != 2 || rs_header_arrival >= c) begin
        fail("slice read before the header arrived");
        return;
      end
      if (rs_header_bad) fail("slice read after a bad header");
      s = rs_layout.beat_slice(int'(j));
      if (s < 0) begin
        fail($sformatf("read of beat %0d, past the saved slices", j));
        return;
      end
    end
    if (rs_requested[j]) fail($sformatf("beat %0d read twice", j));
    rs_requested[j] = 1;
    // A read may transfer at the latest in the cycle in which haz_stall
    // answers the granting lookup, whenever it first appeared.
    if (s >= 0 && !pending[s] && granted_at[s] >= 0 && granted_at[s] <= req_since - 3)
      fail($sformatf("read issued for slice %0d, which a grant had cleared", s));
    else if (s >= 0 && !pending[s] && granted_at[s] >= 0 && c >= granted_at[s] + 2)
      fail($sformatf("read of slice %0d transferred in cycle %0d, after haz_stall answered its grant in cycle %0d",
                     s, c, granted_at[s] + 1));
    if (s >= 0) rs_read_at[s] = c;
    tag_beat[tag] = int'(j);
    tag_out[tag] = 1;
    reads_out++;
    if (reads_out > ROB_ENTRIES) fail("more reads outstanding than tags");
    l2.accept_read(c, out.l2r_req_tag, out.l2r_req_addr);
  endfunction

  // Check a read request withdrawn before its transfer
  function void withdraw_read(addr_t addr);
    longint j;
    int s;
    if (!(rs_active && rs_src == SRC_FETCH)) begin
      fail("L2 read request withdrawn with no fetch running");
      return;
    end
    j = longint'(addr - rs_base);
    if (addr < rs_base || j >= SLICES) begin
      fail($sformatf("L2 read request of %h withdrawn, outside the save area at %h", addr, rs_base));
      return;
    end
    if (!rs_full && j == 0) begin
      fail("header read withdrawn before its transfer");
      return;
    end
    if (!rs_full && (rs_header_state != 2 || rs_layout == null)) begin
      fail($sformatf("read of beat %0d withdrawn before the header arrived", j));
      return;
    end
    s = rs_full ? int'(j) : rs_layout.beat_slice(int'(j));
    if (s < 0) begin
      fail($sformatf("read of beat %0d withdrawn, past the saved slices", j));
      return;
    end
    if (pending[s]) fail($sformatf("read of slice %0d withdrawn while the slice is still pending", s));
    rs_withdrawn[s] = 1'b1;
    rs_withdrawn_count++;
    withdrawn_reads++;
    last_withdrawn_slice = s;
    last_withdrawn_at = c;
    event_at(c);
  endfunction

  // A fetch that withdrew a read must still end. Once no read is outstanding
  // or waiting and the snapshot has considered every row, the next restore
  // write or sw_done must come within the bound that finish_command applies,
  // plus two cycles.
  function void check_withdrawn_end();
    longint slack;
    if (!cmd_active || !cmd_restore || rs_src != SRC_FETCH || rs_withdrawn_count == 0 || rs_end_late) return;
    if (reads_out != 0 || out.l2r_req_valid === 1'b1) return;
    if (cmd_snapshot && !sn_all_considered) return;
    slack = 4 + 2 * (ROWS - 1 - rs_last_row);
    if (c > cmd_last_event + slack + 2) begin
      fail($sformatf("fetch of context %0d not ended %0d cycles after its last port event, with the read of slice %0d withdrawn",
                     rs_ctx, c - cmd_last_event, last_withdrawn_slice));
      rs_end_late = 1;
    end
  endfunction

  //--------------------------------------------------------------------
  // Switch commands
  //--------------------------------------------------------------------

  function int choose_slot(int ctx);
    for (int s = 0; s < slots; s++)
      if (st[s] != SLOT_FREE && slot_ctx[s] == ctx) return s;
    for (int s = 0; s < slots; s++)
      if (st[s] == SLOT_FREE) return s;
    for (int s = 0; s < slots; s++)
      if (st[s] == SLOT_CLEAN) return s;
    return -1;
  endfunction

  function bit free_or_clean();
    for (int s = 0; s < slots; s++)
      if (st[s] == SLOT_FREE || st[s] == SLOT_CLEAN) return 1;
    return 0;
  endfunction

  // A snapshot could take a slot now, so credits can wait
  function bit slot_available(int op, int out_ctx, int in_ctx);
    if (!(op == OP_SWITCH || op == OP_SAVE) || out_ctx == in_ctx && op == OP_SWITCH) return 1;
    if (op == OP_SWITCH && enable[in_ctx] && slot_of(in_ctx) >= 0) return 1;
    return choose_slot(out_ctx) >= 0;
  endfunction

  // A held slot may already have beats in the drain FIFO that the port has
  // not shown yet, so keep a record that can take them as late beats.
  function void abandon_unseen(int s);
    tce_drain d;
    if (st[s] != SLOT_HELD || slot_drain[s] != null) return;
    d = new(s, slot_image[s], slot_base[s]);
    for (int k = 0; k < ROWS; k++) begin
      d.corrected[k] = row_corrected[s][k];
      d.uncorrectable[k] = row_uncorrectable[s][k];
    end
    d.abandoned = 1;
    drains.push_back(d);
    while (drains.size() > 16) void'(drains.pop_front());
  endfunction

  function void take_slot(int s, int ctx, tce_image image, addr_t where);
    abandon_unseen(s);
    if (is_open(slot_drain[s])) begin
      slot_drain[s].abandoned = 1;
      abandoned_drains++;
    end
    slot_drain[s] = null;
    st[s] = SLOT_FILL;
    slot_ctx[s] = ctx;
    slot_image[s] = image;
    slot_base[s] = where;
    slot_held_order[s] = 0;
    if (flush_front == s) flush_front = -1;
  endfunction

  function void free_slot(int s);
    abandon_unseen(s);
    if (is_open(slot_drain[s])) slot_drain[s].abandoned = 1;
    slot_drain[s] = null;
    st[s] = SLOT_FREE;
    slot_held_order[s] = 0;
    if (flush_front == s) flush_front = -1;
  endfunction

  // Table entry of a context as it stands in the next cycle, with the write
  // taken at the edge between them
  function void entry_next(int ctx, output bit entry_enable, output bit entry_full, output addr_t entry_base);
    bit [11:0] a = {edge_addr[11:2], 2'b00};
    entry_enable = enable[ctx];
    entry_full = full_eng[ctx];
    entry_base = base[ctx];
    if (!edge_write || a < 12'h100 || a >= 12'h200 || int'((a - 12'h100) / 16) != ctx) return;
    table_write(int'(((a - 12'h100) % 16) / 4), edge_data, edge_strb, entry_enable, entry_full, entry_base);
  endfunction

  // A command accepted in cycle n captures the entries of cycle n+1
  function void accept(int op, int out_ctx, int in_ctx, tce_tile_file tiles);
    bit snapshot;
    bit restore;
    int in_slot;
    int target;
    bit in_enable;
    bit in_full;
    addr_t in_base;
    bit out_enable;
    bit out_full;
    addr_t out_base;
    entry_next(in_ctx, in_enable, in_full, in_base);
    entry_next(out_ctx, out_enable, out_full, out_base);
    cmd_active = 1;
    total_accepted++;
    cmd_op = op;
    cmd_accept = c;
    cmd_last_event = c;
    cmd_immediate = 0;
    cmd_flush_slot = -1;
    cmd_restore = 0;
    cmd_snapshot = 0;

    if (op >= 5) begin
      cmd_immediate = 1;
      status[ST_BAD_COMMAND] = 1'b1;
      return;
    end
    if (op == OP_RELEASE) begin
      cmd_immediate = 1;
      inuse = '0;
      zero_flag = '0;
      poison_flag = '0;
      return;
    end
    if (op == OP_FLUSH) begin
      int s = slot_of(out_ctx);
      if (s < 0) begin
        cmd_immediate = 1;
        return;
      end
      cmd_flush_slot = s;
      flush_at = c;
      flush_busy_slot = (out.l2w_valid === 1'b1) ? int'(out.l2w_id) : -1;
      if (st[s] == SLOT_HELD) flush_front = s;
      return;
    end
    if (op == OP_SWITCH && out_ctx == in_ctx) begin
      cmd_immediate = 1;
      return;
    end

    snapshot = (op == OP_SWITCH || op == OP_SAVE) && matrix_enabled;
    restore = (op == OP_SWITCH || op == OP_RESTORE);
    cmd_snapshot = snapshot;
    cmd_restore = restore;
    in_slot = -1;

    if (restore) begin
      rs_active = 1;
      rs_ctx = in_ctx;
      rs_start = -1;
      rs_last_row = -1;
      rs_last_slice = -1;
      rs_first_write = -1;
      rs_last_write = -1;
      rs_row0_written = 0;
      rs_row63_written = 0;
      foreach (rs_counted[k]) rs_counted[k] = 0;
      rs_slot = -1;
      rs_header_state = 0;
      rs_header_bad = 0;
      rs_layout = null;
      foreach (rs_arrival[s]) begin
        rs_arrival[s] = -1;
        rs_err[s] = 0;
      end
      foreach (rs_requested[j]) rs_requested[j] = 0;
      foreach (rs_read_at[s]) rs_read_at[s] = -1;
      rs_withdrawn = '0;
      rs_withdrawn_count = 0;
      rs_end_late = 0;
      in_slot = slot_of(in_ctx);
      if (!in_enable) begin
        rs_src = SRC_ZERO;
        rs_image = new(in_ctx);
        if (in_slot >= 0) free_slot(in_slot);
        in_slot = -1;
      end else if (in_slot >= 0) begin
        rs_src = SRC_STAGED;
        rs_slot = in_slot;
        rs_image = slot_image[in_slot];
        for (int k = 0; k < ROWS; k++) begin
          rs_corrected[k] = row_corrected[in_slot][k];
          rs_uncorrectable[k] = row_uncorrectable[in_slot][k];
          rs_row_known[k] = row_written[in_slot][k];
        end
      end else begin
        rs_src = SRC_FETCH;
        rs_image = truth[in_ctx];
        rs_base = in_base;
        rs_full = in_full;
        if (rs_full) begin
          rs_layout = new(in_ctx);
          rs_layout.inuse = '1;
        end
        if (!truth_known[in_ctx]) note($sformatf("context %0d fetched without a known image", in_ctx));
      end
      rs_step = (slots == 2 && rs_src == SRC_STAGED && snapshot && op == OP_SWITCH) ? 2 : 1;
      if (rs_src == SRC_STAGED) staged_restores++;
      if (rs_src == SRC_FETCH) fetched_restores++;
      if (rs_src == SRC_ZERO) zero_restores++;
    end

    if (snapshot) begin
      tce_image image = capture(out_ctx, tiles);
      sn_active = 1;
      sn_accept = c;
      sn_start = -1;
      sn_ctx = out_ctx;
      sn_image = image;
      sn_all_considered = 0;
      sn_first_req = -1;
      sn_last_req = -1;
      guesses.delete();
      sn_need = '0;
      for (int k = 0; k < ROWS; k++) sn_need[k] = must_save(2*k) || must_save(2*k + 1);
      sn_first = ROWS;
      for (int k = ROWS - 1; k >= 0; k--) if (sn_need[k]) sn_first = k;
      sn_last = -1;
      for (int k = 0; k < ROWS; k++) if (sn_need[k]) sn_last = k;
      sn_step = (slots == 2 && op == OP_SWITCH && restore && rs_src == SRC_STAGED) ? 2 : 1;
      target = (op == OP_SWITCH && rs_src == SRC_STAGED) ? in_slot : choose_slot(out_ctx);
      for (int s = 0; s < slots; s++)
        if (s != target && st[s] != SLOT_FREE && slot_ctx[s] == out_ctx) free_slot(s);
      sn_slot = target;
      sn_base = out_base;
      if (target >= 0) take_slot(target, out_ctx, image, sn_base);
      truth[out_ctx] = image;
      truth_known[out_ctx] = 1;
    end

    if (restore) begin
      pending = '1;
      inuse = '0;
      zero_flag = '0;
      poison_flag = '0;
      core_written = '0;
      foreach (granted_at[s]) granted_at[s] = -1;
      running = in_ctx;
      running_known = 1;
      matrix_enabled = in_enable;
      matrix_change = 0;
      trap_armed = 1;
      trap_loose = 0;
    end
  endfunction

  // A snapshot that waited for a slot takes the first one that turns clean
  function void allocate_waiting();
    int s;
    if (!(sn_active && sn_slot < 0)) return;
    s = choose_slot(sn_ctx);
    if (s < 0) return;
    sn_slot = s;
    take_slot(s, sn_ctx, sn_image, sn_base);
  endfunction

  function void event_at(longint t);
    if (cmd_active && t > cmd_last_event) cmd_last_event = t;
  endfunction

  function void finish_command(tce_tile_file tiles);
    int op = cmd_op;
    // The bench's own bound: a command ends soon after its last port event,
    // allowing two cycles for each trailing row that a fetch had no need to write.
    if (!cmd_immediate) begin
      longint slack = 4;
      if (cmd_restore && rs_src == SRC_FETCH) slack += 2 * (ROWS - 1 - rs_last_row);
      if (c > cmd_last_event + slack)
        fail($sformatf("sw_done %0d cycles after the command's last port event", c - cmd_last_event));
    end
    if (cmd_restore) begin
      if (pending != 0) fail($sformatf("command ended with slices still pending (%032h)", pending));
      if (reads_out != 0) fail("command ended with L2 reads outstanding");
      if (rs_src != SRC_FETCH && rs_start >= 0 && c < rs_start + 63 * rs_step)
        fail("command ended before its last restore row");
      if (rs_src == SRC_STAGED && rs_row0_written && rs_row63_written && rs_image.is_full()) begin
        int span = int'(rs_last_write - rs_first_write + 1);
        if (span > staged_full_cycles) staged_full_cycles = span;
      end
      compare_tiles(tiles);
      if (rs_src == SRC_FETCH && rs_withdrawn_count > 0)
        note($sformatf("fetch of context %0d ended after %0d withdrawn read requests", rs_ctx, rs_withdrawn_count));
      if (op == OP_RESTORE && rs_src == SRC_STAGED && rs_slot >= 0) free_slot(rs_slot);
      rs_active = 0;
      rs_src = SRC_NONE;
    end
    if (cmd_snapshot) begin
      if (sn_slot < 0) fail("command ended before its snapshot had a slot");
      if (sn_start >= 0 && c < considered_at(ROWS - 1)) fail("command ended before the snapshot considered every row");
      if (sn_start >= 0 && sn_last >= 0 && c < considered_at(sn_last) + 6) fail("command ended before the snapshot wrote its last row");
      if (sn_start < 0 && sn_first < ROWS) fail("command ended without its snapshot");
      if (sn_slot >= 0 && st[sn_slot] == SLOT_FILL) begin
        st[sn_slot] = SLOT_HELD;
        slot_held_order[sn_slot] = ++held_counter;
        slot_held_at[sn_slot] = c;
      end
      if (sn_start >= 0) verify_guesses();
      guesses.delete();
      sn_active = 0;
    end
    if (op == OP_FLUSH && cmd_flush_slot >= 0) begin
      int s = cmd_flush_slot;
      if (!(st[s] == SLOT_CLEAN || (st[s] == SLOT_DRAIN && slot_count[s] == 0 && is_finished(slot_drain[s]))))
        fail($sformatf("FLUSH ended before slot %0d was drained and committed (state %0d, %0d uncommitted)", s, st[s], slot_count[s]));
      if (st[s] == SLOT_DRAIN && is_finished(slot_drain[s])) full_eng[slot_drain[s].ctx] = slot_drain[s].full;
      free_slot(s);
    end
    cmd_active = 0;
    commands_ended++;
    total_done++;
  endfunction

  // The tile file must hold the image just restored
  function void compare_tiles(tce_tile_file tiles);
    int bad = 0;
    for (int s = 0; s < SLICES; s++) begin
      beat_t want;
      if (core_written[s]) continue;
      if (rs_src == SRC_ZERO) want = '0;
      else if (rs_src == SRC_FETCH && (rs_header_bad || !truth_known[rs_ctx])) continue;
      else want = rs_image.restored(s);
      if (tiles.poison[s] || poison_flag[s]) continue;
      if (tiles.slice(s) != want) bad++;
    end
    if (bad > 0) fail($sformatf("tile file differs from the image of context %0d in %0d slices", rs_ctx, bad));
  endfunction

  function void switch_cycle(tce_tile_file tiles, bit [2:0] op, bit [3:0] out_ctx, bit [3:0] in_ctx);
    if (!judge || eng_sync) return;

    if (out.sw_ready === 1'b1) begin
      if (cmd_active && c > cmd_accept) fail("sw_ready high while a command is in progress");
      if (fill_expected) fail("sw_ready high before the zero fill after reset ended");
      if (!table_valid && c > table_valid_at + 4) fail("sw_ready high while table_valid is clear");
      if (ctl_sync && c > ctl_reset_enter) fail("sw_ready high while the control domain is in reset");
    end

    if (out.sw_done === 1'b1 && !eng_sync_before) begin
      if (!cmd_active) fail("sw_done with no command in progress");
      else if (c <= cmd_accept) fail("sw_done in the cycle of acceptance");
      else begin
        if (cmd_immediate && c != cmd_accept + 1) fail("sw_done late for a command that ends at once");
        finish_command(tiles);
      end
    end else if (cmd_active && cmd_immediate && c == cmd_accept + 1) begin
      fail("sw_done missing in the cycle after acceptance");
      finish_command(tiles);
    end

    check_withdrawn_end();

    if (in.sw_valid && out.sw_ready === 1'b1) begin
      note($sformatf("accepted op %0d out %0d in %0d", op, out_ctx, in_ctx));
      accept(int'(op), int'(out_ctx), int'(in_ctx), tiles);
    end

    // ready must come back once nothing holds it low
    if (!cmd_active && !fill_expected && table_valid && !ctl_sync && !sn_active) begin
      if (idle_since < 0) idle_since = c;
      if (c - idle_since > 24 && out.sw_ready !== 1'b1 && free_or_clean())
        fail("sw_ready stays low with the engine idle");
    end else begin
      idle_since = -1;
    end
  endfunction

  //--------------------------------------------------------------------
  // Registers
  //--------------------------------------------------------------------

  function bit [31:0] slots_value();
    bit [31:0] value = '0;
    for (int s = 0; s < slots; s++) begin
      int state = st[s];
      if (state == SLOT_DRAIN) state = SLOT_HELD;
      value[8*s +: 3] = 3'(state);
      if (st[s] != SLOT_FREE) value[8*s + 4 +: 4] = 4'(slot_ctx[s]);
    end
    return value;
  endfunction

  function bit [31:0] slots_normal(bit [31:0] value);
    bit [31:0] result = '0;
    for (int s = 0; s < 4; s++) begin
      int state = int'(value[8*s +: 3]);
      if (state == SLOT_DRAIN) state = SLOT_HELD;
      result[8*s +: 3] = 3'(state);
      result[8*s + 3] = value[8*s + 3];
      if (state != SLOT_FREE) result[8*s + 4 +: 4] = value[8*s + 4 +: 4];
    end
    return result;
  endfunction

  // Rows that a drain may have read ahead of the L2 write channel
  function void drain_lookahead(output longint corr, output longint unc);
    corr = 0;
    unc = 0;
    for (int i = 0; i < slots; i++) begin
      tce_drain d = slot_drain[i];
      tce_image image = slot_image[i];
      int first = 0;
      if (d != null) begin
        image = d.image;
        first = d.next;
      end
      if (!(st[i] == SLOT_HELD || st[i] == SLOT_DRAIN)) continue;
      for (int j = first; j < first + 10 && j < image.beat_count(); j++) begin
        int s = image.beat_slice(j);
        if (s < 0) continue;
        if (d != null) begin
          corr += $countones(d.corrected[s / 2]);
          unc += $countones(d.uncorrectable[s / 2]);
        end else begin
          corr += $countones(row_corrected[i][s / 2]);
          unc += $countones(row_uncorrectable[i][s / 2]);
        end
      end
    end
    foreach (drains[i]) begin
      if (!drains[i].abandoned || !drains[i].open_for_beats()) continue;
      for (int j = drains[i].next; j < drains[i].next + 10 && j < drains[i].count; j++) begin
        int s = drains[i].image.beat_slice(j);
        if (s < 0) continue;
        corr += $countones(drains[i].corrected[s / 2]);
        unc += $countones(drains[i].uncorrectable[s / 2]);
      end
    end
  endfunction

  function void register_cycle();
    longint ahead_corr;
    longint ahead_unc;
    if (!judge) return;
    drain_lookahead(ahead_corr, ahead_unc);
    begin
      bit [5:0] unsure = status_maybe;
      if (ahead_corr > 0) unsure[ST_ECC_CORRECTED] = 1'b1;
      if (ahead_unc > 0) unsure[ST_ECC_UNCORRECTABLE] = 1'b1;
      t_status.set(c, {26'b0, status}, ~{26'b0, unsure});
    end
    t_running.set(c, {26'b0, cmd_active, matrix_enabled, 4'(running)});
    // a snapshot that requests no row shows no cycle at which it ends, so its
    // slot may read FILL or HELD until the command ends
    begin
      bit [31:0] known = '1;
      if (sn_active && sn_start < 0 && sn_slot >= 0) known[8*sn_slot +: 3] = 3'b000;
      t_slots.set(c, slots_value(), known);
    end
    // NOT_CURRENT reads the control domain's copy, which stays frozen while
    // the engine is in reset
    if (eng_sync) t_not_current.set(c, {16'b0, frozen_not_current}, ~{16'b0, frozen_unsure});
    else t_not_current.set(c, {16'b0, not_current_now()});
    t_commands.set(c, 32'(commands_ended));
    t_corrected.put(c, 32'(corrected_lo), 32'(corrected_hi + ahead_corr));
    t_uncorrectable.put(c, 32'(uncorrectable_lo), 32'(uncorrectable_hi + ahead_unc));
    t_lost.set(c, {16'b0, lost});
    t_inject.set(c, {24'b0, inject_col, 1'b0, inject_repeat, inject_armed_mode});
    for (int i = 0; i < CONTEXTS; i++) t_ctx_ctrl[i].set(c, {30'b0, full_eng[i], enable[i]});
  endfunction

  // irq_status follows STATUS and IRQ_ENABLE within a few cycles
  function void irq_cycle(logic irq);
    bit want = |(status & ~status_maybe & irq_enable);
    bit unsure = |(status_maybe & irq_enable);
    if (!judge) return;
    if (ctl_sync) begin
      if (irq !== 1'b0) fail("irq_status high during control reset");
      irq_expect_since = -1;
      return;
    end
    if (unsure) begin
      irq_expect_since = -1;
      return;
    end
    if (irq_expect_since < 0 || want != irq_expect) begin
      irq_expect = want;
      irq_expect_since = c;
    end
    if (c - irq_expect_since > 12 && irq !== irq_expect) fail($sformatf("irq_status %b, expected %b", irq, irq_expect));
  endfunction

  function bit [31:0] strobe_mask(bit [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  // A write taken at a clk_ctl edge acts in the engine cycle after that edge.
  // A STATUS write of a cycle in which the engine is in reset is dropped,
  // because the reset clears STATUS and then sets context_lost.
  function bit engine_in_reset_next();
    return (c >= 2) ? !in_ring[(c + 6) % 8].rst_eng_n : 1'b1;
  endfunction

  // Fields of one context's entry that a write of word 0, 1 or 2 changes
  function void table_write(int word, bit [31:0] data, bit [3:0] strb, inout bit entry_enable, inout bit entry_full,
                            inout addr_t entry_base);
    bit [31:0] mask = strobe_mask(strb);
    case (word)
      0: begin
        bit [31:0] value = ({entry_base[25:0], 6'b0} & ~mask) | (data & mask);
        entry_base[25:0] = value[31:6];
      end
      1: begin
        bit [31:0] value = ({16'b0, entry_base[41:26]} & ~mask) | (data & mask);
        entry_base[41:26] = value[15:0];
      end
      2: begin
        if (strb[0]) entry_enable = data[0];
        if (strb[3] && data[31] && strb[0]) entry_full = data[1];
      end
      default: ;
    endcase
  endfunction

  function void register_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
    bit [31:0] mask = strobe_mask(strb);
    bit [11:0] a = {addr[11:2], 2'b00};
    bit [31:0] w = data & mask;
    if (a >= 12'h100 && a < 12'h200) begin
      int ctx = int'((a - 12'h100) / 16);
      int word = int'(((a - 12'h100) % 16) / 4);
      table_write(word, data, strb, enable[ctx], full_eng[ctx], base[ctx]);
      if (word == 2 && strb[0]) begin
        enable_maybe[ctx] = 0;
        // no context runs after an engine reset until the next switch-in
        if (ctx == running && running_known) begin
          matrix_change = 1;
          matrix_change_value = data[0];
          matrix_change_at = c + 2;
        end
      end
      if (word == 2 && strb[3] && data[31] && strb[0]) full_ctl[ctx] = full_eng[ctx];
      return;
    end
    case (a)
      REG_CONTROL: if (strb[0]) begin
        table_valid = data[0];
        table_valid_at = c;
      end
      REG_STATUS: if (!engine_in_reset_next()) begin
        status = status & ~w[5:0];
        status_maybe = status_maybe & ~w[5:0];
      end
      REG_IRQ_ENABLE: if (strb[0]) irq_enable = data[5:0];
      REG_ECC_INJECT: if (strb[0]) begin
        inject_armed_mode = data[1:0] == 2'd3 ? 2'd0 : data[1:0];
        inject_repeat = data[2];
        inject_col = data[7:4];
      end
      REG_LOST: begin
        lost = lost & ~w[15:0];
        lost_maybe = lost_maybe & ~w[15:0];
      end
      default: ;
    endcase
  endfunction

  // Registers that only the control domain writes, read exactly as they
  // stood when the read was accepted
  function bit ctl_register(bit [11:0] addr, output bit [31:0] value);
    bit [11:0] a = {addr[11:2], 2'b00};
    value = '0;
    if (a >= 12'h100 && a < 12'h200) begin
      int ctx = int'((a - 12'h100) / 16);
      int word = int'(((a - 12'h100) % 16) / 4);
      case (word)
        0: value = {base[ctx][25:0], 6'b0};
        1: value = {16'b0, base[ctx][41:26]};
        2: return 0;
        default: value = '0;
      endcase
      return 1;
    end
    case (a)
      REG_ID: value = ID_VALUE;
      REG_CONTROL: value = {31'b0, table_valid};
      REG_IRQ_ENABLE: value = {26'b0, irq_enable};
      REG_STATUS, REG_ECC_INJECT, REG_RUNNING, REG_SLOTS, REG_LOST, REG_ECC_CORRECTED,
      REG_ECC_UNCORRECTABLE, REG_COMMANDS, REG_NOT_CURRENT: return 0;
      default: value = '0;
    endcase
    return 1;
  endfunction

  function void register_read(bit [11:0] addr, bit [31:0] value, longint t);
    late_read_t r;
    r.addr = addr;
    r.value = value;
    r.when = t;
    late_reads.push_back(r);
  endfunction

  // Check a read value against what the register held around the read
  function void register_read_now(bit [11:0] addr, bit [31:0] value, longint t);
    bit [11:0] a = {addr[11:2], 2'b00};
    longint t0 = t - 14;
    longint t1 = t + 8;
    bit ok = 1;
    bit [31:0] want = '0;
    string name = $sformatf("%03h", a);
    if (a >= 12'h100 && a < 12'h200) begin
      int ctx = int'((a - 12'h100) / 16);
      int word = int'(((a - 12'h100) % 16) / 4);
      case (word)
        0: want = {base[ctx][25:0], 6'b0};
        1: want = {16'b0, base[ctx][41:26]};
        2: begin
          bit [31:0] mask = enable_maybe[ctx] ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
          ok = t_ctx_ctrl[ctx].match(value, t0, t1, mask);
          want = t_ctx_ctrl[ctx].now();
        end
        default: want = '0;
      endcase
      if (word != 2) ok = (value == want);
      if (!ok) fail($sformatf("read of context %0d word %0d gave %08h, expected %08h", ctx, word, value, want));
      return;
    end
    case (a)
      REG_ID: begin want = ID_VALUE; ok = value == want; end
      REG_CONTROL: begin want = {31'b0, table_valid}; ok = value == want; end
      REG_IRQ_ENABLE: begin want = {26'b0, irq_enable}; ok = value == want; end
      REG_STATUS: begin
        want = t_status.now();
        ok = t_status.match(value, t0, t1, ~{26'b0, status_maybe});
      end
      REG_ECC_INJECT: begin want = t_inject.now(); ok = t_inject.match(value, t0, t1); end
      REG_RUNNING: begin want = t_running.now(); ok = t_running.match(value, t0, t1); end
      REG_SLOTS: begin
        want = t_slots.now();
        ok = 0;
        for (int i = 0; i < t_slots.when.size(); i++) begin
          longint start = t_slots.when[i];
          longint stop = (i + 1 < t_slots.when.size()) ? t_slots.when[i+1] - 1 : t1;
          if (stop < t0 - 24 || start > t1) continue;
          if ((slots_normal(value) & t_slots.care[i]) == (slots_normal(t_slots.low[i]) & t_slots.care[i])) ok = 1;
        end
      end
      REG_LOST: begin
        want = t_lost.now();
        ok = t_lost.match(value, t0 - 8, t1, ~{16'b0, lost_maybe});
      end
      REG_ECC_CORRECTED: begin want = 32'(corrected_lo); ok = t_corrected.match(value, t0, t1); end
      REG_ECC_UNCORRECTABLE: begin want = 32'(uncorrectable_lo); ok = t_uncorrectable.match(value, t0, t1); end
      REG_COMMANDS: begin want = t_commands.now(); ok = t_commands.match(value, t0, t1); end
      REG_NOT_CURRENT: begin want = t_not_current.now(); ok = t_not_current.match(value, t0, t1); end
      default: begin want = '0; ok = value == 0; end
    endcase
    if (!ok) fail($sformatf("read of register %s gave %08h, expected %08h", name, value, want));
  endfunction

  function void end_of_cycle();
    // the control copy of full mirrors the engine copy while the engine runs
    if (!eng_sync && !ctl_sync)
      for (int i = 0; i < CONTEXTS; i++) full_ctl[i] = full_eng[i];
    while (late_reads.size() > 0 && late_reads[0].when + 10 <= c) begin
      late_read_t r = late_reads.pop_front();
      register_read_now(r.addr, r.value, r.when);
    end
    allocate_waiting();
  endfunction
endclass
