// A block of mostly SLVT cells, which the Vt mix check must reject
module amber_ofu (clk_core, a, b, y);
  input clk_core;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk_core), .D(n3), .QN(y));
  TAPCELL_ASAP7_75t_R u_tap_0 ();
  TAPCELL_ASAP7_75t_R u_tap_1 ();
  TAPCELL_ASAP7_75t_R u_tap_2 ();
endmodule
