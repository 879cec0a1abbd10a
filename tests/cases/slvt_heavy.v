// Netlist with 40% of its cells in SLVT
module slvt_heavy (a, b, c, y, z);
  input a;
  input b;
  input c;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  NOR2x1_ASAP7_75t_L u_nor (.A(n2), .B(c), .Y(n3));
  BUFx2_ASAP7_75t_L u_buf (.A(n3), .Y(y));
  AND2x2_ASAP7_75t_R u_and (.A(a), .B(c), .Y(z));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
