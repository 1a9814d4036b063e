// Wrapping 16-bit event counter on a gated clock.
module rrx_event_counter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        event_pulse,
  output reg  [15:0] value
);

  wire count_clk;

  rrx_clock_gate gate (
    .clk(clk),
    .enable(event_pulse),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      value <= 16'd0;
    else
      value <= value + 16'd1;
  end

endmodule
