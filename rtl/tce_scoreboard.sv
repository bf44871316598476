// Hazard scoreboard

module tce_scoreboard (
  input  logic        clk,
  input  logic        reset,

  // lookup port
  input  logic        haz_valid,
  input  logic [2:0]  haz_tile_a,
  input  logic [2:0]  haz_tile_b,
  input  logic [2:0]  haz_tile_c,
  input  logic [2:0]  haz_read,
  input  logic        haz_write,
  input  logic        haz_overwrite,
  input  logic [15:0] haz_rows,
  output logic        haz_stall,

  input  logic        matrix_enabled,
  input  logic [6:0]  rows_considered_next,
  input  logic        switch_in,

  // side effects of a lookup that passed in the cycle before, to the tracker
  output logic        lookup_update,
  output logic [2:0]  update_tile,
  output logic [15:0] update_rows,
  output logic        update_zeroing,
  output logic        disabled_stall,

  // restore-port write check
  input  logic [63:0] check_rows,
  input  logic [5:0]  check_row,
  input  logic [1:0]  check_write,
  input  logic [1:0]  check_exact,
  input  logic [7:0]  check_version,
  output logic [1:0]  check_ok,

  // versions for the staged restore and pending state for the fetch
  input  logic [5:0]  row_query,
  output logic [7:0]  row_versions,
  input  logic [127:0] slice_select,
  output logic        slice_pending,
  output logic [3:0]  slice_version,
  output logic [127:0] pending_bits
);

  logic [127:0]      pending;
  logic [127:0][3:0] version;

  // Register the lookup, decode its tiles and compare its rows with the snapshot
  logic        lookup_valid;
  logic [2:0]  tile_c;
  logic [7:0]  select_a;
  logic [7:0]  select_b;
  logic [7:0]  select_c;
  logic [2:0]  reads;
  logic        writes;
  logic        overwrites;
  logic [15:0] rows;
  logic [7:0]  row_ahead;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= haz_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile_c <= haz_tile_c;
    select_a <= 8'd1 << haz_tile_a;
    select_b <= 8'd1 << haz_tile_b;
    select_c <= 8'd1 << haz_tile_c;
    reads <= haz_read;
    writes <= haz_write;
    overwrites <= haz_overwrite;
    rows <= haz_rows;
  end

  // Mark rows that the snapshot will not have considered in the lookup's cycle.
  // A row reaches snap_rd_valid a cycle after it is considered here, so at the
  // port this lets a lookup of cycle n pass once S+k <= n+1.
  for (genvar row = 0; row < 8; row++) begin : g_ahead
    always_ff @(posedge clk) begin
      row_ahead[row] <= ({1'b0, haz_tile_c, 3'(row)} >= rows_considered_next);
    end
  end

  // Evaluate the stall rules
  logic [7:0]  tile_pending;
  logic [15:0] pending_c;
  logic        read_hazard;
  logic        write_hazard;
  logic        snapshot_hazard;
  logic [7:0]  row_named;
  logic        primary;
  logic        leading;
  logic        stall;
  logic        leading_1;
  logic        leading_2;
  logic        stall_q;
  logic        passes;
  logic [127:0] grant;

  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    assign tile_pending[tile] = |pending[16*tile +: 16];
  end

  always_comb begin
    pending_c = 16'd0;
    for (int tile = 0; tile < 8; tile++) begin
      pending_c = pending_c | (pending[16*tile +: 16] & {16{select_c[tile]}});
    end
  end

  assign read_hazard = (reads[0] & |(select_a & tile_pending)) | (reads[1] & |(select_b & tile_pending)) | (reads[2] & |(select_c & tile_pending));
  assign write_hazard = writes & ~overwrites & |(pending_c & rows);

  for (genvar row = 0; row < 8; row++) begin : g_row
    assign row_named[row] = rows[2*row] | rows[2*row+1];
  end

  assign snapshot_hazard = (writes | overwrites) & |(row_named & row_ahead);
  assign primary = lookup_valid & (~matrix_enabled | read_hazard | write_hazard | snapshot_hazard);

  // Only a stall outside the shadow of an earlier leading stall starts a replay
  assign leading = primary & ~leading_1 & ~leading_2;
  assign stall = primary | (lookup_valid & (leading_1 | leading_2));
  assign passes = lookup_valid & ~stall & (writes | overwrites);

  // A lookup presented in the last two cycles of a reset is answered after
  // the reset has ended. The output register is set during reset, and a
  // flop without reset marks a lookup of the last reset cycle.
  logic reset_lookup;

  always_ff @(posedge clk) begin
    reset_lookup <= reset & haz_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      leading_1 <= 1'b0;
      leading_2 <= 1'b0;
      stall_q <= 1'b1;
    end else begin
      leading_1 <= leading;
      leading_2 <= leading_1;
      stall_q <= stall | reset_lookup;
    end
  end

  assign haz_stall = stall_q;

  // Send flag updates to the tracker a cycle later, off the stall path
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_update <= 1'b0;
    end else begin
      lookup_update <= passes;
    end
  end

  always_ff @(posedge clk) begin
    update_tile <= tile_c;
    update_rows <= rows;
    update_zeroing <= ~writes & overwrites;
  end

  assign disabled_stall = lookup_valid & ~matrix_enabled;

  // Grant overwrites of pending slices
  for (genvar slice = 0; slice < 128; slice++) begin : g_grant
    assign grant[slice] = passes & overwrites & select_c[slice / 16] & rows[slice % 16] & pending[slice];
  end

  // Restore check. The row arrives one-hot and in binary, and the grant of
  // the same cycle is applied last, since its stall is the latest signal.
  logic [1:0] check_match;
  logic [1:0] check_open;
  logic [1:0] check_conflict;
  logic       grant_now;

  assign grant_now = lookup_valid & ~stall & overwrites;

  for (genvar half = 0; half < 2; half++) begin : g_check
    logic [63:0] pending_rows;
    logic [3:0]  row_version;

    for (genvar row = 0; row < 64; row++) begin : g_row
      assign pending_rows[row] = pending[2*row+half];
    end

    always_comb begin
      row_version = 4'd0;
      for (int row = 0; row < 64; row++) begin
        row_version = row_version | (version[2*row+half] & {4{check_rows[row]}});
      end
    end

    assign check_match[half] = check_write[half] & (~check_exact[half] | (row_version == check_version[4*half +: 4]));
    assign check_open[half] = |(pending_rows & check_rows);
    assign check_conflict[half] = (tile_c == check_row[5:3]) & rows[{check_row[2:0], 1'(half)}];
    assign check_ok[half] = check_match[half] & check_open[half] & ~(check_conflict[half] & grant_now);
  end

  // Update the pending bits and versions
  for (genvar slice = 0; slice < 128; slice++) begin : g_state
    // Pending and not granted is already in the update, so the restore
    // needs only the row and the version match here
    logic restored;
    assign restored = check_rows[slice / 2] & check_match[slice % 2];

    always_ff @(posedge clk) begin
      if (reset) begin
        pending[slice] <= 1'b0;
        version[slice] <= 4'd0;
      end else begin
        pending[slice] <= switch_in | (pending[slice] & ~grant[slice] & ~restored);
        version[slice] <= version[slice] + 4'(grant[slice]);
      end
    end
  end

  assign row_versions = {version[{row_query, 1'b1}], version[{row_query, 1'b0}]};
  always_comb begin
    slice_version = 4'd0;
    for (int slice = 0; slice < 128; slice++) begin
      slice_version = slice_version | (version[slice] & {4{slice_select[slice]}});
    end
  end

  assign slice_pending = |(pending & slice_select);
  assign pending_bits = pending;

endmodule
