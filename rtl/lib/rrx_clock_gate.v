// Latch-based clock gate with a test enable.
module rrx_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,  // scan_en, so that shift reaches every gated register
  output wire gated_clk
);

  sg13g2_slgcp_1 gate (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
