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

  // fetched slices, one cycle ahead of the port check, data at the check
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
  output logic [63:0]   check_rows,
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
  output logic [5:0]    rest_row,
  output logic [1:0]    rest_we,
  output logic [1:0]    rest_poison,
  output logic [1023:0] rest_data
);

  // Decode the read path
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

  // Keep the checks off until the reset has been seen at an edge, because from
  // a random start the registers hold random values for the three edges that
  // the synchronizer takes. Synthesis drops this flag, which only the
  // assertions read.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) column_valid == {16{column_valid[0]}});

  // Issue staged rows one cycle ahead of the snapshot's writes of the same rows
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

  // Fetch the bitmaps of the row a cycle before it is issued
  logic [5:0] upcoming_row;
  logic [1:0] issue_in_use;
  logic [1:0] issue_zero;
  logic [1:0] issue_poison;

  assign upcoming_row = start_delay[2] ? 6'd0 : (issue_now ? issue_row + 6'd1 : next_row);

  always_ff @(posedge clk) begin
    issue_in_use <= staged_in_use[2*upcoming_row +: 2];
    issue_zero <= staged_zero[2*upcoming_row +: 2];
    issue_poison <= staged_poison[2*upcoming_row +: 2];
  end

  assign issue_live = issue_in_use & ~issue_zero;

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

  // Carry each row's flags beside the read path
  logic [5:1]      token_valid;
  logic [6:1]      token_read;
  logic [5:1][5:0] token_row;
  logic [5:1][1:0] token_in_use;
  logic [5:1][1:0] token_zero;
  logic [5:1][1:0] token_poison;
  logic [5:1][7:0] token_version;

  always_ff @(posedge clk) begin
    if (reset) begin
      token_valid <= '0;
      token_read <= '0;
    end else begin
      token_valid <= {token_valid[4:1], issue_now};
      token_read <= {token_read[5:1], read_request};
    end
  end

  always_ff @(posedge clk) begin
    token_row <= {token_row[4:1], issue_row};
    token_in_use <= {token_in_use[4:1], issue_in_use};
    token_zero <= {token_zero[4:1], issue_zero};
    token_poison <= {token_poison[4:1], issue_poison};
    token_version <= {token_version[4:1], row_versions};
  end

  // Restore a disabled context as zeros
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

  // Fill every row with zeros after an engine reset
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

  // Register the port candidate from its source one cycle ahead of the check
  logic       staged_next;
  logic       source_valid;
  logic       source_fill;
  logic       source_last;
  logic [5:0] source_row;
  logic [1:0] source_write;
  logic [1:0] source_exact;
  logic [7:0] source_version;
  logic [1:0] source_in_use;
  logic [1:0] source_zero;
  logic [1:0] source_poison;

  assign staged_next = token_valid[5];

  always_comb begin
    source_valid = 1'b0;
    source_fill = 1'b0;
    source_last = 1'b0;
    source_row = 6'd0;
    source_write = 2'b00;
    source_exact = 2'b00;
    source_version = 8'd0;
    source_in_use = 2'b00;
    source_zero = 2'b00;
    source_poison = 2'b00;
    if (fill_busy) begin
      source_valid = 1'b1;
      source_fill = 1'b1;
      source_row = fill_row;
      source_write = 2'b11;
    end else if (staged_next) begin
      source_valid = 1'b1;
      source_last = (token_row[5] == 6'd63);
      source_row = token_row[5];
      source_write = 2'b11;
      source_exact = 2'b11;
      source_version = token_version[5];
      source_in_use = token_in_use[5];
      source_zero = token_zero[5];
      source_poison = token_poison[5];
    end else if (zero_now) begin
      source_valid = 1'b1;
      source_last = (zero_row == 6'd63);
      source_row = zero_row;
      source_write = 2'b11;
    end else if (fetch_valid) begin
      source_valid = 1'b1;
      source_row = fetch_row;
      source_write = fetch_write;
      source_exact = fetch_exact;
      source_version = fetch_version;
      source_in_use = fetch_in_use;
      source_zero = fetch_zero;
      source_poison = fetch_poison;
    end
  end

  logic       candidate_valid;
  logic       candidate_fill;
  logic       candidate_staged;
  logic       candidate_zero_row;
  logic       candidate_last;
  logic [5:0] candidate_row;
  logic [63:0] candidate_select;
  logic [1:0] candidate_write;
  logic [1:0] candidate_exact;
  logic [7:0] candidate_version;
  logic [1:0] candidate_in_use;
  logic [1:0] candidate_zero;
  logic [1:0] candidate_saved_poison;
  logic [1:0] candidate_poison;
  logic [1:0] staged_bad;
  logic [1:0] write_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      candidate_fill <= 1'b0;
      candidate_staged <= 1'b0;
      candidate_zero_row <= 1'b0;
      candidate_write <= 2'b00;
    end else begin
      candidate_valid <= source_valid;
      candidate_fill <= source_fill;
      candidate_staged <= ~fill_busy & staged_next;
      candidate_zero_row <= ~fill_busy & ~staged_next & zero_now;
      candidate_write <= source_write;
    end
  end

  always_ff @(posedge clk) begin
    candidate_last <= source_last;
    candidate_row <= source_row;
    candidate_select <= 64'd1 << source_row;
    candidate_exact <= source_exact;
    candidate_version <= source_version;
    candidate_in_use <= source_in_use;
    candidate_zero <= source_zero;
    candidate_saved_poison <= source_poison;
  end

  // Poison staged slices that the decoder finds uncorrectable
  assign staged_bad[0] = candidate_staged & token_read[6] & |decoded_uncorrectable[7:0];
  assign staged_bad[1] = candidate_staged & token_read[6] & |decoded_uncorrectable[15:8];
  assign candidate_poison = candidate_saved_poison | (staged_bad & candidate_in_use & ~candidate_zero);

  // The zero fill after a reset writes without a check, since the scoreboard is empty
  assign check_rows = candidate_select;
  assign check_row = candidate_row;
  assign check_write = candidate_fill ? 2'b00 : candidate_write;
  assign check_exact = candidate_exact;
  assign check_version = candidate_version;
  assign write_mask = candidate_fill ? 2'b11 : check_ok;

  assign tracker_write = candidate_fill ? 2'b00 : check_ok;
  assign tracker_in_use = candidate_in_use;
  assign tracker_zero = candidate_zero;
  assign tracker_poison = candidate_poison;

  // Drive the port registers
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
      port_staged <= candidate_staged;
      staged_done <= candidate_staged & candidate_last;
      zero_done <= candidate_zero_row & candidate_last;
    end
  end

  always_ff @(posedge clk) begin
    rest_row <= candidate_row;
  end

  assign rest_we = we_q;

  // Select the data, with the select flops repeated per column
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
        take_fetched[column] <= fetch_valid & fetch_early_data;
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

  // Check that sources never meet at the port
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(staged_next && fetch_valid));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(staged_next && zero_running));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(zero_running && fetch_valid));

  // Check that a staged slice reaches rest_data exactly five cycles after its staging read
  // The five-cycle check stays off until five edges after a reset, since
  // its history would reach back to reads that the reset cleared. Synthesis
  // drops this history, which only the assertion reads.
  logic [5:1] reset_history = '1;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[4:1], reset};
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) (token_valid[2] && token_read[2]) |-> macro_read);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen || (reset_history != '0)) $past(token_valid[2] && token_read[2], 5) |-> port_staged);

endmodule
