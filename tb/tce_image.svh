// Context image

class tce_image;
  int ctx;
  beat_t data[SLICES];
  bit [127:0] inuse;
  bit [127:0] zero;
  bit [127:0] poison;

  function new(int number = 0);
    ctx = number;
    inuse = '0;
    zero = '0;
    poison = '0;
    foreach (data[s]) data[s] = '0;
  endfunction

  function bit live(int s);
    return inuse[s] && !zero[s];
  endfunction

  function bit is_full();
    return (inuse & ~zero) == {128{1'b1}};
  endfunction

  function int live_count();
    int count = 0;
    for (int s = 0; s < SLICES; s++) count += int'(live(s));
    return count;
  endfunction

  function tce_image copy();
    tce_image other = new(ctx);
    other.data = data;
    other.inuse = inuse;
    other.zero = zero;
    other.poison = poison;
    return other;
  endfunction

  // Return the data that a restore writes into slice s
  function beat_t restored(int s);
    return live(s) ? data[s] : '0;
  endfunction

  function beat_t header();
    beat_t value = '0;
    value[127:0] = inuse;
    value[255:128] = zero;
    value[259:256] = 4'(ctx);
    value[319:288] = FORMAT_WORD;
    return value;
  endfunction

  // Number of L2 beats in the save area
  function int beat_count();
    return is_full() ? SLICES : 1 + live_count();
  endfunction

  // Slice of beat j, or -1 for the header
  function int beat_slice(int j);
    int rank = 0;
    if (is_full()) return j;
    if (j == 0) return -1;
    for (int s = 0; s < SLICES; s++) begin
      if (live(s)) begin
        if (rank == j - 1) return s;
        rank++;
      end
    end
    return -2;
  endfunction

  function bit equal(tce_image other);
    if (inuse != other.inuse || zero != other.zero || poison != other.poison) return 0;
    for (int s = 0; s < SLICES; s++)
      if (live(s) && !poison[s] && data[s] != other.data[s]) return 0;
    return 1;
  endfunction
endclass
