// Compactor: drain of a staging slot to L2

module tce_drain #(
  parameter int STAGING_SLOTS = 4,
  parameter int L2W_CREDITS = 128
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          gate_test,

  input  logic          start,
  input  logic [1:0]    start_slot,
  input  logic [3:0]    start_ctx,
  input  logic [41:0]   start_base,
  input  logic          start_full,
  input  logic          abandon,

  // bitmaps of the slot being drained, and of every slot for headers
  input  logic [127:0]  live,
  input  logic [127:0]  poison,
  input  logic [STAGING_SLOTS-1:0][127:0] slot_in_use,
  input  logic [STAGING_SLOTS-1:0][127:0] slot_zero,

  // read path sharing
  input  logic          restore_busy,
  input  logic          snapshot_write,
  // The bank bit goes unused with two slots
  // verilator lint_off UNUSEDSIGNAL
  input  logic          snapshot_bank,
  // verilator lint_on UNUSEDSIGNAL
  output logic          read_request,
  output logic [1:0]    read_slot,
  output logic [5:0]    read_row,
  input  logic          decoded_valid,
  input  logic [1023:0] decoded_data,
  input  logic [15:0]   decoded_uncorrectable,

  // L2 write channel
  output logic          l2w_valid,
  input  logic          l2w_ready,
  output logic [41:0]   l2w_addr,
  output logic [1:0]    l2w_id,
  output logic [511:0]  l2w_data,
  output logic          l2w_poison,
  input  logic          l2w_credit,
  input  logic [1:0]    l2w_credit_id,

  output logic          finished,
  output logic [STAGING_SLOTS-1:0][7:0] outstanding,
  output logic [STAGING_SLOTS-1:0][3:0] outstanding_ctx
);

  // Beats held from issue until they leave the output register. The loop from
  // issue back to a freed reservation is nine cycles, and rows come two beats
  // at a time, so ten keep one beat a cycle. The output register holds one of
  // them, so the FIFO needs one entry less.
  localparam int BEATS = 10;
  localparam int ENTRIES = BEATS - 1;
  localparam int BANKS = (STAGING_SLOTS > 2) ? 2 : 1;
  localparam int SLOT_BITS = $clog2(STAGING_SLOTS);
  localparam logic [31:0] FORMAT_WORD = 32'h54434531;

  logic        active;
  logic [1:0]  slot;
  logic [3:0]  ctx;
  logic [41:0] base;
  logic        full;
  logic        header_pending;
  logic [63:0] rows_left;
  logic [63:0] left_low;
  logic [63:0] left_high;
  logic [7:0]  beat_count;

  // Pick the next row that holds a live slice
  logic        candidate_valid;
  logic [5:0]  candidate_row;
  logic [1:0]  candidate_live;
  logic [5:0]  first_row;
  logic        first_found;
  logic [63:0] first_select;
  logic        candidate_take;
  logic [63:0] live_low;
  logic [63:0] live_high;

  // Keep the slices left to read as two row maps, so that the next row's
  // live pair comes from a one-hot select and not through the slot's bitmaps
  for (genvar row = 0; row < 64; row++) begin : g_row_live
    assign live_low[row] = live[2*row];
    assign live_high[row] = live[2*row+1];
  end

  assign rows_left = left_low | left_high;

  tce_first_set #(.WIDTH(64)) u_first (
    .bits   (rows_left),
    .found  (first_found),
    .index  (first_row),
    .lowest (first_select)
  );

  // Issue the header or a row against free beats and credits
  logic [3:0] reserved;
  logic [8:0] total_outstanding;
  logic [1:0] beats_needed;
  logic       bank_free;
  logic       room;
  logic       issue_header;
  logic       issue_row;
  logic       issue_any;
  logic [1:0] issue_beats;
  logic [7:0] issue_offset;

  assign beats_needed = header_pending ? 2'd1 : 2'(candidate_live[0]) + 2'(candidate_live[1]);
  assign room = ({1'b0, reserved} + 5'(beats_needed) <= 5'(BEATS)) & (total_outstanding + 9'(beats_needed) <= 9'(L2W_CREDITS));

  if (BANKS == 2) begin : g_bank_two
    assign bank_free = ~snapshot_write | (snapshot_bank != candidate_row[0]);
  end else begin : g_bank_one
    assign bank_free = ~snapshot_write;
  end

  assign issue_header = active & header_pending & ~restore_busy & room;
  assign issue_row = active & ~header_pending & candidate_valid & ~restore_busy & bank_free & room;
  assign issue_any = issue_header | issue_row;
  assign issue_beats = issue_header ? 2'b01 : (issue_row ? candidate_live : 2'b00);
  assign candidate_take = ~candidate_valid | issue_row;
  assign issue_offset = header_pending ? 8'd0 : (full ? {1'b0, candidate_row, ~candidate_live[0]} : beat_count);

  assign read_request = issue_row;
  assign read_slot = slot;
  assign read_row = candidate_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      header_pending <= 1'b0;
      candidate_valid <= 1'b0;
      left_low <= 64'd0;
      left_high <= 64'd0;
      finished <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      header_pending <= ~start_full;
      candidate_valid <= 1'b0;
      left_low <= live_low;
      left_high <= live_high;
      finished <= 1'b0;
    end else if (abandon) begin
      active <= 1'b0;
      header_pending <= 1'b0;
      candidate_valid <= 1'b0;
      left_low <= 64'd0;
      left_high <= 64'd0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      if (issue_header) begin
        header_pending <= 1'b0;
      end
      if (candidate_take) begin
        candidate_valid <= first_found;
        left_low <= left_low & ~first_select;
        left_high <= left_high & ~first_select;
      end
      if (active && !header_pending && !candidate_valid && !first_found) begin
        active <= 1'b0;
        finished <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_take && first_found) begin
      candidate_row <= first_row;
      candidate_live <= {|(left_high & first_select), |(left_low & first_select)};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot <= start_slot;
      ctx <= start_ctx;
      base <= start_base;
      full <= start_full;
      beat_count <= 8'd1;
    end else if (issue_row) begin
      beat_count <= beat_count + 8'(candidate_live[0]) + 8'(candidate_live[1]);
    end
  end

  // Carry each read's beats beside the read path, six stages to the correction register
  logic [6:1]       token_valid;
  logic [6:1]       token_header;
  logic [6:1][1:0]  token_beats;
  logic [6:1][1:0]  token_poison;
  logic [6:1][1:0]  token_slot;
  logic [6:1][3:0]  token_ctx;
  logic [6:1][41:0] token_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[5:1], issue_any};
    end
  end

  always_ff @(posedge clk) begin
    token_header <= {token_header[5:1], issue_header};
    token_beats <= {token_beats[5:1], issue_beats};
    token_poison <= {token_poison[5:1], poison[2*candidate_row +: 2]};
    token_slot <= {token_slot[5:1], slot};
    token_ctx <= {token_ctx[5:1], ctx};
    token_address <= {token_address[5:1], base + {34'd0, issue_offset}};
  end

  // Form the beats at the correction stage
  logic [1:0]        fifo_write;
  logic [1:0][41:0]  beat_address;
  logic [1:0]        beat_poison;
  logic [511:0]      header_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]        header_slot;
  // verilator lint_on UNUSEDSIGNAL

  assign header_slot = token_slot[6];
  assign header_data = {192'd0, FORMAT_WORD, 28'd0, token_ctx[6], slot_zero[header_slot[SLOT_BITS-1:0]], slot_in_use[header_slot[SLOT_BITS-1:0]]};

  assign fifo_write = token_valid[6] ? token_beats[6] : 2'b00;
  assign beat_address[0] = token_address[6];
  assign beat_address[1] = token_address[6] + 42'(token_beats[6][0]);
  assign beat_poison[0] = ~token_header[6] & (token_poison[6][0] | |decoded_uncorrectable[7:0]);
  assign beat_poison[1] = token_poison[6][1] | |decoded_uncorrectable[15:8];

  // Queue the beats for the L2 port
  localparam int INDEX = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0][41:0]  fifo_address;
  logic [ENTRIES-1:0][1:0]   fifo_slot;
  logic [ENTRIES-1:0]        fifo_poison;
  logic [INDEX-1:0]          write_pointer;
  logic [INDEX-1:0]          read_pointer;
  logic [INDEX:0]            fifo_count;
  logic [INDEX-1:0]          second_pointer;
  logic                      pop;
  logic                      transfer;
  logic                      l2w_valid_q;
  logic [1:0]                pushed;

  function automatic logic [INDEX-1:0] advance(input logic [INDEX-1:0] pointer);
    return (pointer == INDEX'(ENTRIES - 1)) ? '0 : pointer + INDEX'(1);
  endfunction

  assign second_pointer = (fifo_write == 2'b11) ? advance(write_pointer) : write_pointer;
  assign transfer = l2w_valid_q & l2w_ready;
  assign pop = (fifo_count != '0) & (~l2w_valid_q | l2w_ready);
  assign pushed = 2'(fifo_write[0]) + 2'(fifo_write[1]);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_fifo
    always_ff @(posedge clk) begin
      if (fifo_write[0] && (write_pointer == INDEX'(entry))) begin
        fifo_address[entry] <= beat_address[0];
        fifo_poison[entry] <= beat_poison[0];
        fifo_slot[entry] <= token_slot[6];
      end else if (fifo_write[1] && (second_pointer == INDEX'(entry))) begin
        fifo_address[entry] <= beat_address[1];
        fifo_poison[entry] <= beat_poison[1];
        fifo_slot[entry] <= token_slot[6];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      l2w_valid_q <= 1'b0;
    end else begin
      if (fifo_write != 2'b00) begin
        write_pointer <= advance(second_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
        l2w_valid_q <= 1'b1;
      end else if (transfer) begin
        l2w_valid_q <= 1'b0;
      end
      fifo_count <= fifo_count + (INDEX+1)'(pushed) - (INDEX+1)'(pop);
    end
  end

  // Keep the beat data in eight column groups of 64 bits, each with its own
  // copy of the pointers and of the header select, so that no flop fans out
  // to all 512 bits of the ten entries
  for (genvar group = 0; group < 8; group++) begin : g_group
    logic [INDEX-1:0]          group_write;
    logic [INDEX-1:0]          group_read;
    logic                      group_header;
    logic [INDEX-1:0]          group_second;
    logic [63:0]               group_low;
    logic [ENTRIES-1:0][63:0]  group_data;
    logic [63:0]               group_head;

    always_ff @(posedge clk) begin
      if (reset) begin
        group_write <= '0;
        group_read <= '0;
        group_header <= 1'b0;
      end else begin
        if (fifo_write != 2'b00) begin
          group_write <= advance(group_second);
        end
        if (pop) begin
          group_read <= advance(group_read);
        end
        group_header <= token_header[5];
      end
    end

    assign group_second = (fifo_write == 2'b11) ? advance(group_write) : group_write;
    assign group_low = group_header ? header_data[64*group +: 64] : decoded_data[64*group +: 64];

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic load_low;
      logic load_high;

      assign load_low = fifo_write[0] & (group_write == INDEX'(entry));
      assign load_high = fifo_write[1] & (group_second == INDEX'(entry));

      tce_stage_reg #(.WIDTH(64)) u_entry (
        .clk       (clk),
        .gate_test (gate_test),
        .enable    (load_low | load_high),
        .d         (load_low ? group_low : decoded_data[512 + 64*group +: 64]),
        .q         (group_data[entry])
      );
    end

    // Select the head entry with an AND-OR mux
    always_comb begin
      group_head = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (group_read == INDEX'(entry)) begin
          group_head = group_head | group_data[entry];
        end
      end
    end

    // Hold the output register until the beat transfers
    tce_stage_reg #(.WIDTH(64)) u_output (
      .clk       (clk),
      .gate_test (gate_test),
      .enable    (pop),
      .d         (group_head),
      .q         (l2w_data[64*group +: 64])
    );
  end

  // Select the head's address, slot and poison
  logic [41:0]  head_address;
  logic [1:0]   head_slot;
  logic         head_poison;

  always_comb begin
    head_address = '0;
    head_slot = '0;
    head_poison = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (read_pointer == INDEX'(entry)) begin
        head_address = head_address | fifo_address[entry];
        head_slot = head_slot | fifo_slot[entry];
        head_poison = head_poison | fifo_poison[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      l2w_addr <= head_address;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      l2w_id <= 2'd0;
      l2w_poison <= 1'b0;
    end else if (pop) begin
      l2w_id <= head_slot;
      l2w_poison <= head_poison;
    end
  end

  assign l2w_valid = l2w_valid_q;

  // Reserve beats from issue until they leave the output register
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 4'd0;
    end else begin
      reserved <= reserved + 4'(issue_beats[0]) + 4'(issue_beats[1]) - 4'(transfer);
    end
  end

  // Register the credits at the port, since the counters are far from the L2 pins.
  // A credit then counts a cycle late, which only holds a slot a cycle longer.
  logic       credit_valid;
  logic [1:0] credit_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= l2w_credit;
    end
  end

  always_ff @(posedge clk) begin
    credit_slot <= l2w_credit_id;
  end

  // Count each slot's beats from issue to commit
  for (genvar index = 0; index < STAGING_SLOTS; index++) begin : g_outstanding
    logic added;
    logic credited;

    assign added = issue_any & (slot == 2'(index));
    assign credited = credit_valid & (credit_slot == 2'(index));

    always_ff @(posedge clk) begin
      if (reset) begin
        outstanding[index] <= 8'd0;
        outstanding_ctx[index] <= 4'd0;
      end else begin
        outstanding[index] <= outstanding[index] + (added ? 8'(issue_beats[0]) + 8'(issue_beats[1]) : 8'd0) - 8'(credited);
        if (added) begin
          outstanding_ctx[index] <= ctx;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      total_outstanding <= 9'd0;
    end else begin
      total_outstanding <= total_outstanding + 9'(issue_beats[0]) + 9'(issue_beats[1]) - 9'(credit_valid);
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

  // Check that read data arrives with its token
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) (token_valid[6] && !token_header[6]) |-> decoded_valid);

endmodule
