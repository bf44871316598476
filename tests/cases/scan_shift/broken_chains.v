// Stitched netlist with two broken chains

module broken_chains (clk_eng, clk_ctl, rst_eng_n, rst_ctl_n, scan_en, scan_mode, scan_in, scan_out);
  input clk_eng;
  input clk_ctl;
  input rst_eng_n;
  input rst_ctl_n;
  input scan_en;
  input scan_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire a1;
  wire a2;
  wire b1;
  wire c1;

  // Chain 0 skips its second flop
  SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk_eng), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a1));
  SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk_eng), .D(1'b0), .SE(scan_en), .SI(a1), .QN(a2));
  SDFHx2_ASAP7_75t_SL chain0_flop2 (.CLK(clk_eng), .D(1'b0), .SE(scan_en), .SI(a1), .QN(scan_out[0]));

  // Chain 1 holds a flop of the other clock
  SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk_ctl), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b1));
  SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk_eng), .D(1'b0), .SE(scan_en), .SI(b1), .QN(scan_out[1]));

  // Chain 2 is whole
  SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clk_eng), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(c1));
  SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(clk_eng), .D(1'b0), .SE(scan_en), .SI(c1), .QN(scan_out[2]));
endmodule
