// Unit testbench of the ring node, the handshake, the register file and the resets.
`timescale 1ns/1ps

module control_tb;

  localparam LANES = 3;
  localparam LATENCY = 56;

  // CLOCKS
  reg core_run = 1'b1;
  reg ring_run = 1'b1;
  reg sample_run = 1'b1;
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg smp_clk = 1'b0;

  always #4.255 if (core_run) core_clk = ~core_clk;
  always #50.0 if (ring_run) ring_clk = ~ring_clk;
  always #12.5 if (sample_run) smp_clk = ~smp_clk;

  reg rst_n = 1'b0;
  reg scan_mode = 1'b0;
  reg scan_en = 1'b0;

  // DEVICE
  wire             clk_core;
  wire             clk_sample;
  wire             clk_ring;
  wire             rst_core_n;
  wire             rst_sample_n;
  wire             rst_ring_n;
  wire [LANES-1:0] rst_lane_n;
  wire [LANES-1:0] lane_reset;
  wire             sample_reset;
  wire             output_reset;
  wire [LANES-1:0] lane_soft_reset;
  wire             sample_soft_reset;
  wire             output_soft_reset;

  rrx_clocks_resets #(.LANES(LANES)) clocks (
    .core_clk(core_clk),
    .smp_clk(smp_clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .lane_soft_reset(lane_soft_reset),
    .sample_soft_reset(sample_soft_reset),
    .output_soft_reset(output_soft_reset),
    .clk_core(clk_core),
    .clk_sample(clk_sample),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_sample_n(rst_sample_n),
    .rst_ring_n(rst_ring_n),
    .rst_lane_n(rst_lane_n),
    .lane_reset(lane_reset),
    .sample_reset(sample_reset),
    .output_reset(output_reset)
  );

  reg         ring_din = 1'b0;
  wire        ring_dout;
  wire        request;
  wire        request_write;
  wire [7:0]  request_address;
  wire [31:0] request_data;
  wire        acknowledge_ring;
  wire        core_ready_ring;
  wire        reply_refused;
  wire [31:0] reply_data;

  rrx_ring_node node (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .scan_en(scan_en),
    .ring_din(ring_din),
    .ring_dout(ring_dout),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge_ring),
    .core_ready(core_ready_ring),
    .reply_refused(reply_refused),
    .reply_data(reply_data)
  );

  wire        access_valid;
  wire        access_write;
  wire [7:0]  access_address;
  wire        access_done;
  wire        access_refused;
  wire [31:0] access_rdata;

  rrx_ring_bridge bridge (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .acknowledge_ring(acknowledge_ring),
    .core_ready_ring(core_ready_ring),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_done(access_done),
    .access_refused(access_refused),
    .access_rdata(access_rdata),
    .reply_refused(reply_refused),
    .reply_data(reply_data)
  );

  wire [1:0]        frame_tolerance;
  wire [21:0]       schedule;
  wire [31:0]       new_session;
  reg  [31:0]       new_session_clear = 32'd0;
  reg  [31:0]       new_session_set = 32'd0;
  wire              host_req;
  wire              host_we;
  wire [4:0]        host_session;
  wire [4:0]        host_word;
  wire [63:0]       host_wdata;
  reg               host_done = 1'b0;
  reg               host_refused = 1'b0;
  reg  [63:0]       host_rdata = 64'd0;
  reg  [5*LANES-1:0] lane_session = 15'd0;
  reg  [LANES-1:0]  lane_valid = 3'd0;
  reg  [LANES-1:0]  lane_frozen = 3'd0;
  reg               swap_busy = 1'b0;
  reg               duplicate = 1'b0;
  reg               ctx_refused = 1'b0;
  reg               fifo_overflow = 1'b0;
  reg               strobe_ignored = 1'b0;
  reg               swap_done = 1'b0;
  reg  [LANES-1:0]  frame_ok = 3'd0;
  reg  [LANES-1:0]  frame_bad = 3'd0;
  reg  [LANES-1:0]  drop_full = 3'd0;
  reg  [LANES-1:0]  drop_slot = 3'd0;
  wire              attention;

  rrx_registers #(.LANES(LANES)) registers (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(request_data),
    .access_done(access_done),
    .access_refused(access_refused),
    .access_rdata(access_rdata),
    .lane_soft_reset(lane_soft_reset),
    .sample_soft_reset(sample_soft_reset),
    .output_soft_reset(output_soft_reset),
    .frame_tolerance(frame_tolerance),
    .schedule(schedule),
    .new_session(new_session),
    .new_session_clear(new_session_clear),
    .new_session_set(new_session_set),
    .host_req(host_req),
    .host_we(host_we),
    .host_session(host_session),
    .host_word(host_word),
    .host_wdata(host_wdata),
    .host_done(host_done),
    .host_refused(host_refused),
    .host_rdata(host_rdata),
    .lane_session(lane_session),
    .lane_valid(lane_valid),
    .lane_frozen(lane_frozen),
    .swap_busy(swap_busy),
    .duplicate(duplicate),
    .ctx_refused(ctx_refused),
    .fifo_overflow(fifo_overflow),
    .strobe_ignored(strobe_ignored),
    .swap_done(swap_done),
    .frame_ok(frame_ok),
    .frame_bad(frame_bad),
    .drop_full(drop_full),
    .drop_slot(drop_slot),
    .attention(attention)
  );

  // CHECKS
  integer errors = 0;
  integer checks = 0;

  task check;
    input        condition;
    input [8*64-1:0] label;
    begin
      checks = checks + 1;
      if (!condition) begin
        errors = errors + 1;
        $display("MISS %0s at %0t ns", label, $time);
      end
    end
  endtask

  // HOST CONTEXT PORT MODEL
  // Answers after a fixed delay and refuses writes to the session named live_session.
  integer     host_delay = 12;
  integer     host_count = 0;
  reg  [4:0]  live_session = 5'd9;
  integer     host_requests = 0;
  reg  [63:0] store_word [0:1023];
  integer     k;

  integer host_req_cycles = 0;

  always @(posedge clk_core) begin
    if (host_req)
      host_req_cycles = host_req_cycles + 1;
    host_done <= 1'b0;
    host_refused <= 1'b0;
    ctx_refused <= 1'b0;
    if (host_count > 0) begin
      host_count = host_count - 1;
      if (host_count == 0) begin
        host_done <= 1'b1;
        if (host_we & (host_session == live_session)) begin
          host_refused <= 1'b1;
          ctx_refused <= 1'b1;
        end else if (host_we) begin
          store_word[{host_session, host_word}] = host_wdata;
        end else begin
          host_rdata <= store_word[{host_session, host_word}];
        end
      end
    end else if (host_req & ~host_done) begin
      host_count = host_delay - 1;
      host_requests = host_requests + 1;
    end
  end

  // RING MASTER
  // Bits leave 5 ns after the rising edge, within the 12 ns clock-to-output of the previous part.
  reg     tx_bit [0:65535];
  integer tx_expect [0:65535];
  integer tx_write = 0;
  integer tx_read = 0;
  integer ring_cycle = 0;

  reg [47:0] expect_packet [0:1023];
  integer    expect_launch [0:1023];
  integer    expect_write = 0;
  integer    expect_read = 0;

  task queue_packet;
    input [47:0] packet;
    input        answered;
    input [47:0] reply;
    input integer idle_after;
    integer b;
    begin
      for (b = 47; b >= 0; b = b - 1) begin
        tx_bit[tx_write] = packet[b];
        tx_expect[tx_write] = -1;
        tx_write = tx_write + 1;
      end
      if (answered) begin
        tx_expect[tx_write - 48] = expect_write;
        expect_packet[expect_write] = reply;
        expect_launch[expect_write] = -1;
        expect_write = expect_write + 1;
      end
      for (b = 0; b < idle_after; b = b + 1) begin
        tx_bit[tx_write] = 1'b0;
        tx_expect[tx_write] = -1;
        tx_write = tx_write + 1;
      end
    end
  endtask

  // RING MONITOR
  // The value seen at an edge was launched at the edge before.
  integer    rx_count = 0;
  reg [47:0] rx_packet;
  integer    rx_launch;
  integer    received = 0;
  reg [47:0] last_reply;

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;

    if (rx_count == 0) begin
      if (ring_dout) begin
        rx_launch = ring_cycle - 1;
        rx_packet = 48'd1;
        rx_count = 1;
      end
    end else begin
      rx_packet = {rx_packet[46:0], ring_dout};
      rx_count = rx_count + 1;
    end
    if (rx_count == 48) begin
      rx_count = 0;
      received = received + 1;
      last_reply = rx_packet;
      if (expect_read >= expect_write) begin
        check(1'b0, "unexpected packet on ring_dout");
        $display("     got %012h", rx_packet);
      end else begin
        check(rx_packet == expect_packet[expect_read], "reply contents");
        check(rx_launch == expect_launch[expect_read], "56-cycle latency");
        if (rx_packet != expect_packet[expect_read] || rx_launch != expect_launch[expect_read])
          $display("     got %012h at %0d, expected %012h at %0d", rx_packet, rx_launch, expect_packet[expect_read], expect_launch[expect_read]);
        expect_read = expect_read + 1;
      end
    end

    if (tx_read < tx_write) begin
      if (tx_expect[tx_read] >= 0)
        expect_launch[tx_expect[tx_read]] = ring_cycle + LATENCY;
      ring_din <= #5 tx_bit[tx_read];
      tx_read = tx_read + 1;
    end else begin
      ring_din <= #5 1'b0;
    end
  end

  // ACCESS HELPERS
  function [47:0] packet;
    input [3:0]  part;
    input [1:0]  op;
    input        refused;
    input [7:0]  address;
    input [31:0] data;
    begin
      packet = {1'b1, part, op, refused, address, data};
    end
  endfunction

  task drain;
    integer guard;
    begin
      guard = 0;
      while ((tx_read < tx_write || expect_read < expect_write || rx_count != 0) && guard < 20000) begin
        @(posedge ring_clk);
        guard = guard + 1;
      end
      repeat (20) @(posedge ring_clk);
      check(expect_read == expect_write, "every expected reply arrived");
      expect_read = expect_write;
    end
  endtask

  task ring_write;
    input [7:0]  address;
    input [31:0] data;
    input        refused;
    begin
      queue_packet(packet(4'd2, 2'd1, 1'b0, address, data), 1'b1, packet(4'd2, 2'd3, refused, address, data), 16);
      drain;
    end
  endtask

  task ring_read;
    input [7:0]  address;
    input [31:0] data;
    input        refused;
    begin
      queue_packet(packet(4'd2, 2'd0, 1'b0, address, 32'hDEAD_BEEF), 1'b1, packet(4'd2, 2'd2, refused, address, refused ? 32'd0 : data), 16);
      drain;
    end
  endtask

  // Read without a known value, returning the data field.
  task ring_fetch;
    input  [7:0]  address;
    output [31:0] data;
    begin
      queue_packet(packet(4'd2, 2'd0, 1'b0, address, 32'd0), 1'b0, 48'd0, 16);
      while (tx_read < tx_write)
        @(posedge ring_clk);
      received = 0;
      while (received == 0)
        @(posedge ring_clk);
      data = last_reply[31:0];
      check(last_reply[47:32] == {1'b1, 4'd2, 2'd2, 1'b0, address}, "fetch reply header");
      repeat (20) @(posedge ring_clk);
    end
  endtask

  // Pulse one event input for one core cycle.
  task pulse_frame_ok;
    input integer lane;
    input integer times;
    integer n;
    begin
      for (n = 0; n < times; n = n + 1) begin
        @(posedge clk_core);
        frame_ok[lane] <= 1'b1;
        @(posedge clk_core);
        frame_ok[lane] <= 1'b0;
      end
    end
  endtask

  // A write to FLAGS or NEW_SESSION is applied in the cycle access_valid is high.
  reg [31:0] collide_flags = 32'd0;
  reg [31:0] collide_session_clear = 32'd0;

  always @(negedge clk_core) begin
    if (access_valid & access_write & (access_address == 8'h02) & collide_flags[3]) begin
      strobe_ignored = 1'b1;
      @(posedge clk_core);
      #1 strobe_ignored = 1'b0;
    end
    if (access_valid & access_write & (access_address == 8'h05) & (collide_session_clear != 0)) begin
      new_session_clear = collide_session_clear;
      @(posedge clk_core);
      #1 new_session_clear = 32'd0;
    end
  end

  // WATCHDOG
  initial begin
    #20_000_000;
    $display("MISS watchdog");
    $display("CONTROL BENCH FAIL");
    $finish;
  end

  // SEQUENCE
  reg [31:0] value;
  integer    n;
  integer    cycle_start;

  initial begin
    for (k = 0; k < 1024; k = k + 1)
      store_word[k] = {16'hC0DE, k[15:0], 16'h5A5A, k[15:0]};

    // reset
    #333;
    check((^{ring_dout, request, access_valid, acknowledge_ring, core_ready_ring, rst_core_n, rst_ring_n, rst_sample_n, rst_lane_n}) !== 1'bx, "no unknown control output in reset");
    rst_n = 1'b1;
    repeat (60) @(posedge ring_clk);
    check((^{ring_dout, request, access_valid, access_done, access_refused, lane_reset, sample_reset, output_reset, rst_lane_n}) !== 1'bx, "no unknown control output after reset");
    check((^{schedule, new_session, frame_tolerance, host_req, host_we, host_session, host_word, host_wdata, attention}) !== 1'bx, "no unknown register output after reset");

    // PASS-THROUGH
    queue_packet(packet(4'd5, 2'd0, 1'b0, 8'h00, 32'h1234_5678), 1'b1, packet(4'd5, 2'd0, 1'b0, 8'h00, 32'h1234_5678), 16);
    queue_packet(packet(4'd2, 2'd2, 1'b0, 8'h00, 32'hCAFE_F00D), 1'b1, packet(4'd2, 2'd2, 1'b0, 8'h00, 32'hCAFE_F00D), 16);
    queue_packet(packet(4'd2, 2'd3, 1'b1, 8'h04, 32'h0000_0001), 1'b1, packet(4'd2, 2'd3, 1'b1, 8'h04, 32'h0000_0001), 16);
    queue_packet(packet(4'd0, 2'd1, 1'b0, 8'hFF, 32'hFFFF_FFFF), 1'b1, packet(4'd0, 2'd1, 1'b0, 8'hFF, 32'hFFFF_FFFF), 16);
    drain;
    check(host_requests == 0, "pass-through makes no access");

    // OWN READ AND WRITE
    ring_read(8'h00, 32'h5252_5801, 1'b0);
    ring_read(8'h06, 32'h0000_0001, 1'b0);
    ring_write(8'h06, 32'hFFFF_FFFE, 1'b0);
    check(frame_tolerance == 2'd2, "FRAME_CONFIG drives the tolerance");
    ring_read(8'h06, 32'h0000_0002, 1'b0);
    ring_write(8'h04, 32'hFFFF_FFFF, 1'b0);
    ring_read(8'h04, 32'h003F_3F3F, 1'b0);
    check(schedule == 22'h3F3F3F, "SCHEDULE output");
    ring_write(8'h04, 32'h0025_0A21, 1'b0);
    ring_read(8'h04, 32'h0025_0A21, 1'b0);
    ring_write(8'h08, 32'hFFFF_F5E3, 1'b0);
    ring_read(8'h08, 32'h0000_1503, 1'b0);
    ring_write(8'h09, 32'h0123_4567, 1'b0);
    ring_write(8'h0A, 32'h89AB_CDEF, 1'b0);
    ring_read(8'h09, 32'h0123_4567, 1'b0);
    ring_read(8'h0A, 32'h89AB_CDEF, 1'b0);
    ring_write(8'h00, 32'h0000_0000, 1'b0);
    ring_read(8'h00, 32'h5252_5801, 1'b0);
    ring_read(8'h0B, 32'h0000_0000, 1'b0);

    // REFUSED ADDRESSES
    ring_read(8'h07, 32'd0, 1'b1);
    ring_read(8'h13, 32'd0, 1'b1);
    ring_read(8'h21, 32'd0, 1'b1);
    ring_read(8'hFF, 32'd0, 1'b1);
    ring_write(8'h0C, 32'h1111_2222, 1'b1);
    ring_write(8'h17, 32'h3333_4444, 1'b1);

    // STATE
    lane_session = {5'd17, 5'd2, 5'd30};
    lane_valid = 3'b101;
    lane_frozen = 3'b110;
    swap_busy = 1'b1;
    ring_read(8'h03, 32'h0D31_023E, 1'b0);
    swap_busy = 1'b0;

    // COUNTERS
    pulse_frame_ok(1, 5);
    @(posedge clk_core);
    frame_bad <= 3'b100;
    drop_full <= 3'b001;
    drop_slot <= 3'b010;
    swap_done <= 1'b1;
    @(posedge clk_core);
    frame_bad <= 3'b000;
    drop_full <= 3'b000;
    drop_slot <= 3'b000;
    swap_done <= 1'b0;
    ring_read(8'h10, 32'd0, 1'b0);
    ring_read(8'h11, 32'd5, 1'b0);
    ring_read(8'h16, 32'd1, 1'b0);
    ring_read(8'h18, 32'd1, 1'b0);
    ring_read(8'h1D, 32'd1, 1'b0);
    ring_read(8'h20, 32'd1, 1'b0);
    ring_write(8'h11, 32'd0, 1'b0);
    ring_read(8'h11, 32'd5, 1'b0);

    // FLAGS: RW1C WITH SET-WINS
    check(attention == 1'b1, "attention with flags set");
    ring_read(8'h02, 32'h0004_2100, 1'b0);
    @(posedge clk_core);
    fifo_overflow <= 1'b1;
    @(posedge clk_core);
    fifo_overflow <= 1'b0;
    ring_read(8'h02, 32'h0004_2104, 1'b0);
    ring_write(8'h02, 32'h0000_0100, 1'b0);
    ring_read(8'h02, 32'h0004_2004, 1'b0);
    collide_flags = 32'h0000_0008;
    ring_write(8'h02, 32'hFFFF_FFFF, 1'b0);
    collide_flags = 32'd0;
    ring_read(8'h02, 32'h0000_0008, 1'b0);
    check(attention == 1'b1, "attention with a flag set in the clearing cycle");
    ring_write(8'h02, 32'h0000_0008, 1'b0);
    ring_read(8'h02, 32'h0000_0000, 1'b0);
    check(attention == 1'b0, "attention clear");

    // NEW_SESSION: RW1S, CLEARED BY SAVES, SET WINS
    ring_write(8'h05, 32'h8000_0201, 1'b0);
    ring_read(8'h05, 32'h8000_0201, 1'b0);
    ring_write(8'h05, 32'h0000_0000, 1'b0);
    ring_read(8'h05, 32'h8000_0201, 1'b0);
    @(posedge clk_core);
    new_session_clear <= 32'h0000_0200;
    @(posedge clk_core);
    new_session_clear <= 32'd0;
    ring_read(8'h05, 32'h8000_0001, 1'b0);
    collide_session_clear = 32'h8000_0001;
    ring_write(8'h05, 32'h0000_0001, 1'b0);
    collide_session_clear = 32'd0;
    ring_read(8'h05, 32'h0000_0001, 1'b0);
    check(new_session == 32'h0000_0001, "NEW_SESSION output");
    @(posedge clk_core);
    new_session_set <= 32'h0040_0000;
    new_session_clear <= 32'h0040_0001;
    @(posedge clk_core);
    new_session_set <= 32'h0000_0010;
    new_session_clear <= 32'd0;
    @(posedge clk_core);
    new_session_set <= 32'd0;
    ring_read(8'h05, 32'h0040_0010, 1'b0);
    ring_write(8'h05, 32'h0000_0000, 1'b0);
    @(posedge clk_core);
    new_session_clear <= 32'h0040_0010;
    @(posedge clk_core);
    new_session_clear <= 32'd0;
    ring_read(8'h05, 32'h0000_0000, 1'b0);

    // CONTEXT PORT
    ring_write(8'h08, 32'h0000_0305, 1'b0);
    ring_write(8'h09, 32'hAAAA_0001, 1'b0);
    ring_write(8'h0A, 32'hBBBB_0002, 1'b0);
    ring_write(8'h0B, 32'd1, 1'b0);
    check(store_word[{5'd3, 5'd5}] == 64'hBBBB_0002_AAAA_0001, "context write reached the store");
    ring_write(8'h09, 32'd0, 1'b0);
    ring_write(8'h0A, 32'd0, 1'b0);
    ring_write(8'h0B, 32'd2, 1'b0);
    ring_read(8'h09, 32'hAAAA_0001, 1'b0);
    ring_read(8'h0A, 32'hBBBB_0002, 1'b0);
    ring_write(8'h08, 32'h0000_071F, 1'b0);
    ring_write(8'h0B, 32'd2, 1'b0);
    ring_read(8'h09, 32'h5A5A_00FF, 1'b0);
    ring_read(8'h0A, 32'hC0DE_00FF, 1'b0);
    n = host_requests;
    ring_write(8'h0B, 32'd3, 1'b1);
    ring_write(8'h0B, 32'd0, 1'b1);
    ring_write(8'h0B, 32'h0000_0101, 1'b1);
    check(host_requests == n, "bad commands make no store access");
    check(host_req_cycles == n, "host_req is one cycle per command");
    ring_write(8'h08, 32'h0000_0900, 1'b0);
    ring_write(8'h0B, 32'd1, 1'b1);
    ring_read(8'h02, 32'h0000_0002, 1'b0);
    ring_write(8'h02, 32'h0000_0002, 1'b0);
    check(store_word[{5'd9, 5'd0}] == 64'hC0DE0120_5A5A0120, "refused write changed nothing");
    host_delay = 50;
    ring_write(8'h08, 32'h0000_0401, 1'b0);
    ring_write(8'h0B, 32'd2, 1'b0);
    ring_read(8'h09, 32'h5A5A_0081, 1'b0);
    host_delay = 12;

    // PACKET THAT STARTS TOO EARLY
    n = host_requests;
    queue_packet(packet(4'd2, 2'd1, 1'b0, 8'h06, 32'd3), 1'b1, packet(4'd2, 2'd3, 1'b0, 8'h06, 32'd3), 15);
    queue_packet(packet(4'd2, 2'd1, 1'b0, 8'h06, 32'd0), 1'b0, 48'd0, 16);
    queue_packet(packet(4'd7, 2'd0, 1'b0, 8'h55, 32'h7777_7777), 1'b1, packet(4'd7, 2'd0, 1'b0, 8'h55, 32'h7777_7777), 0);
    queue_packet(packet(4'd7, 2'd0, 1'b0, 8'h56, 32'h7777_7777), 1'b0, 48'd0, 16);
    queue_packet(packet(4'd2, 2'd0, 1'b0, 8'h06, 32'd0), 1'b1, packet(4'd2, 2'd2, 1'b0, 8'h06, 32'd3), 16);
    drain;
    check(host_requests == n, "no context access from the ring burst");
    check(frame_tolerance == 2'd3, "lost write changed nothing");

    // SOFT RESET LEVELS
    ring_write(8'h01, 32'h0000_0002, 1'b0);
    repeat (2) @(posedge clk_core);
    check(lane_reset == 3'b010 && rst_lane_n == 3'b101, "lane 1 soft reset alone");
    check(!sample_reset && !output_reset, "other soft resets low");
    ring_write(8'h01, 32'h0000_0035, 1'b0);
    repeat (2) @(posedge clk_core);
    check(lane_reset == 3'b101 && rst_lane_n == 3'b010, "lanes 0 and 2 soft reset");
    check(sample_reset && output_reset, "sample and output soft resets");
    ring_read(8'h01, 32'h0000_0035, 1'b0);
    ring_write(8'h01, 32'h0000_0000, 1'b0);
    repeat (2) @(posedge clk_core);
    check(lane_reset == 3'b000 && rst_lane_n == 3'b111 && !sample_reset && !output_reset, "soft resets released");

    // CORE DOMAIN RESET ALONE
    // The core clock stops across the reset, so the core domain stays in reset while the ring runs.
    @(negedge core_clk);
    core_run = 1'b0;
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    repeat (60) @(posedge ring_clk);
    check(!rst_core_n && rst_ring_n, "core alone in reset");
    queue_packet(packet(4'd2, 2'd0, 1'b0, 8'h00, 32'h1111_1111), 1'b1, packet(4'd2, 2'd2, 1'b1, 8'h00, 32'd0), 16);
    queue_packet(packet(4'd2, 2'd1, 1'b0, 8'h06, 32'h0000_0000), 1'b1, packet(4'd2, 2'd3, 1'b1, 8'h06, 32'h0000_0000), 16);
    queue_packet(packet(4'd3, 2'd0, 1'b0, 8'h00, 32'h1111_1111), 1'b1, packet(4'd3, 2'd0, 1'b0, 8'h00, 32'h1111_1111), 16);
    drain;

    // the core leaves reset while a packet waits for its reply, which stays refused
    queue_packet(packet(4'd2, 2'd1, 1'b0, 8'h06, 32'h0000_0000), 1'b1, packet(4'd2, 2'd3, 1'b1, 8'h06, 32'h0000_0000), 16);
    @(posedge node.reply_wait);
    core_run = 1'b1;
    drain;
    check(frame_tolerance == 2'd1, "write refused across the core release changed nothing");
    if (!rst_core_n)
      @(posedge rst_core_n);
    wait (core_ready_ring);
    ring_read(8'h06, 32'h0000_0001, 1'b0);

    queue_packet(packet(4'd2, 2'd1, 1'b0, 8'h06, 32'h0000_0002), 1'b1, packet(4'd2, 2'd3, 1'b0, 8'h06, 32'h0000_0002), 16);
    drain;
    check(frame_tolerance == 2'd2, "write right after the core reset");

    // core reset in mid-traffic: the reply in flight is cut and the next packets are lost
    queue_packet(packet(4'd2, 2'd0, 1'b0, 8'h00, 32'd0), 1'b0, 48'd0, 16);
    repeat (70) @(posedge ring_clk);
    check(ring_dout === 1'b1 || ring_dout === 1'b0, "ring_dout known");
    rst_n = 1'b0;
    #1;
    rx_count = 0;
    check(!ring_dout && !request, "ring_dout low in reset");
    #300;
    rst_n = 1'b1;
    while (tx_read < tx_write)
      @(posedge ring_clk);
    received = 0;
    repeat (80) @(posedge ring_clk);
    check(received == 0, "nothing sent for a packet cut by reset");
    rx_count = 0;

    // CHIP RESET IN MID-PACKET
    // The tail of the packet arrives while rst_n is low, so nothing of it leaves.
    n = host_requests;
    received = 0;
    queue_packet(packet(4'd2, 2'd1, 1'b0, 8'h06, 32'hFFFF_FFFF), 1'b0, 48'd0, 16);
    repeat (20) @(posedge ring_clk);
    rst_n = 1'b0;
    repeat (40) @(posedge ring_clk);
    rst_n = 1'b1;
    drain;
    check(received == 0, "packet cut by a chip reset is lost");
    check(host_requests == n && frame_tolerance == 2'd1, "no access from a packet cut by reset");

    // RING DOMAIN RESET ALONE
    // The ring clock stops across the reset, so the ring domain stays in reset while the core runs.
    @(negedge ring_clk);
    ring_run = 1'b0;
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    check(rst_core_n && !rst_ring_n, "ring alone in reset");
    check(!ring_dout, "ring_dout low while the ring domain is in reset");
    check(!access_valid && !bridge.request_core, "no access while the ring is in reset");

    // rst_ring_n rises at the second ring edge, so a start bit launched there is taken at the first edge after the release
    n = tx_write;
    tx_bit[tx_write] = 1'b0;
    tx_expect[tx_write] = -1;
    tx_write = tx_write + 1;
    queue_packet(packet(4'd2, 2'd0, 1'b0, 8'h00, 32'd0), 1'b1, packet(4'd2, 2'd2, 1'b0, 8'h00, 32'h5252_5801), 16);
    ring_run = 1'b1;
    @(posedge rst_ring_n);
    check(tx_read == n + 2, "start bit launched at the release edge");
    drain;
    ring_write(8'h06, 32'h0000_0000, 1'b0);
    check(frame_tolerance == 2'd0, "write after the ring release");

    // SAMPLE DOMAIN RESET ALONE
    @(negedge smp_clk);
    sample_run = 1'b0;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    repeat (100) @(posedge ring_clk);
    check(!rst_sample_n && rst_core_n && rst_ring_n, "sample domain alone in reset");
    ring_read(8'h00, 32'h5252_5801, 1'b0);
    sample_run = 1'b1;
    repeat (2) @(posedge smp_clk);
    #1;
    check(rst_sample_n, "sample domain leaves reset on its second edge");

    // SCAN MODE BYPASS
    ring_write(8'h01, 32'h0000_0007, 1'b0);
    repeat (2) @(posedge clk_core);
    check(rst_lane_n == 3'b000, "lane soft resets");
    scan_mode = 1'b1;
    #1;
    check(rst_lane_n == 3'b111 && rst_core_n && rst_sample_n && rst_ring_n, "scan mode resets follow rst_n");
    rst_n = 1'b0;
    #1;
    check(rst_lane_n == 3'b000 && !rst_core_n && !rst_sample_n && !rst_ring_n, "scan mode reset from the pin");
    rst_n = 1'b1;
    #1;
    scan_mode = 1'b0;
    repeat (60) @(posedge ring_clk);
    check(rst_lane_n == 3'b111, "CONTROL cleared by the chip reset");

    // COUNTER WRAP
    for (n = 0; n < 65537; n = n + 1) begin
      @(posedge clk_core);
      swap_done <= 1'b1;
    end
    @(posedge clk_core);
    swap_done <= 1'b0;
    ring_read(8'h20, 32'd1, 1'b0);

    $display("CONTROL BENCH %0d checks, %0d misses", checks, errors);
    if (errors == 0)
      $display("CONTROL BENCH PASS");
    else
      $display("CONTROL BENCH FAIL");
    $finish;
  end

endmodule
