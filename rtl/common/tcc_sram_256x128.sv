// Park SRAM wrapper

module tcc_sram_256x128 (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Read data is valid in the cycle after the read and is undefined otherwise.
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // synopsys translate_off
  // The port serves one access a cycle, so the pipeline must never ask for both. The wrapper sees no reset, so the
  // check starts on the fourth edge, by which the reset of a block that powers up in reset has acted.
  int unsigned edges = 0;

  always @(posedge clk) begin
    if (edges < 4) begin
      edges <= edges + 1;
    end
  end

  always @(posedge clk) begin
    if (edges >= 4) begin
      assert (!(read === 1'b1 && write === 1'b1)) else $error("tcc_sram_256x128: read and write in one cycle");
    end
  end
  // synopsys translate_on

endmodule
