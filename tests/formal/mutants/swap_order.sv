module swap_order (
  input wire       rst_n,
  input wire [2:0] lane_in_reset,
  input wire [2:0] ctx_done
);

  reg clk = 1'b0;
  reg started = 1'b0;
  wire [2:0] ctx_save;
  wire [2:0] ctx_restore;
  wire [1:0] state;
  wire [2:0] part;
  wire [2:0] save_sent;
  wire [2:0] saved;
  wire [2:0] restore_wanted;
  wire [2:0] restore_sent;
  wire [2:0] restored;

  always @($global_clock) begin
    clk <= !clk;
    started <= 1'b1;
  end

  // The strobe, the schedule, the frozen flags and the other inputs are free in every step.
  rrx_swap_sequencer sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .lane_in_reset(lane_in_reset),
    .ctx_save(ctx_save),
    .ctx_restore(ctx_restore),
    .ctx_done(ctx_done),
    .state(state),
    .part(part),
    .save_sent(save_sent),
    .saved(saved),
    .restore_wanted(restore_wanted),
    .restore_sent(restore_sent),
    .restored(restored)
  );

  always @* begin
    if (!started)
      assume (!rst_n);
  end

  // OPEN TRANSFERS OF EACH LANE
  // As in the lane's context port, a lane reset ends a transfer at once.
  genvar l;
  generate
    for (l = 0; l < 3; l = l + 1) begin : lane
      reg save_command;
      reg restore_command;
      reg save_held;
      reg restore_held;
      wire save_open = ~lane_in_reset[l] & (save_command | (save_held & ~ctx_done[l]));
      wire restore_open = ~lane_in_reset[l] & (restore_command | (restore_held & ~ctx_done[l]));

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          save_command <= 1'b0;
          restore_command <= 1'b0;
          save_held <= 1'b0;
          restore_held <= 1'b0;
        end else begin
          save_command <= ctx_save[l] & ~lane_in_reset[l];
          restore_command <= ctx_restore[l] & ~ctx_save[l] & ~lane_in_reset[l];
          save_held <= save_open;
          restore_held <= restore_open;
        end
      end

      always @* begin
        // the lane's ctx_done ends a transfer open in the cycle before
        assume (!ctx_done[l] || ((save_held || restore_held) && !lane_in_reset[l]));

        // swap order at the lane's port
        assert (!(ctx_restore[l] && save_open));
        assert (!(ctx_save[l] && restore_open));

        // where an open transfer stands in the swap
        if (save_open)
          assert (state == 2'd1 && part[l] && save_sent[l] && !saved[l]);
        if (restore_open)
          assert (state == 2'd2 && restore_wanted[l] && restore_sent[l] && !restored[l]);
        if (ctx_save[l])
          assert (state == 2'd1 && part[l] && save_sent[l] && !saved[l]);
        if (ctx_restore[l])
          assert (state == 2'd2 && restore_wanted[l] && restore_sent[l] && !restored[l]);
        if (saved[l])
          assert (save_sent[l]);
        if (restored[l])
          assert (restore_sent[l]);
      end
    end
  endgenerate

endmodule
