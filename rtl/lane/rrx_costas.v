// Costas loop for suppressed-carrier BPSK: decision-directed detector and PI filter for the NCO.
module rrx_costas (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire               loop_strobe,     // on-time interpolant final in value_i and value_q
  input  wire signed [12:0] value_i,
  input  wire signed [12:0] value_q,
  input  wire [1:0]         run_tag,
  input  wire [3:0]         costas_kp,
  input  wire [3:0]         costas_ki,
  input  wire               update_taken,    // the NCO moved the waiting update into its own register
  input  wire               load_integrator_word,  // context word 9
  input  wire [63:0]        load_data,
  output reg                update_valid,    // an update waits for the NCO
  output reg  [23:0]        update_offset,
  output reg  [1:0]         update_tag,
  output wire               busy,
  output reg  signed [23:0] integrator
);

  reg signed [12:0] error;
  reg signed [24:0] scaled;
  reg [2:0]         stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage <= 3'd0;
    else
      stage <= {stage[1:0], loop_strobe};
  end

  // DETECTOR
  wire error_clock;
  rrx_clock_gate error_gate (.clk(clk), .enable(loop_strobe), .test_enable(scan_en), .gated_clk(error_clock));

  always @(posedge error_clock or negedge rst_n) begin
    if (!rst_n)
      error <= 13'sd0;
    else
      error <= value_i[12] ? -value_q : value_q;
  end

  // GAIN
  // The shifted error is limited to 25 bits, which is enough to saturate the 24-bit sums below.
  wire [3:0] shift = stage[0] ? costas_ki : costas_kp;
  wire signed [27:0] shifted = {{15{error[12]}}, error} <<< shift;
  wire shifted_high = ~shifted[27] & (shifted[26:24] != 3'd0);
  wire shifted_low = shifted[27] & (shifted[26:24] != 3'h7);
  wire signed [24:0] shifted_limited = shifted_high ? 25'sd16777215 : shifted_low ? -25'sd16777216 : shifted[24:0];

  wire scaled_clock;
  rrx_clock_gate scaled_gate (.clk(clk), .enable(stage[0] | stage[1]), .test_enable(scan_en), .gated_clk(scaled_clock));

  always @(posedge scaled_clock or negedge rst_n) begin
    if (!rst_n)
      scaled <= 25'sd0;
    else
      scaled <= shifted_limited;
  end

  // PI FILTER
  // One adder serves the integrator and then the offset from the new integrator.
  wire signed [25:0] sum = integrator + scaled;
  wire sum_high = ~sum[25] & (sum[24:23] != 2'd0);
  wire sum_low = sum[25] & (sum[24:23] != 2'h3);
  wire signed [23:0] limited = sum_high ? 24'sd8388607 : sum_low ? -24'sd8388608 : sum[23:0];

  wire integrator_enable = stage[1] | load_integrator_word;
  wire integrator_clock;
  rrx_clock_gate integrator_gate (.clk(clk), .enable(integrator_enable), .test_enable(scan_en), .gated_clk(integrator_clock));

  always @(posedge integrator_clock or negedge rst_n) begin
    if (!rst_n)
      integrator <= 24'sd0;
    else if (load_integrator_word)
      integrator <= load_data[23:0];
    else
      integrator <= limited;
  end

  // UPDATE TO THE NCO
  wire update_clock;
  rrx_clock_gate update_gate (.clk(clk), .enable(stage[2]), .test_enable(scan_en), .gated_clk(update_clock));

  always @(posedge update_clock or negedge rst_n) begin
    if (!rst_n) begin
      update_offset <= 24'd0;
      update_tag <= 2'd0;
    end else begin
      update_offset <= limited;
      update_tag <= run_tag;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      update_valid <= 1'b0;
    else if (stage[2])
      update_valid <= 1'b1;
    else if (update_taken | load_integrator_word)
      update_valid <= 1'b0;
  end

  assign busy = loop_strobe | (stage != 3'd0);

endmodule
