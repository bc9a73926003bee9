// Broken scan chains

module scan_case (clk, scan_en, scan_mode, rst_n, d_in, scan_in, scan_out);
  input clk;
  input scan_en;
  input scan_mode;
  input rst_n;
  input d_in;
  input [2:0] scan_in;
  output [2:0] scan_out;

  wire n00, n00_bar, n01, n02;
  wire n10, n11, n12;
  wire n20, n21, n22;
  wire low, stopped_clk;

  TIELOx1_ASAP7_75t_R tie (.L(low));

  // Chain 0 is whole, with an inverter and an output buffer
  SDFHx1_ASAP7_75t_R f00 (.CLK(clk), .D(d_in), .SE(scan_en), .SI(scan_in[0]), .QN(n00));
  INVx1_ASAP7_75t_R i00 (.A(n00), .Y(n00_bar));
  SDFHx1_ASAP7_75t_L f01 (.CLK(clk), .D(d_in), .SE(scan_en), .SI(n00_bar), .QN(n01));
  SDFHx1_ASAP7_75t_R f02 (.CLK(clk), .D(d_in), .SE(scan_en), .SI(n01), .QN(n02));
  BUFx2_ASAP7_75t_R b0 (.A(n02), .Y(scan_out[0]));

  // Chain 1 is cut after its second flop
  SDFHx1_ASAP7_75t_R f10 (.CLK(clk), .D(d_in), .SE(scan_en), .SI(scan_in[1]), .QN(n10));
  SDFHx1_ASAP7_75t_R f11 (.CLK(clk), .D(d_in), .SE(scan_en), .SI(n10), .QN(n11));
  SDFHx1_ASAP7_75t_R f12 (.CLK(clk), .D(n11), .SE(scan_en), .SI(low), .QN(n12));
  BUFx2_ASAP7_75t_R b1 (.A(n12), .Y(scan_out[1]));

  // Chain 2 has a flop behind a clock gate that never opens
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(low), .SE(low), .GCLK(stopped_clk));
  SDFHx1_ASAP7_75t_R f20 (.CLK(clk), .D(d_in), .SE(scan_en), .SI(scan_in[2]), .QN(n20));
  SDFHx1_ASAP7_75t_R f21 (.CLK(stopped_clk), .D(d_in), .SE(scan_en), .SI(n20), .QN(n21));
  SDFHx1_ASAP7_75t_R f22 (.CLK(clk), .D(d_in), .SE(scan_en), .SI(n21), .QN(n22));
  BUFx2_ASAP7_75t_R b2 (.A(n22), .Y(scan_out[2]));
endmodule
