// Lane side of the context store with the lane request stage and the lane read stage.
module rrx_context_lane_port (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [4:0]   session,            // the lane's session from the sequencer
  input  wire         ctx_req,
  input  wire         ctx_we,
  input  wire [4:0]   ctx_word,
  input  wire [63:0]  ctx_wdata,
  output reg          ctx_rvalid,
  output reg  [4:0]   ctx_rword,
  output reg  [63:0]  ctx_rdata,
  output reg          request_valid,
  output reg          request_write,
  output reg  [7:0]   request_address,
  output reg  [63:0]  request_data,
  input  wire [255:0] bank_read_data
);

  reg  [1:0] request_bank;
  reg  [2:0] read_pending;              // read in flight at edges 2 to 4
  reg  [4:0] read_word2;
  reg  [4:0] read_word3;
  reg  [4:0] read_word4;
  wire       write_clk;
  wire       read_clk;

  // LANE REQUEST STAGE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= 8'd0;
      request_bank <= 2'd0;
    end else begin
      request_valid <= ctx_req;
      request_write <= ctx_we;
      request_address <= {session, ctx_word[4:2]};
      request_bank <= ctx_word[1:0];
    end
  end

  rrx_clock_gate write_gate (
    .clk(clk),
    .enable(ctx_req & ctx_we),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always @(posedge write_clk or negedge rst_n) begin
    if (!rst_n)
      request_data <= 64'd0;
    else
      request_data <= ctx_wdata;
  end

  // READ TAG PIPELINE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 3'd0;
      read_word2 <= 5'd0;
      read_word3 <= 5'd0;
      read_word4 <= 5'd0;
    end else begin
      read_pending <= {read_pending[1:0], request_valid & ~request_write};
      read_word2 <= {request_address[2:0], request_bank};
      read_word3 <= read_word2;
      read_word4 <= read_word3;
    end
  end

  // LANE READ STAGE
  rrx_clock_gate read_gate (
    .clk(clk),
    .enable(read_pending[2]),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_rvalid <= 1'b0;
      ctx_rword <= 5'd0;
    end else begin
      ctx_rvalid <= read_pending[2];
      ctx_rword <= read_word4;
    end
  end

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n)
      ctx_rdata <= 64'd0;
    else
      ctx_rdata <= bank_read_data[64*read_word4[1:0] +: 64];
  end

endmodule
