// Scan clock mux

module tcc_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  // Build from kit cells so the output pin has a fixed name for the generated clock.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select_test),
    .Y (select_func)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (select_test),
    .A2 (test_clk),
    .B1 (select_func),
    .B2 (func_clk),
    .Y  (clk_out)
  );

endmodule
