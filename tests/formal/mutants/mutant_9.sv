module mutant_9 (
  input wire       rst_n,
  input wire [2:0] lane_in_reset
);

  reg clk = 1'b0;
  reg started = 1'b0;
  wire trigger;
  wire [2:0] ctx_save;
  wire [2:0] torn;
  wire [2:0] save_sent;
  wire [2:0] saved;
  wire [2:0] restore_wanted;
  wire [1:0] state;
  wire swap_busy;

  always @($global_clock) begin
    clk <= !clk;
    started <= 1'b1;
  end

  // The strobe, the schedule, the frozen flags, ctx_done and the other inputs are free in every step.
  miter equal (
    .in_clk(clk),
    .in_rst_n(rst_n),
    .in_lane_in_reset(lane_in_reset),
    .trigger(trigger),
    .gold_ctx_save(ctx_save),
    .gold_swap_busy(swap_busy),
    .gold_torn(torn),
    .gold_save_sent(save_sent),
    .gold_saved(saved),
    .gold_restore_wanted(restore_wanted),
    .gold_state(state)
  );

  // LANE 0 CUT IN ITS SAVE
  // held is set once lane 0's reset has met its save in this swap.
  reg save_seen;
  reg held;
  wire save_started = save_seen | ctx_save[0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_seen <= 1'b0;
      held <= 1'b0;
    end else begin
      save_seen <= swap_busy & save_started;
      held <= swap_busy & (held | (save_started & lane_in_reset[0]));
    end
  end

  always @* begin
    if (!started)
      assume (!rst_n);

`ifndef FREE_RESET
    // a lane reset that cuts lane 0's save lasts until the swap ends
    if (held && swap_busy)
      assume (lane_in_reset[0]);
`endif

    assert (!trigger);

`ifndef FREE_RESET
    // lane 0 restores nothing in a swap that cut its save
    assert (swap_busy == (state != 2'd0));
    assert ((saved & ~save_sent) == 3'b000);
    if (ctx_save[0])
      assert (state == 2'd1 && save_sent[0]);
    if (swap_busy)
      assert (save_sent[0] == save_started);
    if (swap_busy && torn[0])
      assert (held);
    if (held && state[1])
      assert (!restore_wanted[0]);
`endif
  end

endmodule
