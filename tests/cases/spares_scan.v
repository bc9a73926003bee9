// Scan chain beside spare sets

module spares_scan_block (clk, scan_en, d_in, scan_in, scan_out);
  input clk;
  input scan_en;
  input d_in;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire n0, n1;
  wire spare_000_lo;

  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d_in), .SE(scan_en), .SI(scan_in[0]), .QN(n0));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(d_in), .SE(scan_en), .SI(n0), .QN(n1));
  BUFx2_ASAP7_75t_R b0 (.A(n1), .Y(scan_out[0]));

  // Spare set, its inputs tied low and its outputs open
  TIELOx1_ASAP7_75t_R spare_000_tielo (.L(spare_000_lo));
  TIEHIx1_ASAP7_75t_R spare_000_tiehi ();
  NAND2xp5_ASAP7_75t_R spare_000_nand2 (.A(spare_000_lo), .B(spare_000_lo));
  SDFHx1_ASAP7_75t_R spare_000_flop (.CLK(spare_000_lo), .D(spare_000_lo), .SE(spare_000_lo), .SI(spare_000_lo));
endmodule

module spares_scan_case (clk, scan_en, scan_mode, rst_n, d_in, scan_in, scan_out);
  input clk;
  input scan_en;
  input scan_mode;
  input rst_n;
  input d_in;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire n0, n1, n2;
  wire spare_001_lo;

  // One chain through a flop of its own and both blocks
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d_in), .SE(scan_en), .SI(scan_in[0]), .QN(n0));
  spares_scan_block u_block0 (.clk(clk), .scan_en(scan_en), .d_in(d_in), .scan_in(n0), .scan_out(n1));
  spares_scan_block u_block1 (.clk(clk), .scan_en(scan_en), .d_in(d_in), .scan_in(n1), .scan_out(n2));
  BUFx2_ASAP7_75t_R b0 (.A(n2), .Y(scan_out[0]));

  // Spare set of the top
  TIELOx1_ASAP7_75t_R spare_001_tielo (.L(spare_001_lo));
  INVx1_ASAP7_75t_R spare_001_inv0 (.A(spare_001_lo), .Y());
  SDFHx1_ASAP7_75t_R spare_001_flop (.CLK(spare_001_lo), .D(spare_001_lo), .SE(spare_001_lo), .SI(spare_001_lo),
    .QN());
endmodule
