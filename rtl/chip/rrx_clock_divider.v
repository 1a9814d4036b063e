// Divide-by-two of clk_core for the output port, with clk_core selected in scan mode.
module rrx_clock_divider (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_mode,
  output reg  half_phase,   // low while clk_half is low
  output wire clk_half
);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      half_phase <= 1'b0;
    else
      half_phase <= ~half_phase;
  end

  // The clk_half generated clock is defined on this mux output, not on the flop.
  rrx_clock_mux clock_select (
    .func_clk(half_phase),
    .test_clk(clk),
    .scan_mode(scan_mode),
    .clk_out(clk_half)
  );

endmodule
