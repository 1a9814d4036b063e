// Unit testbench of rrx_viterbi against the model's commands and output bits.
`timescale 1ns/1ps
module rrx_viterbi_tb;

  reg         clk;
  reg         rst_n;
  reg         sym_valid;
  reg  [2:0]  sym_soft;
  reg         flush;
  reg         resume;
  reg         pol_flip;
  reg         ctx_load;
  reg  [4:0]  ctx_load_word;
  reg  [63:0] ctx_load_data;
  reg  [4:0]  ctx_read_word;
  wire        pair_boundary;
  wire        idle;
  wire        flushing;
  wire [63:0] ctx_read_data;
  wire        bit_valid;
  wire        bit_data;
  wire        bit_end;

  rrx_viterbi dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .sym_valid(sym_valid),
    .sym_soft(sym_soft),
    .pair_boundary(pair_boundary),
    .idle(idle),
    .flush(flush),
    .flushing(flushing),
    .resume(resume),
    .pol_flip(pol_flip),
    .ctx_load(ctx_load),
    .ctx_load_word(ctx_load_word),
    .ctx_load_data(ctx_load_data),
    .ctx_read_word(ctx_read_word),
    .ctx_read_data(ctx_read_data),
    .bit_valid(bit_valid),
    .bit_data(bit_data),
    .bit_end(bit_end)
  );

  // CLOCK, VECTORS AND COUNTERS
  reg  [79:0] commands [0:16383];
  reg  [1:0]  expected [0:16383];
  integer     event_count;
  integer     expected_count;
  integer     errors;
  integer     cycle;
  integer     last_bit_cycle;
  integer     first_symbol_cycle;
  integer     first_bit_cycle;
  integer     symbol_count;
  integer     block_symbol_cycle;
  integer     index;
  integer     wait_count;
  reg         flushing_before;
  reg         flush_seen;
  reg  [7:0]  op;
  reg  [7:0]  arg;
  reg  [63:0] data;

  initial clk = 1'b0;
  always #4.255 clk = ~clk;

  initial begin
    $readmemh("build/viterbi/commands.hex", commands);
    $readmemh("build/viterbi/expected.hex", expected);
    expected_count = 0;
    while (expected[expected_count] !== 2'bxx && expected_count < 16383)
      expected_count = expected_count + 1;
  end

  // OUTPUT CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      flushing_before <= flushing;
      if (bit_valid & bit_end) begin
        $display("BENCH FAIL bit_valid and bit_end together at cycle %0d", cycle);
        errors = errors + 1;
      end
      if (bit_valid) begin
        if (cycle - last_bit_cycle < 4) begin
          $display("BENCH FAIL bits %0d cycles apart at cycle %0d", cycle - last_bit_cycle, cycle);
          errors = errors + 1;
        end
        last_bit_cycle <= cycle;
        if (first_bit_cycle < 0)
          first_bit_cycle <= cycle;
        if (event_count >= expected_count || expected[event_count] !== {1'b0, bit_data}) begin
          if (errors < 10)
            $display("BENCH FAIL event %0d: bit %0d, expected %0d", event_count, bit_data, expected[event_count]);
          errors = errors + 1;
        end
        event_count = event_count + 1;
      end
      if (bit_end) begin
        if (event_count >= expected_count || expected[event_count] !== 2'd2) begin
          $display("BENCH FAIL event %0d: bit_end, expected %0d", event_count, expected[event_count]);
          errors = errors + 1;
        end
        if (!flushing_before || flushing) begin
          $display("BENCH FAIL flushing not high up to bit_end at cycle %0d", cycle);
          errors = errors + 1;
        end
        event_count = event_count + 1;
      end
      if (flush_seen & !flushing) begin
        $display("BENCH FAIL flushing low in the cycle after flush");
        errors = errors + 1;
      end
      flush_seen <= flush;
    end
  end

  // COMMANDS
  initial begin
    rst_n = 1'b0;
    sym_valid = 1'b0;
    sym_soft = 3'd0;
    flush = 1'b0;
    resume = 1'b0;
    pol_flip = 1'b0;
    ctx_load = 1'b0;
    ctx_load_word = 5'd0;
    ctx_load_data = 64'd0;
    ctx_read_word = 5'd0;
    event_count = 0;
    errors = 0;
    cycle = 0;
    last_bit_cycle = -100;
    first_symbol_cycle = -1;
    first_bit_cycle = -1;
    symbol_count = 0;
    block_symbol_cycle = -1;
    flushing_before = 1'b0;
    flush_seen = 1'b0;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(posedge clk);
    index = 0;
    op = 8'd0;
    while (op != 8'hFF) begin
      {op, arg, data} = commands[index];
      index = index + 1;
      #1;
      case (op)
        8'h01: begin
          if (first_symbol_cycle < 0)
            first_symbol_cycle = cycle;
          symbol_count = symbol_count + 1;
          // the 160th symbol completes the 80th pair, which starts the first block
          if (symbol_count == 160)
            block_symbol_cycle = cycle;
          sym_valid = 1'b1;
          sym_soft = data[2:0];
          @(posedge clk);
          #1 sym_valid = 1'b0;
          repeat (arg - 1) @(posedge clk);
        end
        8'h02: begin
          while (!idle) @(posedge clk);
        end
        8'h03: begin
          ctx_read_word = arg[4:0];
          @(posedge clk);
          @(posedge clk);
          if (ctx_read_data !== data) begin
            $display("BENCH FAIL word %0d read %h, expected %h", arg, ctx_read_data, data);
            errors = errors + 1;
          end
        end
        8'h04: begin
          flush = 1'b1;
          @(posedge clk);
          #1 flush = 1'b0;
        end
        8'h05: begin
          ctx_load = 1'b1;
          ctx_load_word = arg[4:0];
          ctx_load_data = data;
          @(posedge clk);
          #1 ctx_load = 1'b0;
        end
        8'h06: begin
          resume = 1'b1;
          @(posedge clk);
          #1 resume = 1'b0;
        end
        8'h07: begin
          wait_count = 0;
          while (event_count <= data && wait_count < 5000) begin
            @(posedge clk);
            wait_count = wait_count + 1;
          end
          #1 pol_flip = 1'b1;
          @(posedge clk);
          #1 pol_flip = 1'b0;
        end
        8'h08: begin
          repeat (data) @(posedge clk);
        end
        8'h09: begin
          wait_count = 0;
          while (event_count < data && wait_count < 5000) begin
            @(posedge clk);
            wait_count = wait_count + 1;
          end
          if (event_count < data) begin
            $display("BENCH FAIL waited for output event %0d, got %0d", data, event_count);
            errors = errors + 1;
          end
        end
        8'h0A: begin
          if (pair_boundary !== data[0]) begin
            $display("BENCH FAIL pair_boundary %b, expected %b", pair_boundary, data[0]);
            errors = errors + 1;
          end
        end
        default: begin
        end
      endcase
    end
    repeat (20) @(posedge clk);
    if (event_count != expected_count) begin
      $display("BENCH FAIL %0d output events, expected %0d", event_count, expected_count);
      errors = errors + 1;
    end
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE first_bit_cycles %0d", first_bit_cycle - first_symbol_cycle);
    $display("FIGURE block_latency_cycles %0d", first_bit_cycle - block_symbol_cycle);
    $display("%0d output events compared", event_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
