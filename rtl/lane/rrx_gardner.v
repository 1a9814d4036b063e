// Cubic Farrow interpolator under Gardner timing recovery, with soft-decision output.
module rrx_gardner (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire               clear,           // release: line, kept interpolant and signs restart
  input  wire               arrival,         // filter output taken (I rail now, Q rail next cycle)
  input  wire signed [13:0] output_i,
  input  wire signed [13:0] output_q,
  input  wire [3:0]         gardner_kp,
  input  wire [3:0]         gardner_ki,
  input  wire [3:0]         soft_shift,
  input  wire               load_integrator_word,  // context word 9
  input  wire               load_timing_word,      // context word 10
  input  wire [63:0]        load_data,
  output reg                sym_valid,
  output reg  [2:0]         sym_soft,
  output wire               symbol_busy,     // an on-time run from its launch to two cycles after sym_valid
  output wire               busy,
  output wire               loop_strobe,     // detector cycle of an on-time run
  output reg  signed [12:0] value_i,
  output reg  signed [12:0] value_q,
  output reg  [1:0]         run_tag,         // group that takes this run's frequency update, modulo 4
  output reg  signed [19:0] integrator,
  output reg  signed [13:0] interval,
  output reg  signed [13:0] interval_next,
  output reg  [15:0]        mu,
  output reg                skip,
  output reg                on_time
);

  localparam [17:0] INTERVAL_NOMINAL = 18'd80000;

  reg signed [7:0]  line_i [0:3];
  reg signed [7:0]  line_q [0:3];
  reg               arrival_q;
  reg [1:0]         output_index;
  reg               running;
  reg [2:0]         step;
  reg               run_on_time;
  reg [4:0]         mu_run;
  reg signed [12:0] product;
  reg signed [11:0] term_x;
  reg signed [11:0] term_z;
  reg               subtract;
  reg [3:0]         post;
  reg               post_on_time;
  reg signed [12:0] middle_i;
  reg signed [12:0] middle_q;
  reg               sign_i;
  reg               sign_q;
  reg signed [17:0] error;
  reg signed [17:0] error_scaled;

  // LINE
  wire signed [10:0] scaled_i = output_i[13:3];
  wire signed [10:0] scaled_q = output_q[13:3];
  wire signed [7:0]  limited_i = (scaled_i > 11'sd127) ? 8'sd127 : (scaled_i < -11'sd128) ? -8'sd128 : scaled_i[7:0];
  wire signed [7:0]  limited_q = (scaled_q > 11'sd127) ? 8'sd127 : (scaled_q < -11'sd128) ? -8'sd128 : scaled_q[7:0];

  wire line_i_clock;
  rrx_clock_gate line_i_gate (.clk(clk), .enable(arrival | clear), .test_enable(scan_en), .gated_clk(line_i_clock));

  always @(posedge line_i_clock or negedge rst_n) begin
    if (!rst_n) begin
      line_i[0] <= 8'sd0;
      line_i[1] <= 8'sd0;
      line_i[2] <= 8'sd0;
      line_i[3] <= 8'sd0;
    end else if (clear) begin
      line_i[0] <= 8'sd0;
      line_i[1] <= 8'sd0;
      line_i[2] <= 8'sd0;
      line_i[3] <= 8'sd0;
    end else begin
      line_i[0] <= line_i[1];
      line_i[1] <= line_i[2];
      line_i[2] <= line_i[3];
      line_i[3] <= limited_i;
    end
  end

  wire line_q_clock;
  rrx_clock_gate line_q_gate (.clk(clk), .enable(arrival_q | clear), .test_enable(scan_en), .gated_clk(line_q_clock));

  always @(posedge line_q_clock or negedge rst_n) begin
    if (!rst_n) begin
      line_q[0] <= 8'sd0;
      line_q[1] <= 8'sd0;
      line_q[2] <= 8'sd0;
      line_q[3] <= 8'sd0;
    end else if (clear) begin
      line_q[0] <= 8'sd0;
      line_q[1] <= 8'sd0;
      line_q[2] <= 8'sd0;
      line_q[3] <= 8'sd0;
    end else begin
      line_q[0] <= line_q[1];
      line_q[1] <= line_q[2];
      line_q[2] <= line_q[3];
      line_q[3] <= limited_q;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_q <= 1'b0;
      output_index <= 2'd0;
    end else if (clear) begin
      arrival_q <= 1'b0;
      output_index <= 2'd0;
    end else begin
      arrival_q <= arrival;
      if (arrival_q)
        output_index <= output_index + 2'd1;
    end
  end

  // RUN CONTROL
  // A run is launched in the cycle that the Q rail enters the line, unless one more output must pass first.
  // Step 0 follows in the next cycle, because the first coefficient terms are registered at launch.
  wire launch = arrival_q & ~skip;
  wire signed [13:0] interval_effective = on_time ? interval_next : interval;
  wire [17:0] total = {2'b00, mu} + INTERVAL_NOMINAL + {{4{interval_effective[13]}}, interval_effective};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 3'd0;
      run_on_time <= 1'b0;
      mu_run <= 5'd0;
      run_tag <= 2'd0;
    end else if (launch) begin
      running <= 1'b1;
      step <= 3'd0;
      run_on_time <= on_time;
      mu_run <= mu[15:11];
      if (on_time)
        run_tag <= output_index;
    end else if (running) begin
      step <= step + 3'd1;
      if (step == 3'd7)
        running <= 1'b0;
    end
  end

  wire timing_enable = launch | load_timing_word;
  wire timing_clock;
  rrx_clock_gate timing_gate (.clk(clk), .enable(timing_enable), .test_enable(scan_en), .gated_clk(timing_clock));

  always @(posedge timing_clock or negedge rst_n) begin
    if (!rst_n) begin
      mu <= 16'd0;
      interval <= 14'sd0;
      on_time <= 1'b0;
    end else if (load_timing_word) begin
      mu <= load_data[47:32];
      interval <= load_data[13:0];
      on_time <= load_data[49];
    end else begin
      mu <= total[15:0];
      interval <= interval_effective;
      on_time <= ~on_time;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      skip <= 1'b0;
    else if (load_timing_word)
      skip <= load_data[48];
    else if (arrival_q)
      skip <= launch & total[17];
  end

  // FARROW COEFFICIENTS
  // The terms of step k are formed one cycle ahead: steps run I, Q, I, Q with c3, c3, c2, c2, c1, c1, c0, c0.
  wire [2:0] phase = launch ? 3'd0 : step + 3'd1;
  wire rail = phase[0];
  wire signed [7:0]  p_m1 = rail ? line_q[0] : line_i[0];
  wire signed [7:0]  p_0 = rail ? line_q[1] : line_i[1];
  wire signed [7:0]  p_1 = rail ? line_q[2] : line_i[2];
  wire signed [7:0]  p_2 = rail ? line_q[3] : line_i[3];
  wire signed [9:0]  d_0 = p_0 - p_m1;
  wire signed [9:0]  d_1 = p_1 - p_0;
  wire signed [9:0]  d_2 = p_2 - p_1;
  wire signed [10:0] e_0 = d_1 - d_0;
  wire signed [10:0] e_1 = d_2 - d_1;

  // Every coefficient is one sum or difference: c3 = e1 - e0, c2 = 2 e0 - e1, c1 = d0 + d1, c0 = 2 p0.
  reg signed [11:0] next_x;
  reg signed [11:0] next_z;
  reg               next_subtract;

  always @(*) begin
    case (phase[2:1])
      2'd0: begin
        next_x = e_1;
        next_z = e_0;
        next_subtract = 1'b1;
      end
      2'd1: begin
        next_x = e_0 <<< 1;
        next_z = e_1;
        next_subtract = 1'b1;
      end
      2'd2: begin
        next_x = d_0;
        next_z = d_1;
        next_subtract = 1'b0;
      end
      default: begin
        next_x = p_0 <<< 1;
        next_z = 12'sd0;
        next_subtract = 1'b0;
      end
    endcase
  end

  wire term_clock;
  rrx_clock_gate term_gate (.clk(clk), .enable(launch | running), .test_enable(scan_en), .gated_clk(term_clock));

  always @(posedge term_clock or negedge rst_n) begin
    if (!rst_n) begin
      term_x <= 12'sd0;
      term_z <= 12'sd0;
      subtract <= 1'b0;
    end else begin
      term_x <= next_x;
      term_z <= next_subtract ? ~next_z : next_z;
      subtract <= next_subtract;
    end
  end

  // HORNER STEPS
  wire signed [12:0] multiplicand = step[0] ? value_i : value_q;
  wire signed [18:0] scaled = multiplicand * $signed({1'b0, mu_run});
  wire signed [12:0] previous = (step[2:1] == 2'd0) ? 13'sd0 : product;
  wire signed [1:0]  carry = {1'b0, subtract};
  wire signed [12:0] next_value = previous + term_x + term_z + carry;

  wire product_clock;
  rrx_clock_gate product_gate (.clk(clk), .enable(running), .test_enable(scan_en), .gated_clk(product_clock));

  always @(posedge product_clock or negedge rst_n) begin
    if (!rst_n)
      product <= 13'sd0;
    else
      product <= scaled[17:5];
  end

  wire value_i_clock;
  rrx_clock_gate value_i_gate (.clk(clk), .enable(running & ~step[0]), .test_enable(scan_en), .gated_clk(value_i_clock));

  always @(posedge value_i_clock or negedge rst_n) begin
    if (!rst_n)
      value_i <= 13'sd0;
    else
      value_i <= next_value;
  end

  wire value_q_clock;
  rrx_clock_gate value_q_gate (.clk(clk), .enable(running & step[0]), .test_enable(scan_en), .gated_clk(value_q_clock));

  always @(posedge value_q_clock or negedge rst_n) begin
    if (!rst_n)
      value_q <= 13'sd0;
    else
      value_q <= next_value;
  end

  // SOFT DECISION
  wire signed [12:0] shifted = value_i >>> soft_shift;
  wire [2:0] level = (shifted > 13'sd3) ? 3'd3 : (shifted < -13'sd4) ? 3'b100 : shifted[2:0];
  wire last_step = running & (step == 3'd7);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_soft <= 3'd0;
    end else begin
      sym_valid <= last_step & run_on_time;
      if (last_step & run_on_time)
        sym_soft <= {level[2], ~level[1:0]};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post <= 4'd0;
      post_on_time <= 1'b0;
    end else begin
      post <= {post[2:0], last_step};
      if (last_step)
        post_on_time <= run_on_time;
    end
  end

  assign loop_strobe = post[0] & post_on_time;
  assign symbol_busy = (launch & on_time) | (running & run_on_time) | ((post[2:0] != 3'd0) & post_on_time);
  assign busy = arrival | arrival_q | running | (post != 4'd0);

  // DETECTOR
  // A sign change weights the mid interpolant by 16: the difference of two signs and a fixed gain of 8.
  wire signed [16:0] weighted_i = {middle_i, 4'b0000};
  wire signed [16:0] weighted_q = {middle_q, 4'b0000};
  wire signed [16:0] term_i = (sign_i == value_i[12]) ? 17'sd0 : sign_i ? -weighted_i : weighted_i;
  wire signed [16:0] term_q = (sign_q == value_q[12]) ? 17'sd0 : sign_q ? -weighted_q : weighted_q;

  wire middle_clock;
  rrx_clock_gate middle_gate (.clk(clk), .enable((post[0] & ~post_on_time) | clear), .test_enable(scan_en), .gated_clk(middle_clock));

  always @(posedge middle_clock or negedge rst_n) begin
    if (!rst_n) begin
      middle_i <= 13'sd0;
      middle_q <= 13'sd0;
    end else if (clear) begin
      middle_i <= 13'sd0;
      middle_q <= 13'sd0;
    end else begin
      middle_i <= value_i;
      middle_q <= value_q;
    end
  end

  wire error_clock;
  rrx_clock_gate error_gate (.clk(clk), .enable(loop_strobe), .test_enable(scan_en), .gated_clk(error_clock));

  always @(posedge error_clock or negedge rst_n) begin
    if (!rst_n)
      error <= 18'sd0;
    else
      error <= term_i + term_q;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_i <= 1'b0;
      sign_q <= 1'b0;
    end else if (clear) begin
      sign_i <= 1'b0;
      sign_q <= 1'b0;
    end else if (loop_strobe) begin
      sign_i <= value_i[12];
      sign_q <= value_q[12];
    end
  end

  // LOOP FILTER
  // One shifter and one adder serve the integrator and then the interval from the new integrator.
  wire [3:0] loop_shift = post[1] ? gardner_ki : gardner_kp;

  wire error_scaled_clock;
  rrx_clock_gate error_scaled_gate (.clk(clk), .enable((post[1] | post[2]) & post_on_time), .test_enable(scan_en), .gated_clk(error_scaled_clock));

  always @(posedge error_scaled_clock or negedge rst_n) begin
    if (!rst_n)
      error_scaled <= 18'sd0;
    else
      error_scaled <= error >>> loop_shift;
  end

  wire signed [19:0] loop_base = post[2] ? integrator : (integrator >>> 6);
  wire signed [20:0] loop_sum = loop_base + error_scaled;
  wire integrator_high = ~loop_sum[20] & loop_sum[19];
  wire integrator_low = loop_sum[20] & ~loop_sum[19];
  wire signed [19:0] integrator_limited = integrator_high ? 20'sd524287 : integrator_low ? -20'sd524288 : loop_sum[19:0];
  wire interval_high = ~loop_sum[20] & (loop_sum[19:13] != 7'd0);
  wire interval_low = loop_sum[20] & ((loop_sum[19:13] != 7'h7F) | (loop_sum[12:0] == 13'd0));
  wire signed [13:0] interval_limited = interval_high ? 14'sd8191 : interval_low ? -14'sd8191 : loop_sum[13:0];

  wire integrator_enable = (post[2] & post_on_time) | load_integrator_word;
  wire integrator_clock;
  rrx_clock_gate integrator_gate (.clk(clk), .enable(integrator_enable), .test_enable(scan_en), .gated_clk(integrator_clock));

  always @(posedge integrator_clock or negedge rst_n) begin
    if (!rst_n)
      integrator <= 20'sd0;
    else if (load_integrator_word)
      integrator <= load_data[51:32];
    else
      integrator <= integrator_limited;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      interval_next <= 14'sd0;
    else if (load_timing_word)
      interval_next <= load_data[29:16];
    else if (post[3] & post_on_time)
      interval_next <= interval_limited;
  end

endmodule
