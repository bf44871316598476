// Netlist with too many SLVT cells

module slvt_heavy (a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire n2;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_invert (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buffer (.A(n2), .Y(y));
  INVx1_ASAP7_75t_L u_output (.A(n1), .Y(z));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLER_ASAP7_75t_R u_fill ();
endmodule
