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
  logic domain_third;
  logic port_third;

  // Assertion and release both pass the first two flops, so every flop of
  // the domain enters and leaves reset at one timed edge. The third stage is
  // doubled behind the synchronized output: one copy fans out to the whole
  // domain, and one with a few loads drives the overrides at the ports,
  // which have little time to reach them.
  always_ff @(posedge clk) begin
    first <= ~rst_n;
    second <= first;
    domain_third <= second;
    port_third <= second;
  end

  assign reset = domain_third & ~scan_mode;
  assign port_reset = port_third & ~scan_mode;

endmodule
