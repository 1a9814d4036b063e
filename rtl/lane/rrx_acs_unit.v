// One add-compare-select with 8-bit modulo path metrics.
module rrx_acs_unit (
  input  wire [7:0] metric_lower,   // old state j
  input  wire [7:0] metric_upper,   // old state j + 32
  input  wire [3:0] branch_lower,
  input  wire [3:0] branch_upper,
  output wire [7:0] metric_new,
  output wire       decision        // 1: survivor from j + 32
);

  wire [7:0] candidate_lower;
  wire [7:0] candidate_upper;
  wire [7:0] difference;

  assign candidate_lower = metric_lower + {4'd0, branch_lower};
  assign candidate_upper = metric_upper + {4'd0, branch_upper};

  // modulo compare: the upper candidate wins only when strictly smaller
  assign difference = candidate_upper - candidate_lower;
  assign decision = difference[7];
  assign metric_new = decision ? candidate_upper : candidate_lower;

endmodule
