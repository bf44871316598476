// Core model

typedef struct packed {
  bit        idle;
  bit [2:0]  tile_a;
  bit [2:0]  tile_b;
  bit [2:0]  tile_c;
  bit [2:0]  read;
  bit        write;
  bit        overwrite;
  bit [15:0] rows;
  bit        zero_data;
} lookup_t;

// Present one lookup a cycle and replay from the first stalled one, as the
// core's issue logic does.
class tce_core;
  tce_rng rng;
  lookup_t queue[$];
  bit quiet;
  bit random_ops;
  bit [7:0] tile_mask;
  int write_percent;
  int overwrite_percent;
  int zeroing_percent;
  int zero_data_percent;
  int full_rows_percent;
  int idle_percent;

  // lookups presented in cycles c, c-1 and c-2
  bit shown_valid[3];
  lookup_t shown[3];
  bit shown_ghost[3];

  bit next_valid;
  lookup_t next;
  int executed;
  int replays;

  function new(tce_rng generator);
    rng = generator;
    quiet = 1;
    random_ops = 0;
    tile_mask = 8'hFF;
    write_percent = 40;
    overwrite_percent = 50;
    zeroing_percent = 4;
    zero_data_percent = 4;
    full_rows_percent = 60;
    idle_percent = 0;
    executed = 0;
    replays = 0;
    next_valid = 0;
    next = '0;
    for (int i = 0; i < 3; i++) begin
      shown_valid[i] = 0;
      shown[i] = '0;
      shown_ghost[i] = 0;
    end
  endfunction

  function int pick_tile();
    int tile;
    if (tile_mask == 0) return 0;
    do tile = rng.below(8); while (!tile_mask[tile]);
    return tile;
  endfunction

  function lookup_t random_lookup();
    lookup_t op = '0;
    op.tile_a = 3'(pick_tile());
    op.tile_b = 3'(pick_tile());
    op.tile_c = 3'(pick_tile());
    op.read = 3'(rng.below(8));
    if (rng.chance(zeroing_percent)) begin
      op.overwrite = 1;
    end else if (rng.chance(write_percent)) begin
      op.write = 1;
      op.overwrite = rng.chance(overwrite_percent);
      op.zero_data = rng.chance(zero_data_percent);
    end
    if (op.write || op.overwrite) begin
      op.rows = rng.chance(full_rows_percent) ? 16'hFFFF : 16'(rng.next64());
      if (op.rows == 0) op.rows = 16'h0001;
    end
    return op;
  endfunction

  // Settle the lookup of cycle c-2 from the stall seen in cycle c. Returns 1
  // when it executes, with the lookup in done.
  function bit settle(bit stall, output lookup_t done);
    done = shown[2];
    if (!shown_valid[2] || shown_ghost[2]) return 0;
    if (!stall) begin
      executed++;
      return 1;
    end
    replays++;
    if (shown_valid[0] && !shown_ghost[0]) queue.push_front(shown[0]);
    if (shown_valid[1] && !shown_ghost[1]) queue.push_front(shown[1]);
    queue.push_front(shown[2]);
    shown_ghost[0] = 1;
    shown_ghost[1] = 1;
    return 0;
  endfunction

  // Choose the lookup of cycle c+1
  function void plan();
    next_valid = 0;
    next = '0;
    if (!quiet && !(idle_percent > 0 && rng.chance(idle_percent))) begin
      if (queue.size() > 0) begin
        next = queue.pop_front();
        next_valid = !next.idle;
        if (next.idle) next = '0;
      end else if (random_ops) begin
        next = random_lookup();
        next_valid = 1;
      end
    end
    shown_valid[2] = shown_valid[1];
    shown[2] = shown[1];
    shown_ghost[2] = shown_ghost[1];
    shown_valid[1] = shown_valid[0];
    shown[1] = shown[0];
    shown_ghost[1] = shown_ghost[0];
    shown_valid[0] = next_valid;
    shown[0] = next;
    shown_ghost[0] = 0;
  endfunction

  function bit busy();
    return shown_valid[0] || shown_valid[1];
  endfunction

  function void push(lookup_t op);
    queue.push_back(op);
  endfunction
endclass
