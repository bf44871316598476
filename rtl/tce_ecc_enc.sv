// SEC-DED encoder

module tce_ecc_enc (
  input  logic [63:0] data,
  output logic [7:0]  check
);

`include "tce_hsiao.svh"

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_check
    localparam logic [63:0] MASK = hsiao_row(3'(bit_index));
    assign check[bit_index] = ^(data & MASK);
  end

endmodule
