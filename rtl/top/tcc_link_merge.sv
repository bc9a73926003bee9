// Slice FIFO merge onto an output link

module tcc_link_merge #(
  parameter int WIDTH      = 64,
  parameter int LINK_WIDTH = 64,
  parameter int SLICE_LSB  = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            slice_valid,
  input  logic [3:0][WIDTH-1:0] slice_data,
  output logic [3:0]            credit,
  output logic                  link_valid,
  input  logic                  link_ready,
  output logic [LINK_WIDTH-1:0] link_data
);

  logic [3:0]            fifo_valid;
  logic [3:0]            fifo_full;
  logic [3:0][WIDTH-1:0] fifo_data;
  logic                  grant_valid;
  logic [1:0]            grant;
  logic                  skid_ready;
  logic                  move;
  logic [WIDTH-1:0]      word;
  logic [LINK_WIDTH-1:0] link_word;

  // Slice FIFOs, credited so they never overflow
  for (genvar slice = 0; slice < 4; slice++) begin : g_fifo
    tcc_fifo #(
      .WIDTH (WIDTH),
      .DEPTH (4)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (slice_valid[slice]),
      .write_data (slice_data[slice]),
      .full       (fifo_full[slice]),
      .read       (move && grant == slice),
      .valid      (fifo_valid[slice]),
      .read_data  (fifo_data[slice])
    );
  end

  // Pick a slice
  tcc_round_robin #(
    .COUNT (4)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (fifo_valid),
    .advance     (move),
    .grant_valid (grant_valid),
    .grant_index (grant)
  );

  assign move = grant_valid & skid_ready;
  assign word = fifo_data[grant];

  // Insert the slice number where the link word has one
  if (LINK_WIDTH > WIDTH) begin : g_insert
    assign link_word = {word[WIDTH-1:SLICE_LSB], grant, word[SLICE_LSB-1:0]};
  end else begin : g_plain
    assign link_word = word;
  end

  tcc_skid_buffer #(
    .WIDTH (LINK_WIDTH)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_gate_n  (1'b1),
    .out_gate_n (port_rst_n),
    .scan_en    (scan_en),
    .in_valid   (move),
    .in_ready   (skid_ready),
    .in_data    (link_word),
    .out_valid  (link_valid),
    .out_ready  (link_ready),
    .out_data   (link_data)
  );

  // Return a credit per drained entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        credit[slice] <= move && grant == 2'(slice);
      end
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

  // Credit discipline
  no_overrun : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (slice_valid & fifo_full) == '0)
    else $error("tcc_link_merge: slice wrote beyond its credits");
  // synopsys translate_on

endmodule
