// FIFO credit counter

module tcc_credit_counter (
  input  logic clk,
  input  logic rst_n,
  input  logic take,
  input  logic give_back,
  input  logic credit,
  output logic available
);

  localparam logic [2:0] DEPTH = 3'd4;

  logic [2:0] count;
  logic [2:0] count_next;

  assign count_next = count - {2'b00, take} + {2'b00, give_back} + {2'b00, credit};
  assign available = count != 3'd0;

  // Count free entries of the top's FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= DEPTH;
    end else begin
      count <= count_next;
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
      assert (!(take && count == 3'd0)) else $error("tcc_credit_counter: take without a credit");
      assert ({1'b0, count} + {3'b000, give_back} + {3'b000, credit} <= {1'b0, DEPTH} + {3'b000, take})
        else $error("tcc_credit_counter: more than %0d credits", DEPTH);
    end
  end
  // synopsys translate_on

endmodule
