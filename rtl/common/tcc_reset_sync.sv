// Reset synchronizer

module tcc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic first_q;
  logic second_qn;
  logic held_n;
  logic registered_n;
  logic functional_mode;

  // Assert at once and release after two edges; no ASAP7 scan flop has a reset pin.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_rst_n),
    .SETN   (1'b1),
    .QN     (first_q)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_q),
    .RESETN (1'b1),
    .SETN   (async_rst_n),
    .QN     (second_qn)
  );

  assign held_n = second_qn;

  // Register once more so that the logic and the ports see the assertion on a clock edge.
  DFFHQNx1_ASAP7_75t_R u_third (
    .CLK (clk),
    .D   (~held_n),
    .QN  (registered_n)
  );

  // Take the pin directly in scan mode, through kit cells so that case analysis on scan_mode cuts the bypass
  INVx1_ASAP7_75t_R u_bypass_select (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (async_rst_n),
    .B1 (functional_mode),
    .B2 (registered_n),
    .Y  (rst_n)
  );

endmodule
