`timescale 1ns/1ps
// Shifts a pseudo-random pattern through both scan chains of the lane or chip netlist (CHIP defined).
module scan_shift_tb;

  reg        clk = 1'b0;
  reg  [1:0] scan_in = 2'b00;
  wire [1:0] scan_out;
  integer    latency [0:1];
  integer    latency_0;
  integer    latency_1;
  integer    pattern_bits;
  integer    cycles;

`ifdef CHIP
  wire       out_clk;
  wire       out_valid;
  wire [3:0] out_data;
  wire       ring_dout;
  wire [4:0] status;

  brno_rrx dut (
    .smp_data(10'd0),
    .smp_clk(1'b0),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_data(out_data),
    .ring_dout(ring_dout),
    .ring_din(1'b0),
    .ring_clk(1'b0),
    .core_clk(clk),
    .rst_n(1'b1),
    .slot_strobe(1'b0),
    .status(status),
    .scan_in(scan_in),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_out(scan_out)
  );
`else
  wire        frozen;
  wire        ctx_req;
  wire        ctx_we;
  wire [4:0]  ctx_word;
  wire [63:0] ctx_wdata;
  wire        ctx_done;
  wire        bit_valid;
  wire        bit_data;
  wire        bit_end;

  rrx_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_valid(1'b0),
    .smp_i(10'd0),
    .smp_q(10'd0),
    .freeze_req(1'b0),
    .frozen(frozen),
    .ctx_slot(2'd0),
    .ctx_save(1'b0),
    .ctx_restore(1'b0),
    .ctx_new(1'b0),
    .ctx_req(ctx_req),
    .ctx_we(ctx_we),
    .ctx_word(ctx_word),
    .ctx_wdata(ctx_wdata),
    .ctx_rvalid(1'b0),
    .ctx_rword(5'd0),
    .ctx_rdata(64'd0),
    .ctx_done(ctx_done),
    .bit_valid(bit_valid),
    .bit_data(bit_data),
    .bit_end(bit_end),
    .pol_flip(1'b0)
  );
`endif

  // shift at 20 MHz
  always #25 clk = ~clk;

  // PATTERN
  // One 16-bit LFSR per chain; bit n of a chain's input is kept for the comparison.
  reg [15:0] lfsr [0:1];
  reg        sent [0:1] [0:65535];
  reg        seen;
  integer    cycle;
  integer    chain;
  integer    checked [0:1];
  integer    errors [0:1];
  integer    offset;
  integer    matches;
  reg        received [0:1] [0:65535];

  initial begin
    if (!$value$plusargs("latency0=%d", latency_0) || !$value$plusargs("latency1=%d", latency_1)
        || !$value$plusargs("pattern=%d", pattern_bits)) begin
      $display("SCAN SHIFT FAIL: +latency0, +latency1 and +pattern are needed");
      $finish;
    end
    latency[0] = latency_0;
    latency[1] = latency_1;
    cycles = (latency[0] > latency[1] ? latency[0] : latency[1]) + pattern_bits;
    if (cycles > 65535) begin
      $display("SCAN SHIFT FAIL: %0d cycles is beyond the bench's store", cycles);
      $finish;
    end
    lfsr[0] = 16'hACE1;
    lfsr[1] = 16'h1D0F;
    for (chain = 0; chain < 2; chain = chain + 1) begin
      checked[chain] = 0;
      errors[chain] = 0;
    end

    // Inputs change 10 ns after the rising edge and outputs are read 5 ns before the next one.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(posedge clk);
      #10;
      for (chain = 0; chain < 2; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        sent[chain][cycle] = lfsr[chain][0];
      end
      scan_in = {sent[1][cycle], sent[0][cycle]};
      #35;
      for (chain = 0; chain < 2; chain = chain + 1) begin
        seen = scan_out[chain];
        received[chain][cycle] = seen;
        if (cycle >= latency[chain]) begin
          checked[chain] = checked[chain] + 1;
          if (seen !== sent[chain][cycle - latency[chain]]) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= 5)
              $display("chain %0d: cycle %0d gave %b, bit %0d of the pattern was %b", chain, cycle, seen,
                       cycle - latency[chain], sent[chain][cycle - latency[chain]]);
          end
        end
      end
    end

    for (chain = 0; chain < 2; chain = chain + 1) begin
      $display("chain %0d: %0d bits compared after %0d shift cycles, %0d wrong", chain, checked[chain], latency[chain], errors[chain]);
      // For a failing chain, find the delay at which the pattern does come out, if any.
      if (errors[chain] != 0)
        for (offset = 0; offset < cycles - 64; offset = offset + 1) begin
          matches = 1;
          for (cycle = offset; cycle < offset + 64; cycle = cycle + 1)
            if (received[chain][cycle] !== sent[chain][cycle - offset])
              matches = 0;
          if (matches)
            $display("chain %0d: the pattern comes out after %0d shift cycles", chain, offset);
        end
    end
    if (errors[0] == 0 && errors[1] == 0 && checked[0] >= pattern_bits && checked[1] >= pattern_bits)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
