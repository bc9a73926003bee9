module budget_case (clk, fab_rsp_valid, fab_tx_valid);
  input clk;
  input fab_rsp_valid;
  output fab_tx_valid;
  wire held;
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(fab_rsp_valid), .QN(held));
  BUFx2_ASAP7_75t_R u_port (.A(held), .Y(fab_tx_valid));
endmodule
