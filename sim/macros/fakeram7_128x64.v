// 128x64 single-port SRAM, behavioural

// Bit flips that a testbench asks for. A macro finds its place from its
// instance path, which keeps g_bank[B].g_column[C] also in a flat netlist.
package fakeram7_faults;

  // bits to invert on a write, by key_of(18 * bank + column, address)
  bit [63:0] flips [int];

  // Read the number in brackets that follows a name in a path
  function automatic int number_after(string path, string name);
    int value;
    int position;
    for (int start = 0; start + name.len() < path.len(); start++) begin
      if (path.substr(start, start + name.len() - 1) == name) begin
        value = 0;
        position = start + name.len();
        while (position < path.len() && path.getc(position) >= "0" && path.getc(position) <= "9") begin
          value = 10 * value + int'(path.getc(position)) - int'("0");
          position++;
        end
        if (position < path.len() && path.getc(position) == "]") return value;
      end
    end
    return -1;
  endfunction

  function automatic int place_of(string path);
    int bank;
    int column;
    bank = number_after(path, "g_bank[");
    column = number_after(path, "g_column[");
    if (bank < 0 || column < 0) return -1;
    return 18 * bank + column;
  endfunction

  function automatic int key_of(int place, bit [6:0] address);
    return 128 * place + int'(address);
  endfunction

  function automatic bit [63:0] flips_at(int place, bit [6:0] address);
    if (place < 0 || !flips.exists(key_of(place, address))) return 64'd0;
    return flips[key_of(place, address)];
  endfunction

endpackage

module fakeram7_128x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [6:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] memory [0:127];
  integer place;

  initial place = fakeram7_faults::place_of($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in && fakeram7_faults::flips.num() != 0) begin
        memory[addr_in] <= wd_in ^ fakeram7_faults::flips_at(place, addr_in);
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
