// Reset synchronizer

module tce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic first;
  logic second;

  // Assertion and release both pass the two flops, so every flop of the
  // domain enters and leaves reset at one timed edge.
  always_ff @(posedge clk) begin
    first <= ~rst_n;
    second <= first;
  end

  assign reset = second & ~scan_mode;

endmodule
