// Random numbers

// Use an own generator, so a run repeats from its seed whatever the simulator
// does to $urandom.
class tce_rng;
  bit [63:0] state;

  function new(longint unsigned seed);
    state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (state == 0) state = 64'h1;
    repeat (4) void'(next64());
  endfunction

  function bit [63:0] next64();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function int below(int n);
    if (n <= 1) return 0;
    return int'(next64() % 64'(n));
  endfunction

  function int range(int lo, int hi);
    return lo + below(hi - lo + 1);
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction

  function beat_t beat();
    beat_t value;
    for (int i = 0; i < 8; i++) value[64*i +: 64] = next64();
    if (value == 0) value[0] = 1'b1;
    return value;
  endfunction
endclass
