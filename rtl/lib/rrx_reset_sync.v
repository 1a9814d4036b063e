// Reset synchronizer with asynchronous assert, synchronous release and a scan bypass.
module rrx_reset_sync (
  input  wire clk,
  input  wire rst_n,       // asynchronous
  input  wire scan_mode,
  output wire rst_sync_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the reset pin drives the registers directly, so that scan controls it.
  sg13g2_mux2_2 bypass (
    .A0(stage2),
    .A1(rst_n),
    .S(scan_mode),
    .X(rst_sync_n)
  );

endmodule
