// Bit-serial CRC-32 register, polynomial 0x00A00805, preset to zero.
module rrx_crc32 (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_en,
  input  wire preset,
  input  wire enable,
  input  wire data_bit,
  output wire zero
);

  reg  [31:0] crc;
  wire [31:0] shifted;
  wire        crc_clk;

  rrx_clock_gate gate (
    .clk(clk),
    .enable(preset | enable),
    .test_enable(scan_en),
    .gated_clk(crc_clk)
  );

  assign shifted = {crc[30:0], 1'b0} ^ ((crc[31] ^ data_bit) ? 32'h00A00805 : 32'd0);

  always @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n)
      crc <= 32'd0;
    else if (preset)
      crc <= 32'd0;
    else
      crc <= shifted;
  end

  // Received CRC bits run through the register too, so a correct frame leaves it at zero.
  assign zero = (crc == 32'd0);

endmodule
