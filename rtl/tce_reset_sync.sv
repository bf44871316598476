// Reset synchronizer

module tce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset,
  output logic port_reset
);

  logic first;
  logic second;
  logic port_second;

  // Assertion and release both pass the two flops, so every flop of the
  // domain enters and leaves reset at one timed edge. The second stage is
  // doubled: one copy for the whole domain, and one with a few loads for
  // the overrides at the ports, which have little time to reach them.
  always_ff @(posedge clk) begin
    first <= ~rst_n;
    second <= first;
    port_second <= first;
  end

  assign reset = second & ~scan_mode;
  assign port_reset = port_second & ~scan_mode;

endmodule
