module mutant_98 (
  input wire       core_clk,
  input wire       smp_clk,
  input wire       ring_clk,
  input wire       rst_n,
  input wire       scan_mode,
  input wire [2:0] lane_soft_reset,
  input wire       sample_soft_reset,
  input wire       output_soft_reset
);

  reg started = 1'b0;
  reg scan_mode_before;

  always @($global_clock) begin
    started <= 1'b1;
    scan_mode_before <= scan_mode;
  end

  // ORIGINAL
  wire gold_clk_core;
  wire gold_clk_sample;
  wire gold_clk_ring;
  wire gold_rst_core_n;
  wire gold_rst_sample_n;
  wire gold_rst_ring_n;
  wire [2:0] gold_rst_lane_n;
  wire [2:0] gold_lane_reset;
  wire gold_sample_reset;
  wire gold_output_reset;
  wire gold_lane0_lane_sync_stage1;
  wire gold_lane1_lane_sync_stage1;
  wire gold_lane2_lane_sync_stage1;
  wire gold_lane0_lane_sync_stage2;
  wire gold_lane1_lane_sync_stage2;
  wire gold_lane2_lane_sync_stage2;
  wire gold_core_sync_stage1;
  wire gold_core_sync_stage2;
  wire gold_ring_sync_stage1;
  wire gold_ring_sync_stage2;
  wire gold_sample_sync_stage1;
  wire gold_sample_sync_stage2;
  wire gold_lane0_lane_release;
  wire gold_lane0_chip_release;
  wire gold_lane1_lane_release;
  wire gold_lane1_chip_release;
  wire gold_lane2_lane_release;
  wire gold_lane2_chip_release;
  wire gold_output_release;
  wire gold_sample_release;

  gold original (
    .core_clk(core_clk),
    .smp_clk(smp_clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .lane_soft_reset(lane_soft_reset),
    .sample_soft_reset(sample_soft_reset),
    .output_soft_reset(output_soft_reset),
    .clk_core(gold_clk_core),
    .clk_sample(gold_clk_sample),
    .clk_ring(gold_clk_ring),
    .rst_core_n(gold_rst_core_n),
    .rst_sample_n(gold_rst_sample_n),
    .rst_ring_n(gold_rst_ring_n),
    .rst_lane_n(gold_rst_lane_n),
    .lane_reset(gold_lane_reset),
    .sample_reset(gold_sample_reset),
    .output_reset(gold_output_reset),
    .\lane_resets[0].lane_sync.stage1 (gold_lane0_lane_sync_stage1),
    .\lane_resets[1].lane_sync.stage1 (gold_lane1_lane_sync_stage1),
    .\lane_resets[2].lane_sync.stage1 (gold_lane2_lane_sync_stage1),
    .\lane_resets[0].lane_sync.stage2 (gold_lane0_lane_sync_stage2),
    .\lane_resets[1].lane_sync.stage2 (gold_lane1_lane_sync_stage2),
    .\lane_resets[2].lane_sync.stage2 (gold_lane2_lane_sync_stage2),
    .\core_sync.stage1 (gold_core_sync_stage1),
    .\core_sync.stage2 (gold_core_sync_stage2),
    .\ring_sync.stage1 (gold_ring_sync_stage1),
    .\ring_sync.stage2 (gold_ring_sync_stage2),
    .\sample_sync.stage1 (gold_sample_sync_stage1),
    .\sample_sync.stage2 (gold_sample_sync_stage2),
    .\lane_resets[0].lane_release (gold_lane0_lane_release),
    .\lane_resets[0].chip_release (gold_lane0_chip_release),
    .\lane_resets[1].lane_release (gold_lane1_lane_release),
    .\lane_resets[1].chip_release (gold_lane1_chip_release),
    .\lane_resets[2].lane_release (gold_lane2_lane_release),
    .\lane_resets[2].chip_release (gold_lane2_chip_release),
    .\output_release (gold_output_release),
    .\sample_release (gold_sample_release)
  );

  // MUTANT
  wire gate_clk_core;
  wire gate_clk_sample;
  wire gate_clk_ring;
  wire gate_rst_core_n;
  wire gate_rst_sample_n;
  wire gate_rst_ring_n;
  wire [2:0] gate_rst_lane_n;
  wire [2:0] gate_lane_reset;
  wire gate_sample_reset;
  wire gate_output_reset;
  wire gate_lane0_lane_sync_stage1;
  wire gate_lane1_lane_sync_stage1;
  wire gate_lane2_lane_sync_stage1;
  wire gate_lane0_lane_sync_stage2;
  wire gate_lane1_lane_sync_stage2;
  wire gate_lane2_lane_sync_stage2;
  wire gate_core_sync_stage1;
  wire gate_core_sync_stage2;
  wire gate_ring_sync_stage1;
  wire gate_ring_sync_stage2;
  wire gate_sample_sync_stage1;
  wire gate_sample_sync_stage2;
  wire gate_lane0_lane_release;
  wire gate_lane0_chip_release;
  wire gate_lane1_lane_release;
  wire gate_lane1_chip_release;
  wire gate_lane2_lane_release;
  wire gate_lane2_chip_release;
  wire gate_output_release;
  wire gate_sample_release;

  gate mutant (
    .core_clk(core_clk),
    .smp_clk(smp_clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .lane_soft_reset(lane_soft_reset),
    .sample_soft_reset(sample_soft_reset),
    .output_soft_reset(output_soft_reset),
    .clk_core(gate_clk_core),
    .clk_sample(gate_clk_sample),
    .clk_ring(gate_clk_ring),
    .rst_core_n(gate_rst_core_n),
    .rst_sample_n(gate_rst_sample_n),
    .rst_ring_n(gate_rst_ring_n),
    .rst_lane_n(gate_rst_lane_n),
    .lane_reset(gate_lane_reset),
    .sample_reset(gate_sample_reset),
    .output_reset(gate_output_reset),
    .\lane_resets[0].lane_sync.stage1 (gate_lane0_lane_sync_stage1),
    .\lane_resets[1].lane_sync.stage1 (gate_lane1_lane_sync_stage1),
    .\lane_resets[2].lane_sync.stage1 (gate_lane2_lane_sync_stage1),
    .\lane_resets[0].lane_sync.stage2 (gate_lane0_lane_sync_stage2),
    .\lane_resets[1].lane_sync.stage2 (gate_lane1_lane_sync_stage2),
    .\lane_resets[2].lane_sync.stage2 (gate_lane2_lane_sync_stage2),
    .\core_sync.stage1 (gate_core_sync_stage1),
    .\core_sync.stage2 (gate_core_sync_stage2),
    .\ring_sync.stage1 (gate_ring_sync_stage1),
    .\ring_sync.stage2 (gate_ring_sync_stage2),
    .\sample_sync.stage1 (gate_sample_sync_stage1),
    .\sample_sync.stage2 (gate_sample_sync_stage2),
    .\lane_resets[0].lane_release (gate_lane0_lane_release),
    .\lane_resets[0].chip_release (gate_lane0_chip_release),
    .\lane_resets[1].lane_release (gate_lane1_lane_release),
    .\lane_resets[1].chip_release (gate_lane1_chip_release),
    .\lane_resets[2].lane_release (gate_lane2_lane_release),
    .\lane_resets[2].chip_release (gate_lane2_chip_release),
    .\output_release (gate_output_release),
    .\sample_release (gate_sample_release)
  );

  // LANE 0 APART
  // The mutant's lane 0 may leave reset later than the original's, never earlier.
  wire apart = gate_rst_lane_n[0] & ~gold_rst_lane_n[0];
  reg apart_before = 1'b0;

  always @($global_clock)
    apart_before <= apart;

  always @* begin
    if (!started)
      assume (!rst_n);

    // scan_mode is held in every mode
    if (started)
      assume (scan_mode == scan_mode_before);

    // every other output is the original's
    assert (gold_clk_core == gate_clk_core);
    assert (gold_clk_sample == gate_clk_sample);
    assert (gold_clk_ring == gate_clk_ring);
    assert (gold_rst_core_n == gate_rst_core_n);
    assert (gold_rst_sample_n == gate_rst_sample_n);
    assert (gold_rst_ring_n == gate_rst_ring_n);
    assert (gold_rst_lane_n[2:1] == gate_rst_lane_n[2:1]);
    assert (gold_lane_reset == gate_lane_reset);
    assert (gold_sample_reset == gate_sample_reset);
    assert (gold_output_reset == gate_output_reset);

    // lane 0 is out of reset early only while the core is in reset
    if (gold_rst_lane_n[0])
      assert (gate_rst_lane_n[0]);
    if (apart)
      assert (!gold_rst_core_n);

    // and it passes through reset before the original releases it
    if (apart_before)
      assert (!(gold_rst_lane_n[0] && gate_rst_lane_n[0]));

    // registers that agree
    assert (gold_lane0_lane_sync_stage1 == gate_lane0_lane_sync_stage1);
    assert (gold_lane1_lane_sync_stage1 == gate_lane1_lane_sync_stage1);
    assert (gold_lane2_lane_sync_stage1 == gate_lane2_lane_sync_stage1);
    assert (gold_lane1_lane_sync_stage2 == gate_lane1_lane_sync_stage2);
    assert (gold_lane2_lane_sync_stage2 == gate_lane2_lane_sync_stage2);
    assert (gold_core_sync_stage1 == gate_core_sync_stage1);
    assert (gold_core_sync_stage2 == gate_core_sync_stage2);
    assert (gold_ring_sync_stage1 == gate_ring_sync_stage1);
    assert (gold_ring_sync_stage2 == gate_ring_sync_stage2);
    assert (gold_sample_sync_stage1 == gate_sample_sync_stage1);
    assert (gold_sample_sync_stage2 == gate_sample_sync_stage2);
    assert (gold_lane0_chip_release == gate_lane0_chip_release);
    assert (gold_lane1_lane_release == gate_lane1_lane_release);
    assert (gold_lane1_chip_release == gate_lane1_chip_release);
    assert (gold_lane2_lane_release == gate_lane2_lane_release);
    assert (gold_lane2_chip_release == gate_lane2_chip_release);
    assert (gold_output_release == gate_output_release);
    assert (gold_sample_release == gate_sample_release);

    // lane 0's synchronizer, apart only before the first edge of the reset
    assert (gold_lane0_lane_sync_stage1 == gold_core_sync_stage1);
    assert (gold_lane0_lane_sync_stage2 == gold_core_sync_stage2);
    if (gold_lane0_lane_sync_stage2)
      assert (gate_lane0_lane_sync_stage2);
    if (gate_lane0_lane_sync_stage2 && !gold_lane0_lane_sync_stage2)
      assert (!gold_lane0_lane_sync_stage1);
    if (gold_lane0_lane_release != gate_lane0_lane_release)
      assert (gate_lane0_lane_sync_stage2 && !gold_lane0_lane_sync_stage2);
  end

endmodule
