// Static clock select between a functional clock and the test clock.
module rrx_clock_mux (
  input  wire func_clk,
  input  wire test_clk,
  input  wire scan_mode,   // static in every mode
  output wire clk_out
);

  sg13g2_mux2_2 select (
    .A0(func_clk),
    .A1(test_clk),
    .S(scan_mode),
    .X(clk_out)
  );

endmodule
