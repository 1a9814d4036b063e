`timescale 1ns/1ps
// Four-state reset check of the chip top: every control output must be 0 or 1 once reset is released.
module reset_xcheck_tb;

  reg        core_clk = 1'b0;
  reg        smp_clk = 1'b0;
  reg        ring_clk = 1'b0;
  reg        rst_n = 1'b0;
  reg  [9:0] smp_data = 10'd0;
  reg        slot_strobe = 1'b0;
  reg        ring_din = 1'b0;
  reg        scan_mode = 1'b0;
  reg        scan_en = 1'b0;
  reg  [1:0] scan_in = 2'b00;
  wire       out_clk;
  wire       out_valid;
  wire [3:0] out_data;
  wire       ring_dout;
  wire [4:0] status;
  wire [1:0] scan_out;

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
    .scan_in(scan_in),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_out(scan_out)
  );

  // CLOCKS
  reg core_running = 1'b1;

  always #4.255 if (core_running) core_clk = ~core_clk;
  always #12.5 smp_clk = ~smp_clk;
  always #50 ring_clk = ~ring_clk;

  // CHECK WINDOW
  reg        checking = 1'b0;
  integer    samples = 0;
  integer    unknown = 0;
  wire [9:0] controls = {scan_out, status, ring_dout, out_valid, out_clk};

  task sample;
    input [8*8-1:0] clock_name;
    begin
      samples = samples + 1;
      if (^controls === 1'bx || ^out_data === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("UNKNOWN at %0.1f ns (%0s edge): out_clk=%b out_valid=%b out_data=%b ring_dout=%b status=%b scan_out=%b",
                   $realtime, clock_name, out_clk, out_valid, out_data, ring_dout, status, scan_out);
      end
    end
  endtask

  always @(negedge core_clk) if (checking) sample("core");
  always @(negedge smp_clk) if (checking) sample("sample");
  always @(negedge ring_clk) if (checking) sample("ring");

  // LANE RESET ASSERTION
  // Each lane's rst_n pin must fall together with the chip's rst_n, also with clk_core stopped.
  wire [2:0] lane_rst_n = {dut.u_core.lanes[2].lane.rst_n, dut.u_core.lanes[1].lane.rst_n,
                           dut.u_core.lanes[0].lane.rst_n};
  integer    assertions = 0;
  integer    late = 0;

  task assert_reset;
    input [8*16-1:0] case_name;
    begin
      if (lane_rst_n !== 3'b111) begin
        late = late + 1;
        $display("LANE RESET %0s: lanes not out of reset before rst_n fell (rst_n pins %b)", case_name, lane_rst_n);
      end
      rst_n = 1'b0;
      #0.1;
      assertions = assertions + 1;
      if (lane_rst_n !== 3'b000) begin
        late = late + 1;
        $display("LANE RESET %0s: rst_n pins %b 0.1 ns after rst_n fell at %0.1f ns", case_name, lane_rst_n,
                 $realtime - 0.1);
      end
    end
  endtask

  // release, then let every lane's synchronizer and release flop clock in a one
  task release_reset;
    begin
      rst_n = 1'b1;
      core_running = 1'b1;
      #200;
    end
  endtask

  // The slowest clock (ring, 100 ns) gets eight cycles after the release before the window opens.
  initial begin
    #1000 rst_n = 1'b1;
    #800 checking = 1'b1;
    #20000 checking = 1'b0;
    $display("chip: %0d samples of out_clk, out_valid, out_data, ring_dout, status and scan_out, %0d unknown", samples, unknown);

    // clk_core stopped low, stopped high, and running with rst_n falling between its edges
    @(negedge core_clk) core_running = 1'b0;
    #30 assert_reset("stopped low");
    #30 release_reset;
    @(posedge core_clk) core_running = 1'b0;
    #30 assert_reset("stopped high");
    #30 release_reset;
    @(posedge core_clk) #2 assert_reset("running");
    $display("lanes: %0d assertions of rst_n, %0d with a lane rst_n pin not following", assertions, late);

    if (unknown == 0 && samples > 3000 && assertions == 3 && late == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
