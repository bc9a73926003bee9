// Flop FIFO

module tcc_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  input  logic             read,
  output logic             valid,
  output logic [WIDTH-1:0] read_data,
  output logic [DEPTH-1:0][WIDTH-1:0] entries,
  output logic [$clog2(DEPTH)-1:0] read_index
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [INDEX_WIDTH-1:0] write_index_q;
  logic [INDEX_WIDTH-1:0] read_index_q;
  logic [INDEX_WIDTH:0]   count_q;
  logic [DEPTH-1:0]       entry_clk;
  logic [WIDTH-1:0]       entry_value [DEPTH];

  assign full      = (count_q == (INDEX_WIDTH + 1)'(DEPTH));
  assign valid     = (count_q != '0);
  assign read_data = entry_value[read_index_q];

  // Offer every entry and the head's index, so a user can look at all entries from registers
  assign read_index = read_index_q;

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      count_q       <= '0;
    end else begin
      if (write) begin
        write_index_q <= write_index_q + 1'b1;
      end
      if (read) begin
        read_index_q <= read_index_q + 1'b1;
      end
      count_q <= count_q + write - read;
    end
  end

  // Store one entry per write
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [WIDTH-1:0] entry_q;

    tcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_index_q == INDEX_WIDTH'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      entry_q <= write_data;
    end

    assign entry_value[entry] = entry_q;
    assign entries[entry]     = entry_q;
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

  // Overflow and underflow
  no_overflow : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) write |-> !full || read)
    else $error("tcc_fifo: write to a full FIFO");
  no_underflow : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) read |-> valid)
    else $error("tcc_fifo: read from an empty FIFO");
  // synopsys translate_on

endmodule
