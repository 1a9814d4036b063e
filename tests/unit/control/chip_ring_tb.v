// Integration testbench: ring accesses through the pads into the registers, the context store and a swap.
`timescale 1ns/1ps

module chip_ring_tb;

  reg        core_clk = 1'b0;
  reg        ring_clk = 1'b0;
  reg        smp_clk = 1'b0;
  reg        rst_n = 1'b0;
  reg        ring_din = 1'b0;
  reg        slot_strobe = 1'b0;
  reg  [9:0] smp_data = 10'd0;
  wire       out_clk;
  wire       out_valid;
  wire [3:0] out_data;
  wire       ring_dout;
  wire [4:0] status;
  wire [1:0] scan_out;

  always #4.255 core_clk = ~core_clk;
  always #50.0 ring_clk = ~ring_clk;
  always #12.5 smp_clk = ~smp_clk;

  brno_rrx dut (
    .smp_data(smp_data),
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

  // RING MASTER AND MONITOR
  // Bits leave 5 ns after the rising edge. The value seen at an edge was launched at the edge before.
  integer    ring_cycle = 0;
  integer    start_cycle = 0;
  integer    rx_count = 0;
  integer    rx_launch = 0;
  integer    received = 0;
  reg [47:0] rx_packet;

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (rx_count == 0) begin
      if (ring_dout === 1'b1) begin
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
    end
  end

  task access;
    input [1:0]  op;
    input [7:0]  address;
    input [31:0] data;
    input        refused;
    input [31:0] reply_data;
    integer b;
    integer count;
    reg [47:0] packet;
    begin
      packet = {1'b1, 4'd2, op, 1'b0, address, data};
      count = received;
      @(posedge ring_clk);
      #1;
      start_cycle = ring_cycle;
      for (b = 47; b >= 0; b = b - 1) begin
        ring_din <= #4 packet[b];
        @(posedge ring_clk);
        #1;
      end
      ring_din <= #4 1'b0;
      while (received == count)
        @(posedge ring_clk);
      check(rx_packet == {1'b1, 4'd2, 1'b1, op[0], refused, address, reply_data}, "reply");
      check(rx_launch - start_cycle == 56, "56-cycle latency through the pads");
      if (rx_packet != {1'b1, 4'd2, 1'b1, op[0], refused, address, reply_data})
        $display("     got %012h, expected %012h", rx_packet, {1'b1, 4'd2, 1'b1, op[0], refused, address, reply_data});
      repeat (20) @(posedge ring_clk);
    end
  endtask

  // WATCHDOG
  initial begin
    #5_000_000;
    $display("MISS watchdog");
    $display("CHIP RING BENCH FAIL");
    $finish;
  end

  // SEQUENCE
  initial begin
    #300;
    rst_n = 1'b1;
    repeat (60) @(posedge ring_clk);
    check((^{status, out_valid, out_data, ring_dout, scan_out, out_clk}) !== 1'bx, "no unknown output after reset");
    check(status == 5'b00111, "lanes frozen without a session after reset");

    // registers and a context word written and read back
    access(2'd0, 8'h00, 32'd0, 1'b0, 32'h5252_5801);
    access(2'd1, 8'h08, 32'h0000_0305, 1'b0, 32'h0000_0305);
    access(2'd1, 8'h09, 32'h1234_5678, 1'b0, 32'h1234_5678);
    access(2'd1, 8'h0A, 32'h9ABC_DEF0, 1'b0, 32'h9ABC_DEF0);
    access(2'd1, 8'h0B, 32'd1, 1'b0, 32'd1);
    access(2'd1, 8'h09, 32'd0, 1'b0, 32'd0);
    access(2'd1, 8'h0A, 32'd0, 1'b0, 32'd0);
    access(2'd1, 8'h0B, 32'd2, 1'b0, 32'd2);
    access(2'd0, 8'h09, 32'd0, 1'b0, 32'h1234_5678);
    access(2'd0, 8'h0A, 32'd0, 1'b0, 32'h9ABC_DEF0);
    access(2'd0, 8'h03, 32'd0, 1'b0, 32'h0E00_0000);

    // a swap to sessions 2 and 3 on lanes 0 and 1, lane 2 idle
    access(2'd1, 8'h04, 32'h0000_2322, 1'b0, 32'h0000_2322);
    slot_strobe = 1'b1;
    repeat (5) @(posedge ring_clk);
    slot_strobe = 1'b0;
    repeat (20) @(posedge ring_clk);
    access(2'd0, 8'h03, 32'd0, 1'b0, 32'h0800_2322);
    access(2'd0, 8'h20, 32'd0, 1'b0, 32'd1);
    check(status == 5'b00100, "lanes 0 and 1 released, lane 2 frozen");

    // a context write to a live session is refused and flagged
    access(2'd1, 8'h08, 32'h0000_0200, 1'b0, 32'h0000_0200);
    access(2'd1, 8'h0B, 32'd1, 1'b1, 32'd1);
    access(2'd0, 8'h02, 32'd0, 1'b0, 32'h0000_0002);
    check(status == 5'b10100, "attention on the status port");
    access(2'd1, 8'h02, 32'h0000_0002, 1'b0, 32'h0000_0002);
    repeat (2) @(posedge ring_clk);
    check(status == 5'b00100, "attention cleared");

    // a lane soft reset leaves its session and freezes it
    access(2'd1, 8'h01, 32'h0000_0001, 1'b0, 32'h0000_0001);
    repeat (2) @(posedge ring_clk);
    check(status[0] == 1'b1, "lane 0 frozen in soft reset");
    access(2'd0, 8'h03, 32'd0, 1'b0, 32'h0A00_2302);
    access(2'd1, 8'h01, 32'h0000_0000, 1'b0, 32'h0000_0000);

    $display("CHIP RING BENCH %0d checks, %0d misses", checks, errors);
    if (errors == 0)
      $display("CHIP RING BENCH PASS");
    else
      $display("CHIP RING BENCH FAIL");
    $finish;
  end

endmodule
