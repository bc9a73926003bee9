// Slice SRAM wrapper

module tcc_sram_256x64 (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Read data is valid in the cycle after the read and is undefined otherwise.
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // The port serves one access a cycle, so the pipeline must never ask for both.
  always_ff @(posedge clk) begin
    assert (!(read === 1'b1 && write === 1'b1)) else $error("tcc_sram_256x64: read and write in one cycle");
  end

endmodule
