// Restore pipeline and port

module tce_restore (
  input  logic          clk,
  input  logic          reset,
  input  logic          gate_test,

  // staged restore
  input  logic          staged_start,
  input  logic [1:0]    staged_slot,
  input  logic          staged_half_rate,
  input  logic [127:0]  staged_in_use,
  input  logic [127:0]  staged_zero,
  input  logic [127:0]  staged_poison,
  output logic          staged_active,
  output logic          staged_done,

  // zero restore and the zero fill after an engine reset
  input  logic          zero_start,
  output logic          zero_done,
  output logic          fill_busy,
  input  logic [6:0]    rows_considered,

  // staging read path
  output logic          read_request,
  output logic [1:0]    read_slot,
  output logic [5:0]    read_row,
  input  logic          read_valid,
  input  logic [1023:0] read_data,
  input  logic [127:0]  read_check,
  input  logic          macro_read,

  // corrected rows, shared with the drain
  output logic          decoded_valid,
  output logic [1023:0] decoded_data,
  output logic [15:0]   decoded_corrected,
  output logic [15:0]   decoded_uncorrectable,

  // fetched slices, one cycle ahead and then at the port check
  input  logic          fetch_early_valid,
  input  logic          fetch_early_data,
  input  logic          fetch_valid,
  input  logic [5:0]    fetch_row,
  input  logic [1:0]    fetch_write,
  input  logic [511:0]  fetch_data,
  input  logic [1:0]    fetch_poison,
  input  logic [1:0]    fetch_in_use,
  input  logic [1:0]    fetch_zero,
  input  logic [7:0]    fetch_version,
  input  logic [1:0]    fetch_exact,

  // scoreboard
  output logic [5:0]    check_row,
  output logic [1:0]    check_write,
  output logic [1:0]    check_exact,
  output logic [7:0]    check_version,
  input  logic [1:0]    check_ok,
  output logic [5:0]    row_query,
  input  logic [7:0]    row_versions,

  // tracker
  output logic [1:0]    tracker_write,
  output logic [1:0]    tracker_in_use,
  output logic [1:0]    tracker_zero,
  output logic [1:0]    tracker_poison,

  // restore port
  output logic          rest_valid,
  output logic [5:0]    rest_row,
  output logic [1:0]    rest_we,
  output logic [1:0]    rest_poison,
  output logic [1023:0] rest_data
);

  // Decoders on the read path
  logic [15:0] column_valid;

  for (genvar column = 0; column < 16; column++) begin : g_decode
    tce_ecc_dec u_decode (
      .clk           (clk),
      .reset         (reset),
      .gate_test     (gate_test),
      .valid_in      (read_valid),
      .data_in       (read_data[64*column +: 64]),
      .check_in      (read_check[8*column +: 8]),
      .valid_out     (column_valid[column]),
      .data_out      (decoded_data[64*column +: 64]),
      .corrected     (decoded_corrected[column]),
      .uncorrectable (decoded_uncorrectable[column])
    );
  end

  assign decoded_valid = column_valid[0];

  assert property (@(posedge clk) column_valid == {16{column_valid[0]}});

  // Staged row cadence, row k read one cycle before the snapshot writes row k
  logic [3:1] start_delay;
  logic       running;
  logic       half_rate;
  logic       skip;
  logic [5:0] next_row;
  logic       issue_now;
  logic [5:0] issue_row;
  logic [1:0] issue_live;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[2:1], staged_start};
    end
  end

  always_ff @(posedge clk) begin
    if (staged_start) begin
      read_slot <= staged_slot;
      half_rate <= staged_half_rate;
    end
  end

  assign issue_now = start_delay[3] | (running & ~skip);
  assign issue_row = start_delay[3] ? 6'd0 : next_row;
  assign issue_live = staged_in_use[2*issue_row +: 2] & ~staged_zero[2*issue_row +: 2];

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      skip <= 1'b0;
      next_row <= 6'd0;
    end else if (issue_now) begin
      running <= (issue_row != 6'd63);
      skip <= half_rate;
      next_row <= issue_row + 6'd1;
    end else begin
      skip <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_active <= 1'b0;
    end else if (staged_start) begin
      staged_active <= 1'b1;
    end else if (issue_now && (issue_row == 6'd63)) begin
      staged_active <= 1'b0;
    end
  end

  assign read_request = issue_now & |issue_live;
  assign read_row = issue_row;
  assign row_query = issue_row;

  // Row tokens beside the read path
  logic [6:1]      token_valid;
  logic [6:1]      token_read;
  logic [6:1][5:0] token_row;
  logic [6:1][1:0] token_in_use;
  logic [6:1][1:0] token_zero;
  logic [6:1][1:0] token_poison;
  logic [6:1][7:0] token_version;

  always_ff @(posedge clk) begin
    if (reset) begin
      token_valid <= '0;
      token_read <= '0;
    end else begin
      token_valid <= {token_valid[5:1], issue_now};
      token_read <= {token_read[5:1], read_request};
    end
  end

  always_ff @(posedge clk) begin
    token_row <= {token_row[5:1], issue_row};
    token_in_use <= {token_in_use[5:1], staged_in_use[2*issue_row +: 2]};
    token_zero <= {token_zero[5:1], staged_zero[2*issue_row +: 2]};
    token_poison <= {token_poison[5:1], staged_poison[2*issue_row +: 2]};
    token_version <= {token_version[5:1], row_versions};
  end

  // Zero restore of a disabled context
  logic       zero_running;
  logic [5:0] zero_row;
  logic       zero_now;

  assign zero_now = zero_running & ({1'b0, zero_row} < rows_considered);

  always_ff @(posedge clk) begin
    if (reset) begin
      zero_running <= 1'b0;
      zero_row <= 6'd0;
    end else if (zero_start) begin
      zero_running <= 1'b1;
      zero_row <= 6'd0;
    end else if (zero_now) begin
      zero_running <= (zero_row != 6'd63);
      zero_row <= zero_row + 6'd1;
    end
  end

  // Zero fill of every row after an engine reset
  logic [5:0] fill_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_busy <= 1'b1;
      fill_row <= 6'd0;
    end else if (fill_busy) begin
      fill_busy <= (fill_row != 6'd63);
      fill_row <= fill_row + 6'd1;
    end
  end

  // Port candidate
  logic       staged_now;
  logic [1:0] staged_live;
  logic [1:0] staged_bad;
  logic       candidate_valid;
  logic [5:0] candidate_row;
  logic [1:0] candidate_write;
  logic [1:0] candidate_poison;
  logic [1:0] candidate_in_use;
  logic [1:0] candidate_zero;
  logic [1:0] write_mask;

  assign staged_now = token_valid[6];
  assign staged_live = token_in_use[6] & ~token_zero[6];
  assign staged_bad[0] = token_read[6] & |decoded_uncorrectable[7:0];
  assign staged_bad[1] = token_read[6] & |decoded_uncorrectable[15:8];

  always_comb begin
    candidate_valid = 1'b0;
    candidate_row = 6'd0;
    candidate_write = 2'b00;
    candidate_poison = 2'b00;
    candidate_in_use = 2'b00;
    candidate_zero = 2'b00;
    check_exact = 2'b00;
    check_version = 8'd0;
    if (fill_busy) begin
      candidate_valid = 1'b1;
      candidate_row = fill_row;
      candidate_write = 2'b11;
    end else if (staged_now) begin
      candidate_valid = 1'b1;
      candidate_row = token_row[6];
      candidate_write = 2'b11;
      candidate_poison = staged_live & (token_poison[6] | staged_bad);
      candidate_in_use = token_in_use[6];
      candidate_zero = token_zero[6];
      check_exact = 2'b11;
      check_version = token_version[6];
    end else if (zero_now) begin
      candidate_valid = 1'b1;
      candidate_row = zero_row;
      candidate_write = 2'b11;
    end else if (fetch_valid) begin
      candidate_valid = 1'b1;
      candidate_row = fetch_row;
      candidate_write = fetch_write;
      candidate_poison = fetch_poison;
      candidate_in_use = fetch_in_use;
      candidate_zero = fetch_zero;
      check_exact = fetch_exact;
      check_version = fetch_version;
    end
  end

  // The zero fill after a reset writes without a check, since the scoreboard is empty
  assign check_row = candidate_row;
  assign check_write = fill_busy ? 2'b00 : candidate_write;
  assign write_mask = fill_busy ? 2'b11 : check_ok;

  assign tracker_write = fill_busy ? 2'b00 : check_ok;
  assign tracker_in_use = candidate_in_use;
  assign tracker_zero = candidate_zero;
  assign tracker_poison = candidate_poison;

  // Port registers
  logic [1:0] we_q;
  logic       port_staged;

  always_ff @(posedge clk) begin
    if (reset) begin
      we_q <= 2'b00;
      rest_poison <= 2'b00;
      port_staged <= 1'b0;
      staged_done <= 1'b0;
      zero_done <= 1'b0;
    end else begin
      we_q <= write_mask;
      rest_poison <= write_mask & candidate_poison;
      port_staged <= staged_now & ~fill_busy;
      staged_done <= staged_now & ~fill_busy & (token_row[6] == 6'd63);
      zero_done <= zero_now & ~fill_busy & ~staged_now & (zero_row == 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    rest_row <= candidate_row;
  end

  assign rest_we = we_q & {2{~reset}};
  assign rest_valid = |rest_we;

  // Data mux, select flops replicated per column
  logic [15:0] take_staged;
  logic [15:0] take_fetched;

  for (genvar column = 0; column < 16; column++) begin : g_port
    logic [63:0] selected;

    always_ff @(posedge clk) begin
      if (reset) begin
        take_staged[column] <= 1'b0;
        take_fetched[column] <= 1'b0;
      end else begin
        take_staged[column] <= token_valid[5] & token_read[5] & token_in_use[5][column / 8] & ~token_zero[5][column / 8];
        take_fetched[column] <= fetch_early_valid & fetch_early_data;
      end
    end

    always_comb begin
      selected = 64'd0;
      if (take_staged[column]) begin
        selected = decoded_data[64*column +: 64];
      end else if (take_fetched[column]) begin
        selected = fetch_data[64*(column % 8) +: 64];
      end
    end

    tce_stage_reg #(.WIDTH(64)) u_port (
      .clk       (clk),
      .gate_test (gate_test),
      .enable    (candidate_valid),
      .d         (selected),
      .q         (rest_data[64*column +: 64])
    );
  end

  // Sources never meet at the port
  assert property (@(posedge clk) disable iff (reset) !(staged_now && fetch_valid));
  assert property (@(posedge clk) disable iff (reset) !(staged_now && zero_running));
  assert property (@(posedge clk) disable iff (reset) !(zero_running && fetch_valid));

  // A staged slice reaches rest_data exactly five cycles after its staging read
  assert property (@(posedge clk) disable iff (reset) (token_valid[2] && token_read[2]) |-> macro_read);
  assert property (@(posedge clk) disable iff (reset) $past(token_valid[2] && token_read[2], 5) |-> port_staged);

endmodule
