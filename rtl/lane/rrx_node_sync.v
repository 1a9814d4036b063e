// Pair assembly, branch metrics and pair-phase slips from best-metric growth.
module rrx_node_sync (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        sym_valid,
  input  wire [2:0]  sym_soft,
  output wire        pass_start,
  output reg  [15:0] branch_metrics,   // indexed by {c1, c2}
  output wire        pair_boundary,
  input  wire        pass_done,
  input  wire [7:0]  best_metric,
  input  wire        ctx_load,
  input  wire [4:0]  ctx_load_word,
  input  wire [63:0] ctx_load_data,
  output wire [63:0] setup_word,       // word 7
  output wire [63:0] loop_fields,      // word 23 without polarity and phase
  output reg         updating          // growth window update in flight
);

  wire load_setup;
  wire load_loop;

  assign load_setup = ctx_load & (ctx_load_word == 5'd7);
  assign load_loop = ctx_load & (ctx_load_word == 5'd23);

  // SET-UP WORD
  reg  [15:0] threshold;
  reg  [11:0] window;
  wire        setup_clk;

  rrx_clock_gate setup_gate (
    .clk(clk),
    .enable(load_setup),
    .test_enable(scan_en),
    .gated_clk(setup_clk)
  );

  always @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 16'd0;
      window <= 12'd0;
    end else begin
      threshold <= ctx_load_data[15:0];
      window <= ctx_load_data[27:16];
    end
  end

  // PAIR ASSEMBLY
  reg        half;
  reg  [2:0] held;
  reg        slip;
  wire       window_end;
  wire       slip_arm;

  assign pass_start = sym_valid & half & ~slip;
  assign pair_boundary = ~half;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
      held <= 3'd0;
    end else if (load_loop) begin
      half <= ctx_load_data[0];
      held <= ctx_load_data[3:1];
    end else if (sym_valid) begin
      half <= ~half | slip;
      held <= sym_soft;
    end
  end

  // A slip drops the held symbol, so the second symbol of this pair starts the next one.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slip <= 1'b0;
    else if (load_loop)
      slip <= ctx_load_data[4];
    else if (slip_arm)
      slip <= 1'b1;
    else if (sym_valid & half)
      slip <= 1'b0;
  end

  // BRANCH METRICS
  wire [2:0] first_to_0;
  wire [2:0] first_to_1;
  wire [2:0] second_to_0;
  wire [2:0] second_to_1;
  wire [3:0] branch_00;
  wire [3:0] branch_01;
  wire [3:0] branch_10;
  wire [3:0] branch_11;
  wire       branch_clk;

  assign first_to_0 = held[2] ? {held[1:0], 1'b1} : 3'd0;
  assign first_to_1 = held[2] ? 3'd0 : {~held[1:0], 1'b1};
  assign second_to_0 = sym_soft[2] ? {sym_soft[1:0], 1'b1} : 3'd0;
  assign second_to_1 = sym_soft[2] ? 3'd0 : {~sym_soft[1:0], 1'b1};
  assign branch_00 = {1'b0, first_to_0} + {1'b0, second_to_0};
  assign branch_01 = {1'b0, first_to_0} + {1'b0, second_to_1};
  assign branch_10 = {1'b0, first_to_1} + {1'b0, second_to_0};
  assign branch_11 = {1'b0, first_to_1} + {1'b0, second_to_1};

  rrx_clock_gate branch_gate (
    .clk(clk),
    .enable(pass_start),
    .test_enable(scan_en),
    .gated_clk(branch_clk)
  );

  always @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n)
      branch_metrics <= 16'd0;
    else
      branch_metrics <= {branch_11, branch_10, branch_01, branch_00};
  end

  // GROWTH WINDOW
  // The growth is registered at the end of a pass and added in the next cycle, so the
  // subtract, the 16-bit add and the threshold compare do not share one cycle.
  reg  [7:0]  previous_best;
  reg  [7:0]  growth;
  reg  [15:0] accumulator;
  reg  [11:0] count;
  wire [16:0] sum;
  wire [15:0] accumulated;
  wire [12:0] count_next;
  wire        window_on;
  wire        best_clk;
  wire        window_clk;

  rrx_clock_gate best_gate (
    .clk(clk),
    .enable(pass_done | load_loop),
    .test_enable(scan_en),
    .gated_clk(best_clk)
  );

  always @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_best <= 8'd0;
      growth <= 8'd0;
    end else if (load_loop) begin
      previous_best <= ctx_load_data[23:16];
      growth <= 8'd0;
    end else begin
      previous_best <= best_metric;
      growth <= best_metric - previous_best;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      updating <= 1'b0;
    else
      updating <= pass_done;
  end

  assign sum = {1'b0, accumulator} + {9'd0, growth};
  assign accumulated = sum[16] ? 16'hFFFF : sum[15:0];
  assign count_next = {1'b0, count} + 13'd1;
  assign window_on = (window != 12'd0);
  assign window_end = window_on & (count_next >= {1'b0, window});
  assign slip_arm = updating & window_end & (accumulated > threshold);

  rrx_clock_gate window_gate (
    .clk(clk),
    .enable((updating & window_on) | load_loop),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= 16'd0;
      count <= 12'd0;
    end else if (load_loop) begin
      accumulator <= ctx_load_data[39:24];
      count <= ctx_load_data[51:40];
    end else if (window_end) begin
      accumulator <= 16'd0;
      count <= 12'd0;
    end else begin
      accumulator <= accumulated;
      count <= count_next[11:0];
    end
  end

  // CONTEXT FIELDS
  assign setup_word = {36'd0, window, threshold};
  assign loop_fields = {12'd0, count, accumulator, previous_best, 11'd0, slip, held, half};

endmodule
