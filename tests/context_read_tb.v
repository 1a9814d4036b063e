`timescale 1ns/1ps
// Restore after reset with a preloaded context store: every read must take six clk_core edges.
module context_read_tb;

  reg        core_clk = 1'b0;
  reg        smp_clk = 1'b0;
  reg        ring_clk = 1'b0;
  reg        rst_n = 1'b0;
  reg        slot_strobe = 1'b0;
  reg        ring_din = 1'b0;
  wire       out_clk;
  wire       out_valid;
  wire [3:0] out_data;
  wire       ring_dout;
  wire [4:0] status;
  wire [1:0] scan_out;

  brno_rrx dut (
    .smp_data(10'd0),
    .smp_clk(smp_clk),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_data(out_data),
    .ring_dout(ring_dout),
    .ring_din(ring_din),
    .ring_clk(ring_clk),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .slot_strobe(slot_strobe),
    .status(status),
    .scan_in(2'b00),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_out(scan_out)
  );

  always #4.255 core_clk = ~core_clk;
  always #12.5 smp_clk = ~smp_clk;
  always #50 ring_clk = ~ring_clk;

  // MONITORS
  wire [31:0] reads [0:2];
  wire [31:0] errors [0:2];
  wire [7:0]  worst [0:2];
  wire [7:0]  best [0:2];

  context_read_monitor #(.LANE(0)) monitor_0 (
    .clk(core_clk),
    .session(5'd5),
    .ctx_req(dut.u_core.lanes[0].lane.ctx_req),
    .ctx_we(dut.u_core.lanes[0].lane.ctx_we),
    .ctx_word(dut.u_core.lanes[0].lane.ctx_word),
    .ctx_rvalid(dut.u_core.lanes[0].lane.ctx_rvalid),
    .ctx_rword(dut.u_core.lanes[0].lane.ctx_rword),
    .ctx_rdata(dut.u_core.lanes[0].lane.ctx_rdata),
    .load_valid(dut.u_core.lanes[0].lane.load_valid),
    .load_word(dut.u_core.lanes[0].lane.load_word),
    .reads(reads[0]),
    .errors(errors[0]),
    .worst(worst[0]),
    .best(best[0])
  );

  context_read_monitor #(.LANE(1)) monitor_1 (
    .clk(core_clk),
    .session(5'd9),
    .ctx_req(dut.u_core.lanes[1].lane.ctx_req),
    .ctx_we(dut.u_core.lanes[1].lane.ctx_we),
    .ctx_word(dut.u_core.lanes[1].lane.ctx_word),
    .ctx_rvalid(dut.u_core.lanes[1].lane.ctx_rvalid),
    .ctx_rword(dut.u_core.lanes[1].lane.ctx_rword),
    .ctx_rdata(dut.u_core.lanes[1].lane.ctx_rdata),
    .load_valid(dut.u_core.lanes[1].lane.load_valid),
    .load_word(dut.u_core.lanes[1].lane.load_word),
    .reads(reads[1]),
    .errors(errors[1]),
    .worst(worst[1]),
    .best(best[1])
  );

  context_read_monitor #(.LANE(2)) monitor_2 (
    .clk(core_clk),
    .session(5'd17),
    .ctx_req(dut.u_core.lanes[2].lane.ctx_req),
    .ctx_we(dut.u_core.lanes[2].lane.ctx_we),
    .ctx_word(dut.u_core.lanes[2].lane.ctx_word),
    .ctx_rvalid(dut.u_core.lanes[2].lane.ctx_rvalid),
    .ctx_rword(dut.u_core.lanes[2].lane.ctx_rword),
    .ctx_rdata(dut.u_core.lanes[2].lane.ctx_rdata),
    .load_valid(dut.u_core.lanes[2].lane.load_valid),
    .load_word(dut.u_core.lanes[2].lane.load_word),
    .reads(reads[2]),
    .errors(errors[2]),
    .worst(worst[2]),
    .best(best[2])
  );

  // STORE PRELOAD
  // Word w of session s sits in bank w mod 4 at address 8s + w/4.
  task preload;
    input [4:0] session;
    integer word;
    reg [7:0] address;
    begin
      for (word = 0; word < 32; word = word + 1) begin
        address = {session, word[4:2]};
        case (word % 4)
          0: dut.u_core.context_store.bank[0].bank.sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = monitor_0.expected(session, word);
          1: dut.u_core.context_store.bank[1].bank.sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = monitor_0.expected(session, word);
          2: dut.u_core.context_store.bank[2].bank.sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = monitor_0.expected(session, word);
          3: dut.u_core.context_store.bank[3].bank.sram.macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = monitor_0.expected(session, word);
        endcase
      end
    end
  endtask

  // RING WRITE
  // Driven at the falling edge, so each bit is stable around the rising edge that samples it.
  task ring_write;
    input [7:0]  address;
    input [31:0] data;
    reg   [47:0] packet;
    integer bit_index;
    begin
      packet = {1'b1, 4'd2, 2'd1, 1'b0, address, data};
      for (bit_index = 47; bit_index >= 0; bit_index = bit_index - 1) begin
        @(negedge ring_clk);
        ring_din = packet[bit_index];
      end
      @(negedge ring_clk);
      ring_din = 1'b0;
      repeat (80) @(negedge ring_clk);
    end
  endtask

  initial begin
    preload(5'd5);
    preload(5'd9);
    preload(5'd17);
    #1000 rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);

    // lanes 0, 1 and 2 take sessions 5, 9 and 17
    ring_write(8'h04, 32'h00312925);
    if (dut.u_core.registers.schedule !== 22'h312925)
      $display("ERROR: SCHEDULE reads %h after the ring write", dut.u_core.registers.schedule);
    slot_strobe = 1'b1;
    repeat (10) @(posedge core_clk);
    slot_strobe = 1'b0;
    repeat (300) @(posedge core_clk);

    monitor_0.report;
    monitor_1.report;
    monitor_2.report;
    $display("FIGURE context_read_edges %0d to %0d over %0d reads",
             (best[0] < best[1] ? (best[0] < best[2] ? best[0] : best[2]) : (best[1] < best[2] ? best[1] : best[2])),
             (worst[0] > worst[1] ? (worst[0] > worst[2] ? worst[0] : worst[2]) : (worst[1] > worst[2] ? worst[1] : worst[2])),
             reads[0] + reads[1] + reads[2]);
    if (errors[0] + errors[1] + errors[2] == 0 && reads[0] == 32 && reads[1] == 32 && reads[2] == 32)
      $display("CONTEXT READ PASS");
    else
      $display("CONTEXT READ FAIL");
    $finish;
  end

  initial begin
    #200000 $display("CONTEXT READ FAIL: watchdog");
    $finish;
  end

endmodule
