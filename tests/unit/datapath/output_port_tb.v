// Unit testbench of three frame units and the output port, acting as the lanes and the host.
`timescale 1ns/1ps
module output_port_tb;

  localparam LANES = 3;

  reg          clk;
  reg          rst_n;
  reg          soft_reset;
  reg  [2:0]   bit_valid;
  reg  [2:0]   bit_data;
  wire [2:0]   pol_flip;
  wire [2:0]   frame_ok;
  wire [2:0]   frame_bad;
  wire [2:0]   drop_full;
  wire [2:0]   drop_slot;
  wire [2:0]   frame_ready;
  wire [14:0]  head_session;
  wire [35:0]  head_length;
  wire [2:0]   head_crc_ok;
  wire [2:0]   head_first;
  wire [2:0]   head_last;
  wire [17:0]  head_words;
  wire [95:0]  read_data;
  wire [2:0]   read_request;
  wire         out_clk;
  wire         out_valid;
  wire [3:0]   out_data;

  reg  [31:0]  stimulus [0:1048575];
  reg  [1023:0] stimulus_file;
  reg  [31:0]  command;
  integer      index;
  integer      wait_cycles;
  integer      quiet;
  real         start_time;
  integer      first_read [0:2];
  integer      first_write [0:2];
  integer      lane;

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : lanes
      rrx_frame_unit unit (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .write_reset(1'b0),
        .read_reset(soft_reset),
        .marker_tolerance(2'd1),
        .session(5'd10 + l),
        .bit_valid(bit_valid[l]),
        .bit_data(bit_data[l]),
        .bit_end(1'b0),
        .pol_flip(pol_flip[l]),
        .frame_ok(frame_ok[l]),
        .frame_bad(frame_bad[l]),
        .drop_full(drop_full[l]),
        .drop_slot(drop_slot[l]),
        .frame_ready(frame_ready[l]),
        .head_session(head_session[5 * l +: 5]),
        .head_length(head_length[12 * l +: 12]),
        .head_crc_ok(head_crc_ok[l]),
        .head_first(head_first[l]),
        .head_last(head_last[l]),
        .head_words(head_words[6 * l +: 6]),
        .read_request(read_request[l]),
        .read_data(read_data[32 * l +: 32])
      );
    end
  endgenerate

  rrx_output_port #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(1'b0),
    .soft_reset(soft_reset),
    .frame_ready(frame_ready),
    .head_session(head_session),
    .head_length(head_length),
    .head_crc_ok(head_crc_ok),
    .head_first(head_first),
    .head_last(head_last),
    .head_words(head_words),
    .read_data(read_data),
    .read_request(read_request),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  initial begin
    #50000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  function integer ended_cycle;
    input dummy;
    begin
      ended_cycle = ($realtime - start_time + 0.5) / 10.0;
    end
  endfunction

  // FRAME UNIT EVENTS
  always @(posedge clk) begin
    if (rst_n) begin
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        if (frame_ok[lane] | frame_bad[lane])
          $display("PUSH %0d %0d", lane, ended_cycle(0) - 1);
        if (drop_full[lane])
          $display("DROPFULL %0d %0d", lane, ended_cycle(0));
        if (read_request[lane] & (first_read[lane] < 0))
          first_read[lane] = ended_cycle(0);
      end
      if (lanes[0].unit.write_try & (first_write[0] < 0) & (first_read[0] >= 0))
        first_write[0] = ended_cycle(0);
      if (lanes[1].unit.write_try & (first_write[1] < 0) & (first_read[1] >= 0))
        first_write[1] = ended_cycle(0);
      if (lanes[2].unit.write_try & (first_write[2] < 0) & (first_read[2] >= 0))
        first_write[2] = ended_cycle(0);
    end
  end

  // FRAME BUFFER PORT
  genvar m;
  generate
    for (m = 0; m < LANES; m = m + 1) begin : buffer_checks
      reg busy_before;

      always @(posedge clk) begin
        busy_before <= lanes[m].unit.buffer.enable;
        if (rst_n & busy_before & lanes[m].unit.buffer.enable & ~lanes[m].unit.buffer.write)
          $display("BACKTOBACK %0d %0d", m, ended_cycle(0));
      end
    end
  endgenerate

  // HOST
  always @(posedge out_clk) begin
    if (rst_n)
      $display("NIB %0d %0d %0d", ended_cycle(0) + 1, out_valid, out_data);
  end

  task cycle;
    begin
      @(posedge clk);
      #1;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    soft_reset = 1'b0;
    bit_valid = 3'd0;
    bit_data = 3'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      first_read[lane] = -1;
      first_write[lane] = -1;
    end
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $display("BENCH FAIL no stimulus");
      $finish;
    end
    $readmemh(stimulus_file, stimulus);
    repeat (3) @(posedge clk);
    #2 rst_n = 1'b1;
    @(posedge clk);
    start_time = $realtime;
    #1;
    index = 0;
    command = stimulus[0];
    while (command[31:28] != 4'hF) begin
      case (command[31:28])
        4'h0: begin
          for (wait_cycles = 1; wait_cycles < command[15:8]; wait_cycles = wait_cycles + 1)
            cycle;
          bit_valid = command[6:4];
          bit_data = command[2:0];
          cycle;
          bit_valid = 3'd0;
          bit_data = 3'd0;
        end
        4'h1: begin
          $display("SOFTRESET %0d %0d", ended_cycle(0) + 1, command[15:0]);
          soft_reset = 1'b1;
          for (wait_cycles = 0; wait_cycles < command[15:0]; wait_cycles = wait_cycles + 1)
            cycle;
          soft_reset = 1'b0;
        end
        4'h6: begin
          for (wait_cycles = 0; wait_cycles < command[19:0]; wait_cycles = wait_cycles + 1)
            cycle;
        end
        default: begin
          $display("BENCH FAIL bad command %08x", command);
          $finish;
        end
      endcase
      index = index + 1;
      command = stimulus[index];
    end
    quiet = 0;
    while (quiet < 200) begin
      cycle;
      if ((frame_ready != 3'd0) | out_valid | (dut.state != 2'd0))
        quiet = 0;
      else
        quiet = quiet + 1;
    end
    for (lane = 0; lane < LANES; lane = lane + 1)
      $display("MARGIN %0d %0d %0d", lane, first_read[lane], first_write[lane]);
    $display("END %0d", ended_cycle(0));
    $finish;
  end

endmodule
