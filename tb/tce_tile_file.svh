// Tile file

class tce_tile_file;
  row_t rows[ROWS];
  bit [127:0] poison;
  bit held_valid;
  bit [5:0] held_row;
  row_t held_data;
  bit out_valid;
  bit [5:0] out_row;
  row_t out_data;

  function new(tce_rng rng);
    foreach (rows[r]) rows[r] = {rng.beat(), rng.beat()};
    poison = '0;
    held_valid = 0;
    held_row = '0;
    held_data = '0;
    out_valid = 0;
    out_row = '0;
    out_data = '0;
  endfunction

  function beat_t slice(int s);
    return rows[s / 2][512 * (s % 2) +: 512];
  endfunction

  function void write_slice(int s, beat_t value);
    rows[s / 2][512 * (s % 2) +: 512] = value;
    poison[s] = 1'b0;
  endfunction

  // Take the request of this cycle, and give the one of the cycle before,
  // so each row comes back exactly two cycles after its request.
  function void cycle(bit request, bit [5:0] row);
    out_valid = held_valid;
    out_row = held_row;
    out_data = held_data;
    held_valid = request;
    held_row = row;
    held_data = request ? rows[row] : '0;
  endfunction

  function void restore_write(bit [5:0] row, bit [1:0] we, bit [1:0] poisoned, row_t value);
    for (int i = 0; i < 2; i++) begin
      if (we[i]) begin
        rows[row][512*i +: 512] = value[512*i +: 512];
        poison[2*row + i] = poisoned[i];
      end
    end
  endfunction

  function void reset_port();
    held_valid = 0;
    out_valid = 0;
  endfunction
endclass
