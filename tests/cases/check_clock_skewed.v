// Clock with a long branch

module clock_case (clk, d, q0, q1);
  input clk;
  input d;
  output q0;
  output q1;

  wire c1, c2, c3, c4, c5, c6;

  DFFHQNx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .QN(q0));

  BUFx2_ASAP7_75t_R b1 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_R b2 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_R b3 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_R b4 (.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_R b5 (.A(c4), .Y(c5));
  BUFx2_ASAP7_75t_R b6 (.A(c5), .Y(c6));
  DFFHQNx1_ASAP7_75t_R f1 (.CLK(c6), .D(d), .QN(q1));
endmodule
