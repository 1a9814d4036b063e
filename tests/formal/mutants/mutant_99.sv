module mutant_99 (
  input wire rst_n,
  input wire pass_done,
  input wire decision_write,
  input wire flush
);

  reg clk = 1'b0;
  reg started = 1'b0;
  wire trigger;

  always @($global_clock) begin
    clk <= !clk;
    started <= 1'b1;
  end

  wire job_active;
  wire draining;
  wire block_pending;
  wire flushing;
  wire state_fresh;
  wire [6:0] undelivered;
  wire [6:0] issue_left;
  wire [6:0] return_left;
  wire [6:0] skip_left;
  wire [6:0] flush_remaining;
  wire [4:0] stack_count;
  wire [1:0] spacing;
  wire [1:0] read_pipe;

  // The resume, context, best-state and SRAM inputs are free in every step.
  miter equal (
    .in_clk(clk),
    .in_rst_n(rst_n),
    .in_pass_done(pass_done),
    .in_decision_write(decision_write),
    .in_flush(flush),
    .trigger(trigger),
    .gold_job_active(job_active),
    .gold_draining(draining),
    .gold_block_pending(block_pending),
    .gold_flushing(flushing),
    .gold_state_fresh(state_fresh),
    .gold_undelivered(undelivered),
    .gold_issue_left(issue_left),
    .gold_return_left(return_left),
    .gold_skip_left(skip_left),
    .gold_flush_remaining(flush_remaining),
    .gold_stack_count(stack_count),
    .gold_spacing(spacing),
    .gold_read_pipe(read_pipe)
  );

  // ENGINE EVENTS OF THE ORIGINAL
  wire busy = job_active | draining;
  wire start_block = ~busy & block_pending & ~flushing;
  wire start_chunk = ~busy & flushing & (flush_remaining != 7'd0);
  wire [6:0] chunk = (flush_remaining > 7'd16) ? 7'd16 : flush_remaining;
  wire stall = job_active & (issue_left != 7'd0) & decision_write;

  // JOB AND FLUSH COUNTERS
  reg [3:0] since_pass;
  reg [3:0] since_write;
  reg       block_job;
  reg [7:0] job_age;
  reg [3:0] stalls;
  reg [3:0] passes;
  reg [6:0] start_count;
  reg [6:0] job_issues;
  reg [4:0] job_pushes;
  reg [10:0] flush_age;
  reg [6:0] flush_passes;
  reg [2:0] flush_jobs;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_pass <= 4'd15;
      since_write <= 4'd15;
      block_job <= 1'b0;
      job_age <= 8'd0;
      stalls <= 4'd0;
      passes <= 4'd0;
      start_count <= 7'd0;
      job_issues <= 7'd0;
      job_pushes <= 5'd0;
      flush_age <= 11'd0;
      flush_passes <= 7'd0;
      flush_jobs <= 3'd0;
    end else begin
      since_pass <= pass_done ? 4'd0 : (since_pass == 4'd15) ? 4'd15 : since_pass + 4'd1;
      since_write <= decision_write ? 4'd0 : (since_write == 4'd15) ? 4'd15 : since_write + 4'd1;

      if (start_block | start_chunk) begin
        block_job <= start_block;
        job_age <= 8'd0;
        stalls <= 4'd0;
        passes <= {3'd0, pass_done};
        start_count <= undelivered;
        job_issues <= start_block ? 7'd79 : flush_remaining - 7'd1;
        job_pushes <= start_block ? 5'd16 : chunk[4:0];
      end else begin
        if (job_age != 8'd255)
          job_age <= job_age + 8'd1;
        if (stall && stalls != 4'd15)
          stalls <= stalls + 4'd1;
        if (pass_done && passes != 4'd15)
          passes <= passes + 4'd1;
      end

      if (flush) begin
        flush_age <= 11'd0;
        flush_passes <= 7'd0;
        flush_jobs <= {2'd0, busy | start_block | start_chunk};
      end else begin
        if (flush_age != 11'd2047)
          flush_age <= flush_age + 11'd1;
        if (pass_done && flush_passes != 7'd127)
          flush_passes <= flush_passes + 7'd1;
        if (start_chunk && flush_jobs != 3'd7)
          flush_jobs <= flush_jobs + 3'd1;
      end
    end
  end

  wire [3:0] chunks_left = (flush_remaining + 7'd15) >> 4;

  always @* begin
    if (!started)
      assume (!rst_n);

    // a pass takes 16 cycles and writes one decision word, and no flush comes with a pass
    // (decoder_timing.sby proves all three on the decoder)
    if (pass_done)
      assume (since_pass == 4'd15);
    if (decision_write)
      assume (since_write == 4'd15);
    assume (!(pass_done && flush));

    assert (!trigger);

    // no block job waits while the engine drains
    assert (!(block_pending && !flushing && busy));

    assert (undelivered <= 7'd79 && flush_remaining <= 7'd79);
    if (block_pending)
      assert (undelivered <= 7'd64 && !flushing && !busy);
    if (!flushing && busy)
      assert (block_job);
    if (!busy)
      assert (stack_count == 5'd0);
    if (!job_active)
      assert (issue_left == 7'd0 && return_left == 7'd0 && read_pipe == 2'd0 && !state_fresh);

    // one job
    if (job_active) begin
      assert (!draining);
      assert (return_left == 10'd0 + issue_left + read_pipe[0] + read_pipe[1]);
      assert (10'd0 + skip_left + job_pushes == 10'd0 + return_left + state_fresh + stack_count);
      assert (skip_left == 7'd0 || stack_count == 5'd0);
      assert (issue_left <= job_issues && stack_count <= job_pushes);
      if (issue_left != 7'd0)
        assert (10'd0 + issue_left + job_age <= 10'd0 + job_issues + stalls + 1);
      else
        assert (10'd0 + job_age + 2 * return_left + state_fresh <= 10'd0 + job_issues + stalls + 8);
    end
    if (busy) begin
      assert (job_issues <= 7'd79 && job_pushes >= 5'd1 && job_pushes <= 5'd16);
      assert (10'd16 * stalls <= 10'd0 + job_age + 31 - since_write);
      assert (10'd16 * passes <= 10'd0 + job_age + 31 - since_pass);
      assert (job_age <= 8'd170);
    end
    if (draining) begin
      assert (stack_count >= 5'd1 && stack_count <= job_pushes);
      assert (10'd0 + job_age + 4 * stack_count + spacing <= 10'd0 + job_issues + stalls + 11 + 4 * job_pushes);
    end
    if (busy && block_job) begin
      assert (job_issues == 7'd79 && job_pushes == 5'd16);
      assert (start_count <= 7'd64);
      assert (undelivered <= 10'd0 + start_count + passes);
      assert (undelivered <= 7'd76);
    end

    // one flush
    if (flushing) begin
      assert (undelivered <= flush_passes);
      assert (11'd16 * flush_passes <= 11'd0 + flush_age + 31 - since_pass);
      assert (10'd0 + flush_jobs + chunks_left <= 10'd6);
      if (busy)
        assert (flush_jobs >= 3'd1 && 12'd0 + flush_age <= 12'd171 * (flush_jobs - 1) + job_age + 2);
      else
        assert (12'd0 + flush_age <= 12'd171 * flush_jobs + 2);
      assert (flush_age <= 11'd1100);
    end
  end
endmodule
