// Attached sync marker and complement check of a 24-bit window with an error tolerance.
module rrx_marker_search (
  input  wire [23:0] window,
  input  wire [1:0]  tolerance,
  output wire        hit_true,
  output wire        hit_complement
);

  wire [23:0] difference;
  wire [15:0] sum_of_three;   // eight 2-bit counts
  wire [11:0] sum_of_six;     // four 3-bit counts
  wire [7:0]  sum_of_twelve;  // two 4-bit counts
  wire [4:0]  errors;

  assign difference = window ^ 24'hFAF320;

  // population count tree
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : level_three
      assign sum_of_three[2 * k +: 2] = difference[3 * k] + difference[3 * k + 1] + difference[3 * k + 2];
    end
    for (k = 0; k < 4; k = k + 1) begin : level_six
      assign sum_of_six[3 * k +: 3] = sum_of_three[4 * k +: 2] + sum_of_three[4 * k + 2 +: 2];
    end
    for (k = 0; k < 2; k = k + 1) begin : level_twelve
      assign sum_of_twelve[4 * k +: 4] = sum_of_six[6 * k +: 3] + sum_of_six[6 * k + 3 +: 3];
    end
  endgenerate

  assign errors = sum_of_twelve[3:0] + sum_of_twelve[7:4];

  assign hit_true = (errors <= {3'd0, tolerance});
  assign hit_complement = (errors >= (5'd24 - {3'd0, tolerance}));

endmodule
