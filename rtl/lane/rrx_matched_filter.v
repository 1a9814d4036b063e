// Twelve-tap matched filter in transposed polyphase form, decimating by four.
module rrx_matched_filter (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire               clear,         // release: partial sums and group position restart
  input  wire               rail_i,        // cycle 4: I rail
  input  wire               rail_q,        // cycle 5: Q rail
  input  wire signed [6:0]  mixed_i,
  input  wire signed [6:0]  mixed_q,
  input  wire [47:0]        taps,          // h[k] in bits [4k+3:4k]
  output reg  signed [13:0] output_i,
  output reg  signed [13:0] output_q,
  output reg                output_valid   // cycle 5 of a group's last sample: output_i is new
);

  reg [1:0] position;
  reg signed [13:0] partial_i [0:2];
  reg signed [13:0] partial_q [0:2];

  // TAP SELECT
  function [3:0] tap;
    input [47:0] all;
    input [3:0]  k;
    begin
      tap = all[4 * k +: 4];
    end
  endfunction

  wire [3:0] index_0 = 4'd3 - {2'b00, position};
  wire [3:0] index_1 = 4'd7 - {2'b00, position};
  wire [3:0] index_2 = 4'd11 - {2'b00, position};
  wire signed [3:0] tap_0 = tap(taps, index_0);
  wire signed [3:0] tap_1 = tap(taps, index_1);
  wire signed [3:0] tap_2 = tap(taps, index_2);

  // PRODUCTS
  // A 7 x 4 product and a 14-bit sum fit one cycle together, so the partial sums take them directly.
  wire signed [6:0]  operand = rail_i ? mixed_i : mixed_q;
  wire signed [10:0] product_0 = operand * tap_0;
  wire signed [10:0] product_1 = operand * tap_1;
  wire signed [10:0] product_2 = operand * tap_2;

  wire last = (position == 2'd3);
  wire signed [13:0] base_0 = rail_i ? partial_i[0] : partial_q[0];
  wire signed [13:0] base_1 = rail_i ? partial_i[1] : partial_q[1];
  wire signed [13:0] base_2 = rail_i ? partial_i[2] : partial_q[2];
  wire signed [13:0] sum_0 = base_0 + product_0;
  wire signed [13:0] sum_1 = base_1 + product_1;
  wire signed [13:0] sum_2 = base_2 + product_2;

  // PARTIAL SUMS
  wire i_enable = rail_i | clear;
  wire i_clock;
  rrx_clock_gate i_gate (.clk(clk), .enable(i_enable), .test_enable(scan_en), .gated_clk(i_clock));

  always @(posedge i_clock or negedge rst_n) begin
    if (!rst_n) begin
      partial_i[0] <= 14'sd0;
      partial_i[1] <= 14'sd0;
      partial_i[2] <= 14'sd0;
    end else if (clear) begin
      partial_i[0] <= 14'sd0;
      partial_i[1] <= 14'sd0;
      partial_i[2] <= 14'sd0;
    end else if (last) begin
      partial_i[0] <= sum_1;
      partial_i[1] <= sum_2;
      partial_i[2] <= 14'sd0;
    end else begin
      partial_i[0] <= sum_0;
      partial_i[1] <= sum_1;
      partial_i[2] <= sum_2;
    end
  end

  wire q_enable = rail_q | clear;
  wire q_clock;
  rrx_clock_gate q_gate (.clk(clk), .enable(q_enable), .test_enable(scan_en), .gated_clk(q_clock));

  always @(posedge q_clock or negedge rst_n) begin
    if (!rst_n) begin
      partial_q[0] <= 14'sd0;
      partial_q[1] <= 14'sd0;
      partial_q[2] <= 14'sd0;
    end else if (clear) begin
      partial_q[0] <= 14'sd0;
      partial_q[1] <= 14'sd0;
      partial_q[2] <= 14'sd0;
    end else if (last) begin
      partial_q[0] <= sum_1;
      partial_q[1] <= sum_2;
      partial_q[2] <= 14'sd0;
    end else begin
      partial_q[0] <= sum_0;
      partial_q[1] <= sum_1;
      partial_q[2] <= sum_2;
    end
  end

  // OUTPUTS
  wire out_i_clock;
  rrx_clock_gate out_i_gate (.clk(clk), .enable(rail_i & last), .test_enable(scan_en), .gated_clk(out_i_clock));

  always @(posedge out_i_clock or negedge rst_n) begin
    if (!rst_n)
      output_i <= 14'sd0;
    else
      output_i <= sum_0;
  end

  wire out_q_clock;
  rrx_clock_gate out_q_gate (.clk(clk), .enable(rail_q & last), .test_enable(scan_en), .gated_clk(out_q_clock));

  always @(posedge out_q_clock or negedge rst_n) begin
    if (!rst_n)
      output_q <= 14'sd0;
    else
      output_q <= sum_0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      output_valid <= 1'b0;
    else
      output_valid <= rail_i & last & ~clear;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      position <= 2'd0;
    else if (clear)
      position <= 2'd0;
    else if (rail_q)
      position <= position + 2'd1;
  end

endmodule
