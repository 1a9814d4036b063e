// Self-checking testbench of the DDR capture and the sample FIFO on unrelated clocks, with soft and core resets in mid-traffic.
`timescale 1ps/1ps
module sample_fifo_tb;

  reg        smp_clk;
  reg        clk;
  reg        write_rst_n;
  reg        rst_n;
  reg        soft_reset;
  reg  [9:0] smp_data;
  wire       sample_valid;
  wire [9:0] sample_i;
  wire [9:0] sample_q;
  wire       write_clear;
  wire       smp_valid;
  wire [9:0] smp_i;
  wire [9:0] smp_q;
  wire       fifo_overflow;

  integer    sent;
  integer    received;
  integer    errors;
  integer    overflows;
  integer    expected_i;
  reg        expect_restart;
  reg        restart_known;
  reg  [9:0] restart_i;
  reg        clear_seen;
  reg        last_valid;
  reg        read_side_held;
  reg        held_before;      // smp_valid is registered, so it may still be high in the first held cycle
  reg        overflow_allowed;

  rrx_sample_capture capture (
    .clk(smp_clk),
    .rst_n(write_rst_n),
    .smp_data(smp_data),
    .clear(write_clear),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q)
  );

  rrx_sample_fifo dut (
    .write_clk(smp_clk),
    .write_rst_n(write_rst_n),
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .soft_reset(soft_reset),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .write_clear(write_clear),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .fifo_overflow(fifo_overflow)
  );

  function [9:0] q_of;
    input [9:0] value;
    begin
      q_of = value * 10'd7 + 10'd3;
    end
  endfunction

  // CLOCKS: 40 MHz a little off nominal against 117.5 MHz
  initial smp_clk = 1'b0;
  always #12503 smp_clk = ~smp_clk;
  initial begin
    clk = 1'b0;
    #3100;
    forever #4255 clk = ~clk;
  end

  initial begin
    #200000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // DIGITIZER: data changes 2 ns after each edge, inside the window that ends 1 ns after the edge and opens 4 ns after it
  always @(posedge smp_clk) begin
    #2000 smp_data = q_of(sent[9:0]);
  end
  always @(negedge smp_clk) begin
    #2000;
    sent = sent + 1;
    smp_data = sent[9:0];
  end

  // FIRST SAMPLE WRITTEN AFTER EACH CLEAR
  always @(posedge smp_clk) begin
    if (write_clear)
      clear_seen <= 1'b1;
    else if (clear_seen & sample_valid) begin
      clear_seen <= 1'b0;
      restart_i <= sample_i;
      restart_known <= 1'b1;
    end
  end

  // READ SIDE CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      if (smp_valid & last_valid) begin
        $display("ERROR smp_valid in two successive cycles");
        errors = errors + 1;
      end
      if (smp_valid & read_side_held & held_before) begin
        $display("ERROR sample delivered while the read side is held");
        errors = errors + 1;
      end
      if (smp_valid) begin
        if (smp_q != q_of(smp_i)) begin
          $display("ERROR pair broken: i %0d q %0d", smp_i, smp_q);
          errors = errors + 1;
        end
        if (expect_restart) begin
          if (!restart_known || smp_i != restart_i) begin
            $display("ERROR first sample after a clear is %0d, expected %0d", smp_i, restart_i);
            errors = errors + 1;
          end
          expect_restart = 1'b0;
        end else if (expected_i >= 0 && smp_i != expected_i[9:0] && !overflow_allowed) begin
          $display("ERROR sample %0d follows %0d", smp_i, expected_i - 1);
          errors = errors + 1;
        end
        expected_i = smp_i + 1;
        received = received + 1;
      end
      if (fifo_overflow) begin
        overflows = overflows + 1;
        if (!overflow_allowed) begin
          $display("ERROR overflow in normal traffic");
          errors = errors + 1;
        end
      end
    end
    last_valid <= smp_valid;
    held_before <= read_side_held;
  end

  task core_cycles;
    input integer count;
    begin
      repeat (count) @(posedge clk);
      #100;
    end
  endtask

  task soft_reset_pulse;
    input integer count;
    begin
      restart_known = 1'b0;
      clear_seen = 1'b0;
      soft_reset = 1'b1;
      read_side_held = 1'b1;
      core_cycles(count);
      soft_reset = 1'b0;
      read_side_held = 1'b0;
      expect_restart = 1'b1;
    end
  endtask

  task expect_traffic;
    input integer count;
    input [8*64-1:0] label;
    integer before;
    begin
      before = received;
      core_cycles(count);
      if (received - before < count / 4) begin
        $display("ERROR %0s: only %0d samples in %0d cycles", label, received - before, count);
        errors = errors + 1;
      end else
        $display("ok %0s: %0d samples in %0d cycles", label, received - before, count);
    end
  endtask

  initial begin
    sent = 0;
    received = 0;
    errors = 0;
    overflows = 0;
    expected_i = -1;
    expect_restart = 1'b1;
    restart_known = 1'b0;
    clear_seen = 1'b0;
    last_valid = 1'b0;
    read_side_held = 1'b0;
    held_before = 1'b0;
    overflow_allowed = 1'b0;
    soft_reset = 1'b0;
    smp_data = 10'd0;
    rst_n = 1'b0;
    write_rst_n = 1'b0;
    #50000;
    @(negedge clk) rst_n = 1'b1;
    #37000;
    @(negedge smp_clk) write_rst_n = 1'b1;
    expect_traffic(600, "after chip reset");

    // soft reset in mid-traffic, long and for one cycle
    soft_reset_pulse(20);
    expect_traffic(500, "after a 20-cycle soft reset");
    soft_reset_pulse(1);
    expect_traffic(500, "after a 1-cycle soft reset");

    // a second soft reset while the first one's acknowledge is still high
    soft_reset_pulse(1);
    wait (dut.clear_state == 2'd2);
    #100;
    soft_reset_pulse(2);
    if (dut.clear_state != 2'd3) begin
      $display("ERROR the second soft reset did not meet the first one's acknowledge");
      errors = errors + 1;
    end
    expect_traffic(500, "after two soft resets back to back");

    // core reset in mid-traffic, released before the sample domain
    rst_n = 1'b0;
    write_rst_n = 1'b0;
    restart_known = 1'b0;
    clear_seen = 1'b0;
    #40000;
    @(negedge clk) rst_n = 1'b1;
    expect_restart = 1'b1;
    #90000;
    @(negedge smp_clk) write_rst_n = 1'b1;
    expect_traffic(500, "after a reset with the core released first");

    // the sample domain released first
    rst_n = 1'b0;
    write_rst_n = 1'b0;
    restart_known = 1'b0;
    clear_seen = 1'b0;
    #40000;
    @(negedge smp_clk) write_rst_n = 1'b1;
    #90000;
    @(negedge clk) rst_n = 1'b1;
    expect_restart = 1'b1;
    expect_traffic(500, "after a reset with the sample domain released first");

    // read side stalled by force, so the FIFO fills and overflows
    overflow_allowed = 1'b1;
    force dut.read_last = 1'b1;
    core_cycles(200);
    release dut.read_last;
    core_cycles(50);
    if (overflows == 0) begin
      $display("ERROR no overflow pulse with the read side stalled");
      errors = errors + 1;
    end else
      $display("ok %0d overflow pulses with the read side stalled", overflows);
    overflow_allowed = 1'b0;
    expect_traffic(500, "after the overflow");

    $display("samples sent %0d received %0d", sent, received);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
