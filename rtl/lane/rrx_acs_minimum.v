// Smaller of two 8-bit modulo metrics, the first on a tie.
module rrx_acs_minimum (
  input  wire [7:0] metric_a,
  input  wire [7:0] metric_b,
  output wire       take_b,
  output wire [7:0] minimum
);

  wire [7:0] difference;

  assign difference = metric_b - metric_a;
  assign take_b = difference[7];
  assign minimum = take_b ? metric_b : metric_a;

endmodule
