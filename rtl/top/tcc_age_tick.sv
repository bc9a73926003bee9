// Age tick generator

module tcc_age_tick (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] interval,
  output logic        age_tick
);

  logic [19:0] interval_q;
  logic        changed_q;
  logic [19:0] remaining_q;

  // Retime the configured interval onto clk and note a change
  always_ff @(posedge clk) begin
    interval_q <= interval;
    changed_q  <= (interval_q != interval);
  end

  // Count down to a tick, restart after a change of the interval, and stop at zero
  always_ff @(posedge clk) begin
    if (!rst_n || changed_q || interval_q == '0) begin
      remaining_q <= interval_q - 20'd1;
      age_tick    <= 1'b0;
    end else if (remaining_q == '0) begin
      remaining_q <= interval_q - 20'd1;
      age_tick    <= 1'b1;
    end else begin
      remaining_q <= remaining_q - 20'd1;
      age_tick    <= 1'b0;
    end
  end

endmodule
