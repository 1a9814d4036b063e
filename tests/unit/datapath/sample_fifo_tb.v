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

  localparam SAMPLE_PERIOD = 25006;
  integer    core_delay;       // ps added once to a low phase of clk
  time       sample_rise;
  reg        skewed;
  reg  [3:0] late_bits;        // read_gray bits that reach the write side late
  integer    bit_skew;         // ps
  integer    request_skew;     // ps
  reg        late_request;
  reg        late_stage;
  time       request_change;
  time       request_age;
  integer    late_captures;
  reg  [3:0] gray_before;
  reg  [3:0] gray_now;
  wire [3:0] gray_captured;
  integer    torn;
  integer    stale;
  reg        clearing;         // the write side took a clear request and has not yet seen the read pointer at zero
  integer    released;
  integer    race_resets;
  integer    race_flags;
  integer    flags_at [0:15];
  integer    target;
  integer    phase;
  integer    stretch;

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
  always #(SAMPLE_PERIOD / 2) smp_clk = ~smp_clk;
  initial begin
    clk = 1'b0;
    #3100;
    forever begin
      #4255;
      if (core_delay > 0) begin
        #(core_delay);
        core_delay = 0;
      end
      clk = 1'b1;
      #4255 clk = 1'b0;
    end
  end

  always @(posedge smp_clk)
    sample_rise = $time;

  initial begin
    #(64'd8000000000);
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

  // SKEWED READ POINTER CROSSING
  // Each bit of read_gray in late_bits reaches its synchronizer through a transport delay of
  // bit_skew ps. In Icarus the request's synchronizer input is the request register itself, so a
  // force there would also hold the register. The first stage of that synchronizer is forced
  // instead, to a flop on a copy delayed by request_skew ps.
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : late_pointer
      reg  value;
      time change;
      time age;
      integer delay;

      always @(dut.read_gray[k]) begin
        change = $time;
        value <= #(bit_skew) dut.read_gray[k];
      end

      // One round can end and the next begin in the same time step, so the force follows the
      // final state of both controls rather than an edge of either.
      always @(skewed or late_bits[k]) begin
        if (skewed && late_bits[k])
          force dut.read_pointer_sync[k].bit_sync.data_in = value;
        else
          release dut.read_pointer_sync[k].bit_sync.data_in;
      end

      // The first stage must take the value that its source had delay ps before the edge.
      always @(posedge smp_clk) begin
        #1;
        age = $time - 1 - change;
        delay = late_bits[k] ? bit_skew : 0;
        if (skewed && age != 0 && age != delay) begin
          if ((age < delay) !== (dut.read_pointer_sync[k].bit_sync.stage1 !== dut.read_gray[k])) begin
            $display("ERROR read_gray[%0d] not delayed by %0d ps at its synchronizer at %0t", k, delay, $time);
            errors = errors + 1;
          end else if (age < delay)
            late_captures = late_captures + 1;
        end
      end
    end
  endgenerate

  always @(dut.clear_request) begin
    request_change = $time;
    late_request <= #(request_skew) dut.clear_request;
  end
  always @(posedge smp_clk or negedge write_rst_n) begin
    if (!write_rst_n)
      late_stage <= 1'b0;
    else
      late_stage <= late_request;
  end

  always @(posedge smp_clk) begin
    #1;
    request_age = $time - 1 - request_change;
    if (skewed && request_age != 0 && request_age != request_skew) begin
      if ((request_age < request_skew) !== (dut.clear_sync.stage1 !== dut.clear_request)) begin
        $display("ERROR clear request not delayed by %0d ps at its synchronizer at %0t", request_skew, $time);
        errors = errors + 1;
      end else if (request_age < request_skew)
        late_captures = late_captures + 1;
    end
  end

  // A torn pointer is a value that the read side never held, captured by the write side.
  always @(dut.read_gray) begin
    gray_before = gray_now;
    gray_now = dut.read_gray;
  end
  assign gray_captured = {dut.read_pointer_sync[3].bit_sync.stage1, dut.read_pointer_sync[2].bit_sync.stage1,
                          dut.read_pointer_sync[1].bit_sync.stage1, dut.read_pointer_sync[0].bit_sync.stage1};

  always @(posedge smp_clk) begin
    #1;
    if (skewed && gray_captured !== gray_now && gray_captured !== gray_before)
      torn = torn + 1;
  end

  // A stale pointer is a read pointer other than zero that the write side still sees after the
  // request has fallen. Against the cleared write pointer 1100 reads full, so the write side must
  // stay clear until every bit reads zero. Inside the crossing bound a stale pointer lasts one
  // edge, at which the capture has no valid pair yet, so write_clear is checked as well as
  // fifo_overflow.
  always @(posedge smp_clk) begin
    if (skewed && clearing && !dut.clear_request_sync && dut.read_gray_sync != 4'd0) begin
      stale = stale + 1;
      if (!write_clear)
        released = released + 1;
    end
    clearing <= dut.clear_request_sync | (clearing & (dut.read_gray_sync != 4'd0));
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

  // SOFT RESET AT A CHOSEN PHASE
  // The low phase of clk before the reset is stretched, so that the core edge that takes the
  // reset comes offset ps before a rising edge of smp_clk, with the read pointer at pointer.
  // Each extra sample period of stretch leaves the write pointer one entry further ahead.
  task race_reset;
    input integer pointer;
    input integer offset;
    input integer extra;
    time    earliest;
    time    sample_edge;
    time    reset_edge;
    integer flags_before;
    integer samples_before;
    integer write_pointer;
    begin
      flags_before = overflows;
      @(negedge clk);
      while (dut.read_binary != pointer)
        @(negedge clk);
      earliest = $time + 4255;
      sample_edge = sample_rise;
      while (sample_edge <= earliest)
        sample_edge = sample_edge + SAMPLE_PERIOD;
      reset_edge = sample_edge - offset;
      if (reset_edge < earliest)
        reset_edge = reset_edge + SAMPLE_PERIOD;
      core_delay = reset_edge - earliest + extra * SAMPLE_PERIOD;
      restart_known = 1'b0;
      clear_seen = 1'b0;
      soft_reset = 1'b1;
      read_side_held = 1'b1;
      @(posedge clk);
      write_pointer = dut.write_binary;
      core_cycles(3);
      soft_reset = 1'b0;
      read_side_held = 1'b0;
      expect_restart = 1'b1;

      // back to steady traffic
      wait (dut.clear_state == 2'd0);
      samples_before = received;
      while (received < samples_before + 12)
        @(posedge clk);
      race_resets = race_resets + 1;
      if (overflows != flags_before) begin
        $display("ERROR fifo_overflow after a soft reset: read pointer %0d, write pointer %0d, phase %0d ps",
                 pointer, write_pointer, offset);
        race_flags = race_flags + overflows - flags_before;
        flags_at[pointer] = flags_at[pointer] + overflows - flags_before;
      end
    end
  endtask

  // SOFT RESETS WITH A SKEWED CROSSING
  // Every read pointer value, the write pointer one to four entries ahead, and every phase.
  task skew_round;
    input [3:0]   bits;
    input integer pointer_delay;
    input integer request_delay;
    begin
      late_bits = bits;
      bit_skew = pointer_delay;
      request_skew = request_delay;
      torn = 0;
      stale = 0;
      released = 0;
      late_captures = 0;
      race_resets = 0;
      race_flags = 0;
      for (target = 0; target < 16; target = target + 1)
        flags_at[target] = 0;
      late_request = dut.clear_request;
      late_stage = dut.clear_sync.stage1;
      skewed = 1'b1;
      if (request_skew > 0)
        force dut.clear_sync.stage1 = late_stage;

      for (stretch = 0; stretch < 3; stretch = stretch + 1)
        for (phase = 250; phase < SAMPLE_PERIOD; phase = phase + 500)
          for (target = 0; target < 16; target = target + 1)
            race_reset(target, phase, stretch);

      skewed = 1'b0;
      if (request_skew > 0)
        release dut.clear_sync.stage1;
      $display("read_gray %b late by %0d ps, request late by %0d ps: %0d soft resets, %0d overflow flags, %0d late captures, %0d torn and %0d stale read pointers",
               late_bits, bit_skew, request_skew, race_resets, race_flags, late_captures, torn, stale);
      for (target = 0; target < 16; target = target + 1)
        if (flags_at[target] != 0)
          $display("  read pointer %0d: %0d flags", target, flags_at[target]);
      if (late_captures == 0 || torn == 0) begin
        $display("ERROR no late capture or no torn read pointer, so the race was not reached");
        errors = errors + 1;
      end
      if (bit_skew > request_skew && stale == 0) begin
        $display("ERROR no stale read pointer after the request fell, so the race was not reached");
        errors = errors + 1;
      end
      if (released != 0) begin
        $display("ERROR the write side left the clear at %0d of %0d stale read pointers", released, stale);
        errors = errors + 1;
      end
      bit_skew = 0;
      request_skew = 0;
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
    core_delay = 0;
    skewed = 1'b0;
    clearing = 1'b0;
    late_bits = 4'd0;
    bit_skew = 0;
    request_skew = 0;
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

    // read_gray[0] and the request late together, so the write side can capture torn pointers
    skew_round(4'b0001, 1000, 1000);
    skew_round(4'b0001, 2000, 2000);

    // read_gray[3:2] late by most of a core period and the request on time, so a pointer of 8 to 11
    // is still seen as 1100 after the request has fallen
    skew_round(4'b1100, 8000, 0);

    $display("samples sent %0d received %0d", sent, received);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
