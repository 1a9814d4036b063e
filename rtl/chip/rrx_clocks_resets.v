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
  reg [LANES-1:0] lane_release;
  reg             sample_release;
  reg             output_release;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_release <= {LANES{1'b0}};
      sample_release <= 1'b0;
      output_release <= 1'b0;
    end else begin
      lane_release <= ~lane_soft_reset;
      sample_release <= ~sample_soft_reset;
      output_release <= ~output_soft_reset;
    end
  end

  assign lane_reset = ~lane_release;
  assign sample_reset = ~sample_release;
  assign output_reset = ~output_release;

  // The lane takes its soft reset on its asynchronous reset pin. In scan mode it follows the rst_n pin, so shifting the release flops cannot reset the chains.
  assign rst_lane_n = {LANES{rst_core_n}} & (lane_release | {LANES{scan_mode}});

endmodule
