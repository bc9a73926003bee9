// Replay of parked operations

module tcc_replay_engine #(
  parameter int CREDITS = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [31:0]      list_ready,
  output logic             request,
  output logic [4:0]       request_list,
  input  logic             grant,
  input  logic             grant_kind,
  input  logic [77:0]      request_rdata,
  input  logic [77:0]      response_rdata,
  output logic             replay_send,
  output logic [1:0]       replay_slice,
  output logic [81:0]      replay_bus,
  input  logic [3:0]       replay_taken
);

  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  logic                         pick_valid_q;
  logic [4:0]                   pick_list_q;
  logic [31:0]                  pick_mask_q;
  logic [3:0]                   pick_charge_q;
  logic                         read_valid_q;
  logic [4:0]                   read_list_q;
  logic                         read_kind_q;
  logic [3:0][CREDIT_WIDTH-1:0] credit_q;
  logic [3:0]                   open_slice;
  logic                         send_clk;
  logic [31:0]                  eligible;
  logic                         pick_open;
  logic                         choice_valid;
  logic [4:0]                   choice;
  logic [77:0]                  read_data;

  // Hold a credit for each word between the pick and the slice port, up to the depth of the edge's replay queue.
  // A pick is charged on the cycle after it is made, so a slice with one credit left is closed to a new pick then.
  // The list just picked is closed too, because its head moves two cycles after its grant. Both come from one-hot
  // registers to keep the pick register's fanout off the arbiter's path.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      open_slice[slice] = (credit_q[slice] > CREDIT_WIDTH'(1))
                          || (credit_q[slice] == CREDIT_WIDTH'(1) && !pick_charge_q[slice]);
    end
    for (int list = 0; list < 32; list++) begin
      eligible[list] = list_ready[list] && open_slice[list / 8] && !pick_mask_q[list];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_mask_q   <= '0;
      pick_charge_q <= '0;
      credit_q      <= {4{CREDIT_WIDTH'(CREDITS)}};
    end else begin
      if (pick_open) begin
        pick_mask_q <= choice_valid ? 32'd1 << choice : '0;
      end
      pick_charge_q <= (pick_open && choice_valid) ? 4'd1 << choice[4:3] : '0;
      for (int slice = 0; slice < 4; slice++) begin
        credit_q[slice] <= credit_q[slice] - CREDIT_WIDTH'(pick_charge_q[slice]) + CREDIT_WIDTH'(replay_taken[slice]);
      end
    end
  end

  // Pick a list ahead of its SRAM read
  assign pick_open = ~pick_valid_q | grant;

  tcc_round_robin #(
    .COUNT (32)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (eligible),
    .advance     (pick_open & choice_valid),
    .grant_valid (choice_valid),
    .grant_index (choice)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      if (pick_open) begin
        pick_valid_q <= choice_valid;
      end
      read_valid_q <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_open) begin
      pick_list_q <= choice;
    end
    if (grant) begin
      read_list_q <= pick_list_q;
      read_kind_q <= grant_kind;
    end
  end

  assign request      = pick_valid_q;
  assign request_list = pick_list_q;

  // Send the SRAM read to the slice's edge, which reports when the slice has taken it
  assign read_data = read_kind_q ? response_rdata : request_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_send <= 1'b0;
    end else begin
      replay_send <= read_valid_q;
    end
  end

  tcc_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (read_valid_q),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    replay_slice <= read_list_q[4:3];
    replay_bus   <= {read_list_q[2:0], read_kind_q, read_data};
  end

endmodule
