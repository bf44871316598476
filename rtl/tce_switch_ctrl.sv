// Switch controller and slot states

module tce_switch_ctrl #(
  parameter int STAGING_SLOTS = 4,
  parameter int CONTEXTS = 16
) (
  input  logic         clk,
  input  logic         reset,

  // command port
  input  logic         sw_valid,
  output logic         sw_ready,
  input  logic [2:0]   sw_op,
  input  logic [3:0]   sw_out_ctx,
  input  logic [3:0]   sw_in_ctx,
  output logic         sw_done,

  // context table
  input  logic         ctl_reset,
  input  logic         table_valid,
  input  logic [CONTEXTS-1:0][41:0] table_base,
  input  logic [CONTEXTS-1:0]       table_enable,
  input  logic [CONTEXTS-1:0]       full_next,

  // tracker
  input  logic         matrix_enabled,
  input  logic [3:0]   running_ctx,
  output logic         switch_in,
  output logic [3:0]   switch_ctx,
  output logic         switch_enable,
  output logic         release_flags,
  output logic         snapshot_capture,

  // snapshot
  output logic         snapshot_start,
  output logic [1:0]   snapshot_slot,
  output logic         half_rate,
  input  logic         snapshot_done,
  input  logic [127:0] saved_in_use,
  input  logic [127:0] saved_zero,
  input  logic [127:0] saved_poison,

  // restore
  output logic         staged_start,
  output logic [1:0]   staged_slot,
  output logic [127:0] staged_in_use,
  output logic [127:0] staged_zero,
  output logic [127:0] staged_poison,
  input  logic         staged_done,
  output logic         zero_start,
  input  logic         zero_done,
  input  logic         fill_busy,
  output logic         fetch_start,
  output logic [41:0]  fetch_base,
  output logic         fetch_full,
  input  logic         fetch_done,

  // drain
  output logic         drain_start,
  output logic [1:0]   drain_slot,
  output logic [3:0]   drain_ctx,
  output logic [41:0]  drain_base,
  output logic         drain_full,
  output logic [127:0] drain_live,
  output logic [127:0] drain_poison,
  output logic         drain_abandon,
  input  logic         drain_finished,
  input  logic [STAGING_SLOTS-1:0][7:0] outstanding,
  input  logic [STAGING_SLOTS-1:0][3:0] outstanding_ctx,
  output logic [STAGING_SLOTS-1:0][127:0] slot_in_use,
  output logic [STAGING_SLOTS-1:0][127:0] slot_zero,

  // status
  output logic         bad_command,
  output logic         full_update,
  output logic [3:0]   full_ctx,
  output logic         full_value,
  output logic [CONTEXTS-1:0] not_current,
  output logic [31:0]  slot_view,
  output logic         busy
);

  // Slot states are one-hot, so that each decode is a flop and not a compare.
  // The bit numbers are the codes that SLOTS shows.
  localparam int FREE = 0;
  localparam int FILL = 1;
  localparam int HELD = 2;
  localparam int DRAIN = 3;
  localparam int CLEAN = 4;
  localparam int SLOTS = STAGING_SLOTS;
  localparam int SLOT_BITS = $clog2(STAGING_SLOTS);

  logic [SLOTS-1:0][4:0]   state;
  logic [SLOTS-1:0][3:0]   owner;
  logic [SLOTS-1:0][41:0]  slot_base;
  logic [SLOTS-1:0][127:0] slot_poison;
  logic [SLOTS-1:0]        slot_full;
  logic [SLOTS-1:0]        slot_all_live;
  logic                    saved_all_live;
  logic [SLOTS-1:0]        slot_issued;
  logic [SLOTS-1:0][SLOTS-1:0] older;
  logic [SLOTS-1:0]        holds;

  for (genvar index = 0; index < SLOTS; index++) begin : g_holds
    assign holds[index] = state[index][HELD] | state[index][DRAIN] | state[index][CLEAN];
  end

  // Accept a command
  logic accept;
  logic ready_q;
  logic op_switch;
  logic op_save;
  logic op_restore;
  logic op_flush;
  logic op_release;
  logic op_reserved;
  logic out_staged;
  logic long_command;

  assign sw_ready = ready_q;
  assign accept = sw_valid & ready_q & ~reset;
  assign op_switch = (sw_op == 3'd0) & (sw_out_ctx != sw_in_ctx);
  assign op_save = (sw_op == 3'd1);
  assign op_restore = (sw_op == 3'd2);
  assign op_flush = (sw_op == 3'd3);
  assign op_release = (sw_op == 3'd4);
  assign op_reserved = (sw_op > 3'd4);

  always_comb begin
    out_staged = 1'b0;
    for (int index = 0; index < SLOTS; index++) begin
      if (holds[index] && (owner[index] == sw_out_ctx)) begin
        out_staged = 1'b1;
      end
    end
  end

  assign long_command = op_switch | op_save | op_restore | (op_flush & out_staged);
  assign switch_in = accept & (op_switch | op_restore);
  assign switch_ctx = sw_in_ctx;
  assign switch_enable = table_enable[sw_in_ctx];
  assign release_flags = accept & op_release;
  assign snapshot_capture = accept & (op_switch | op_save) & matrix_enabled;
  assign bad_command = accept & op_reserved;

  // Capture the command
  logic        command_switch;
  logic        command_restore;
  logic        command_flush;
  logic        command_snapshot;
  logic        restoring;
  logic [3:0]  out_ctx;
  logic [3:0]  in_ctx;
  logic [41:0] out_base;
  logic [41:0] in_base;
  logic        in_enable;
  logic        in_full;
  logic        planned;
  logic        snapshot_finished;
  logic        restore_finished;
  logic        from_staging;
  logic        sw_done_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      command_switch <= op_switch;
      command_restore <= op_restore;
      command_flush <= op_flush;
      command_snapshot <= (op_switch | op_save) & matrix_enabled;
      restoring <= op_switch | op_restore;
      out_ctx <= sw_out_ctx;
      in_ctx <= sw_in_ctx;
    end
  end

  // Read the table entries in the cycle after acceptance, from the captured
  // context numbers, so that the wide table mux is not behind the command port.
  // The format bits take a write one cycle after the table, so their next
  // state is read, which holds a write taken at that cycle's first edge.
  logic accepted;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      out_base <= table_base[out_ctx];
      in_base <= table_base[in_ctx];
      in_enable <= table_enable[in_ctx];
      in_full <= full_next[in_ctx];
    end
  end

  // Choose the slot and the restore source
  logic [SLOTS-1:0] in_hold;
  logic [SLOTS-1:0] out_hold;
  logic             in_found;
  logic [1:0]       in_slot;
  logic             out_found;
  logic [1:0]       out_slot;
  logic             source_zero;
  logic             source_staged;
  logic             source_fetch;
  logic [SLOTS-1:0] free_like;
  logic             free_found;
  logic [1:0]       free_slot;
  logic             clean_found;
  logic [1:0]       clean_slot;
  logic             target_found;
  logic [1:0]       target;
  logic             plan_go;

  always_comb begin
    in_found = 1'b0;
    in_slot = 2'd0;
    out_found = 1'b0;
    out_slot = 2'd0;
    for (int index = SLOTS - 1; index >= 0; index--) begin
      in_hold[index] = holds[index] & (owner[index] == in_ctx);
      out_hold[index] = holds[index] & (owner[index] == out_ctx);
      if (in_hold[index]) begin
        in_found = 1'b1;
        in_slot = 2'(index);
      end
      if (out_hold[index]) begin
        out_found = 1'b1;
        out_slot = 2'(index);
      end
    end
  end

  assign source_zero = restoring & ~in_enable;
  assign source_staged = restoring & in_enable & in_found;
  assign source_fetch = restoring & in_enable & ~in_found;

  always_comb begin
    free_found = 1'b0;
    free_slot = 2'd0;
    clean_found = 1'b0;
    clean_slot = 2'd0;
    for (int index = SLOTS - 1; index >= 0; index--) begin
      free_like[index] = state[index][FREE] | (source_zero & in_hold[index]);
      if (free_like[index]) begin
        free_found = 1'b1;
        free_slot = 2'(index);
      end
      if (state[index][CLEAN]) begin
        clean_found = 1'b1;
        clean_slot = 2'(index);
      end
    end
  end

  always_comb begin
    target_found = 1'b1;
    target = 2'd0;
    if (command_switch && source_staged) begin
      target = in_slot;
    end else if (out_found) begin
      target = out_slot;
    end else if (free_found) begin
      target = free_slot;
    end else if (clean_found) begin
      target = clean_slot;
    end else begin
      target_found = 1'b0;
    end
  end

  assign plan_go = busy & ~accepted & ~planned & ~command_flush & (~command_snapshot | target_found);

  // Flush a staged context
  logic       flush_clean;
  logic       flush_end;

  assign flush_clean = out_found & state[out_slot[SLOT_BITS-1:0]][CLEAN];
  assign flush_end = busy & command_flush & (flush_clean | ~out_found);

  // Find the oldest held slot and apply the drain rule
  logic [SLOTS-1:0] slot_taken;
  logic [SLOTS-1:0] held;
  logic [SLOTS-1:0] oldest;
  logic [SLOTS-1:0] eligible;
  logic             draining;
  logic             drain_go;
  logic [1:0]       drain_pick;

  for (genvar index = 0; index < SLOTS; index++) begin : g_order
    logic [SLOTS-1:0] blocked_by;
    logic [SLOTS-1:0] same_ctx_beats;

    assign held[index] = state[index][HELD];

    for (genvar other = 0; other < SLOTS; other++) begin : g_other
      if (other == index) begin : g_self
        assign blocked_by[other] = 1'b0;
      end else begin : g_pair
        assign blocked_by[other] = held[other] & older[other][index];
      end
      assign same_ctx_beats[other] = (outstanding[other] != 8'd0) & (outstanding_ctx[other] == owner[index]);
    end

    assign oldest[index] = held[index] & ~|blocked_by;
    assign eligible[index] = (outstanding[index] == 8'd0) & ~|same_ctx_beats;
  end

  always_comb begin
    draining = 1'b0;
    drain_pick = 2'd0;
    for (int index = SLOTS - 1; index >= 0; index--) begin
      if (state[index][DRAIN]) begin
        draining = 1'b1;
      end
      if (oldest[index]) begin
        drain_pick = 2'(index);
      end
    end
  end

  assign drain_go = ~draining & |(oldest & eligible) & ~plan_go & ~|slot_taken;

  // End the command
  logic restore_end;
  logic snapshot_end;
  logic command_end;

  assign restore_end = restore_finished | staged_done | zero_done | fetch_done;
  assign snapshot_end = snapshot_finished | snapshot_done;
  assign command_end = busy & planned & ~command_flush & restore_end & snapshot_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      planned <= 1'b0;
      snapshot_finished <= 1'b0;
      restore_finished <= 1'b0;
      ready_q <= 1'b0;
      sw_done_q <= 1'b0;
      from_staging <= 1'b0;
    end else begin
      ready_q <= ~busy & ~ctl_reset & table_valid & ~fill_busy & ~accept;
      sw_done_q <= (accept & ~long_command) | command_end | flush_end;
      if (accept) begin
        busy <= long_command;
        planned <= 1'b0;
        snapshot_finished <= ~((op_switch | op_save) & matrix_enabled);
        restore_finished <= ~(op_switch | op_restore);
        from_staging <= 1'b0;
      end else begin
        if (plan_go) begin
          planned <= 1'b1;
          from_staging <= source_staged;
        end
        if (snapshot_done) begin
          snapshot_finished <= 1'b1;
        end
        if (staged_done || zero_done || fetch_done) begin
          restore_finished <= 1'b1;
        end
        if (command_end || flush_end) begin
          busy <= 1'b0;
        end
      end
    end
  end

  assign sw_done = sw_done_q;

  // Start the units one cycle after the slot is chosen
  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_start <= 1'b0;
      staged_start <= 1'b0;
      zero_start <= 1'b0;
      fetch_start <= 1'b0;
    end else begin
      snapshot_start <= plan_go & command_snapshot;
      staged_start <= plan_go & source_staged;
      zero_start <= plan_go & source_zero;
      fetch_start <= plan_go & source_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_go) begin
      snapshot_slot <= target;
      staged_slot <= in_slot;
      half_rate <= (SLOTS == 2) & source_staged & command_snapshot;
      fetch_base <= in_base;
      fetch_full <= in_full;
    end
  end

  assign staged_in_use = slot_in_use[staged_slot[SLOT_BITS-1:0]];
  assign staged_zero = slot_zero[staged_slot[SLOT_BITS-1:0]];
  assign staged_poison = slot_poison[staged_slot[SLOT_BITS-1:0]];

  // Save a context full when all 128 slices are live and nonzero
  assign saved_all_live = &(saved_in_use & ~saved_zero);

  // Update the slot states
  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic is_target;
    logic other_copy;
    logic dropped_in;
    logic restored_from;

    assign is_target = plan_go & command_snapshot & (target == 2'(index));
    assign other_copy = plan_go & command_snapshot & out_hold[index] & ~is_target;
    assign dropped_in = plan_go & source_zero & in_hold[index] & ~is_target;
    assign restored_from = command_end & command_restore & from_staging & (staged_slot == 2'(index));
    assign slot_taken[index] = is_target | other_copy | dropped_in | restored_from;

    always_ff @(posedge clk) begin
      if (reset) begin
        state[index] <= 5'(1 << FREE);
        owner[index] <= 4'd0;
        slot_issued[index] <= 1'b0;
      end else begin
        if (is_target) begin
          state[index] <= 5'(1 << FILL);
          owner[index] <= out_ctx;
        end else if (other_copy || dropped_in || restored_from) begin
          state[index] <= 5'(1 << FREE);
        end else if (snapshot_done && (snapshot_slot == 2'(index))) begin
          state[index] <= 5'(1 << HELD);
        end else if (flush_end && flush_clean && (out_slot == 2'(index))) begin
          state[index] <= 5'(1 << FREE);
        end else if (drain_go && (drain_pick == 2'(index))) begin
          state[index] <= 5'(1 << DRAIN);
          slot_issued[index] <= 1'b0;
        end else if (state[index][DRAIN]) begin
          if (drain_finished && (drain_slot == 2'(index))) begin
            slot_issued[index] <= 1'b1;
          end
          if (slot_issued[index] && (outstanding[index] == 8'd0)) begin
            state[index] <= 5'(1 << CLEAN);
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (is_target) begin
        slot_base[index] <= out_base;
      end
      if (snapshot_done && (snapshot_slot == 2'(index))) begin
        slot_in_use[index] <= saved_in_use;
        slot_zero[index] <= saved_zero;
        slot_poison[index] <= saved_poison;
        slot_all_live[index] <= saved_all_live;
      end
      if (drain_go && (drain_pick == 2'(index))) begin
        slot_full[index] <= slot_all_live[index];
      end
    end

    // Order the slots by age, a newly held one youngest and a flushed one oldest
    for (genvar other = 0; other < SLOTS; other++) begin : g_age
      if (other != index) begin : g_pair
        always_ff @(posedge clk) begin
          if (reset) begin
            older[index][other] <= (index < other);
          end else if (snapshot_done && (snapshot_slot == 2'(index))) begin
            older[index][other] <= 1'b0;
          end else if (snapshot_done && (snapshot_slot == 2'(other))) begin
            older[index][other] <= 1'b1;
          end else if (busy && command_flush && out_found && (out_slot == 2'(index)) && held[index]) begin
            older[index][other] <= 1'b1;
          end else if (busy && command_flush && out_found && (out_slot == 2'(other)) && held[other]) begin
            older[index][other] <= 1'b0;
          end
        end
      end else begin : g_self
        assign older[index][other] = 1'b0;
      end
    end
  end

  // Start and abandon drains
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_start <= 1'b0;
      drain_abandon <= 1'b0;
      drain_slot <= 2'd0;
      full_update <= 1'b0;
    end else begin
      drain_start <= drain_go;
      drain_abandon <= slot_taken[drain_slot[SLOT_BITS-1:0]] & state[drain_slot[SLOT_BITS-1:0]][DRAIN];
      if (drain_go) begin
        drain_slot <= drain_pick;
      end
      full_update <= 1'b0;
      for (int index = 0; index < SLOTS; index++) begin
        if (state[index][DRAIN] && slot_issued[index] && (outstanding[index] == 8'd0) && !slot_taken[index]) begin
          full_update <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_go) begin
      drain_ctx <= owner[drain_pick[SLOT_BITS-1:0]];
      drain_base <= slot_base[drain_pick[SLOT_BITS-1:0]];
      drain_full <= slot_all_live[drain_pick[SLOT_BITS-1:0]];
    end
    for (int index = 0; index < SLOTS; index++) begin
      if (state[index][DRAIN] && slot_issued[index] && (outstanding[index] == 8'd0)) begin
        full_ctx <= owner[index];
        full_value <= slot_full[index];
      end
    end
  end

  assign drain_live = slot_in_use[drain_slot[SLOT_BITS-1:0]] & ~slot_zero[drain_slot[SLOT_BITS-1:0]];
  assign drain_poison = slot_poison[drain_slot[SLOT_BITS-1:0]];

  // Show the state to the registers
  always_ff @(posedge clk) begin
    if (reset) begin
      not_current <= '0;
    end else begin
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        // The outgoing context counts from acceptance, before its slot is chosen
        not_current[context_index] <= (matrix_enabled & (running_ctx == 4'(context_index))) | (busy & command_snapshot & ~planned & (out_ctx == 4'(context_index)));
        for (int index = 0; index < SLOTS; index++) begin
          if ((state[index][FILL] || state[index][HELD] || state[index][DRAIN]) && (owner[index] == 4'(context_index))) begin
            not_current[context_index] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    slot_view = 32'd0;
    for (int index = 0; index < SLOTS; index++) begin
      slot_view[8*index +: 8] = {owner[index], 1'b0, state[index][CLEAN], state[index][HELD] | state[index][DRAIN], state[index][FILL] | state[index][DRAIN]};
    end
  end

endmodule
