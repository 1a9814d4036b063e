// Test clock muxes, reset synchronizers per domain and the soft resets from CONTROL.
module rrx_clocks_resets #(
  parameter LANES = 3
) (
  input  wire             core_clk,
  input  wire             smp_clk,
  input  wire             ring_clk,
  input  wire             rst_n,
  input  wire             scan_mode,

  input  wire [LANES-1:0] lane_soft_reset,     // CONTROL bits, clk_core
  input  wire             sample_soft_reset,
  input  wire             output_soft_reset,

  output wire             clk_core,
  output wire             clk_sample,
  output wire             clk_ring,
  output wire             rst_core_n,
  output wire             rst_sample_n,        // clk_sample: capture and FIFO write side
  output wire             rst_ring_n,
  output wire [LANES-1:0] rst_lane_n,          // clk_core: whole lane
  output wire [LANES-1:0] lane_reset,          // clk_core levels, one cycle after CONTROL
  output wire             sample_reset,
  output wire             output_reset
);

  // CLOCKS
  assign clk_core = core_clk;

  rrx_clock_mux sample_mux (
    .func_clk(smp_clk),
    .test_clk(core_clk),
    .scan_mode(scan_mode),
    .clk_out(clk_sample)
  );

  rrx_clock_mux ring_mux (
    .func_clk(ring_clk),
    .test_clk(core_clk),
    .scan_mode(scan_mode),
    .clk_out(clk_ring)
  );

  // CHIP RESET PER DOMAIN
  rrx_reset_sync core_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(rst_core_n)
  );

  rrx_reset_sync ring_sync (
    .clk(clk_ring),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(rst_ring_n)
  );

  rrx_reset_sync sample_sync (
    .clk(clk_sample),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(rst_sample_n)
  );

  // SOFT RESETS
  // Each soft reset is retimed in a flop of its own, placed near the logic it resets.
  reg sample_release;
  reg output_release;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sample_release <= 1'b0;
      output_release <= 1'b0;
    end else begin
      sample_release <= ~sample_soft_reset;
      output_release <= ~output_soft_reset;
    end
  end

  assign sample_reset = ~sample_release;
  assign output_reset = ~output_release;

  // LANE RESETS
  // Every lane has a synchronizer and a release flop of its own beside its port corner. The
  // lane needs its reset 5.26 ns ahead of its clock, which the core reset tree cannot meet
  // across the spine. The lane takes its soft reset on its asynchronous reset pin, and in scan
  // mode it follows the rst_n pin, so that shifting the release flop cannot reset the chains.
  // A second release flop on rst_core_n drives lane_reset to the chip's own logic, so that the
  // flop at the port corner has no long wire to drive.
  genvar l;

  for (l = 0; l < LANES; l = l + 1) begin : lane_resets
    wire lane_sync_n;
    reg  lane_release;
    reg  chip_release;

    rrx_reset_sync lane_sync (
      .clk(clk_core),
      .rst_n(rst_n),
      .scan_mode(scan_mode),
      .rst_sync_n(lane_sync_n)
    );

    always @(posedge clk_core or negedge lane_sync_n) begin
      if (!lane_sync_n) begin
        lane_release <= 1'b0;
      end else begin
        lane_release <= ~lane_soft_reset[l];
      end
    end

    always @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        chip_release <= 1'b0;
      end else begin
        chip_release <= ~lane_soft_reset[l];
      end
    end

    assign lane_reset[l] = ~chip_release;
    assign rst_lane_n[l] = lane_sync_n & (lane_release | scan_mode);
  end

endmodule
