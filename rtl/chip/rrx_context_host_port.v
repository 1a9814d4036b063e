// Host side of the context store, one register-file access at a time in the host's bank phase.
module rrx_context_host_port #(
  parameter LANES = 3
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [1:0]   phase,
  input  wire         swap_busy,
  input  wire         host_req,           // the other host inputs hold until host_done
  input  wire         host_we,
  input  wire [4:0]   host_session,
  input  wire [4:0]   host_word,
  input  wire [63:0]  host_wdata,
  output wire         host_done,
  output reg          host_refused,
  output wire [63:0]  host_rdata,
  output wire [4:0]   lock_session,
  input  wire         lock_hit,
  output reg          request_valid,
  output reg          request_write,
  output reg  [7:0]   request_address,
  output wire [63:0]  request_data,
  input  wire [255:0] bank_read_data
);

  localparam HOST_SLOT = LANES % 4;

  reg        pending;                  // taken and not yet issued
  reg  [2:0] access_pending;           // access in flight at edges 2 to 4
  wire [1:0] host_phase;
  wire       phase_ok;
  wire       issue;
  wire       refuse;

  // ISSUE IN THE HOST PHASE
  // The lock is checked here, as the access enters the pipeline, and not when
  // it is taken, so that a strobe in between cannot let a write through.
  assign host_phase = phase + HOST_SLOT[1:0] - 2'd1;
  assign phase_ok = (host_phase == host_word[1:0]) & ((LANES < 4) | ~swap_busy);
  assign lock_session = host_session;
  assign refuse = pending & phase_ok & host_we & lock_hit;
  assign issue = pending & phase_ok & ~refuse;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending <= 1'b0;
    else if (host_req)
      pending <= 1'b1;
    else if (issue | refuse)
      pending <= 1'b0;
  end

  // HOST REQUEST STAGE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= 8'd0;
    end else begin
      request_valid <= issue;
      request_write <= host_we;
      request_address <= {host_session, host_word[4:2]};
    end
  end

  assign request_data = host_wdata;

  // COMPLETION
  // host_rdata is the bank read register itself, which holds the word only in
  // the cycle of host_done, so the register file must take it then.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 3'd0;
      host_refused <= 1'b0;
    end else begin
      access_pending <= {access_pending[1:0], request_valid};
      host_refused <= refuse;
    end
  end

  assign host_done = access_pending[2] | host_refused;
  assign host_rdata = bank_read_data[64*host_word[1:0] +: 64];

endmodule
