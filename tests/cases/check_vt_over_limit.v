// SLVT above the limit

module vt_case (a, b, y);
  input a;
  input b;
  output y;

  wire n1, n2, n3, n4;

  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(b), .Y(n2));
  NAND2xp5_ASAP7_75t_SL u3 (.A(n1), .B(n2), .Y(n3));
  INVx1_ASAP7_75t_R u4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u5 (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_R tap1 ();
endmodule
