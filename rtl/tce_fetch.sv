// Expander: header and slice reads, reorder buffer, in-order release

module tce_fetch #(
  parameter int ROB_ENTRIES = 128
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         gate_test,

  input  logic         start,
  input  logic [41:0]  start_base,
  input  logic         start_full,
  input  logic [6:0]   rows_considered,

  // scoreboard
  output logic [127:0] query_select,
  input  logic         query_pending,
  input  logic [3:0]   query_version,
  input  logic [127:0] pending_bits,

  // L2 read channel
  output logic         l2r_req_valid,
  input  logic         l2r_req_ready,
  output logic [41:0]  l2r_req_addr,
  output logic [6:0]   l2r_req_tag,
  input  logic         l2r_rsp_valid,
  input  logic [6:0]   l2r_rsp_tag,
  input  logic [511:0] l2r_rsp_data,
  input  logic         l2r_rsp_err,

  // release to the restore port, a cycle before its check, data at the check
  output logic         early_data,
  output logic         release_valid,
  output logic [5:0]   release_row,
  output logic [1:0]   release_write,
  output logic [511:0] release_data,
  output logic [1:0]   release_poison,
  output logic [1:0]   release_in_use,
  output logic [1:0]   release_zero,
  output logic [7:0]   release_version,
  output logic [1:0]   release_exact,

  output logic         done,
  output logic         read_error,
  output logic         header_error
);

  localparam logic [31:0] FORMAT_WORD = 32'h54434531;

  logic        active;
  logic        full;
  logic [41:0] base;

  // Track the header
  logic         header_request;
  logic         header_waiting;
  logic         header_done;
  logic [6:0]   header_tag;
  logic [127:0] header_in_use;
  logic [127:0] header_zero;
  logic         header_bad;

  // Walk the live slices: pick, address, pending check
  logic [127:0] remaining;
  logic [127:0] issued;
  logic         pick_valid;
  logic [6:0]   pick_slice;
  logic [7:0]   pick_offset;
  logic [7:0]   live_count;
  logic         decide_valid;
  logic [6:0]   decide_slice;
  logic [127:0] decide_select;
  logic [41:0]  decide_address;
  logic [7:0]   decided_below;
  logic         walker_empty;

  // Allocate tags in order
  logic [7:0]   issue_count;
  logic [7:0]   free_count;
  logic [6:0]   next_tag;
  logic [7:0]   tags_used;
  logic         tag_free;
  logic [ROB_ENTRIES-1:0]      tag_arrived;
  logic [ROB_ENTRIES-1:0]      tag_error;
  logic [ROB_ENTRIES-1:0][3:0] tag_version;

  logic request_free;
  logic request_waiting;
  logic request_taken;
  logic head_live;
  logic withdraw;
  logic [1:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [41:0] push_address;
  logic [41:0] second_address;
  logic [6:0]  second_tag;
  logic header_issue;
  logic slice_issue;
  logic slice_skip;
  logic decide_move;
  logic pick_move;
  logic header_free;
  logic release_free;

  // Count tags from registers alone, so the issue does not wait on a sum
  assign next_tag = issue_count[6:0];
  assign tags_used = issue_count - free_count;
  assign tag_free = (tags_used < 8'(ROB_ENTRIES));
  assign header_issue = active & header_request & request_free & tag_free;
  assign query_select = decide_select;
  assign slice_issue = decide_valid & query_pending & request_free & tag_free & ~header_issue;
  assign slice_skip = decide_valid & ~query_pending;
  assign decide_move = ~decide_valid | slice_issue | slice_skip;
  assign pick_move = pick_valid & decide_move;
  assign walker_empty = header_done & (remaining == 128'd0) & ~pick_valid & ~decide_valid;

  logic [6:0] first_slice;
  logic       first_found;

  tce_first_set #(.WIDTH(128)) u_first (
    .bits   (remaining),
    .found  (first_found),
    .index  (first_slice),
    .lowest ()
  );

  // Start a fetch and read its header
  logic         response_valid;
  logic [6:0]   response_tag;
  logic         response_error;
  logic [511:0] response_data;
  logic         response_header;
  logic         header_bad_now;

  assign response_header = response_valid & header_waiting & (response_tag == header_tag);
  assign header_bad_now = response_error | (response_data[319:288] != FORMAT_WORD) | |(response_data[255:128] & ~response_data[127:0]);
  assign header_free = response_header;

  always_ff @(posedge clk) begin
    if (start) begin
      full <= start_full;
      base <= start_base;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      header_request <= 1'b0;
      header_waiting <= 1'b0;
      header_done <= 1'b0;
      header_bad <= 1'b0;
    end else if (start) begin
      header_request <= ~start_full;
      header_waiting <= 1'b0;
      header_done <= start_full;
      header_bad <= 1'b0;
    end else begin
      if (header_issue) begin
        header_request <= 1'b0;
        header_waiting <= 1'b1;
      end
      if (response_header) begin
        header_waiting <= 1'b0;
        header_done <= 1'b1;
        header_bad <= header_bad_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_issue) begin
      header_tag <= next_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      header_in_use <= {128{1'b1}};
      header_zero <= 128'd0;
    end else if (response_header) begin
      header_in_use <= response_data[127:0];
      header_zero <= response_data[255:128];
    end
  end

  // Advance the walker
  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= 128'd0;
      pick_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else if (start) begin
      remaining <= start_full ? {128{1'b1}} : 128'd0;
      pick_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      if (response_header) begin
        remaining <= header_bad_now ? 128'd0 : response_data[127:0] & ~response_data[255:128];
      end else if (first_found && (~pick_valid || pick_move)) begin
        remaining[first_slice] <= 1'b0;
      end
      if (~pick_valid || pick_move) begin
        pick_valid <= first_found & ~response_header;
      end
      if (decide_move) begin
        decide_valid <= pick_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      live_count <= 8'd0;
    end else if (first_found && (~pick_valid || pick_move) && !response_header) begin
      pick_slice <= first_slice;
      pick_offset <= full ? {1'b0, first_slice} : live_count + 8'd1;
      live_count <= live_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_move && pick_valid) begin
      decide_slice <= pick_slice;
      decide_select <= 128'd1 << pick_slice;
      decide_address <= base + {34'd0, pick_offset};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      issued <= 128'd0;
      decided_below <= 8'd0;
    end else if (slice_issue || slice_skip) begin
      issued[decide_slice] <= slice_issue;
      decided_below <= {1'b0, decide_slice} + 8'd1;
    end
  end

  // Queue two requests, so that l2r_req_ready only pops them

  assign request_free = (queue_count != 2'd2);
  assign queue_push = header_issue | slice_issue;
  assign queue_pop = request_waiting & request_taken;
  assign push_address = header_issue ? base : decide_address;
  assign request_waiting = (queue_count != 2'd0);
  assign l2r_req_valid = request_waiting & head_live;

  // Recheck queued reads against the pending bits
  //
  // A slice granted while its read waits in the queue loses its read. The
  // queue holds the newest one or two pushes, so each push shifts the slice
  // and its live flag along. The flags take the pending bits a cycle late,
  // so a read can still transfer in the cycle after its slice is granted.
  // The header is never withdrawn.
  //
  // A push settles late in its cycle, behind the scoreboard query, so the
  // entries take it in the next cycle from a registered copy of the push and
  // of the decided slice. Slices are kept as a one-hot tile and row, and the
  // pending bits of the held and the pushed slices are found side by side,
  // so that the push only chooses among the results.
  logic        push_seen;
  logic [7:0]  pushed_tile;
  logic [15:0] pushed_row;
  logic [7:0]  newest_tile;
  logic [15:0] newest_row;
  logic [7:0]  older_tile;
  logic [15:0] older_row;
  logic        newest_live;
  logic        older_live;
  logic        pushed_pending;
  logic        newest_held_pending;
  logic        older_held_pending;
  logic        newest_pending;
  logic        older_pending;
  logic        newest_live_now;
  logic        older_live_now;

  function automatic logic pending_of(input logic [127:0] bits, input logic [7:0] tile, input logic [15:0] row);
    pending_of = 1'b0;
    for (int index = 0; index < 8; index++) begin
      pending_of = pending_of | (tile[index] & |(bits[16*index +: 16] & row));
    end
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      push_seen <= 1'b0;
    end else begin
      push_seen <= queue_push;
    end
  end

  always_ff @(posedge clk) begin
    pushed_tile <= 8'd1 << decide_slice[6:4];
    pushed_row <= 16'd1 << decide_slice[3:0];
  end

  assign pushed_pending = pending_of(pending_bits, pushed_tile, pushed_row);
  assign newest_held_pending = pending_of(pending_bits, newest_tile, newest_row);
  assign older_held_pending = pending_of(pending_bits, older_tile, older_row);

  // Take a push of the last cycle into the entries
  assign newest_pending = push_seen ? pushed_pending : newest_held_pending;
  assign older_pending = push_seen ? newest_held_pending : older_held_pending;
  assign newest_live_now = push_seen | newest_live;
  assign older_live_now = push_seen ? newest_live : older_live;

  assign head_live = (queue_count == 2'd2) ? older_live_now : newest_live_now;
  assign withdraw = request_waiting & ~head_live;

  always_ff @(posedge clk) begin
    if (push_seen) begin
      newest_tile <= pushed_tile;
      newest_row <= pushed_row;
      older_tile <= newest_tile;
      older_row <= newest_row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      newest_live <= 1'b0;
      older_live <= 1'b0;
    end else begin
      newest_live <= newest_live_now & (header_waiting | newest_pending);
      older_live <= older_live_now & (header_waiting | older_pending);
    end
  end

  // Pop a withdrawn read into a register of one tag, and pass that tag on
  // as an error-free response in the next cycle without an L2 response, so
  // the in-order release frees its tag and buffer entry. The scoreboard then
  // refuses the stale slice by its version. Keeping l2r_rsp_valid out of the
  // pop keeps it off the queue's paths.
  logic       withdrawn_full;
  logic [6:0] withdrawn_tag;

  assign request_taken = head_live ? l2r_req_ready : ~withdrawn_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      withdrawn_full <= 1'b0;
    end else if (withdrawn_full) begin
      withdrawn_full <= l2r_rsp_valid;
    end else begin
      withdrawn_full <= withdraw;
    end
  end

  always_ff @(posedge clk) begin
    if (withdraw && !withdrawn_full) begin
      withdrawn_tag <= l2r_req_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  logic load_push;
  logic load_second;

  assign load_push = queue_push & ((queue_count == 2'd0) | ((queue_count == 2'd1) & queue_pop));
  assign load_second = ~load_push & queue_pop & (queue_count == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      l2r_req_tag <= 7'd0;
    end else if (load_push) begin
      l2r_req_tag <= next_tag;
    end else if (load_second) begin
      l2r_req_tag <= second_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (load_push) begin
      l2r_req_addr <= push_address;
    end else if (load_second) begin
      l2r_req_addr <= second_address;
    end
    if (queue_push) begin
      second_address <= push_address;
      second_tag <= next_tag;
    end
  end

  // Register the responses
  // Take the tag and error of an L2 response that is registered outside reset
  logic response_now;

  assign response_now = l2r_rsp_valid & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      read_error <= 1'b0;
      header_error <= 1'b0;
    end else begin
      response_valid <= l2r_rsp_valid | withdrawn_full;
      read_error <= response_valid & ~response_header & response_error;
      header_error <= response_header & header_bad_now;
    end
  end

  always_ff @(posedge clk) begin
    response_tag <= response_now ? l2r_rsp_tag : withdrawn_tag;
    response_error <= response_now & l2r_rsp_err;
  end

  for (genvar macro = 0; macro < 8; macro++) begin : g_response
    tce_stage_reg #(.WIDTH(64)) u_response (
      .clk       (clk),
      .gate_test (gate_test),
      .enable    (l2r_rsp_valid),
      .d         (l2r_rsp_data[64*macro +: 64]),
      .q         (response_data[64*macro +: 64])
    );
  end

  // Release slices in order
  logic [7:0]   release_slice;
  logic [6:0]   release_tag;
  logic [6:0]   slice_now;
  logic [127:0] header_live;
  logic [127:0] zero_class;
  logic         row_open;
  logic         slice_decided;
  logic         emit_pair;
  logic         emit_zero;
  logic         emit_fetched;
  logic         emit_skip;

  assign slice_now = release_slice[6:0];
  assign header_live = header_in_use & ~header_zero;
  assign zero_class = header_bad ? {128{1'b1}} : ~header_live;
  assign row_open = active & header_done & ~release_slice[7] & ({1'b0, slice_now[6:1]} < rows_considered);
  assign slice_decided = walker_empty | ({1'b0, slice_now} < decided_below);

  always_comb begin
    emit_pair = 1'b0;
    emit_zero = 1'b0;
    emit_fetched = 1'b0;
    emit_skip = 1'b0;
    if (row_open) begin
      if (!slice_now[0] && zero_class[slice_now] && zero_class[slice_now + 7'd1]) begin
        emit_pair = 1'b1;
      end else if (zero_class[slice_now]) begin
        emit_zero = 1'b1;
      end else if (slice_decided) begin
        if (!issued[slice_now]) begin
          emit_skip = 1'b1;
        end else if (tag_arrived[release_tag]) begin
          emit_fetched = 1'b1;
        end
      end
    end
  end

  assign release_free = emit_fetched;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      release_slice <= 8'd0;
    end else if (emit_pair) begin
      release_slice <= release_slice + 8'd2;
    end else if (emit_zero || emit_fetched || emit_skip) begin
      release_slice <= release_slice + 8'd1;
    end
  end

  // Keep the tag counts
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_count <= 8'd0;
      free_count <= 8'd0;
      release_tag <= 7'd0;
    end else begin
      if (header_issue || slice_issue) begin
        issue_count <= issue_count + 8'd1;
      end
      free_count <= free_count + 8'(header_free) + 8'(release_free);
      // Slices are released in the order of their tags, which skip the header's
      if (start) begin
        release_tag <= next_tag;
      end else if (header_issue) begin
        release_tag <= next_tag + 7'd1;
      end else if (emit_fetched) begin
        release_tag <= release_tag + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_arrived <= '0;
    end else begin
      if (response_valid && !response_header) begin
        tag_arrived[response_tag] <= 1'b1;
      end
      if (emit_fetched) begin
        tag_arrived[release_tag] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid && !response_header) begin
      tag_error[response_tag] <= response_error;
    end
    if (slice_issue) begin
      tag_version[next_tag] <= query_version;
    end
  end

  // Pass each release through the buffer read
  logic [2:1]      stage_valid;
  logic [2:1]      stage_read;
  logic [2:1][5:0] stage_row;
  logic [2:1][1:0] stage_write;
  logic [2:1][1:0] stage_poison;
  logic [2:1][1:0] stage_in_use;
  logic [2:1][1:0] stage_zero;
  logic [2:1][7:0] stage_version;
  logic [2:1][1:0] stage_exact;
  logic [6:0]      read_tag;

  logic [1:0] next_write;
  logic [1:0] next_poison;
  logic [1:0] next_in_use;
  logic [1:0] next_zero;
  logic [7:0] next_version;
  logic [1:0] next_exact;
  logic [1:0] pair_in_use;
  logic [1:0] pair_zero;
  logic       slice_in_use;
  logic       slice_zero;

  assign pair_in_use = header_bad ? 2'b00 : header_in_use[2*slice_now[6:1] +: 2];
  assign pair_zero = header_bad ? 2'b00 : header_zero[2*slice_now[6:1] +: 2];
  assign slice_in_use = ~header_bad & header_in_use[slice_now];
  assign slice_zero = ~header_bad & header_zero[slice_now];

  always_comb begin
    next_write = 2'b00;
    next_poison = 2'b00;
    next_in_use = 2'b00;
    next_zero = 2'b00;
    next_version = 8'd0;
    next_exact = 2'b00;
    if (emit_pair) begin
      next_write = 2'b11;
      next_poison = {2{header_bad}};
      next_in_use = pair_in_use;
      next_zero = pair_zero;
    end else if (emit_zero) begin
      next_write[slice_now[0]] = 1'b1;
      next_poison[slice_now[0]] = header_bad;
      next_in_use[slice_now[0]] = slice_in_use;
      next_zero[slice_now[0]] = slice_zero;
    end else if (emit_fetched) begin
      next_write[slice_now[0]] = 1'b1;
      next_poison[slice_now[0]] = tag_error[release_tag];
      next_in_use[slice_now[0]] = 1'b1;
      // Use fixed ranges, because synthesis reads a part-select at 4*slice_now[0]
      // as a shift by a negative offset, which simulators resolve differently
      if (slice_now[0]) begin
        next_version[7:4] = tag_version[release_tag];
      end else begin
        next_version[3:0] = tag_version[release_tag];
      end
      next_exact[slice_now[0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_read <= '0;
    end else begin
      stage_valid <= {stage_valid[1], emit_pair | emit_zero | emit_fetched};
      stage_read <= {stage_read[1], emit_fetched};
    end
  end

  always_ff @(posedge clk) begin
    stage_row <= {stage_row[1], slice_now[6:1]};
    stage_write <= {stage_write[1], next_write};
    stage_poison <= {stage_poison[1], next_poison};
    stage_in_use <= {stage_in_use[1], next_in_use};
    stage_zero <= {stage_zero[1], next_zero};
    stage_version <= {stage_version[1], next_version};
    stage_exact <= {stage_exact[1], next_exact};
    read_tag <= release_tag;
  end

  // Write and read the reorder buffer
  logic [511:0] buffer_data;

  for (genvar macro = 0; macro < 8; macro++) begin : g_buffer
    tce_sram_2p u_sram (
      .clk           (clk),
      .test_enable   (gate_test),
      .read_enable   (stage_read[1]),
      .read_address  (read_tag),
      .read_data     (buffer_data[64*macro +: 64]),
      .write_enable  (response_valid & ~response_header),
      .write_address (response_tag),
      .write_data    (response_data[64*macro +: 64])
    );

    tce_stage_reg #(.WIDTH(64)) u_capture (
      .clk       (clk),
      .gate_test (gate_test),
      .enable    (stage_read[2]),
      .d         (buffer_data[64*macro +: 64]),
      .q         (release_data[64*macro +: 64])
    );
  end

  assign early_data = stage_read[2];
  assign release_valid = stage_valid[2];
  assign release_row = stage_row[2];
  assign release_write = stage_write[2];
  assign release_poison = stage_poison[2];
  assign release_in_use = stage_in_use[2];
  assign release_zero = stage_zero[2];
  assign release_version = stage_version[2];
  assign release_exact = stage_exact[2];

  // End the fetch when every slice is released and every read has returned
  logic finished;
  logic release_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_last <= 1'b0;
    end else begin
      release_last <= stage_valid[2];
    end
  end

  assign finished = active & header_done & release_slice[7] & (stage_valid == 2'd0) & ~release_last & (tags_used == 8'd0) & ~request_waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finished;
      if (start) begin
        active <= 1'b1;
      end else if (finished) begin
        active <= 1'b0;
      end
    end
  end

endmodule
