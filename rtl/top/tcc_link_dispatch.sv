// Link dispatch to the slice queues

module tcc_link_dispatch #(
  parameter int WIDTH         = 78,
  parameter int LINK_WIDTH    = 78,
  parameter bit ROUTE_BY_HASH = 1'b1,
  parameter int PARK_ENTRIES  = 224
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_rst_n,
  input  logic                        scan_en,
  input  logic [3:0]                  init_done,
  input  logic                        link_valid,
  output logic                        link_ready,
  input  logic [LINK_WIDTH-1:0]       link_data,
  output logic [3:0]                  queue_valid,
  input  logic [3:0]                  queue_ready,
  output logic [3:0][WIDTH-1:0]       queue_data,
  input  logic [3:0]                  done,
  input  logic                        replay_release
);

  logic                  open_q;
  logic                  skid_ready;
  logic                  head_valid;
  logic                  head_ready;
  logic [LINK_WIDTH-1:0] head_data;
  logic [1:0]            head_slice;
  logic [3:0]            queue_full;
  logic [8:0]            reserved_q;
  logic [3:0]            done_q;
  logic [2:0]            released;
  logic [8:0]            reserved_kept;
  logic [8:0]            reserved_taken;
  logic                  dispatch;

  // Open the link once every slice has walked its tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else begin
      open_q <= &init_done;
    end
  end

  assign link_ready = skid_ready & open_q;

  tcc_skid_buffer #(
    .WIDTH (LINK_WIDTH)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_gate_n  (port_rst_n),
    .out_gate_n (1'b1),
    .scan_en    (scan_en),
    .in_valid   (link_valid & open_q),
    .in_ready   (skid_ready),
    .in_data    (link_data),
    .out_valid  (head_valid),
    .out_ready  (head_ready),
    .out_data   (head_data)
  );

  // Route by the destination hash or by the slice field above the queue word
  if (ROUTE_BY_HASH) begin : g_hash
    assign head_slice = head_data[WIDTH-12 +: 2] ^ head_data[WIDTH-7 +: 2];
  end else begin : g_field
    assign head_slice = head_data[LINK_WIDTH-1 -: 2];
  end

  // Dispatch only with a park entry reserved
  assign dispatch   = head_valid & ~queue_full[head_slice] & (reserved_q < 9'(PARK_ENTRIES));
  assign head_ready = dispatch;

  // Count reservations, taking the slices' releases into a register where they arrive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
    end else begin
      done_q <= done;
    end
  end

  always_comb begin
    released = 3'(replay_release);
    for (int slice = 0; slice < 4; slice++) begin
      released = released + 3'(done_q[slice]);
    end
  end

  // Form both sums ahead of the late dispatch decision
  assign reserved_kept  = reserved_q - 9'(released);
  assign reserved_taken = reserved_kept + 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
    end else begin
      reserved_q <= dispatch ? reserved_taken : reserved_kept;
    end
  end

  // Slice queues
  for (genvar slice = 0; slice < 4; slice++) begin : g_queue
    tcc_fifo #(
      .WIDTH (WIDTH),
      .DEPTH (2)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (dispatch && head_slice == slice),
      .write_data (head_data[WIDTH-1:0]),
      .full       (queue_full[slice]),
      .read       (queue_valid[slice] & queue_ready[slice]),
      .valid      (queue_valid[slice]),
      .read_data  (queue_data[slice])
    );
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

  // Reservation range
  reservation_range : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    reserved_q <= 9'(PARK_ENTRIES) && 9'(released) <= reserved_q + 9'(dispatch))
    else $error("tcc_link_dispatch: park reservations out of range");
  // synopsys translate_on

endmodule
