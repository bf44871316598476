// ECO 1 logic added to the fetch

module tce_fetch_eco1 (
  input  logic         clk,

  // nets of the released layout
  input  logic [127:0] pending_n,
  input  logic [6:0]   decide_slice_n,
  input  logic         header_waiting_n,
  input  logic [1:0]   queue_count_n,
  input  logic         issue_count_next,
  input  logic         issue_count_n,
  input  logic         reset_third_n,
  input  logic         scan_mode,
  input  logic         req_ready,
  input  logic [6:0]   req_tag_n,
  input  logic         valid_old,
  input  logic         response_valid_old,
  input  logic [6:0]   response_tag_old,
  input  logic         response_error_old,

  // nets that replace the released ones
  output logic         request_taken,
  output logic         valid_new,
  output logic         response_valid_new,
  output logic [6:0]   response_tag_new,
  output logic         response_error_new
);

  logic         reset;
  logic         queue_push;
  logic [127:0] pending;
  logic [1:0]   queue_count;
  logic         header_waiting;
  logic [6:0]   decide_slice;
  logic         request_waiting;
  logic         head_live;
  logic         withdraw;

  // Recover the fetch's signals from its registers
  // A push is the next state of issue_count[0] differing from its value,
  // outside reset.
  assign reset = ~reset_third_n & ~scan_mode;
  assign queue_push = ~reset & (issue_count_next ^ ~issue_count_n);
  assign pending = ~pending_n;
  assign queue_count = ~queue_count_n;
  assign header_waiting = ~header_waiting_n;
  assign decide_slice = ~decide_slice_n;
  assign request_waiting = (queue_count != 2'd0);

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

  assign pushed_pending = pending_of(pending, pushed_tile, pushed_row);
  assign newest_held_pending = pending_of(pending, newest_tile, newest_row);
  assign older_held_pending = pending_of(pending, older_tile, older_row);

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

  // Pop a withdrawn read into a register of one tag
  logic       withdrawn_full;
  logic [6:0] withdrawn_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      withdrawn_full <= 1'b0;
    end else if (withdrawn_full) begin
      withdrawn_full <= response_valid_old;
    end else begin
      withdrawn_full <= withdraw;
    end
  end

  always_ff @(posedge clk) begin
    if (withdraw && !withdrawn_full) begin
      withdrawn_tag <= ~req_tag_n;
    end
  end

  // Replace the released nets
  assign request_taken = head_live ? req_ready : ~withdrawn_full;
  assign valid_new = valid_old & head_live;
  assign response_valid_new = response_valid_old | (~reset & withdrawn_full);
  assign response_tag_new = response_valid_old ? response_tag_old : withdrawn_tag;
  assign response_error_new = response_error_old & response_valid_old;

endmodule
