// Context store of four banks behind the lane and host pipelines.
module rrx_context_store #(
  parameter LANES = 3
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire [1:0]         phase,
  input  wire               swap_busy,
  input  wire [5*LANES-1:0] lane_session,
  input  wire [LANES-1:0]   ctx_req,
  input  wire [LANES-1:0]   ctx_we,
  input  wire [5*LANES-1:0] ctx_word,
  input  wire [64*LANES-1:0] ctx_wdata,
  output wire [LANES-1:0]   ctx_rvalid,
  output wire [5*LANES-1:0] ctx_rword,
  output wire [64*LANES-1:0] ctx_rdata,
  input  wire               host_req,
  input  wire               host_we,
  input  wire [4:0]         host_session,
  input  wire [4:0]         host_word,
  input  wire [63:0]        host_wdata,
  output wire               host_done,
  output wire               host_refused,
  output wire [63:0]        host_rdata,
  output wire               ctx_refused,
  output wire [4:0]         lock_session,
  input  wire               lock_hit
);

  wire [LANES-1:0]    lane_valid;
  wire [LANES-1:0]    lane_write;
  wire [8*LANES-1:0]  lane_address;
  wire [64*LANES-1:0] lane_data;
  wire                host_valid;
  wire                host_write;
  wire [7:0]          host_address;
  wire [63:0]         host_data;
  wire [255:0]        bank_read_data;

  // LANE PORTS
  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
      rrx_context_lane_port port (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .session(lane_session[5*l +: 5]),
        .ctx_req(ctx_req[l]),
        .ctx_we(ctx_we[l]),
        .ctx_word(ctx_word[5*l +: 5]),
        .ctx_wdata(ctx_wdata[64*l +: 64]),
        .ctx_rvalid(ctx_rvalid[l]),
        .ctx_rword(ctx_rword[5*l +: 5]),
        .ctx_rdata(ctx_rdata[64*l +: 64]),
        .request_valid(lane_valid[l]),
        .request_write(lane_write[l]),
        .request_address(lane_address[8*l +: 8]),
        .request_data(lane_data[64*l +: 64]),
        .bank_read_data(bank_read_data)
      );
    end
  endgenerate

  // HOST PORT
  rrx_context_host_port #(
    .LANES(LANES)
  ) host (
    .clk(clk),
    .rst_n(rst_n),
    .phase(phase),
    .swap_busy(swap_busy),
    .host_req(host_req),
    .host_we(host_we),
    .host_session(host_session),
    .host_word(host_word),
    .host_wdata(host_wdata),
    .host_done(host_done),
    .host_refused(host_refused),
    .host_rdata(host_rdata),
    .lock_session(lock_session),
    .lock_hit(lock_hit),
    .request_valid(host_valid),
    .request_write(host_write),
    .request_address(host_address),
    .request_data(host_data),
    .bank_read_data(bank_read_data)
  );

  // only writes are refused
  assign ctx_refused = host_refused;

  // BANKS
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : bank
      rrx_context_bank #(
        .LANES(LANES),
        .BANK(b)
      ) bank (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .phase(phase),
        .lane_valid(lane_valid),
        .lane_write(lane_write),
        .lane_address(lane_address),
        .lane_data(lane_data),
        .host_valid(host_valid),
        .host_write(host_write),
        .host_address(host_address),
        .host_data(host_data),
        .read_data(bank_read_data[64*b +: 64])
      );
    end
  endgenerate

endmodule
