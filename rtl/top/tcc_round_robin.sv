// Round-robin arbiter

module tcc_round_robin #(
  parameter int COUNT       = 4,
  parameter int INDEX_WIDTH = $clog2(COUNT)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [COUNT-1:0]       request,
  input  logic                   advance,
  output logic                   grant_valid,
  output logic [INDEX_WIDTH-1:0] grant_index
);

  logic [INDEX_WIDTH-1:0] first_q;
  logic [COUNT-1:0]       upper;
  logic [INDEX_WIDTH-1:0] upper_index;
  logic [INDEX_WIDTH-1:0] any_index;

  // Split the requests at the rotating start
  always_comb begin
    for (int position = 0; position < COUNT; position++) begin
      upper[position] = request[position] && position >= first_q;
    end
  end

  // Find the lowest request at or above the start, else the lowest overall
  always_comb begin
    upper_index = '0;
    any_index   = '0;
    for (int position = COUNT - 1; position >= 0; position--) begin
      if (upper[position]) begin
        upper_index = INDEX_WIDTH'(position);
      end
      if (request[position]) begin
        any_index = INDEX_WIDTH'(position);
      end
    end
  end

  assign grant_valid = |request;
  assign grant_index = (|upper) ? upper_index : any_index;

  // Start after the last winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= '0;
    end else if (advance) begin
      first_q <= grant_index + 1'b1;
    end
  end

endmodule
