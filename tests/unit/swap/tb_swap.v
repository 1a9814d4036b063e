// Unit testbench of the swap sequencer and the context store with three lane stand-ins.
`timescale 1ns/1ps
module tb_swap;

  localparam LANES = 3;

  reg                 clk;
  reg                 rst_n;
  reg                 slot_strobe;
  reg  [21:0]         schedule;
  reg  [31:0]         new_flags;
  reg  [LANES-1:0]    lane_in_reset;
  reg  [8*LANES-1:0]  freeze_delay;
  reg  [8*LANES-1:0]  wake_delay;

  wire [31:0]         new_session_clear;
  wire [31:0]         new_session_set;
  wire [LANES-1:0]    freeze_req;
  wire [LANES-1:0]    frozen;
  wire [LANES-1:0]    ctx_save;
  wire [LANES-1:0]    ctx_restore;
  wire [LANES-1:0]    ctx_new;
  wire [LANES-1:0]    ctx_done;
  wire [2*LANES-1:0]  ctx_slot;
  wire [1:0]          phase;
  wire [4:0]          lock_session;
  wire                lock_hit;
  wire [5*LANES-1:0]  lane_session;
  wire [LANES-1:0]    lane_valid;
  wire                swap_busy;
  wire [LANES-1:0]    frozen_flags;
  wire                duplicate;
  wire                strobe_ignored;
  wire                swap_done;

  wire [LANES-1:0]    ctx_req;
  wire [LANES-1:0]    ctx_we;
  wire [5*LANES-1:0]  ctx_word;
  wire [64*LANES-1:0] ctx_wdata;
  wire [LANES-1:0]    ctx_rvalid;
  wire [5*LANES-1:0]  ctx_rword;
  wire [64*LANES-1:0] ctx_rdata;

  reg                 host_req;
  reg                 host_we;
  reg  [4:0]          host_session;
  reg  [4:0]          host_word;
  reg  [63:0]         host_wdata;
  wire                host_done;
  wire                host_refused;
  wire [63:0]         host_rdata;
  wire                ctx_refused;

  integer errors;
  integer count_duplicate;
  integer count_ignored;
  integer count_done;
  integer count_refused;
  integer count_set;
  integer i;
  integer w;
  integer s;

  // reference of the store: what the last save or accepted host write put there
  reg  [63:0] expected [0:1023];
  reg  [7:0]  model_lengths [0:5];

  initial clk = 1'b0;
  always #4.255 clk = ~clk;

  // DUT
  rrx_swap_sequencer #(.LANES(LANES)) sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .slot_strobe(slot_strobe),
    .schedule(schedule),
    .new_session(new_flags),
    .new_session_clear(new_session_clear),
    .new_session_set(new_session_set),
    .lane_in_reset(lane_in_reset),
    .freeze_req(freeze_req),
    .frozen(frozen),
    .ctx_save(ctx_save),
    .ctx_restore(ctx_restore),
    .ctx_new(ctx_new),
    .ctx_done(ctx_done),
    .ctx_slot(ctx_slot),
    .phase(phase),
    .lock_session(lock_session),
    .lock_hit(lock_hit),
    .lane_session(lane_session),
    .lane_valid(lane_valid),
    .swap_busy(swap_busy),
    .frozen_flags(frozen_flags),
    .duplicate(duplicate),
    .strobe_ignored(strobe_ignored),
    .swap_done(swap_done)
  );

  rrx_context_store #(.LANES(LANES)) store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .phase(phase),
    .swap_busy(swap_busy),
    .lane_session(lane_session),
    .ctx_req(ctx_req),
    .ctx_we(ctx_we),
    .ctx_word(ctx_word),
    .ctx_wdata(ctx_wdata),
    .ctx_rvalid(ctx_rvalid),
    .ctx_rword(ctx_rword),
    .ctx_rdata(ctx_rdata),
    .host_req(host_req),
    .host_we(host_we),
    .host_session(host_session),
    .host_word(host_word),
    .host_wdata(host_wdata),
    .host_done(host_done),
    .host_refused(host_refused),
    .host_rdata(host_rdata),
    .ctx_refused(ctx_refused),
    .lock_session(lock_session),
    .lock_hit(lock_hit)
  );

  // LANE STAND-INS
  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
      tb_lane #(.INDEX(l)) model (
        .clk(clk),
        .rst_n(rst_n & ~lane_in_reset[l]),
        .freeze_delay(freeze_delay[8*l +: 8]),
        .wake_delay(wake_delay[8*l +: 8]),
        .freeze_req(freeze_req[l]),
        .frozen(frozen[l]),
        .ctx_slot(ctx_slot[2*l +: 2]),
        .ctx_save(ctx_save[l]),
        .ctx_restore(ctx_restore[l]),
        .ctx_new(ctx_new[l]),
        .ctx_req(ctx_req[l]),
        .ctx_we(ctx_we[l]),
        .ctx_word(ctx_word[5*l +: 5]),
        .ctx_wdata(ctx_wdata[64*l +: 64]),
        .ctx_rvalid(ctx_rvalid[l]),
        .ctx_rword(ctx_rword[5*l +: 5]),
        .ctx_rdata(ctx_rdata[64*l +: 64]),
        .ctx_done(ctx_done[l])
      );
    end
  endgenerate

  // REGISTER FILE STAND-IN
  // The pulses are registered before they reach NEW_SESSION, so the flag
  // changes two cycles after the sequencer decides.
  reg [31:0] clear_pulse;
  reg [31:0] set_pulse;

  always @(posedge clk) begin
    clear_pulse <= new_session_clear;
    set_pulse <= new_session_set;
    if (rst_n)
      new_flags <= (new_flags & ~clear_pulse) | set_pulse;
    if (duplicate) count_duplicate = count_duplicate + 1;
    if (strobe_ignored) count_ignored = count_ignored + 1;
    if (swap_done) count_done = count_done + 1;
    if (ctx_refused) count_refused = count_refused + 1;
    if (new_session_set != 0) count_set = count_set + 1;
  end

  // STORE REFERENCE AND RESTORE CHECKS
  // A save is taken into the reference when it starts, because the lane is frozen
  // and its words no longer change. A restore is checked when its ctx_done comes.
  reg [4:0] restore_session [0:LANES-1];
  reg       restore_new [0:LANES-1];
  reg [4:0] save_session [0:LANES-1];

  task check_restore(input integer lane_index);
    reg [63:0] got;
    reg [63:0] want;
    integer    x;
    begin
      for (x = 0; x < 32; x = x + 1) begin
        case (lane_index)
          0: got = lane[0].model.words[x];
          1: got = lane[1].model.words[x];
          default: got = lane[2].model.words[x];
        endcase
        want = (restore_new[lane_index] && x >= 8) ? 64'd0 : expected[32*restore_session[lane_index] + x];
        if (got !== want) begin
          $display("ERROR: lane %0d session %0d word %0d restored %h, expected %h", lane_index, restore_session[lane_index], x, got, want);
          errors = errors + 1;
        end
      end
    end
  endtask

  // NEW_SESSION as the protocol defines it: set at reset and by a cut save,
  // cleared by a save
  reg [31:0] expected_new;
  integer watch_lane;
  integer watch_word;
  integer check_lane;

  always @(posedge clk) begin
    for (watch_lane = 0; watch_lane < LANES; watch_lane = watch_lane + 1) begin
      if (ctx_save[watch_lane]) begin
        save_session[watch_lane] = lane_session[5*watch_lane +: 5];
        for (watch_word = 8; watch_word < 32; watch_word = watch_word + 1)
          case (watch_lane)
            0: expected[32*save_session[0] + watch_word] = lane[0].model.words[watch_word];
            1: expected[32*save_session[1] + watch_word] = lane[1].model.words[watch_word];
            default: expected[32*save_session[2] + watch_word] = lane[2].model.words[watch_word];
          endcase
      end
      if (ctx_restore[watch_lane]) begin
        restore_session[watch_lane] = lane_session[5*watch_lane +: 5];
        restore_new[watch_lane] = ctx_new[watch_lane];
        if (ctx_new[watch_lane] !== expected_new[restore_session[watch_lane]]) begin
          $display("ERROR: lane %0d restore of session %0d with ctx_new %b", watch_lane, restore_session[watch_lane], ctx_new[watch_lane]);
          errors = errors + 1;
        end
      end
    end
    if (!rst_n)
      expected_new = 32'hFFFFFFFF;
    else
      for (watch_lane = 0; watch_lane < LANES; watch_lane = watch_lane + 1)
        if (ctx_save[watch_lane])
          expected_new[save_session[watch_lane]] = 1'b0;
    expected_new = expected_new | new_session_set;
  end

  always @(negedge clk) begin
    for (check_lane = 0; check_lane < LANES; check_lane = check_lane + 1)
      if (ctx_done[check_lane] && !lane_in_reset[check_lane]) begin
        case (check_lane)
          0: if (lane[0].model.restore_done) check_restore(0);
          1: if (lane[1].model.restore_done) check_restore(1);
          default: if (lane[2].model.restore_done) check_restore(2);
        endcase
      end
  end

  // STEPS
  task cycles(input integer n);
    integer k;
    begin
      for (k = 0; k < n; k = k + 1)
        @(posedge clk);
      #1;
    end
  endtask

  task chip_reset;
    begin
      rst_n = 1'b0;
      slot_strobe = 1'b0;
      schedule = 22'd0;
      new_flags = 32'hFFFFFFFF;
      lane_in_reset = 0;
      host_req = 1'b0;
      host_we = 1'b0;
      host_session = 5'd0;
      host_word = 5'd0;
      host_wdata = 64'd0;
      cycles(3);
      rst_n = 1'b1;
      cycles(10);
    end
  endtask

  function [21:0] sched(input e0, input [4:0] s0, input e1, input [4:0] s1, input e2, input [4:0] s2);
    sched = {e2, s2, 2'b00, e1, s1, 2'b00, e0, s0};
  endfunction

  task strobe;
    begin
      slot_strobe = 1'b1;
      cycles(3);
      slot_strobe = 1'b0;
    end
  endtask

  // run a swap and return its length at the sequencer outputs
  task swap(output integer length);
    integer last_freeze;
    integer now;
    reg [LANES-1:0] running;
    reg [LANES-1:0] previous;
    begin
      running = ~frozen_flags;
      previous = frozen_flags;
      last_freeze = -1;
      now = 0;
      slot_strobe = 1'b1;
      while (!swap_busy && now < 20) begin
        @(posedge clk);
        #1;
        now = now + 1;
      end
      slot_strobe = 1'b0;
      while (swap_busy && now < 1000) begin
        @(posedge clk);
        #1;
        now = now + 1;
        if ((frozen_flags & ~previous & running) != 0)
          last_freeze = now;
        previous = frozen_flags;
      end
      if (swap_busy) begin
        $display("ERROR: swap does not end");
        errors = errors + 1;
      end
      if (frozen_flags & lane_valid) begin
        $display("ERROR: swap ended with a released lane still frozen");
        errors = errors + 1;
      end
      length = (last_freeze < 0) ? -1 : now - last_freeze;
    end
  endtask

  task host(input write, input [4:0] session, input [4:0] word, input [63:0] data, output refused, output [63:0] read_data);
    integer wait_cycles;
    begin
      host_req = 1'b1;
      host_we = write;
      host_session = session;
      host_word = word;
      host_wdata = data;
      cycles(1);
      host_req = 1'b0;
      wait_cycles = 0;
      while (!host_done && wait_cycles < 20) begin
        cycles(1);
        wait_cycles = wait_cycles + 1;
      end
      if (!host_done) begin
        $display("ERROR: host access not done");
        errors = errors + 1;
      end
      refused = host_refused;
      read_data = host_rdata;
      if (write && !refused)
        expected[32*session + word] = data;
    end
  endtask

  // set-up words of sessions 0 to 7 from the host
  task setup_sessions;
    reg        refused;
    reg [63:0] data;
    begin
      for (s = 0; s < 8; s = s + 1)
        for (w = 0; w < 8; w = w + 1)
          host(1'b1, s, w, {16'hC0DE, 8'd0, s[7:0], 24'd0, w[7:0]}, refused, data);
    end
  endtask

  // TESTS
  integer    length;
  integer    expect_length;
  integer    set_index;
  reg        refused;
  reg [63:0] data;
  integer    before;

  initial begin
    errors = 0;
    count_duplicate = 0;
    count_ignored = 0;
    count_done = 0;
    count_refused = 0;
    count_set = 0;
    freeze_delay = 0;
    wake_delay = 0;
    for (i = 0; i < 1024; i = i + 1)
      expected[i] = 64'd0;
    $readmemh("build/swap/lengths.hex", model_lengths);

    // swap length against the model, and the six-cycle read on every restore
    for (set_index = 0; set_index < 6; set_index = set_index + 1) begin
      case (set_index)
        0: freeze_delay = {8'd0, 8'd0, 8'd0};
        1: freeze_delay = {8'd10, 8'd5, 8'd0};
        2: freeze_delay = {8'd0, 8'd5, 8'd10};
        3: freeze_delay = {8'd3, 8'd3, 8'd3};
        4: freeze_delay = {8'd20, 8'd0, 8'd0};
        default: freeze_delay = {8'd4, 8'd1, 8'd7};
      endcase
      chip_reset;
      setup_sessions;
      schedule = sched(1, 0, 1, 1, 1, 2);
      swap(length);
      cycles(10);
      schedule = sched(1, 3, 1, 4, 1, 5);
      swap(length);
      expect_length = model_lengths[set_index];
      $display("swap length %0d cycles, model %0d", length, expect_length);
      if (length != expect_length || length > 117) begin
        $display("ERROR: swap length %0d, model %0d", length, expect_length);
        errors = errors + 1;
      end
    end
    $display("reads checked for six cycles: %0d %0d %0d", lane[0].model.latency_checked, lane[1].model.latency_checked, lane[2].model.latency_checked);

    // F1 session moves between lanes in one swap: ctx_new must see this swap's save
    freeze_delay = {8'd2, 8'd7, 8'd0};
    chip_reset;
    setup_sessions;
    schedule = sched(1, 0, 1, 1, 1, 2);
    swap(length);
    cycles(20);
    schedule = sched(1, 1, 1, 2, 1, 0);
    swap(length);
    if (new_flags[2:0] != 3'b000) begin
      $display("ERROR: new-session flags %b after the first saves", new_flags[2:0]);
      errors = errors + 1;
    end
    cycles(20);
    schedule = sched(1, 2, 1, 0, 1, 1);
    swap(length);

    // F6 duplicate schedule refused, lanes run on
    cycles(2);
    before = count_done;
    schedule = sched(1, 4, 1, 4, 0, 0);
    strobe;
    cycles(10);
    if (count_duplicate != 1 || count_done != before || swap_busy || frozen_flags != 0) begin
      $display("ERROR: duplicate schedule not refused cleanly: %0d %0d %b %b", count_duplicate, count_done - before, swap_busy, frozen_flags);
      errors = errors + 1;
    end

    // strobe during a swap is ignored and flagged
    schedule = sched(1, 0, 1, 1, 1, 2);
    slot_strobe = 1'b1;
    cycles(6);
    slot_strobe = 1'b0;
    cycles(30);
    strobe;
    while (swap_busy) cycles(1);
    cycles(5);
    if (count_ignored != 1 || count_done != before + 1) begin
      $display("ERROR: strobe during a swap: ignored %0d, swaps %0d", count_ignored, count_done - before);
      errors = errors + 1;
    end

    // F5 host writes: live session refused, parked session written, read back
    host(1'b1, 5'd1, 5'd3, 64'hDEAD, refused, data);
    if (!refused) begin
      $display("ERROR: host write to a live session accepted");
      errors = errors + 1;
    end
    host(1'b1, 5'd6, 5'd3, 64'h1234_5678_9ABC_DEF0, refused, data);
    host(1'b0, 5'd6, 5'd3, 64'd0, refused, data);
    if (refused || data != 64'h1234_5678_9ABC_DEF0) begin
      $display("ERROR: host read back %h", data);
      errors = errors + 1;
    end
    host(1'b0, 5'd1, 5'd3, 64'd0, refused, data);
    if (refused) begin
      $display("ERROR: host read refused");
      errors = errors + 1;
    end

    // F5 host write to a session of the new schedule during a swap is refused
    schedule = sched(1, 6, 1, 0, 1, 1);
    slot_strobe = 1'b1;
    while (!swap_busy) cycles(1);
    slot_strobe = 1'b0;
    host(1'b1, 5'd6, 5'd0, 64'hBAD, refused, data);
    if (!refused) begin
      $display("ERROR: host write to a swapping session accepted");
      errors = errors + 1;
    end
    while (swap_busy) cycles(1);
    cycles(5);

    // F7 idle lane: valid bit cleared, no save at the next swap, held frozen
    schedule = sched(1, 6, 1, 0, 0, 0);
    swap(length);
    cycles(10);
    before = lane[2].model.saves;
    schedule = sched(1, 0, 1, 6, 0, 0);
    swap(length);
    if (lane_valid[2] || !freeze_req[2] || !frozen[2] || lane[2].model.saves != before) begin
      $display("ERROR: idle lane 2 valid %b freeze_req %b saves %0d", lane_valid[2], freeze_req[2], lane[2].model.saves - before);
      errors = errors + 1;
    end

    // F3 lane in reset not waited for; F4 save cut by a lane reset sets the flag
    cycles(10);
    lane_in_reset[1] = 1'b1;
    cycles(2);
    schedule = sched(1, 6, 1, 0, 1, 2);
    swap(length);
    if (lane_valid[1]) begin
      $display("ERROR: lane in reset got a valid session");
      errors = errors + 1;
    end
    lane_in_reset[1] = 1'b0;
    cycles(10);
    schedule = sched(1, 6, 1, 0, 1, 2);
    swap(length);
    cycles(10);
    freeze_delay = {8'd0, 8'd0, 8'd0};
    schedule = sched(1, 2, 1, 6, 1, 0);
    slot_strobe = 1'b1;
    while (!ctx_save[1]) cycles(1);
    slot_strobe = 1'b0;
    cycles(10);
    lane_in_reset[1] = 1'b1;
    cycles(2);
    lane_in_reset[1] = 1'b0;
    while (swap_busy) cycles(1);
    if (count_set != 1 || !new_flags[0] || restore_session[2] != 0 || !restore_new[2]) begin
      $display("ERROR: save cut by a lane reset: set pulses %0d, flag %b, lane 2 restored session %0d new %b",
               count_set, new_flags[0], restore_session[2], restore_new[2]);
      errors = errors + 1;
    end

    // F8 restore waits for frozen after a lane reset, with no save to wait for
    wake_delay = {8'd0, 8'd12, 8'd0};
    cycles(10);
    schedule = sched(0, 0, 0, 0, 0, 0);
    swap(length);
    cycles(10);
    lane_in_reset[1] = 1'b1;
    cycles(3);
    lane_in_reset[1] = 1'b0;
    schedule = sched(1, 0, 1, 5, 1, 2);
    swap(length);
    if (!lane_valid[1]) begin
      $display("ERROR: lane 1 not restored after its reset");
      errors = errors + 1;
    end

    // F2 back-to-back strobes: the swap ends only once the lanes run again
    wake_delay = 0;
    freeze_delay = {8'd0, 8'd0, 8'd0};
    schedule = sched(1, 1, 1, 2, 1, 0);
    slot_strobe = 1'b1;
    cycles(2);
    slot_strobe = 1'b0;
    while (!swap_done) cycles(1);
    slot_strobe = 1'b1;
    cycles(3);
    slot_strobe = 1'b0;
    while (swap_busy) cycles(1);
    cycles(5);

    for (i = 0; i < LANES; i = i + 1)
      case (i)
        0: errors = errors + lane[0].model.errors;
        1: errors = errors + lane[1].model.errors;
        default: errors = errors + lane[2].model.errors;
      endcase
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
