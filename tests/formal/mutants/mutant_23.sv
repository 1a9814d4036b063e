module mutant_23 (
  input wire rst_n,
  input wire ctx_save,
  input wire ctx_restore
);

  reg clk = 1'b0;
  reg started = 1'b0;
  wire trigger;
  wire ctx_done;
  wire saving;
  wire restoring;

  always @($global_clock) begin
    clk <= !clk;
    started <= 1'b1;
  end

  // ctx_slot, the read data and the front end's words are free in every step.
  miter equal (
    .in_clk(clk),
    .in_rst_n(rst_n),
    .in_ctx_save(ctx_save),
    .in_ctx_restore(ctx_restore),
    .trigger(trigger),
    .gold_ctx_done(ctx_done),
    .gold_saving(saving),
    .gold_restoring(restoring)
  );

  // OPEN TRANSFERS AT THE PORT
  // A transfer is open from the cycle after its command until the lane's ctx_done, and a command
  // in the last cycle of a transfer starts it again.
  reg save_command;
  reg restore_command;
  reg save_held;
  reg restore_held;
  wire save_open = save_command | (save_held & ~ctx_done);
  wire restore_open = restore_command | (restore_held & ~ctx_done);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_command <= 1'b0;
      restore_command <= 1'b0;
      save_held <= 1'b0;
      restore_held <= 1'b0;
    end else begin
      save_command <= ctx_save;
      restore_command <= ctx_restore & ~ctx_save;
      save_held <= save_open;
      restore_held <= restore_open;
    end
  end

  always @* begin
    if (!started)
      assume (!rst_n);

    // no restore inside a save, and no save inside a restore
    assume (!(ctx_restore && save_open));
    assume (!(ctx_save && restore_open));

    assert (!trigger);

    // the monitor follows the port's own flags
    assert (saving == save_open);
    assert (restoring == restore_open);
    assert (!(saving && restoring));

    // ctx_done ends a transfer open in the cycle before
    if (ctx_done)
      assert (save_held || restore_held);
  end

endmodule
