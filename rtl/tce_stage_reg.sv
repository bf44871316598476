// Gated pipeline register

module tce_stage_reg #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             gate_test,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gclk;

  tce_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (gate_test),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    q <= d;
  end

endmodule
