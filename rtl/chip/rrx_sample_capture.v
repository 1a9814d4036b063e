// DDR capture of the sample bus at the pads, I on the rising and Q on the falling edge.
module rrx_sample_capture (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [9:0] smp_data,
  input  wire       clear,
  output wire       sample_valid,
  output wire [9:0] sample_i,
  output wire [9:0] sample_q
);

  reg [9:0] i_capture;
  reg [9:0] q_capture;
  reg       pair_valid;   // the I flops hold a sample of the pair

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      i_capture <= 10'd0;
    else
      i_capture <= smp_data;
  end

  always @(negedge clk or negedge rst_n) begin
    if (!rst_n)
      q_capture <= 10'd0;
    else
      q_capture <= smp_data;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= ~clear;
  end

  assign sample_valid = pair_valid;
  assign sample_i = i_capture;
  assign sample_q = q_capture;

endmodule
