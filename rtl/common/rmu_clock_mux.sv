// Clock multiplexer
module rmu_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  // Build the mux from fixed kit cells so that the clock tree and the
  // constraints find the same instances after synthesis. test_mode is static.
  INVx2_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_scan),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
