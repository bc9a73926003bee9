// Clocks and resets

module tcc_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic csr_rst_n,
  input  logic scan_mode,
  output logic core_rst_n,
  output logic csr_domain_rst_n,
  output logic csr_port_release,
  output logic csr_port_gate_n,
  output logic csr_clk,
  output logic s_axil_aclk
);

  logic       csr_link_rst_n;
  logic       divided_clk;
  logic [3:0] release_q;

  // Synchronize both resets on clk
  tcc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n)
  );

  tcc_reset_sync u_csr_reset_sync (
    .clk         (clk),
    .async_rst_n (csr_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (csr_link_rst_n)
  );

  // Divide clk, held low by the AXI4-Lite reset
  tcc_clock_divider u_divider (
    .clk     (clk),
    .rst_n   (csr_link_rst_n),
    .div_clk (divided_clk)
  );

  tcc_clock_mux u_csr_clock_mux (
    .func_clk    (divided_clk),
    .test_clk    (clk),
    .select_test (scan_mode),
    .clk_out     (csr_clk)
  );

  // Forward csr_clk through a fixed cell
  BUFx4_ASAP7_75t_R u_aclk_buffer (
    .A (csr_clk),
    .Y (s_axil_aclk)
  );

  // Hold the CSR domain in reset through the first two csr_clk edges after the divider restarts.
  // The chain runs on clk because csr_clk has already stopped when the reset is first seen. It
  // releases on the fourth clk edge, where csr_clk falls, so that the change never meets a
  // csr_clk rising edge.
  always_ff @(posedge clk) begin
    if (!csr_link_rst_n) begin
      release_q <= '0;
    end else begin
      release_q <= {release_q[2:0], 1'b1};
    end
  end

  assign csr_domain_rst_n = release_q[3];

  // Open the AXI4-Lite port after the second csr_clk edge, through a csr_clk register in the slave.
  // The gate on clk holds the port off from the reset edge until that register has been cleared.
  assign csr_port_release = release_q[1];
  assign csr_port_gate_n  = csr_link_rst_n & release_q[0];

  // synopsys translate_off
  // Check nothing until the reset has been low on two edges in a row. The copies of the synchronized reset start
  // random, so one low sample does not show that the reset has acted.
  logic reset_low  = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_low <= !csr_link_rst_n;
    if (reset_low && !csr_link_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The port gate opens on the clk edge where csr_clk first rises after the divider restarts, and csr_clk does not
  // rise on the clk edge after the gate closes, so its paths to the s_axil_ ready and valid outputs have two clk
  // periods. The constraints take these assertions as the proof of that multicycle path.
  gate_opens_on_csr_edge : assert property (@(posedge clk) disable iff (!reset_seen || scan_mode !== 1'b0)
    $rose(csr_port_gate_n) |-> $rose(divided_clk))
    else $error("tcc_clock_reset: AXI4-Lite port gate opened off a csr_clk rising edge");
  gate_closes_before_quiet_edge : assert property (@(posedge clk) disable iff (!reset_seen || scan_mode !== 1'b0)
    $fell(csr_port_gate_n) |=> !$rose(divided_clk))
    else $error("tcc_clock_reset: csr_clk rose one clk period after the AXI4-Lite port gate closed");
  // synopsys translate_on

endmodule
