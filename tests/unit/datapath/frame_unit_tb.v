// Unit testbench of one frame unit, driven from a stimulus file and acting as the lane and the output port.
`timescale 1ns/1ps
module frame_unit_tb;

  reg         clk;
  reg         rst_n;
  reg         write_reset;
  reg         read_reset;
  reg  [1:0]  tolerance;
  reg  [4:0]  session;
  reg         session_load;
  reg         bit_valid;
  reg         bit_data;
  reg         bit_end;
  reg         read_request;
  wire        pol_flip;
  wire        frame_ok;
  wire        frame_bad;
  wire        drop_full;
  wire        drop_slot;
  wire        frame_ready;
  wire [4:0]  head_session;
  wire [11:0] head_length;
  wire        head_crc_ok;
  wire        head_first;
  wire        head_last;
  wire [5:0]  head_words;
  wire [31:0] read_data;

  reg  [31:0] stimulus [0:262143];
  reg  [1023:0] stimulus_file;
  integer     index;
  integer     bits_sent;
  integer     words;
  integer     k;
  integer     wait_cycles;
  reg         lane_invert;
  reg         flip_pending;
  reg  [31:0] command;

  rrx_frame_unit dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .write_reset(write_reset),
    .read_reset(read_reset),
    .marker_tolerance(tolerance),
    .session(session),
    .session_load(session_load),
    .bit_valid(bit_valid),
    .bit_data(bit_data),
    .bit_end(bit_end),
    .pol_flip(pol_flip),
    .frame_ok(frame_ok),
    .frame_bad(frame_bad),
    .drop_full(drop_full),
    .drop_slot(drop_slot),
    .frame_ready(frame_ready),
    .head_session(head_session),
    .head_length(head_length),
    .head_crc_ok(head_crc_ok),
    .head_first(head_first),
    .head_last(head_last),
    .head_words(head_words),
    .read_request(read_request),
    .read_data(read_data)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  initial begin
    #50000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // LANE POLARITY
  // A pol_flip in cycle p inverts the bits that leave after cycle p + 1.
  always @(posedge clk) begin
    if (flip_pending)
      lane_invert <= ~lane_invert;
    flip_pending <= pol_flip;
    if (pol_flip)
      $display("FLIP %0d", bits_sent);
  end

  // COUNTER PULSES
  always @(posedge clk) begin
    if (frame_ok)
      $display("EVENT frame_ok %0d", bits_sent);
    if (frame_bad)
      $display("EVENT frame_bad %0d", bits_sent);
    if (drop_full)
      $display("EVENT drop_full %0d", bits_sent);
    if (drop_slot)
      $display("EVENT drop_slot %0d", bits_sent);
  end

  task cycle;
    begin
      @(posedge clk);
      #1;
    end
  endtask

  task send_bit;
    input value;
    begin
      bit_valid = 1'b1;
      bit_data = value ^ lane_invert;
      bits_sent = bits_sent + 1;
      cycle;
      bit_valid = 1'b0;
      bit_data = 1'b0;
    end
  endtask

  task drain;
    begin
      for (k = 0; k < 10; k = k + 1)
        cycle;
      while (frame_ready) begin
        words = (head_length + 3) / 4;
        if (^head_length === 1'bx) begin
          $display("BENCH FAIL unknown frame length");
          $finish;
        end
        $display("FRAME %0d %0d %0d %0d %0d %0d", head_session, head_length, head_crc_ok, head_first, head_last, head_words);
        while (words > 0) begin
          read_request = 1'b1;
          cycle;
          read_request = 1'b0;
          cycle;
          $display("WORD %08x", read_data);
          words = words - 1;
          cycle;
        end
        for (k = 0; k < 24; k = k + 1)
          cycle;
      end
    end
  endtask

  initial begin
    rst_n = 1'b0;
    write_reset = 1'b0;
    read_reset = 1'b0;
    tolerance = 2'd1;
    session = 5'd0;
    session_load = 1'b0;
    bit_valid = 1'b0;
    bit_data = 1'b0;
    bit_end = 1'b0;
    read_request = 1'b0;
    lane_invert = 1'b0;
    flip_pending = 1'b0;
    bits_sent = 0;
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $display("BENCH FAIL no stimulus");
      $finish;
    end
    $readmemh(stimulus_file, stimulus);
    repeat (3) @(posedge clk);
    #2 rst_n = 1'b1;
    cycle;
    index = 0;
    command = stimulus[0];
    while (command[31:28] != 4'hF) begin
      case (command[31:28])
        4'h0: begin
          for (wait_cycles = 1; wait_cycles < command[15:8]; wait_cycles = wait_cycles + 1)
            cycle;
          send_bit(command[0]);
        end
        4'h1: begin
          session = command[4:0];
          bit_end = 1'b1;
          cycle;
          bit_end = 1'b0;
        end
        4'h2: begin
          session = command[4:0];
          session_load = 1'b1;
          cycle;
          session_load = 1'b0;
        end
        4'h3: begin
          write_reset = 1'b1;
          for (wait_cycles = 0; wait_cycles < command[15:0]; wait_cycles = wait_cycles + 1)
            cycle;
          write_reset = 1'b0;
        end
        4'h4: drain;
        4'h5: tolerance = command[1:0];
        4'h6: begin
          for (wait_cycles = 0; wait_cycles < command[15:0]; wait_cycles = wait_cycles + 1)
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
    drain;
    $display("DONE %0d", bits_sent);
    $finish;
  end

endmodule
