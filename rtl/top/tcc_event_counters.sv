// Event and error counters

module tcc_event_counters (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [3:0][5:0]      slice_event,
  input  logic                 fill_error,
  input  logic                 writeback_error,
  output logic [3:0][5:0][31:0] event_count,
  output logic [15:0]          fill_error_count,
  output logic [15:0]          writeback_error_count
);

  logic [3:0][5:0] event_q;
  logic [1:0]      error_q;
  logic [1:0][15:0] error_count;

  // Register the pulses where they arrive from the slices
  always_ff @(posedge clk) begin
    event_q <= slice_event;
    error_q <= {writeback_error, fill_error};
  end

  // Wrapping event counters, in halves so that no carry crosses 32 bits in one cycle
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    for (genvar index = 0; index < 6; index++) begin : g_event
      logic        low_clk;
      logic        high_clk;
      logic [15:0] low_q;
      logic [15:0] high_q;
      logic        low_full_q;

      tcc_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (event_q[slice][index] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
      );

      always_ff @(posedge low_clk) begin
        low_q      <= rst_n ? low_q + 16'd1 : '0;
        low_full_q <= rst_n && low_q == 16'hFFFE;
      end

      tcc_clock_gate u_high_gate (
        .clk         (clk),
        .enable      ((event_q[slice][index] && low_full_q) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
      );

      always_ff @(posedge high_clk) begin
        high_q <= rst_n ? high_q + 16'd1 : '0;
      end

      assign event_count[slice][index] = {high_q, low_q};
    end
  end

  // Saturating AXI error counters
  for (genvar index = 0; index < 2; index++) begin : g_error
    logic        count_clk;
    logic [15:0] count_q;

    tcc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((error_q[index] && count_q != 16'hFFFF) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      count_q <= rst_n ? count_q + 16'd1 : '0;
    end

    assign error_count[index] = count_q;
  end

  assign fill_error_count      = error_count[0];
  assign writeback_error_count = error_count[1];

endmodule
