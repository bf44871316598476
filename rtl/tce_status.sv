// Engine status, counters and control strobes

module tce_status #(
  parameter int CONTEXTS = 16
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                ctl_reset,

  // control-domain writes, each a pulse of one control cycle
  input  logic                status_write,
  input  logic                inject_write,
  input  logic                ctx_write,
  input  logic [7:0]          write_data,
  input  logic                write_low,
  input  logic                write_full,
  input  logic [3:0]          write_ctx,
  input  logic [CONTEXTS-1:0] full_control,

  // events
  input  logic                decoded_valid,
  input  logic [15:0]         decoded_corrected,
  input  logic [15:0]         decoded_uncorrectable,
  input  logic                read_error,
  input  logic                header_error,
  input  logic                bad_command,
  input  logic                command_done,
  input  logic                full_update,
  input  logic [3:0]          full_ctx,
  input  logic                full_value,
  input  logic                inject_used,

  output logic [5:0]          status,
  output logic [31:0]         corrected_count,
  output logic [31:0]         uncorrectable_count,
  output logic [31:0]         command_count,
  output logic [1:0]          inject_mode,
  output logic                inject_repeat,
  output logic [3:0]          inject_column,
  output logic [CONTEXTS-1:0] full_bits,
  output logic [CONTEXTS-1:0] full_next,

  output logic                enable_write,
  output logic [3:0]          enable_ctx,
  output logic                enable_value
);

  // Cut each control pulse to one engine cycle
  logic status_seen;
  logic inject_seen;
  logic ctx_seen;
  logic status_strobe;
  logic inject_strobe;
  logic ctx_strobe;

  always_ff @(posedge clk) begin
    status_seen <= status_write;
    inject_seen <= inject_write;
    ctx_seen <= ctx_write;
  end

  assign status_strobe = status_write & ~status_seen & write_low;
  assign inject_strobe = inject_write & ~inject_seen & write_low;
  assign ctx_strobe = ctx_write & ~ctx_seen;

  assign enable_write = ctx_strobe & write_low;
  assign enable_ctx = write_ctx;
  assign enable_value = write_data[0];

  // Count the errors of a row, added a cycle later
  logic       count_valid;
  logic [4:0] corrected_row;
  logic [4:0] uncorrectable_row;

  always_comb begin
    corrected_row = 5'd0;
    uncorrectable_row = 5'd0;
    for (int column = 0; column < 16; column++) begin
      corrected_row = corrected_row + 5'(decoded_corrected[column]);
      uncorrectable_row = uncorrectable_row + 5'(decoded_uncorrectable[column]);
    end
  end

  logic [4:0] corrected_add;
  logic [4:0] uncorrectable_add;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= decoded_valid;
    end
  end

  always_ff @(posedge clk) begin
    corrected_add <= corrected_row;
    uncorrectable_add <= uncorrectable_row;
  end

  // Update the counters
  logic [32:0] corrected_sum;
  logic [32:0] uncorrectable_sum;

  assign corrected_sum = {1'b0, corrected_count} + 33'(corrected_add);
  assign uncorrectable_sum = {1'b0, uncorrectable_count} + 33'(uncorrectable_add);

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_count <= 32'd0;
      uncorrectable_count <= 32'd0;
      command_count <= 32'd0;
    end else begin
      if (count_valid) begin
        corrected_count <= corrected_sum[32] ? 32'hFFFF_FFFF : corrected_sum[31:0];
        uncorrectable_count <= uncorrectable_sum[32] ? 32'hFFFF_FFFF : uncorrectable_sum[31:0];
      end
      if (command_done) begin
        command_count <= command_count + 32'd1;
      end
    end
  end

  // Keep the sticky status, where a set in the cycle of a clear wins
  logic [5:0] status_set;

  assign status_set[0] = 1'b0;
  assign status_set[1] = count_valid & (corrected_add != 5'd0);
  assign status_set[2] = count_valid & (uncorrectable_add != 5'd0);
  assign status_set[3] = read_error;
  assign status_set[4] = header_error;
  assign status_set[5] = bad_command;

  always_ff @(posedge clk) begin
    if (reset) begin
      status <= 6'b000001;
    end else begin
      status <= (status & ~(status_strobe ? write_data[5:0] : 6'd0)) | status_set;
    end
  end

  // Hold the error injection, cleared by a control reset and kept through an engine reset
  always_ff @(posedge clk) begin
    if (ctl_reset) begin
      inject_mode <= 2'd0;
      inject_repeat <= 1'b0;
      inject_column <= 4'd0;
    end else if (inject_strobe) begin
      inject_mode <= write_data[1:0];
      inject_repeat <= write_data[2];
      inject_column <= write_data[7:4];
    end else if (inject_used && !inject_repeat) begin
      inject_mode <= 2'd0;
    end
  end

  // Keep the format bits, reloaded from the control copy during an engine reset.
  // A set_full pulse that arrives in reset goes over the reload, because the
  // control copy takes it a control cycle later, after the engine's last
  // reloads when the engine leaves reset within two cycles.
  // A drain ending in the cycle of a software write of the same bit wins,
  // because it describes the image just committed.
  always_comb begin
    full_next = full_bits;
    if (reset) begin
      full_next = ctl_reset ? '0 : full_control;
      if (ctx_write && write_full && !ctl_reset) begin
        full_next[write_ctx] = write_data[1];
      end
    end else begin
      if (ctx_strobe && write_full) begin
        full_next[write_ctx] = write_data[1];
      end
      if (full_update) begin
        full_next[full_ctx] = full_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    full_bits <= full_next;
  end

endmodule
