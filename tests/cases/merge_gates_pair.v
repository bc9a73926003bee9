// Clock gate cloned by the tree, its enable behind an inverter pair
module merge_case (clk, en, se, q_clk, c_clk);
  input clk;
  input en;
  input se;
  output q_clk;
  output c_clk;
  wire en_n;
  wire en_p;
  ICGx1_ASAP7_75t_R \u_gate.u_icg (.CLK(clk),
    .ENA(en),
    .SE(se),
    .GCLK(q_clk));
  INVx1_ASAP7_75t_R inverter_a (.A(en),
    .Y(en_n));
  INVx1_ASAP7_75t_R inverter_b (.A(en_n),
    .Y(en_p));
  ICGx1_ASAP7_75t_R clone_1_u_gate_u_icg (.CLK(clk),
    .ENA(en_p),
    .SE(se),
    .GCLK(c_clk));
endmodule
