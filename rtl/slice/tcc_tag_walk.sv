// Tag SRAM clear after reset

module tcc_tag_walk (
  input  logic       clk,
  input  logic       rst_n,
  output logic       walk_write,
  output logic [7:0] walk_set,
  output logic       init_done
);

  // Write one set a cycle from set 0, then report done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_set <= 8'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      walk_set <= walk_set + 8'd1;
      init_done <= walk_set == 8'd255;
    end
  end

  assign walk_write = !init_done;

endmodule
