// Age tick generator

module tcc_age_tick (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] interval,
  output logic        age_tick
);

  logic [19:0] interval_q;
  logic [19:0] reload_q;
  logic        changed_q;
  logic [9:0]  low_q;
  logic [9:0]  high_q;
  logic        low_zero;
  logic        restart;

  // Retime the configured interval onto clk with its reload value, and note a change. The retimed interval
  // is 0 in reset, so the first edge after the release sees a change and loads the counter, whatever the
  // configuration register held while both resets were applied.
  always_ff @(posedge clk) begin
    interval_q <= rst_n ? interval : 20'd0;
    reload_q   <= interval - 20'd1;
    changed_q  <= (interval_q != interval);
  end

  // Count down in two halves, so the high half borrows on a zero test rather than a carry chain
  assign low_zero = (low_q == '0);
  assign restart  = !rst_n || changed_q || interval_q == '0 || (low_zero && high_q == '0);

  always_ff @(posedge clk) begin
    if (restart) begin
      {high_q, low_q} <= reload_q;
    end else begin
      low_q <= low_q - 10'd1;
      if (low_zero) begin
        high_q <= high_q - 10'd1;
      end
    end
  end

  // Tick where the count runs out, but not in reset, after a change or with aging stopped
  always_ff @(posedge clk) begin
    age_tick <= rst_n && !changed_q && interval_q != '0 && low_zero && high_q == '0;
  end

endmodule
