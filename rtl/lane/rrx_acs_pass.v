// Sixteen-cycle trellis pass: addressing, two butterflies, decisions and the best state.
module rrx_acs_pass (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        pass_start,        // pair complete; branch metrics valid from the next cycle
  input  wire [15:0] branch_metrics,    // four 4-bit metrics indexed by {c1, c2}
  output wire        read_enable,
  output wire [3:0]  read_even_index,
  output wire [3:0]  read_odd_index,
  input  wire [15:0] port_even,
  input  wire [15:0] port_odd,
  output wire        write_enable,
  output reg  [3:0]  write_even_index,
  output reg  [3:0]  write_odd_index,
  output wire [15:0] bus_even,
  output wire [15:0] bus_odd,
  output wire        decision_write,    // decision word complete this cycle
  output reg  [63:0] decision_word,
  output reg  [7:0]  best_metric,
  output reg  [5:0]  best_state,
  output reg         pass_done,
  output wire        busy,
  output reg  [2:0]  phase,
  input  wire        ctx_load,
  input  wire [4:0]  ctx_load_word,
  input  wire [63:0] ctx_load_data
);

  // READ STAGE
  // The read indices are registered one cycle ahead, so the mux selects leave flops and the
  // rotation stays out of the read cycle.
  reg        reading;
  reg  [3:0] cycle;
  reg        swap;
  reg  [3:0] even_index;
  reg  [3:0] odd_index;
  wire [3:0] cycle_next;
  wire [4:0] location_lower;
  wire [4:0] location_upper;
  wire       swap_next;

  assign cycle_next = pass_start ? 4'd0 : cycle + 4'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reading <= 1'b0;
    else if (pass_start)
      reading <= 1'b1;
    else if (cycle == 4'd15)
      reading <= 1'b0;
  end

  rrx_acs_rotate rotate_lower (
    .word({1'b0, cycle_next}),
    .phase(phase),
    .location(location_lower)
  );

  rrx_acs_rotate rotate_upper (
    .word({1'b1, cycle_next}),
    .phase(phase),
    .location(location_upper)
  );

  // The lower word sits on the odd port when the cycle count has odd parity.
  assign swap_next = ^cycle_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 4'd0;
      swap <= 1'b0;
      even_index <= 4'd0;
      odd_index <= 4'd0;
    end else if (pass_start | reading) begin
      cycle <= cycle_next;
      swap <= swap_next;
      even_index <= swap_next ? location_upper[3:0] : location_lower[3:0];
      odd_index <= swap_next ? location_lower[3:0] : location_upper[3:0];
    end
  end

  assign read_enable = reading;
  assign read_even_index = even_index;
  assign read_odd_index = odd_index;

  // BRANCH SELECT
  // The branch metrics of both butterflies are selected in the read cycle and registered,
  // so the ACS cycle holds only the adds, the compare and the select.
  wire        expected_first;
  wire        expected_second;
  wire [1:0]  expect_even_j;
  wire [1:0]  expect_odd_j;
  wire [1:0]  expect_even_flip;
  wire [1:0]  expect_odd_flip;
  reg  [3:0]  branch_even_j;
  reg  [3:0]  branch_even_j_flip;
  reg  [3:0]  branch_odd_j;
  reg  [3:0]  branch_odd_j_flip;
  wire        branch_clk;

  // expected symbols of old state j = 2k + b with input 0
  assign expected_first = cycle[0] ^ cycle[1];
  assign expected_second = ~(cycle[0] ^ cycle[1] ^ cycle[3]);
  assign expect_even_j = {expected_first, expected_second};
  assign expect_odd_j = {~expected_first, expected_second};
  assign expect_even_flip = ~expect_even_j;
  assign expect_odd_flip = ~expect_odd_j;

  rrx_clock_gate branch_gate (
    .clk(clk),
    .enable(reading),
    .test_enable(scan_en),
    .gated_clk(branch_clk)
  );

  always @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_even_j <= 4'd0;
      branch_even_j_flip <= 4'd0;
      branch_odd_j <= 4'd0;
      branch_odd_j_flip <= 4'd0;
    end else begin
      branch_even_j <= branch_metrics[4*expect_even_j +: 4];
      branch_even_j_flip <= branch_metrics[4*expect_even_flip +: 4];
      branch_odd_j <= branch_metrics[4*expect_odd_j +: 4];
      branch_odd_j_flip <= branch_metrics[4*expect_odd_flip +: 4];
    end
  end

  // ACS STAGE
  reg        acs_valid;
  reg  [3:0] acs_cycle;
  reg        acs_swap;
  reg  [3:0] acs_even_index;
  reg  [3:0] acs_odd_index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acs_valid <= 1'b0;
      acs_cycle <= 4'd0;
      acs_swap <= 1'b0;
      acs_even_index <= 4'd0;
      acs_odd_index <= 4'd0;
    end else begin
      acs_valid <= reading;
      acs_cycle <= cycle;
      acs_swap <= swap;
      acs_even_index <= read_even_index;
      acs_odd_index <= read_odd_index;
    end
  end

  wire [15:0] word_lower;
  wire [15:0] word_upper;
  wire [7:0]  new_0;
  wire [7:0]  new_1;
  wire [7:0]  new_2;
  wire [7:0]  new_3;
  wire [3:0]  decisions;

  assign word_lower = acs_swap ? port_odd : port_even;
  assign word_upper = acs_swap ? port_even : port_odd;

  rrx_acs_unit unit_0 (
    .metric_lower(word_lower[7:0]),
    .metric_upper(word_upper[7:0]),
    .branch_lower(branch_even_j),
    .branch_upper(branch_even_j_flip),
    .metric_new(new_0),
    .decision(decisions[0])
  );

  rrx_acs_unit unit_1 (
    .metric_lower(word_lower[7:0]),
    .metric_upper(word_upper[7:0]),
    .branch_lower(branch_even_j_flip),
    .branch_upper(branch_even_j),
    .metric_new(new_1),
    .decision(decisions[1])
  );

  rrx_acs_unit unit_2 (
    .metric_lower(word_lower[15:8]),
    .metric_upper(word_upper[15:8]),
    .branch_lower(branch_odd_j),
    .branch_upper(branch_odd_j_flip),
    .metric_new(new_2),
    .decision(decisions[2])
  );

  rrx_acs_unit unit_3 (
    .metric_lower(word_lower[15:8]),
    .metric_upper(word_upper[15:8]),
    .branch_lower(branch_odd_j_flip),
    .branch_upper(branch_odd_j),
    .metric_new(new_3),
    .decision(decisions[3])
  );

  // RESULT REGISTERS
  wire        acs_clk;
  reg         result_valid;
  reg  [3:0]  result_cycle;
  reg         result_swap;
  reg  [15:0] result_low;    // new states 4k and 4k + 1
  reg  [15:0] result_high;   // new states 4k + 2 and 4k + 3

  rrx_clock_gate acs_gate (
    .clk(clk),
    .enable(acs_valid),
    .test_enable(scan_en),
    .gated_clk(acs_clk)
  );

  always @(posedge acs_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_low <= 16'd0;
      result_high <= 16'd0;
      result_cycle <= 4'd0;
      result_swap <= 1'b0;
      write_even_index <= 4'd0;
      write_odd_index <= 4'd0;
    end else begin
      result_low <= {new_1, new_0};
      result_high <= {new_3, new_2};
      result_cycle <= acs_cycle;
      result_swap <= acs_swap;
      write_even_index <= acs_even_index;
      write_odd_index <= acs_odd_index;
    end
  end

  // Decisions shift in from the top, so cycle k ends in bits 4k to 4k + 3.
  always @(posedge acs_clk or negedge rst_n) begin
    if (!rst_n)
      decision_word <= 64'd0;
    else
      decision_word <= {decisions, decision_word[63:4]};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= acs_valid;
  end

  // WRITE STAGE
  assign write_enable = result_valid;
  assign bus_even = result_swap ? result_high : result_low;
  assign bus_odd = result_swap ? result_low : result_high;
  assign decision_write = result_valid & (result_cycle == 4'd15);

  // BEST STATE
  wire [7:0] pair_low;
  wire [7:0] pair_high;
  wire       pick_1;
  wire       pick_3;
  wire       pick_high;
  wire [7:0] group_minimum;
  wire [1:0] group_state;
  wire [7:0] best_difference;
  reg        group_valid;
  reg        group_first;
  reg        group_last;
  reg  [7:0] group_metric;
  reg  [5:0] group_index;

  rrx_acs_minimum minimum_low (
    .metric_a(result_low[7:0]),
    .metric_b(result_low[15:8]),
    .take_b(pick_1),
    .minimum(pair_low)
  );

  rrx_acs_minimum minimum_high (
    .metric_a(result_high[7:0]),
    .metric_b(result_high[15:8]),
    .take_b(pick_3),
    .minimum(pair_high)
  );

  rrx_acs_minimum minimum_group (
    .metric_a(pair_low),
    .metric_b(pair_high),
    .take_b(pick_high),
    .minimum(group_minimum)
  );

  assign group_state = pick_high ? {1'b1, pick_3} : {1'b0, pick_1};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
    end else begin
      group_valid <= result_valid;
      group_first <= result_valid & (result_cycle == 4'd0);
      group_last <= result_valid & (result_cycle == 4'd15);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_metric <= 8'd0;
      group_index <= 6'd0;
    end else if (result_valid) begin
      group_metric <= group_minimum;
      group_index <= {result_cycle, group_state};
    end
  end

  // strictly smaller only, so the lowest state wins a tie
  assign best_difference = group_metric - best_metric;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_metric <= 8'd0;
      best_state <= 6'd0;
    end else if (group_valid & (group_first | best_difference[7])) begin
      best_metric <= group_metric;
      best_state <= group_index;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pass_done <= 1'b0;
    else
      pass_done <= group_last;
  end

  assign busy = reading | acs_valid | result_valid | group_valid | pass_done;

  // ROTATION PHASE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= 3'd0;
    else if (ctx_load & (ctx_load_word == 5'd23))
      phase <= ctx_load_data[10:8];
    else if (pass_done)
      phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
  end

endmodule
