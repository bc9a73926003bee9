// Port skid buffer

module tcc_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_gate_n,
  input  logic             out_gate_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] main_data_q;
  logic [WIDTH-1:0] spare_data_q;
  logic             in_fire;
  logic             main_open;
  logic             main_load;
  logic             spare_load;
  logic             main_clk;
  logic             spare_clk;

  // Ready depends on the spare register alone, so it comes straight from a flop.
  // The side that faces a port is gated by the port's reset, which falls an edge before rst_n.
  assign in_ready  = in_gate_n & ~spare_valid_q;
  assign out_valid = out_gate_n & main_valid_q;
  assign out_data  = main_data_q;

  assign in_fire    = in_valid & in_ready;
  assign main_open  = ~main_valid_q | out_ready;
  assign main_load  = main_open & (spare_valid_q | in_fire);
  assign spare_load = ~main_open & in_fire;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (main_open) begin
      main_valid_q  <= spare_valid_q | in_fire;
      spare_valid_q <= 1'b0;
    end else if (in_fire) begin
      spare_valid_q <= 1'b1;
    end
  end

  // Load the output register
  tcc_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data_q <= spare_valid_q ? spare_data_q : in_data;
  end

  // Park a word that arrives while the output is stalled
  tcc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data_q <= in_data;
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

  // Handshake rules
  hold_until_ready : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || out_gate_n !== 1'b1)
    out_valid && !out_ready |=> out_valid && $stable(out_data))
    else $error("tcc_skid_buffer: output dropped or changed before ready");
  // synopsys translate_on

endmodule
