// Register value history

// Values that an engine-side register held, so a read that crosses into the
// control domain can be matched against any value of a short window.
class tce_track;
  longint when[$];
  bit [31:0] low[$];
  bit [31:0] high[$];
  bit [31:0] care[$];
  bit ranged;

  function new(bit is_range = 0);
    ranged = is_range;
  endfunction

  function void set(longint cycle, bit [31:0] v, bit [31:0] known = '1);
    put(cycle, v, v, known);
  endfunction

  function void put(longint cycle, bit [31:0] lo, bit [31:0] hi, bit [31:0] known = '1);
    if (low.size() > 0 && low[$] == lo && high[$] == hi && care[$] == known) return;
    when.push_back(cycle);
    low.push_back(lo);
    high.push_back(hi);
    care.push_back(known);
    while (when.size() > 64 && when[1] < cycle - 400) begin
      void'(when.pop_front());
      void'(low.pop_front());
      void'(high.pop_front());
      void'(care.pop_front());
    end
  endfunction

  function bit [31:0] now();
    return low.size() > 0 ? low[$] : '0;
  endfunction

  // Accept v when some entry held during [t0, t1] matches it
  function bit match(bit [31:0] v, longint t0, longint t1, bit [31:0] mask = '1);
    for (int i = 0; i < when.size(); i++) begin
      longint start = when[i];
      longint stop = (i + 1 < when.size()) ? when[i+1] - 1 : t1;
      if (stop < t0 || start > t1) continue;
      if (ranged) begin
        if (v >= low[i] && v <= high[i]) return 1;
      end else if ((v & mask & care[i]) == (low[i] & mask & care[i])) begin
        return 1;
      end
    end
    return 0;
  endfunction
endclass
