module mutant_22 (
  input wire rst_n
);

  reg clk = 1'b0;
  reg started = 1'b0;
  wire trigger;
  wire gold_frozen;
  wire gold_stopped;
  wire [5:1] gold_stage;

  always @($global_clock) begin
    clk <= !clk;
    started <= 1'b1;
  end

  // Inputs left open here, and the cut-out units' outputs, are free in every step.
  miter equal (
    .in_clk(clk),
    .in_rst_n(rst_n),
    .trigger(trigger),
    .gold_frozen(gold_frozen),
    .gold_stopped(gold_stopped),
    .gold_stage(gold_stage)
  );

  always @* begin
    if (!started)
      assume (!rst_n);

    assert (!trigger);

    // frozen implies stopped and stage == 0
    if (gold_frozen)
      assert (gold_stopped && gold_stage == 5'd0);
  end

endmodule
