// Chip-level testbench of brno_rrx, driven by the generated case scripts.
`timescale 1ns/1ps

module brno_rrx_tb;

  // SCRIPT OPERATIONS
  localparam int OP_SCENE = 8'h00;
  localparam int OP_RING = 8'h01;
  localparam int OP_WAIT_NS = 8'h02;
  localparam int OP_WAIT_SAMPLE = 8'h03;
  localparam int OP_STROBE = 8'h04;
  localparam int OP_WAIT_SWAP = 8'h05;
  localparam int OP_RESET = 8'h06;
  localparam int OP_CLOCK = 8'h07;
  localparam int OP_STATUS = 8'h08;
  localparam int OP_RING_SYNC = 8'h09;
  localparam int OP_PORT_RESET = 8'h0A;
  localparam int OP_FREEZE_ALLOW = 8'h0B;
  localparam int OP_NOTE = 8'h0C;
  localparam int OP_CHECK_DIFFER = 8'h0D;
  localparam int OP_END = 8'h0F;

  localparam int STROBE_SWAP = 0;
  localparam int STROBE_IGNORED = 1;
  localparam int STROBE_DUPLICATE = 2;

  localparam int SWAP_LIMIT = 117;
  localparam int STROBE_TO_STATUS = 10;  // synchronizer, edge detect, sequencer and status registers
  localparam int RELEASE_SPREAD = 4;     // frozen flags may fall this many cycles after status[3]
  localparam int RELEASE_LEAD = 2;       // or this many before it
  localparam int RESET_SETTLE = 16;      // status settles this many cycles after the core domain's release

  // CHIP PORTS
  logic       core_clk;
  logic       rst_n;
  logic       slot_strobe;
  logic       smp_clk;
  logic [9:0] smp_data;
  logic       ring_clk;
  logic       ring_din;
  wire        ring_dout;
  wire        out_clk;
  wire        out_valid;
  wire [3:0]  out_data;
  wire [4:0]  status;
  logic       scan_mode;
  logic       scan_en;
  logic [1:0] scan_in;
  wire  [1:0] scan_out;

  brno_rrx dut (
    .smp_data(smp_data),
    .smp_clk(smp_clk),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_data(out_data),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .slot_strobe(slot_strobe),
    .ring_clk(ring_clk),
    .ring_din(ring_din),
    .ring_dout(ring_dout),
    .status(status),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  wire [47:0] frames_ok;
  wire [47:0] frames_bad;
  wire [47:0] frames_abandoned;

  rrx_tb_sample_driver samples (
    .smp_clk(smp_clk),
    .smp_data(smp_data)
  );

  rrx_tb_ring_master ring (
    .ring_clk(ring_clk),
    .ring_din(ring_din),
    .ring_dout(ring_dout),
    .chip_rst_n(rst_n),
    .frames_ok(frames_ok),
    .frames_bad(frames_bad),
    .frames_abandoned(frames_abandoned)
  );

  rrx_tb_output_monitor port (
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_data(out_data),
    .chip_rst_n(rst_n),
    .frames_ok(frames_ok),
    .frames_bad(frames_bad),
    .frames_abandoned(frames_abandoned)
  );

  int errors = 0;
  bit checking = 0;   // set at the first fall of rst_n

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR %0t: %s", $realtime, message);
  endtask

  // CORE CLOCK
  real period_ns = 8.51;
  bit  core_running = 1;
  longint core_cycles = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    core_clk = 0;
    #(1.9);
    forever begin
      if (core_running) begin
        core_clk = 1;
        core_cycles++;
        #(period_ns / 2) core_clk = 0;
        #(period_ns / 2);
      end else begin
        #(period_ns / 2);
      end
    end
  end

  // STATUS MONITOR
  // Swap length: from the last rising edge among the frozen flags of the lanes that ran at the
  // strobe to the falling edge of status[3], in clk_core cycles.
  logic [4:0] status_last = 5'b0;
  bit         strobe_pending = 0;
  int         strobe_kind = STROBE_SWAP;
  longint     strobe_cycle = 0;
  logic [2:0] participants = 3'b0;
  logic [2:0] frozen_seen = 3'b0;
  longint     last_freeze_cycle = -1;
  longint     swap_start_cycle = 0;
  longint     swap_end_cycle = -1000;
  longint     release_cycle = -1;
  bit         in_swap = 0;
  int         swaps_seen = 0;
  int         swap_worst = 0;
  logic [2:0] freeze_allow = 3'b0;
  longint     reset_release_cycle = 0;
  longint     early_release_cycle = -1;

  always @(posedge core_clk) begin
    logic [4:0] now;
    now = status;
    if (checking && rst_n && status_last !== now) begin

      // swap start
      if (now[3] && !status_last[3]) begin
        if (!strobe_pending)
          fail("status[3] rose without a strobe");
        else if (strobe_kind == STROBE_DUPLICATE)
          fail("a strobe with a duplicate schedule started a swap");
        strobe_pending = 0;
        in_swap = 1;
        swap_start_cycle = core_cycles;
        frozen_seen = 3'b0;
        last_freeze_cycle = -1;
        early_release_cycle = -1;
        release_cycle = -1;
      end

      // frozen flags rising
      for (int l = 0; l < 3; l++)
        if (now[l] && !status_last[l]) begin
          if (in_swap) begin
            if (participants[l]) begin
              frozen_seen[l] = 1;
              last_freeze_cycle = core_cycles;
            end
          end else if (!freeze_allow[l] && core_cycles - reset_release_cycle > RESET_SETTLE) begin
            fail($sformatf("lane %0d froze outside a swap", l));
          end
        end

      // swap end
      if (!now[3] && status_last[3]) begin
        int cycles;
        in_swap = 0;
        swaps_seen++;
        swap_end_cycle = core_cycles;
        if (frozen_seen != participants)
          fail($sformatf("swap ended before lanes %b froze", participants & ~frozen_seen));
        if (early_release_cycle >= 0 && core_cycles - early_release_cycle > RELEASE_LEAD)
          fail($sformatf("lanes released %0d cycles before status[3] fell", core_cycles - early_release_cycle));
        release_cycle = early_release_cycle;
        early_release_cycle = -1;
        if (participants != 0) begin
          cycles = int'(core_cycles - last_freeze_cycle);
          if (cycles > swap_worst)
            swap_worst = cycles;
          $display("BENCH NOTE %0t swap %0d: lanes %b ran, %0d cycles from the last freeze", $realtime,
                   swaps_seen, participants, cycles);
          if (cycles > SWAP_LIMIT)
            fail($sformatf("swap took %0d cycles from the last freeze, the limit is %0d", cycles, SWAP_LIMIT));
        end else begin
          $display("BENCH NOTE %0t swap %0d: no lane ran, %0d cycles from status[3]", $realtime, swaps_seen,
                   core_cycles - swap_start_cycle);
        end
      end

      // frozen flags falling: only at the end of a swap, all in one cycle
      for (int l = 0; l < 3; l++)
        if (!now[l] && status_last[l]) begin
          if (in_swap) begin
            if (early_release_cycle >= 0 && early_release_cycle != core_cycles)
              fail($sformatf("lanes released in different cycles (%0d and %0d)", early_release_cycle, core_cycles));
            early_release_cycle = core_cycles;
          end else if (core_cycles - reset_release_cycle <= RESET_SETTLE)
            ;
          else if (core_cycles - swap_end_cycle > RELEASE_SPREAD)
            fail($sformatf("lane %0d released %0d cycles after the swap ended", l, core_cycles - swap_end_cycle));
          else if (release_cycle >= 0 && release_cycle != core_cycles)
            fail($sformatf("lanes released in different cycles (%0d and %0d)", release_cycle, core_cycles));
          if (!in_swap)
            release_cycle = core_cycles;
        end
    end
    if (rst_n && strobe_pending && core_cycles - strobe_cycle > STROBE_TO_STATUS) begin
      if (strobe_kind == STROBE_SWAP)
        fail($sformatf("status[3] did not rise within %0d cycles of the strobe", STROBE_TO_STATUS));
      strobe_pending = 0;
    end
    status_last = now;
  end

  // OUTPUT CLOCK AND RESET VALUES
  // The core domain leaves reset at the second clk_core edge after rst_n rises (its two-stage
  // synchronizer). out_clk rises at the next edge and then at every second one.
  localparam int CORE_RELEASE_EDGES = 2;
  longint release_core_cycles = 0;
  longint out_clk_rise_cycles = -1;

  always @(posedge out_clk) begin
    if (!checking)
      ;
    else if (!rst_n)
      fail("out_clk rose while rst_n is low");
    else if (out_clk_rise_cycles < 0 && core_cycles - release_core_cycles != CORE_RELEASE_EDGES + 1)
      fail($sformatf("out_clk first rose %0d clk_core edges after rst_n rose, not %0d",
                     core_cycles - release_core_cycles, CORE_RELEASE_EDGES + 1));
    else if (out_clk_rise_cycles >= 0 && core_cycles - out_clk_rise_cycles != 2)
      fail($sformatf("out_clk rose %0d clk_core edges after its last rise", core_cycles - out_clk_rise_cycles));
    out_clk_rise_cycles = core_cycles;
  end

  always @(rst_n) begin
    if (rst_n) begin
      release_core_cycles = core_cycles;
      out_clk_rise_cycles = -1;
    end else if ($realtime > 0) begin
      checking = 1;
      #1;
      if (out_clk !== 1'b0 || out_valid !== 1'b0 || out_data !== 4'd0)
        fail($sformatf("out_clk %b, out_valid %b, out_data %h after rst_n fell", out_clk, out_valid, out_data));
    end
  end

  // STROBE
  task automatic strobe(input int kind, input longint width_ns);
    if (kind == STROBE_IGNORED) begin
      // the strobe that tests ignoring goes out two cycles after status[3] shows the swap
      for (int wait_cycles = 0; wait_cycles < 50 && !in_swap; wait_cycles++)
        @(posedge core_clk);
      repeat (2) @(posedge core_clk);
      #(1.3);
      if (!in_swap)
        fail("the strobe meant to fall inside a swap came outside one");
    end
    // lanes that run at the strobe are the ones not frozen now
    if (kind != STROBE_IGNORED) begin
      participants = ~status[2:0];
      strobe_pending = 1;
      strobe_kind = kind;
      strobe_cycle = core_cycles;
    end
    slot_strobe = 1;
    #(width_ns) slot_strobe = 0;
  endtask

  // strobe, reset or sample clock start and stop timed by the ring master, so that it lands inside a packet
  int action_delay_ns = 0;   // the strobe follows its bit by this much
  int action_bit = 0;
  int action_edges = 0;      // ring edges from the core domain's release to the packet's last bit

  always @(ring.action_toggle) begin
    if (ring.action == 0) begin
      #(action_delay_ns);
      strobe(STROBE_SWAP, 100);
    end else if (ring.action == 2) begin
      core_start_in_packet();
    end else if (ring.action == 3) begin
      #(action_delay_ns);
      samples.origin = samples.now_index() + 1;
      samples.running = 1;
    end else if (ring.action == 4) begin
      #(action_delay_ns) samples.running = 0;
    end else begin
      chip_reset_assert();
    end
  end

  // CORE RELEASE INSIDE A PACKET
  // core_clk starts again this long after the bit, and the core domain leaves reset at its second
  // edge. The packet's last bit must then arrive at the stated ring edge after that release.
  task automatic core_start_in_packet();
    longint last_edge;
    longint released_edge;
    last_edge = ring.edge_count + 1 + action_bit;
    #(action_delay_ns) core_running = 1;
    repeat (CORE_RELEASE_EDGES) @(posedge core_clk);
    released_edge = ring.edge_count;
    if (last_edge - released_edge != action_edges)
      fail($sformatf("core domain left reset %0d ring edges before the packet's last bit, not %0d",
                     last_edge - released_edge, action_edges));
  endtask

  task automatic chip_reset_assert();
    rst_n = 0;
    port.chip_reset();
    in_swap = 0;
    strobe_pending = 0;
  endtask

  task automatic wait_swap_end(input longint timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while ((in_swap || strobe_pending) && $realtime < limit)
      #(period_ns);
    if (in_swap || strobe_pending)
      fail($sformatf("swap did not end within %0d ns", timeout_ns));
  endtask

  // RESET AT THE START
  // rst_n is held high until every reset synchronizer has clocked in a one, and only then falls.
  // From a random start a synchronizer's second stage can already be low, so an earlier fall gives
  // the flops behind it no reset edge, and those on a clock that stops in reset (the output port's
  // boundary registers on clk_half) keep their start values. clk_ring is the slowest and rises at
  // 37 ns and 137 ns, and the scripts assert their own chip reset at 200 ns. No output is judged
  // before this fall.
  localparam real START_RESET_NS = 150.0;
  localparam int  SYNC_STAGES = 2;

  initial begin
    rst_n = 1;
    #(START_RESET_NS);
    if (core_cycles < SYNC_STAGES || samples.delivered < SYNC_STAGES || ring.edge_count < SYNC_STAGES)
      fail($sformatf("rst_n fell after %0d clk_core, %0d smp_clk and %0d ring_clk edges, fewer than %0d",
                     core_cycles, samples.delivered, ring.edge_count, SYNC_STAGES));
    rst_n = 0;
  end

  // SCRIPT
  logic [191:0] script [0:8191];
  string test_name;
  string case_dir;
  int    figures = 0;
  longint watchdog_us = 0;

  task automatic finish_run();
    int total;
    ring.sync();
    port.final_check();
    if (figures) begin
      $display("FIGURE swap_cycles %0d", swap_worst);
      $display("FIGURE lane_kbps %0d", port.lane_kbps());
      if (swap_worst > SWAP_LIMIT)
        fail($sformatf("swap_cycles %0d exceeds %0d", swap_worst, SWAP_LIMIT));
      if (port.lane_kbps() < 2048)
        fail($sformatf("lane_kbps %0d is below 2048", port.lane_kbps()));
    end
    total = errors + ring.errors + port.errors + samples.errors;
    $display("BENCH NOTE %0t: %0d swaps, %0d bursts, %0d frames, %0d ring packets", $realtime, swaps_seen,
             port.bursts, port.frames, ring.sent);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  initial begin
    logic [191:0] step;
    int op;
    int kind;
    int flags;
    int slot;
    logic [47:0] packet;
    logic [31:0] expect_data;
    logic [31:0] mask;
    longint arg;
    int refused;

    slot_strobe = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 2'b00;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test given");
      $finish;
    end
    case_dir = {"tests/cases/", test_name};
    for (int i = 0; i < 8192; i++)
      script[i] = {8'h0F, 184'd0};
    $readmemh({case_dir, "/script.hex"}, script);
    port.load({case_dir, "/frames.hex"});

    for (int pc = 0; pc < 8192; pc++) begin
      step = script[pc];
      op = step[191:184];
      kind = step[183:176];
      flags = step[175:168];
      slot = step[167:160];
      packet = step[159:112];
      expect_data = step[111:80];
      mask = step[79:48];
      arg = longint'(step[47:0]);
      refused = flags[7:6] == 2'd2 ? -1 : int'(flags[6]);
      case (op)
        OP_SCENE: begin
          samples.load($sformatf("tests/cases/scene_%0d.hex", slot), int'(arg));
          samples.running = 1;
          watchdog_us = longint'(expect_data);
          fork
            begin
              #(watchdog_us * 1000);
              $display("BENCH FAIL: watchdog at %0d us", watchdog_us);
              $finish;
            end
          join_none
        end
        OP_RING: begin
          action_delay_ns = int'(arg[31:16]);
          action_bit = int'(arg[7:0]);
          action_edges = int'(arg[39:32]);
          ring.transfer(packet, kind, expect_data, mask, slot, refused, pc, flags[0], flags[1] ? int'(arg[7:0]) : -1,
                        int'(arg[15:8]));
        end
        OP_WAIT_NS:
          #(arg);
        OP_WAIT_SAMPLE: begin
          if (samples.now_index() > arg)
            fail($sformatf("script step %0d is late: sample %0d passed, now at %0d", pc, arg,
                           samples.now_index()));
          while (samples.now_index() < arg)
            #(5);
        end
        OP_STROBE:
          strobe(flags, arg);
        OP_WAIT_SWAP:
          wait_swap_end(arg);
        OP_RESET: begin
          if (arg == 0) begin
            chip_reset_assert();
          end else begin
            rst_n = 1;
            ring.release_edge = ring.edge_count + 3;
            status_last = status;
            reset_release_cycle = core_cycles;
          end
        end
        OP_CLOCK:
          case (slot)
            0: core_running = arg != 0;
            1: samples.running = arg != 0;
            3: samples.stride = int'(arg);
            default: ring.running = arg != 0;
          endcase
        OP_STATUS:
          if ((status & mask[4:0]) !== (expect_data[4:0] & mask[4:0]))
            fail($sformatf("script step %0d: status is %b, expected %b under mask %b", pc, status,
                           expect_data[4:0], mask[4:0]));
        OP_RING_SYNC:
          ring.sync();
        OP_PORT_RESET:
          port.set_port_reset(int'(arg));
        OP_FREEZE_ALLOW:
          freeze_allow = arg[2:0];
        OP_CHECK_DIFFER: begin
          ring.sync();
          if (ring.differ_count[slot] < arg)
            fail($sformatf("script step %0d: %0d context words changed, expected at least %0d", pc,
                           ring.differ_count[slot], arg));
        end
        OP_NOTE:
          $display("BENCH NOTE %0t: step %0d, mark %0d, sample %0d", $realtime, pc, arg, samples.now_index());
        OP_END: begin
          figures = flags[0];
          break;
        end
        default:
          fail($sformatf("script step %0d: unknown operation %02h", pc, op));
      endcase
    end
    finish_run();
  end

endmodule
