// Front-end bench of rrx_lane: stimulus from a file, observations printed for the model to compare.
`timescale 1ns/1ps
module rrx_lane_frontend_tb;

  reg         clk;
  reg         rst_n;
  reg         smp_valid;
  reg  [9:0]  smp_i;
  reg  [9:0]  smp_q;
  reg         freeze_req;
  reg  [1:0]  ctx_slot;
  reg         ctx_save;
  reg         ctx_restore;
  reg         ctx_new;
  reg         ctx_rvalid;
  reg  [4:0]  ctx_rword;
  reg  [63:0] ctx_rdata;
  wire        frozen;
  wire        ctx_req;
  wire        ctx_we;
  wire [4:0]  ctx_word;
  wire [63:0] ctx_wdata;
  wire        ctx_done;
  wire        bit_valid;
  wire        bit_data;
  wire        bit_end;
  wire [1:0]  scan_out;

  rrx_lane dut (
    .clk(clk), .rst_n(rst_n), .scan_mode(1'b0), .scan_en(1'b0), .scan_in(2'b00), .scan_out(scan_out),
    .smp_valid(smp_valid), .smp_i(smp_i), .smp_q(smp_q),
    .freeze_req(freeze_req), .frozen(frozen),
    .ctx_slot(ctx_slot), .ctx_save(ctx_save), .ctx_restore(ctx_restore), .ctx_new(ctx_new),
    .ctx_req(ctx_req), .ctx_we(ctx_we), .ctx_word(ctx_word), .ctx_wdata(ctx_wdata),
    .ctx_rvalid(ctx_rvalid), .ctx_rword(ctx_rword), .ctx_rdata(ctx_rdata), .ctx_done(ctx_done),
    .bit_valid(bit_valid), .bit_data(bit_data), .bit_end(bit_end), .pol_flip(1'b0)
  );

  // STIMULUS
  // Line format: commands from the generator, one per line.
  reg [63:0] store [0:31];
  reg [63:0] value;
  integer fd, code, count, gap, i, q, index, word, failures;
  integer both_waiting, samples_offered, samples_taken, outputs_taken, requests, done_count, seen_mask;
  reg [8*16-1:0] command;
  reg [1:0] slot_before;
  reg       slot_mode;         // 0: the slot steps one bank a cycle, 1: pseudo-random slots
  reg [15:0] slot_random;
  reg        pending_valid [0:7];
  reg [4:0]  pending_word [0:7];
  reg [63:0] pending_data [0:7];

  initial clk = 1'b0;
  always #4.255 clk = ~clk;

  // context store: bank slot steps every cycle, data returns six cycles after the request
  integer pipe;
  always @(posedge clk) begin
    slot_before <= ctx_slot;
    slot_random <= {slot_random[14:0], slot_random[15] ^ slot_random[13] ^ slot_random[12] ^ slot_random[10]};
    ctx_slot <= slot_mode ? slot_random[1:0] : ctx_slot + 2'd1;
    ctx_rvalid <= pending_valid[5];
    ctx_rword <= pending_word[5];
    ctx_rdata <= pending_data[5];
    for (pipe = 7; pipe > 0; pipe = pipe - 1) begin
      pending_valid[pipe] <= pending_valid[pipe - 1];
      pending_word[pipe] <= pending_word[pipe - 1];
      pending_data[pipe] <= pending_data[pipe - 1];
    end
    pending_valid[0] <= 1'b0;
    if (ctx_req) begin
      if (ctx_word[1:0] != slot_before)
        begin $display("FAIL word %0d requested in bank slot %0d", ctx_word, slot_before); failures = failures + 1; end
      if (seen_mask & (1 << ctx_word))
        begin $display("FAIL word %0d requested twice", ctx_word); failures = failures + 1; end
      seen_mask = seen_mask | (1 << ctx_word);
      requests = requests + 1;
      if (ctx_we) begin
        store[ctx_word] <= ctx_wdata;
        $display("SAVE %0d %016x", ctx_word, ctx_wdata);
      end else begin
        pending_valid[0] <= 1'b1;
        pending_word[0] <= ctx_word;
        pending_data[0] <= store[ctx_word];
      end
    end
    if (ctx_done) done_count = done_count + 1;
    if (dut.sym_valid) $display("SYM %0d", dut.sym_soft);
    if (dut.accept) samples_taken = samples_taken + 1;
    if (dut.stop) $display("STOP %0s", dut.stop_at_output ? "pair" : "idle");
    if (dut.arrival) outputs_taken = outputs_taken + 1;
    if (dut.pending_valid & dut.update_valid) both_waiting = both_waiting + 1;
  end

  task wait_cycles;
    input integer n;
    integer k;
    begin
      for (k = 0; k < n; k = k + 1) @(posedge clk);
    end
  endtask

  task transfer;
    input is_save;
    input is_new;
    integer expected;
    begin
      seen_mask = 0;
      requests = 0;
      done_count = 0;
      @(negedge clk);
      ctx_save = is_save;
      ctx_restore = !is_save;
      ctx_new = is_new;
      @(negedge clk);
      ctx_save = 1'b0;
      ctx_restore = 1'b0;
      ctx_new = 1'b0;
      expected = is_save ? 24 : 32;
      count = 0;
      while (done_count == 0 && count < 2000) begin
        @(posedge clk);
        count = count + 1;
      end
      wait_cycles(10);
      if (requests != expected || done_count != 1)
        begin $display("FAIL transfer: %0d requests, %0d done pulses", requests, done_count); failures = failures + 1; end
      $display("TRANSFER %0d cycles %0d", is_save, count);
    end
  endtask

  initial begin
    failures = 0;
    slot_mode = 1'b0;
    slot_random = 16'hACE1;
    both_waiting = 0;
    samples_taken = 0;
    outputs_taken = 0;
    smp_valid = 1'b0;
    smp_i = 10'd0;
    smp_q = 10'd0;
    freeze_req = 1'b1;
    ctx_slot = 2'd0;
    ctx_save = 1'b0;
    ctx_restore = 1'b0;
    ctx_new = 1'b0;
    ctx_rvalid = 1'b0;
    for (pipe = 0; pipe < 8; pipe = pipe + 1) pending_valid[pipe] = 1'b0;
    rst_n = 1'b0;
    wait_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(2);
    if (^{frozen, ctx_req, ctx_we, ctx_word, ctx_done, bit_valid, bit_data, bit_end, ctx_wdata} === 1'bx)
      begin $display("FAIL unknown output after reset"); failures = failures + 1; end
    fd = $fopen("build/lane_frontend/stimulus.txt", "r");
    if (fd == 0) begin $display("FAIL no stimulus"); $finish; end
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%s", command);
      if (code == 1) begin
        if (command == "word") begin
          code = $fscanf(fd, "%d %h", index, value);
          store[index] = value;
        end else if (command == "restore") begin
          code = $fscanf(fd, "%d", index);
          transfer(0, index);
        end else if (command == "slots") begin
          code = $fscanf(fd, "%d", index);
          slot_mode = index;
        end else if (command == "save") begin
          transfer(1, 0);
        end else if (command == "request") begin
          @(negedge clk);
          freeze_req = 1'b1;
        end else if (command == "freeze") begin
          @(negedge clk);
          freeze_req = 1'b1;
          count = 0;
          while (!frozen && count < 2000) begin
            @(posedge clk);
            count = count + 1;
          end
          if (!frozen) begin $display("FAIL no freeze"); failures = failures + 1; end
          $display("FROZEN taken %0d outputs %0d cycles %0d boundary %0d", samples_taken, outputs_taken, count,
                   dut.pair_boundary);
        end else if (command == "release") begin
          @(negedge clk);
          freeze_req = 1'b0;
          wait_cycles(2);
          if (frozen) begin $display("FAIL no release"); failures = failures + 1; end
          samples_taken = 0;
          outputs_taken = 0;
        end else if (command == "idle") begin
          code = $fscanf(fd, "%d", gap);
          wait_cycles(gap);
        end else if (command == "s") begin
          code = $fscanf(fd, "%d %d %d", gap, i, q);
          @(negedge clk);
          smp_valid = 1'b1;
          smp_i = i;
          smp_q = q;
          @(negedge clk);
          smp_valid = 1'b0;
          for (count = 2; count < gap; count = count + 1) @(negedge clk);
        end
      end
    end
    wait_cycles(40);
    $display("QUEUE %0d cycles with two updates waiting", both_waiting);
    if (failures == 0) $display("BENCH DONE");
    else $display("BENCH FAIL %0d", failures);
    $finish;
  end

endmodule
