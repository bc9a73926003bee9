// AXI ID pool

module tcc_id_pool (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        take,
  input  logic        give_back,
  input  logic [3:0]  give_back_id,
  output logic        available,
  output logic [3:0]  free_id,
  output logic [15:0] busy
);

  logic [15:0] busy_q;

  // Offer the lowest free ID
  always_comb begin
    free_id = '0;
    for (int id = 15; id >= 0; id--) begin
      free_id = busy_q[id] ? free_id : 4'(id);
    end
  end

  assign available = ~&busy_q;
  assign busy      = busy_q;

  // Hold an ID from its address transfer until its response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      for (int id = 0; id < 16; id++) begin
        if (take && free_id == 4'(id)) begin
          busy_q[id] <= 1'b1;
        end else if (give_back && give_back_id == 4'(id)) begin
          busy_q[id] <= 1'b0;
        end
      end
    end
  end

endmodule
