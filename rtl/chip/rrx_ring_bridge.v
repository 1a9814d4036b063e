// Request and acknowledge handshake between the ring node and the core-domain register file.
module rrx_ring_bridge (
  input  wire        clk_ring,
  input  wire        rst_ring_n,
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        scan_en,

  // ring side
  input  wire        request,
  input  wire        request_write,      // held in clk_ring while request is high
  input  wire [7:0]  request_address,
  output wire        acknowledge_ring,
  output wire        core_ready_ring,

  // core side
  output reg         access_valid,
  output reg         access_write,
  output reg  [7:0]  access_address,
  input  wire        access_done,
  input  wire        access_refused,
  input  wire [31:0] access_rdata,
  output reg         reply_refused,      // held in clk_core while acknowledge is high
  output reg  [31:0] reply_data
);

  // SYNCHRONIZERS
  wire request_core;

  rrx_sync request_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .data_in(request),
    .data_out(request_core)
  );

  reg acknowledge;
  reg core_ready;

  rrx_sync acknowledge_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .data_in(acknowledge),
    .data_out(acknowledge_ring)
  );

  rrx_sync ready_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .data_in(core_ready),
    .data_out(core_ready_ring)
  );

  // CORE HANDSHAKE
  reg  busy;
  wire start = request_core & ~acknowledge & ~busy;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_ready <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      access_valid <= start;
      if (start)
        busy <= 1'b1;
      else if (access_done)
        busy <= 1'b0;
      if (busy & access_done)
        acknowledge <= 1'b1;
      else if (~request_core)
        acknowledge <= 1'b0;
    end
  end

  // Address and direction are taken once the synchronized request is seen, so the register decode runs on core flops.
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_write <= 1'b0;
      access_address <= 8'd0;
    end else if (start) begin
      access_write <= request_write;
      access_address <= request_address;
    end
  end

  // REPLY
  wire reply_clk;

  rrx_clock_gate reply_gate (
    .clk(clk_core),
    .enable(busy & access_done),
    .test_enable(scan_en),
    .gated_clk(reply_clk)
  );

  always @(posedge reply_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reply_refused <= 1'b0;
      reply_data <= 32'd0;
    end else begin
      reply_refused <= access_refused;
      reply_data <= access_rdata;
    end
  end

endmodule
