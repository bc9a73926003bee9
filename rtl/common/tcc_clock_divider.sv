// Divide-by-two clock divider

module tcc_clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic div_clk
);

  logic phase_q;

  // Clear only on a clock edge, so a phase is never shorter than one clk period.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  assign div_clk = phase_q;

endmodule
