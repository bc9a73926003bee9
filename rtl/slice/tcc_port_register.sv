// Slice input port register

module tcc_port_register #(
  parameter int WIDTH = 60,
  parameter bit HOLD = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             take,
  input  logic             release_word
);

  logic full;
  logic busy;
  logic word_done;
  logic load;
  logic gated_clk;

  assign in_ready = !full;
  assign load = in_valid && !full;
  assign head_valid = full && !busy;

  // With HOLD the word stays until its operation releases it, so the pipeline can read it later.
  if (HOLD) begin : g_hold
    assign word_done = release_word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy <= 1'b0;
      end else if (release_word) begin
        busy <= 1'b0;
      end else if (take) begin
        busy <= 1'b1;
      end
    end
  end else begin : g_pass
    assign word_done = take;
    assign busy = 1'b0;
  end

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else if (word_done) begin
      full <= 1'b0;
    end else if (load) begin
      full <= 1'b1;
    end
  end

  // Hold the word
  tcc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (load) begin
      head_data <= in_data;
    end
  end

  // synopsys translate_off
  // Check nothing until the reset has been low on two edges in a row. The copies of the synchronized reset start
  // random, so one low sample does not show that the reset has acted.
  logic reset_low  = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_low <= !rst_n;
    if (reset_low && !rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(take && !head_valid)) else $error("tcc_port_register: take without a word");
      assert (!(release_word && !full)) else $error("tcc_port_register: release without a word");
    end
  end
  // synopsys translate_on

endmodule
