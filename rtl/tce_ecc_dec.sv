// SEC-DED syndrome and correction stages

module tce_ecc_dec (
  input  logic        clk,
  input  logic        reset,
  input  logic        gate_test,
  input  logic        valid_in,
  input  logic [63:0] data_in,
  input  logic [7:0]  check_in,
  output logic        valid_out,
  output logic [63:0] data_out,
  output logic        corrected,
  output logic        uncorrectable
);

`include "tce_hsiao.svh"

  logic [7:0]  expected;
  logic        syndrome_valid;
  logic [63:0] syndrome_data;
  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic        data_error;
  logic        check_error;
  logic        any_error;

  // Compute the syndrome
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_expected
    localparam logic [63:0] MASK = hsiao_row(3'(bit_index));
    assign expected[bit_index] = ^(data_in & MASK);
  end

  tce_stage_reg #(.WIDTH(72)) u_syndrome (
    .clk       (clk),
    .gate_test (gate_test),
    .enable    (valid_in),
    .d         ({check_in ^ expected, data_in}),
    .q         ({syndrome, syndrome_data})
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      syndrome_valid <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      syndrome_valid <= valid_in;
      valid_out <= syndrome_valid;
    end
  end

  // Correct one bit and flag two
  for (genvar index = 0; index < 64; index++) begin : g_flip
    localparam logic [7:0] COLUMN = hsiao_column(index);
    assign flip[index] = (syndrome == COLUMN);
  end

  assign data_error = |flip;
  assign check_error = (syndrome != 8'h00) && ((syndrome & (syndrome - 8'h01)) == 8'h00);
  assign any_error = (syndrome != 8'h00);

  tce_stage_reg #(.WIDTH(66)) u_correct (
    .clk       (clk),
    .gate_test (gate_test),
    .enable    (syndrome_valid),
    .d         ({any_error & ~data_error & ~check_error, data_error | check_error, syndrome_data ^ flip}),
    .q         ({uncorrectable, corrected, data_out})
  );

endmodule
