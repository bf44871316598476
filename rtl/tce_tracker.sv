// State tracker

module tce_tracker (
  input  logic         clk,
  input  logic         reset,

  // lookup side effects
  input  logic         lookup_update,
  input  logic [2:0]   update_tile,
  input  logic [15:0]  update_rows,
  input  logic         update_zeroing,
  input  logic         disabled_stall,

  // restore-port writes
  input  logic [63:0]  restore_rows,
  input  logic [1:0]   restore_write,
  input  logic [1:0]   restore_in_use,
  input  logic [1:0]   restore_zero,
  input  logic [1:0]   restore_poison,

  // commands
  input  logic         switch_in,
  input  logic [3:0]   switch_ctx,
  input  logic         switch_enable,
  input  logic         release_flags,

  // context table
  input  logic [15:0]  table_enable,

  // table writes of an enable bit
  input  logic         enable_write,
  input  logic [3:0]   enable_ctx,
  input  logic         enable_value,

  output logic [127:0] in_use_next,
  output logic [127:0] zero_next,
  output logic [127:0] poison_next,
  output logic         matrix_state,
  output logic [3:0]   running_ctx,

  output logic         trap_valid,
  output logic [3:0]   trap_ctx
);

  logic [127:0] in_use;
  logic [127:0] zero;
  logic [127:0] poison;
  logic         clear_flags;
  logic         release_q;

  // Lookup updates arrive a cycle late, so the switch-in clear and the
  // release are applied a cycle late too, after the updates of lookups
  // that came before the command.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_flags <= 1'b0;
      release_q <= 1'b0;
    end else begin
      clear_flags <= switch_in;
      release_q <= release_flags;
    end
  end

  // Delay restore writes by a cycle, like the lookup updates
  logic [63:0] write_rows;
  logic [1:0]  write_mask;
  logic [1:0]  write_in_use;
  logic [1:0]  write_zero;
  logic [1:0]  write_poison;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_mask <= 2'b00;
    end else begin
      write_mask <= restore_write;
    end
  end

  always_ff @(posedge clk) begin
    write_rows <= restore_rows;
    write_in_use <= restore_in_use;
    write_zero <= restore_zero;
    write_poison <= restore_poison;
  end

  // Apply lookups and restore writes to the flags
  for (genvar slice = 0; slice < 128; slice++) begin : g_flags
    logic looked;
    logic restored;

    assign looked = lookup_update & (update_tile == 3'(slice / 16)) & update_rows[slice % 16];
    assign restored = write_rows[slice / 2] & write_mask[slice % 2];

    // No restore write can meet a command's acceptance, so the next state
    // that the snapshot captures leaves restore writes out
    always_comb begin
      in_use_next[slice] = in_use[slice];
      zero_next[slice] = zero[slice];
      poison_next[slice] = poison[slice];
      if (looked) begin
        in_use_next[slice] = 1'b1;
        zero_next[slice] = update_zeroing;
        poison_next[slice] = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset || clear_flags) begin
        in_use[slice] <= 1'b0;
        zero[slice] <= 1'b0;
        poison[slice] <= 1'b0;
      end else if (restored) begin
        in_use[slice] <= write_in_use[slice % 2];
        zero[slice] <= write_zero[slice % 2];
        poison[slice] <= write_poison[slice % 2];
      end else begin
        in_use[slice] <= in_use_next[slice] & ~release_q;
        zero[slice] <= zero_next[slice] & ~release_q;
        poison[slice] <= poison_next[slice] & ~release_q;
      end
    end
  end

  // Keep the matrix state of the running context and raise the trap. After an
  // engine reset no context is running until the next switch-in, so a table
  // write of context 0 must not enable the matrix state.
  // In the cycle after a switch-in the state is read from the table, so that
  // a write taken at that cycle's first edge counts, as in the restore source.
  // The register is read only through matrix_state.
  logic matrix_enabled;
  logic armed;
  logic fire;
  logic running_known;

  assign matrix_state = clear_flags ? table_enable[running_ctx] : matrix_enabled;
  assign fire = disabled_stall & armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      matrix_enabled <= 1'b0;
      running_ctx <= 4'd0;
      running_known <= 1'b0;
      armed <= 1'b1;
      trap_valid <= 1'b0;
      trap_ctx <= 4'd0;
    end else begin
      if (fire) begin
        trap_ctx <= running_ctx;
      end
      trap_valid <= fire;
      if (switch_in) begin
        matrix_enabled <= switch_enable;
        running_ctx <= switch_ctx;
        running_known <= 1'b1;
        armed <= 1'b1;
      end else if (enable_write && running_known && (enable_ctx == running_ctx)) begin
        matrix_enabled <= enable_value;
        armed <= armed & ~fire | (enable_value & ~matrix_state);
      end else if (clear_flags) begin
        matrix_enabled <= matrix_state;
        armed <= armed & ~fire;
      end else if (fire) begin
        armed <= 1'b0;
      end
    end
  end

endmodule
