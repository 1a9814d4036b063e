// Complex down-conversion of one sample by the NCO, two multipliers over two cycles.
module rrx_mixer (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              scan_en,
  input  wire              sample_accept,  // cycle 0
  input  wire              stage_first,    // cycle 1: cosine products
  input  wire              stage_second,   // cycle 2: sine products
  input  wire              stage_third,    // cycle 3: sums
  input  wire [9:0]        sample_i,
  input  wire [9:0]        sample_q,
  input  wire [5:0]        table_value,
  output reg  signed [6:0] mixed_i,
  output reg  signed [6:0] mixed_q
);

  reg signed [6:0]  held_i;
  reg signed [6:0]  held_q;
  reg signed [11:0] cos_i;
  reg signed [11:0] cos_q;
  reg signed [11:0] sin_q;
  reg signed [11:0] sin_i;

  // SAMPLE
  // The three LSBs are dropped here: against 67 LSB of noise per axis they carry nothing.
  wire sample_clock;
  rrx_clock_gate sample_gate (.clk(clk), .enable(sample_accept), .test_enable(scan_en), .gated_clk(sample_clock));

  always @(posedge sample_clock or negedge rst_n) begin
    if (!rst_n) begin
      held_i <= 7'sd0;
      held_q <= 7'sd0;
    end else begin
      held_i <= sample_i[9:3];
      held_q <= sample_q[9:3];
    end
  end

  // PRODUCTS
  wire signed [6:0]  operand_a = stage_first ? held_i : held_q;
  wire signed [6:0]  operand_b = stage_first ? held_q : held_i;
  wire signed [5:0]  factor = table_value;
  wire signed [12:0] product_a = operand_a * factor;
  wire signed [12:0] product_b = operand_b * factor;

  wire cos_clock;
  rrx_clock_gate cos_gate (.clk(clk), .enable(stage_first), .test_enable(scan_en), .gated_clk(cos_clock));

  always @(posedge cos_clock or negedge rst_n) begin
    if (!rst_n) begin
      cos_i <= 12'sd0;
      cos_q <= 12'sd0;
    end else begin
      cos_i <= product_a[11:0];
      cos_q <= product_b[11:0];
    end
  end

  wire sin_clock;
  rrx_clock_gate sin_gate (.clk(clk), .enable(stage_second), .test_enable(scan_en), .gated_clk(sin_clock));

  always @(posedge sin_clock or negedge rst_n) begin
    if (!rst_n) begin
      sin_q <= 12'sd0;
      sin_i <= 12'sd0;
    end else begin
      sin_q <= product_a[11:0];
      sin_i <= product_b[11:0];
    end
  end

  // SUMS
  wire signed [12:0] sum_i = cos_i + sin_q + 13'sd32;
  wire signed [12:0] sum_q = cos_q - sin_i + 13'sd32;

  wire mixed_clock;
  rrx_clock_gate mixed_gate (.clk(clk), .enable(stage_third), .test_enable(scan_en), .gated_clk(mixed_clock));

  always @(posedge mixed_clock or negedge rst_n) begin
    if (!rst_n) begin
      mixed_i <= 7'sd0;
      mixed_q <= 7'sd0;
    end else begin
      mixed_i <= sum_i[12:6];
      mixed_q <= sum_q[12:6];
    end
  end

endmodule
