// Single-port 512x32 SRAM with its read data registered beside the macro.
module rrx_sram_512x32 (
  input  wire        clk,
  input  wire        enable,      // access this cycle
  input  wire        write,
  input  wire [8:0]  address,
  input  wire [31:0] write_data,
  output reg  [31:0] read_data    // two cycles after a read request
);

  wire [31:0] macro_dout;
  reg         read_pending;

  // BIST inputs tied off, and A_DLY tied high as the datasheet asks
  RM_IHPSG13_1P_512x32_c2_bm_bist macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );

  always @(posedge clk) begin
    read_pending <= enable & ~write;
  end

  // The macro output drives only this register, because its pins carry 64 fF at most.
  always @(posedge clk) begin
    if (read_pending)
      read_data <= macro_dout;
  end

endmodule
