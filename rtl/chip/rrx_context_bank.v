// Context bank with its bank request stage, requester select and SRAM.
module rrx_context_bank #(
  parameter LANES = 3,
  parameter BANK = 0
) (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              scan_en,
  input  wire [1:0]        phase,
  input  wire [LANES-1:0]  lane_valid,
  input  wire [LANES-1:0]  lane_write,
  input  wire [8*LANES-1:0]  lane_address,
  input  wire [64*LANES-1:0] lane_data,
  input  wire              host_valid,
  input  wire              host_write,
  input  wire [7:0]        host_address,
  input  wire [63:0]       host_data,
  output wire [63:0]       read_data       // bank read register
);

  localparam HOST_SLOT = LANES % 4;

  // The bank keeps its own copy of the phase counter beside its requester select, so that the
  // select lines of its 74 muxes are driven locally and not from the sequencer. The copy
  // loads the counter's next value and so equals phase in every cycle.
  reg  [1:0]   bank_phase;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bank_phase <= 2'd0;
    else
      bank_phase <= phase + 2'd1;
  end

  // The requester that the phase table gives this bank: a request registered
  // at the end of cycle t with phase p addresses bank (p + r) mod 4, and
  // reaches this stage two cycles later.
  wire [1:0]   select = BANK[1:0] - bank_phase + 2'd2;

  wire [3:0]   slot_valid;
  wire [3:0]   slot_write;
  wire [31:0]  slot_address;
  wire [255:0] slot_data;

  reg          bank_enable;
  reg          bank_write;
  reg  [7:0]   bank_address;
  reg  [63:0]  bank_data;
  wire         data_clk;

  // REQUESTER SLOTS
  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : slot
      if (r < LANES && r == HOST_SLOT) begin : shared
        // only with four lanes; the host then uses this phase outside swaps
        assign slot_valid[r] = lane_valid[r] | host_valid;
        assign slot_write[r] = lane_valid[r] ? lane_write[r] : host_write;
        assign slot_address[8*r +: 8] = lane_valid[r] ? lane_address[8*r +: 8] : host_address;
        assign slot_data[64*r +: 64] = lane_valid[r] ? lane_data[64*r +: 64] : host_data;
      end else if (r < LANES) begin : lane
        assign slot_valid[r] = lane_valid[r];
        assign slot_write[r] = lane_write[r];
        assign slot_address[8*r +: 8] = lane_address[8*r +: 8];
        assign slot_data[64*r +: 64] = lane_data[64*r +: 64];
      end else if (r == HOST_SLOT) begin : host
        assign slot_valid[r] = host_valid;
        assign slot_write[r] = host_write;
        assign slot_address[8*r +: 8] = host_address;
        assign slot_data[64*r +: 64] = host_data;
      end else begin : unused
        assign slot_valid[r] = 1'b0;
        assign slot_write[r] = 1'b0;
        assign slot_address[8*r +: 8] = 8'd0;
        assign slot_data[64*r +: 64] = 64'd0;
      end
    end
  endgenerate

  // BANK REQUEST STAGE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
      bank_address <= 8'd0;
    end else begin
      bank_enable <= slot_valid[select];
      bank_write <= slot_write[select];
      bank_address <= slot_address[8*select +: 8];
    end
  end

  rrx_clock_gate data_gate (
    .clk(clk),
    .enable(slot_valid[select] & slot_write[select]),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n)
      bank_data <= 64'd0;
    else
      bank_data <= slot_data[64*select +: 64];
  end

  // SRAM AND BANK READ REGISTER
  rrx_sram_256x64 sram (
    .clk(clk),
    .enable(bank_enable),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_data),
    .read_data(read_data)
  );

endmodule
