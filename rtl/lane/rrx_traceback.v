// Traceback through the decision SRAM, block and flush jobs, and bit output.
module rrx_traceback (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        decision_write,
  input  wire [63:0] decision_word,
  input  wire        pass_done,
  input  wire [5:0]  best_state,
  input  wire        flush,
  input  wire        resume,
  input  wire        pol_flip,
  input  wire        ctx_load,
  input  wire [4:0]  ctx_load_word,
  input  wire [63:0] ctx_load_data,
  output wire        sram_enable,
  output wire        sram_write,
  output wire [7:0]  sram_address,
  output wire [63:0] sram_write_data,
  input  wire [63:0] sram_read_data,
  output reg         flushing,
  output reg         polarity,
  output reg         bit_valid,
  output reg         bit_data,
  output reg         bit_end
);

  reg        job_active;
  reg        draining;

  // WRITE POINTER AND UNDELIVERED COUNT
  reg  [7:0] write_pointer;
  reg  [6:0] undelivered;
  wire [7:0] newest_address;
  wire       block_trigger;

  assign newest_address = write_pointer - 8'd1;
  assign block_trigger = pass_done & (undelivered == 7'd79);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_pointer <= 8'd0;
    else if (decision_write)
      write_pointer <= write_pointer + 8'd1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      undelivered <= 7'd0;
    else if (flush | resume)
      undelivered <= 7'd0;
    else if (block_trigger)
      undelivered <= 7'd64;
    else if (pass_done)
      undelivered <= undelivered + 7'd1;
  end

  // BLOCK REQUEST
  reg        block_pending;
  reg  [5:0] block_state;
  reg  [7:0] block_address;
  wire       start;
  wire       start_block;
  wire       start_chunk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      block_pending <= 1'b0;
    else if (block_trigger)
      block_pending <= 1'b1;
    else if (start_block)
      block_pending <= 1'b0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_state <= 6'd0;
      block_address <= 8'd0;
    end else if (block_trigger) begin
      block_state <= best_state;
      block_address <= newest_address;
    end
  end

  // FLUSH CAPTURE
  reg  [5:0] flush_state;
  reg  [7:0] flush_address;
  reg  [6:0] flush_remaining;
  reg        flush_polarity;
  wire [6:0] chunk;
  wire       flush_finished;

  assign chunk = (flush_remaining > 7'd16) ? 7'd16 : flush_remaining;
  assign flush_finished = flushing & ~job_active & ~draining & (flush_remaining == 7'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_state <= 6'd0;
      flush_address <= 8'd0;
    end else if (flush) begin
      flush_state <= best_state;
      flush_address <= newest_address;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flush_remaining <= 7'd0;
    else if (flush)
      flush_remaining <= undelivered;
    else if (start_chunk)
      flush_remaining <= flush_remaining - chunk;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flushing <= 1'b0;
    else if (flush)
      flushing <= 1'b1;
    else if (flush_finished)
      flushing <= 1'b0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bit_end <= 1'b0;
    else
      bit_end <= flush_finished;
  end

  // POLARITY
  // While flushing, a flip belongs to the old session's bits, and word 23 may already hold the next session.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      polarity <= 1'b0;
    else if (ctx_load & (ctx_load_word == 5'd23))
      polarity <= ctx_load_data[5];
    else if (pol_flip & ~flushing & ~flush)
      polarity <= ~polarity;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flush_polarity <= 1'b0;
    else if (flush)
      flush_polarity <= polarity ^ pol_flip;
    else if (pol_flip & flushing)
      flush_polarity <= ~flush_polarity;
  end

  // JOB START
  assign start_block = ~job_active & ~draining & block_pending & ~flushing;
  assign start_chunk = ~job_active & ~draining & flushing & (flush_remaining != 7'd0);
  assign start = start_block | start_chunk;

  // TRACE ENGINE
  reg  [5:0] trace_state;
  reg  [7:0] issue_address;
  reg  [6:0] issue_left;
  reg  [6:0] return_left;
  reg  [6:0] skip_left;
  reg        state_fresh;
  reg  [1:0] read_pipe;
  wire       issue;
  wire       returned;
  wire       push;
  wire       job_done;

  assign issue = job_active & (issue_left != 7'd0) & ~decision_write;
  assign returned = read_pipe[1];
  assign push = state_fresh & (skip_left == 7'd0);
  assign job_done = job_active & (return_left == 7'd0) & ~state_fresh;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_pipe <= 2'd0;
    else
      read_pipe <= {read_pipe[0], issue};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      job_active <= 1'b0;
    else if (start)
      job_active <= 1'b1;
    else if (job_done)
      job_active <= 1'b0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_address <= 8'd0;
      issue_left <= 7'd0;
    end else if (start_block) begin
      issue_address <= block_address;
      issue_left <= 7'd79;
    end else if (start_chunk) begin
      issue_address <= flush_address;
      issue_left <= flush_remaining - 7'd1;
    end else if (issue) begin
      issue_address <= issue_address - 8'd1;
      issue_left <= issue_left - 7'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      return_left <= 7'd0;
    else if (start_block)
      return_left <= 7'd79;
    else if (start_chunk)
      return_left <= flush_remaining - 7'd1;
    else if (returned)
      return_left <= return_left - 7'd1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      skip_left <= 7'd0;
    else if (start_block)
      skip_left <= 7'd64;
    else if (start_chunk)
      skip_left <= flush_remaining - chunk;
    else if (state_fresh & (skip_left != 7'd0))
      skip_left <= skip_left - 7'd1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_state <= 6'd0;
      state_fresh <= 1'b0;
    end else if (start_block) begin
      trace_state <= block_state;
      state_fresh <= 1'b1;
    end else if (start_chunk) begin
      trace_state <= flush_state;
      state_fresh <= 1'b1;
    end else if (returned) begin
      trace_state <= {sram_read_data[trace_state], trace_state[5:1]};
      state_fresh <= 1'b1;
    end else begin
      state_fresh <= 1'b0;
    end
  end

  // SRAM PORT
  assign sram_enable = decision_write | issue;
  assign sram_write = decision_write;
  assign sram_address = decision_write ? write_pointer : issue_address;
  assign sram_write_data = decision_word;

  // BIT STACK
  // Bits are found newest first, so the stack pops the oldest bit first.
  reg  [15:0] stack;
  reg  [4:0]  stack_count;
  reg  [1:0]  spacing;
  wire        pop;
  wire        stack_clk;

  assign pop = draining & (spacing == 2'd0);

  rrx_clock_gate stack_gate (
    .clk(clk),
    .enable(push | pop),
    .test_enable(scan_en),
    .gated_clk(stack_clk)
  );

  always @(posedge stack_clk or negedge rst_n) begin
    if (!rst_n)
      stack <= 16'd0;
    else if (push)
      stack <= {stack[14:0], trace_state[0]};
    else
      stack <= {1'b0, stack[15:1]};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stack_count <= 5'd0;
    else if (push)
      stack_count <= stack_count + 5'd1;
    else if (pop)
      stack_count <= stack_count - 5'd1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      draining <= 1'b0;
    else if (job_done)
      draining <= 1'b1;
    else if (pop & (stack_count == 5'd1))
      draining <= 1'b0;
  end

  // OUTPUT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      spacing <= 2'd0;
    else if (pop)
      spacing <= 2'd3;
    else if (spacing != 2'd0)
      spacing <= spacing - 2'd1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
      bit_data <= 1'b0;
    end else begin
      bit_valid <= pop;
      bit_data <= pop & (stack[0] ^ (flushing ? flush_polarity : polarity));
    end
  end

endmodule
