// ECO 2 logic added to the format bits

module tce_status_eco2 (
  // nets of the released layout
  input  logic [15:0] full_next_old,
  input  logic        ctx_write_n,
  input  logic        write_full_n,
  input  logic [3:0]  write_ctx_n,
  input  logic        write_value_n,
  input  logic        engine_third_n,
  input  logic        control_third_n,
  input  logic        scan_mode,

  // nets that replace the released ones
  output logic [15:0] full_next_new
);

  logic engine_reset;
  logic control_reset;
  logic take;

  // Recover the resets as the synchronizers give them
  assign engine_reset = ~engine_third_n & ~scan_mode;
  assign control_reset = ~control_third_n & ~scan_mode;

  // Write a set_full pulse over the reload in an engine reset
  assign take = engine_reset & ~control_reset & ~ctx_write_n & ~write_full_n;

  for (genvar index = 0; index < 16; index++) begin : g_bit
    assign full_next_new[index] = (take && (~write_ctx_n == 4'(index))) ? ~write_value_n : full_next_old[index];
  end

endmodule
