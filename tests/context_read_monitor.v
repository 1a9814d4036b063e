`timescale 1ns/1ps
// Times each restore read of one lane from its request register to the load into the lane.
module context_read_monitor #(
  parameter LANE = 0
) (
  input  wire        clk,
  input  wire [4:0]  session,
  input  wire        ctx_req,
  input  wire        ctx_we,
  input  wire [4:0]  ctx_word,
  input  wire        ctx_rvalid,
  input  wire [4:0]  ctx_rword,
  input  wire [63:0] ctx_rdata,
  input  wire        load_valid,
  input  wire [4:0]  load_word,
  output reg  [31:0] reads,
  output reg  [31:0] errors,
  output reg  [7:0]  worst,
  output reg  [7:0]  best
);

  integer edge_count = 0;
  integer request_edge [0:31];
  reg     requested [0:31];
  reg     loaded [0:31];
  integer bank_reads [0:3];
  integer latency;
  integer index;

  function [63:0] expected;
    input [4:0] word_session;
    input [4:0] word;
    expected = {16'hC0DE, 3'd0, word_session, 3'd0, word, 32'h9E3779B9 ^ (word_session * 32'd1000003) ^ (word * 32'd7919)};
  endfunction

  initial begin
    reads = 0;
    errors = 0;
    worst = 0;
    best = 8'hFF;
    for (index = 0; index < 32; index = index + 1) begin
      requested[index] = 1'b0;
      loaded[index] = 1'b0;
    end
    for (index = 0; index < 4; index = index + 1)
      bank_reads[index] = 0;
  end

  always @(posedge clk)
    edge_count = edge_count + 1;

  // Sampled in mid-cycle: a value seen here left a register at edge_count, or is taken by one at edge_count + 1.
  always @(negedge clk) begin
    if (ctx_req === 1'b1 && ctx_we === 1'b0) begin
      if (requested[ctx_word]) begin
        $display("ERROR lane %0d: word %0d requested twice", LANE, ctx_word);
        errors = errors + 1;
      end
      requested[ctx_word] = 1'b1;
      request_edge[ctx_word] = edge_count;
    end
    if (ctx_rvalid === 1'b1) begin
      latency = edge_count + 1 - request_edge[ctx_rword];
      reads = reads + 1;
      bank_reads[ctx_rword % 4] = bank_reads[ctx_rword % 4] + 1;
      if (latency > worst)
        worst = latency;
      if (latency < best)
        best = latency;
      if (!requested[ctx_rword] || loaded[ctx_rword]) begin
        $display("ERROR lane %0d: read data for word %0d without a request", LANE, ctx_rword);
        errors = errors + 1;
      end
      if (latency != 6) begin
        $display("ERROR lane %0d: word %0d (bank %0d) requested at edge %0d, registered at edge %0d, %0d edges",
                 LANE, ctx_rword, ctx_rword % 4, request_edge[ctx_rword], edge_count + 1, latency);
        errors = errors + 1;
      end
      if (ctx_rdata !== expected(session, ctx_rword)) begin
        $display("ERROR lane %0d: word %0d data %h, store holds %h", LANE, ctx_rword, ctx_rdata, expected(session, ctx_rword));
        errors = errors + 1;
      end
      if (load_valid !== 1'b1 || load_word !== ctx_rword) begin
        $display("ERROR lane %0d: word %0d at the lane input is not loaded", LANE, ctx_rword);
        errors = errors + 1;
      end
      loaded[ctx_rword] = 1'b1;
    end
  end

  task report;
    begin
      for (index = 0; index < 32; index = index + 1)
        if (!loaded[index]) begin
          $display("ERROR lane %0d: word %0d never read", LANE, index);
          errors = errors + 1;
        end
      for (index = 0; index < 4; index = index + 1)
        if (bank_reads[index] != 8) begin
          $display("ERROR lane %0d: %0d reads from bank %0d, 8 expected", LANE, bank_reads[index], index);
          errors = errors + 1;
        end
      $display("lane %0d: %0d reads, banks 0 to 3 read %0d, %0d, %0d and %0d times, %0d to %0d edges from request to lane register",
               LANE, reads, bank_reads[0], bank_reads[1], bank_reads[2], bank_reads[3], best, worst);
    end
  endtask

endmodule
