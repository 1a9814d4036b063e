module lane_reset_flags (
  input wire       core_clk,
  input wire       smp_clk,
  input wire       ring_clk,
  input wire       rst_n,
  input wire [2:0] lane_soft_reset
);

  reg started = 1'b0;

  always @($global_clock)
    started <= 1'b1;

  wire rst_core_n;
  wire [2:0] rst_lane_n;
  wire [2:0] lane_reset;
  wire core_stage1;
  wire core_stage2;
  wire [2:0] lane_stage1;
  wire [2:0] lane_stage2;
  wire [2:0] lane_release;
  wire [2:0] chip_release;

  // Functional mode only, because in scan mode the lanes' resets follow rst_n.
  rrx_clocks_resets resets (
    .core_clk(core_clk),
    .smp_clk(smp_clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .scan_mode(1'b0),
    .lane_soft_reset(lane_soft_reset),
    .rst_core_n(rst_core_n),
    .rst_lane_n(rst_lane_n),
    .lane_reset(lane_reset),
    .\core_sync.stage1 (core_stage1),
    .\core_sync.stage2 (core_stage2),
    .\lane_resets[0].lane_sync.stage1 (lane_stage1[0]),
    .\lane_resets[0].lane_sync.stage2 (lane_stage2[0]),
    .\lane_resets[0].lane_release (lane_release[0]),
    .\lane_resets[0].chip_release (chip_release[0]),
    .\lane_resets[1].lane_sync.stage1 (lane_stage1[1]),
    .\lane_resets[1].lane_sync.stage2 (lane_stage2[1]),
    .\lane_resets[1].lane_release (lane_release[1]),
    .\lane_resets[1].chip_release (chip_release[1]),
    .\lane_resets[2].lane_sync.stage1 (lane_stage1[2]),
    .\lane_resets[2].lane_sync.stage2 (lane_stage2[2]),
    .\lane_resets[2].lane_release (lane_release[2]),
    .\lane_resets[2].chip_release (chip_release[2])
  );

  always @* begin
    if (!started)
      assume (!rst_n);

    // lane_reset, which the sequencer reads, is the reset that each lane gets
    assert (lane_reset == ~rst_lane_n);

    // the synchronizers and release flops that agree
    assert (lane_stage1 == {3{core_stage1}});
    assert (lane_stage2 == {3{core_stage2}});
    assert (lane_release == chip_release);
  end

endmodule
