// L2 model

class tce_l2;
  tce_rng rng;
  beat_t mem[addr_t];
  bit mem_poison[addr_t];

  // write channel behaviour
  int ready_percent;
  bit ready_low;
  int credit_min;
  int credit_max;
  addr_t slow_addr[$];
  int slow_delay;
  bit hold_credits;

  // read channel behaviour
  int req_ready_percent;
  int read_min;
  int read_max;
  bit read_shuffle;
  bit hold_reads;
  addr_t err_addr[$];

  typedef struct {
    addr_t addr;
    beat_t data;
    bit poison;
    int id;
    int ctx;
    longint due;
  } write_t;
  write_t writes[$];

  typedef struct {
    bit [6:0] tag;
    addr_t addr;
    beat_t data;
    bit err;
    longint due;
  } read_t;
  read_t reads[$];

  // inputs of the next cycle
  bit ready;
  bit credit;
  bit [1:0] credit_id;
  write_t credit_beat;
  bit req_ready;
  bit rsp_valid;
  bit [6:0] rsp_tag;
  beat_t rsp_data;
  bit rsp_err;
  addr_t rsp_addr;

  int writes_seen;
  int reads_seen;

  function new(tce_rng generator);
    rng = generator;
    ready_percent = 100;
    ready_low = 0;
    credit_min = 2;
    credit_max = 12;
    slow_delay = 0;
    hold_credits = 0;
    req_ready_percent = 100;
    read_min = 4;
    read_max = 20;
    read_shuffle = 1;
    hold_reads = 0;
    writes_seen = 0;
    reads_seen = 0;
    clear_outputs();
  endfunction

  function void clear_outputs();
    ready = 0;
    credit = 0;
    credit_id = '0;
    req_ready = 0;
    rsp_valid = 0;
    rsp_tag = '0;
    rsp_data = '0;
    rsp_err = 0;
    rsp_addr = '0;
  endfunction

  function void preload(addr_t addr, beat_t data, bit poisoned = 0);
    mem[addr] = data;
    mem_poison[addr] = poisoned;
  endfunction

  function beat_t peek(addr_t addr);
    return mem.exists(addr) ? mem[addr] : '0;
  endfunction

  function int commit_delay(addr_t addr);
    foreach (slow_addr[i])
      if (slow_addr[i] == addr) return slow_delay;
    return rng.range(credit_min, credit_max);
  endfunction

  // Record the transfers of cycle c
  function void accept_write(longint c, addr_t addr, beat_t data, bit poisoned, int id, int ctx);
    write_t w;
    w.addr = addr;
    w.data = data;
    w.poison = poisoned;
    w.id = id;
    w.ctx = ctx;
    w.due = c + commit_delay(addr);
    writes.push_back(w);
    writes_seen++;
  endfunction

  function void accept_read(longint c, bit [6:0] tag, addr_t addr);
    read_t r;
    r.tag = tag;
    r.addr = addr;
    r.data = peek(addr);
    r.err = mem_poison.exists(addr) ? mem_poison[addr] : 1'b0;
    foreach (err_addr[i]) begin
      if (err_addr[i] == addr) begin
        r.err = 1'b1;
        err_addr.delete(i);
        break;
      end
    end
    r.due = c + rng.range(read_min, read_max);
    reads.push_back(r);
    reads_seen++;
  endfunction

  // Commit the beat whose credit is on the port in this cycle
  function void commit();
    if (credit) begin
      mem[credit_beat.addr] = credit_beat.data;
      mem_poison[credit_beat.addr] = credit_beat.poison;
    end
  endfunction

  // Choose the inputs of cycle c+1
  function void plan(longint c, bit in_reset);
    int pick;
    clear_outputs();
    if (in_reset) begin
      writes.delete();
      reads.delete();
      return;
    end
    ready = !ready_low && rng.chance(ready_percent);
    req_ready = rng.chance(req_ready_percent);

    if (!hold_credits) begin
      pick = -1;
      foreach (writes[i]) begin
        if (writes[i].due <= c + 1 && (pick < 0 || writes[i].due < writes[pick].due)) pick = i;
      end
      if (pick >= 0) begin
        credit = 1;
        credit_id = 2'(writes[pick].id);
        credit_beat = writes[pick];
        writes.delete(pick);
      end
    end

    // responses wait while hold_reads is set, and then come back to back
    pick = -1;
    foreach (reads[i]) begin
      if (reads[i].due <= c + 1 && !hold_reads) begin
        if (pick < 0) pick = i;
        else if (read_shuffle && rng.chance(50)) pick = i;
      end
    end
    if (pick >= 0) begin
      rsp_valid = 1;
      rsp_tag = reads[pick].tag;
      rsp_data = reads[pick].data;
      rsp_err = reads[pick].err;
      rsp_addr = reads[pick].addr;
      reads.delete(pick);
    end
  endfunction

  // Reset of the L2 side with rst_eng_n: uncommitted beats are dropped
  function void reset();
    writes.delete();
    reads.delete();
    clear_outputs();
  endfunction
endclass
