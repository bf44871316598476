// Snapshot pipeline

module tce_snapshot (
  input  logic          clk,
  input  logic          reset,
  input  logic          gate_test,

  // tracker flags at acceptance
  input  logic          capture,
  input  logic [127:0]  in_use_next,
  input  logic [127:0]  zero_next,
  input  logic [127:0]  poison_next,

  input  logic          start,
  input  logic [1:0]    start_slot,
  input  logic          start_half_rate,

  // tile file
  output logic          snap_rd_valid,
  output logic [5:0]    snap_rd_row,
  input  logic          snap_valid,
  input  logic [5:0]    snap_row,
  input  logic [1023:0] snap_data,

  // lookups compare their rows against this count, the second for the next cycle
  output logic [6:0]    rows_considered,
  output logic [6:0]    rows_considered_next,

  // staging write
  output logic          write_request,
  output logic [1:0]    write_slot,
  output logic [5:0]    write_row,
  output logic [1023:0] write_data,
  output logic [127:0]  write_check,

  input  logic [1:0]    inject_mode,
  input  logic [3:0]    inject_column,
  output logic          inject_used,

  output logic          done,
  output logic [127:0]  saved_in_use,
  output logic [127:0]  saved_zero,
  output logic [127:0]  saved_poison
);

  logic [127:0] live;
  logic [63:0]  row_live;

  // Take the bitmaps of the saved context a cycle after acceptance,
  // when the tracker holds every lookup that came before the command
  logic take;

  always_ff @(posedge clk) begin
    if (reset) begin
      take <= 1'b0;
    end else begin
      take <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      saved_in_use <= in_use_next | poison_next;
      saved_poison <= poison_next;
    end
  end

  assign live = saved_in_use & ~saved_zero;

  for (genvar row = 0; row < 64; row++) begin : g_row_live
    assign row_live[row] = live[2*row] | live[2*row+1];
  end

  // Consider one row a cycle, or every other cycle at half rate
  logic       running;
  logic       half_rate;
  logic       skip;
  logic [5:0] next_row;
  logic       active;
  logic [6:0] considered_count;
  logic       consider_now;
  logic [5:0] consider_row;
  logic       request_now;

  assign consider_now = start | (running & ~skip);
  assign consider_row = start ? 6'd0 : next_row;
  assign request_now = consider_now & row_live[consider_row];

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      skip <= 1'b0;
      next_row <= 6'd0;
    end else if (consider_now) begin
      running <= (consider_row != 6'd63);
      skip <= start ? start_half_rate : half_rate;
      next_row <= consider_row + 6'd1;
    end else begin
      skip <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      half_rate <= start_half_rate;
      write_slot <= start_slot;
    end
  end

  // Count the rows considered, from acceptance to the last row
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      considered_count <= 7'd0;
    end else if (capture) begin
      active <= 1'b1;
      considered_count <= 7'd0;
    end else if (consider_now) begin
      active <= (consider_row != 6'd63);
      considered_count <= considered_count + 7'd1;
    end
  end

  assign rows_considered = active ? considered_count : 7'd64;

  always_comb begin
    rows_considered_next = rows_considered;
    if (capture) begin
      rows_considered_next = 7'd0;
    end else if (consider_now) begin
      rows_considered_next = (consider_row == 6'd63) ? 7'd64 : considered_count + 7'd1;
    end
  end

  // Request the rows
  always_ff @(posedge clk) begin
    if (reset) begin
      snap_rd_valid <= 1'b0;
    end else begin
      snap_rd_valid <= request_now;
    end
  end

  always_ff @(posedge clk) begin
    snap_rd_row <= consider_row;
  end

  // Carry each row from the request register to the staging write register
  logic [5:1]      token_valid;
  logic [4:1]      token_request;
  logic [5:1][5:0] token_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      token_valid <= '0;
      token_request <= '0;
    end else begin
      token_valid <= {token_valid[4:1], consider_now};
      token_request <= {token_request[3:1], request_now};
    end
  end

  always_ff @(posedge clk) begin
    token_row <= {token_row[4:1], consider_row};
  end

  // Capture the returned rows
  logic [1023:0] port_data;
  logic          port_valid;

  for (genvar column = 0; column < 16; column++) begin : g_port
    tce_stage_reg #(.WIDTH(64)) u_port (
      .clk       (clk),
      .gate_test (gate_test),
      .enable    (token_request[3]),
      .d         (snap_data[64*column +: 64]),
      .q         (port_data[64*column +: 64])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= snap_valid & token_request[3];
    end
  end

  assign write_request = token_request[4] & port_valid;
  assign write_row = token_row[4];

  // Detect zeros, encode and inject errors into the staging write register
  logic [15:0] column_zero;
  logic        zero_valid;
  logic [5:0]  zero_row;
  logic        inject_now;

  assign inject_now = write_request & ((inject_mode == 2'd1) | (inject_mode == 2'd2));
  assign inject_used = inject_now;

  for (genvar column = 0; column < 16; column++) begin : g_encode
    logic [7:0]  check;
    logic [63:0] flip;

    tce_ecc_enc u_encode (
      .data  (port_data[64*column +: 64]),
      .check (check)
    );

    assign flip = {62'd0, inject_now && (inject_column == 4'(column)) && (inject_mode == 2'd2), inject_now && (inject_column == 4'(column))};

    tce_stage_reg #(.WIDTH(72)) u_write (
      .clk       (clk),
      .gate_test (gate_test),
      .enable    (write_request),
      .d         ({check, port_data[64*column +: 64] ^ flip}),
      .q         ({write_check[8*column +: 8], write_data[64*column +: 64]})
    );

    always_ff @(posedge clk) begin
      if (write_request) begin
        column_zero[column] <= (port_data[64*column +: 64] == 64'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      zero_valid <= 1'b0;
    end else begin
      zero_valid <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    zero_row <= write_row;
  end

  // Add slices found zero to the zero bitmap a cycle after the write register
  logic [1:0] slice_zero;

  assign slice_zero[0] = &column_zero[7:0];
  assign slice_zero[1] = &column_zero[15:8];

  always_ff @(posedge clk) begin
    if (take) begin
      saved_zero <= zero_next & in_use_next & ~poison_next;
    end else if (zero_valid) begin
      saved_zero[2*zero_row] <= saved_zero[2*zero_row] | (slice_zero[0] & saved_in_use[2*zero_row] & ~saved_poison[2*zero_row]);
      saved_zero[2*zero_row+1] <= saved_zero[2*zero_row+1] | (slice_zero[1] & saved_in_use[2*zero_row+1] & ~saved_poison[2*zero_row+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= token_valid[5] & (token_row[5] == 6'd63);
    end
  end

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

  // Check that the tile file returns each requested row two cycles later
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) token_request[3] |-> (snap_valid && (snap_row == token_row[3])));

endmodule
