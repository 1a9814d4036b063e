// Swap sequencer that freezes, saves, restores and releases the lanes at each slot strobe.
module rrx_swap_sequencer #(
  parameter LANES = 3
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire               slot_strobe,        // asynchronous
  input  wire [8*LANES-3:0] schedule,
  input  wire [31:0]        new_session,
  output reg  [31:0]        new_session_clear,
  output reg  [31:0]        new_session_set,
  input  wire [LANES-1:0]   lane_in_reset,
  output reg  [LANES-1:0]   freeze_req,
  input  wire [LANES-1:0]   frozen,
  output reg  [LANES-1:0]   ctx_save,
  output reg  [LANES-1:0]   ctx_restore,
  output reg  [LANES-1:0]   ctx_new,
  input  wire [LANES-1:0]   ctx_done,
  output reg  [2*LANES-1:0] ctx_slot,
  output reg  [1:0]         phase,
  input  wire [4:0]         lock_session,
  output reg                lock_hit,
  output reg  [5*LANES-1:0] lane_session,
  output wire [5*LANES-1:0] label_session,      // the new schedule's sessions, from the strobe on
  output reg  [LANES-1:0]   label_load,         // lanes that flush nothing take label_session at the barrier
  output reg  [LANES-1:0]   lane_valid,
  output reg                swap_busy,
  output reg  [LANES-1:0]   frozen_flags,
  output reg                duplicate,
  output reg                strobe_ignored,
  output reg                swap_done
);

  localparam IDLE    = 2'd0;
  localparam SAVE    = 2'd1;
  localparam RESTORE = 2'd2;
  localparam RELEASE = 2'd3;

  reg  [1:0]         state;
  reg                strobe_last;
  wire               strobe_sync;
  wire               strobe_rise;

  reg  [LANES-1:0]   part;           // saves in this swap
  reg  [LANES-1:0]   save_sent;
  reg  [LANES-1:0]   saved;
  reg  [LANES-1:0]   torn;           // save cut short by a lane reset
  reg  [LANES-1:0]   interrupted;    // reset before the barrier, so no bit_end will come
  reg  [LANES-1:0]   restore_wanted;
  reg  [LANES-1:0]   restore_sent;
  reg  [LANES-1:0]   restored;

  reg  [LANES-1:0]   old_valid;      // snapshot at the strobe
  reg  [5*LANES-1:0] old_session;
  reg  [LANES-1:0]   new_enable;
  reg  [5*LANES-1:0] new_session_of;

  wire               snapshot_clk;
  wire               start;
  wire               barrier;
  wire               release_lanes;
  wire               finish;
  wire [LANES-1:0]   save_go;
  wire [LANES-1:0]   save_end;
  wire [LANES-1:0]   save_cut;
  wire [LANES-1:0]   restore_go;
  wire [LANES-1:0]   restore_end;
  wire [LANES-1:0]   restore_flag;
  reg                schedule_duplicate;
  reg  [31:0]        clear_next;
  reg  [31:0]        set_next;
  integer            i;
  integer            j;

  // STROBE
  rrx_sync strobe_sync_cell (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(slot_strobe),
    .data_out(strobe_sync)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      strobe_last <= 1'b0;
    else
      strobe_last <= strobe_sync;
  end

  assign strobe_rise = strobe_sync & ~strobe_last;

  // DUPLICATE CHECK
  always @(*) begin
    schedule_duplicate = 1'b0;
    for (i = 0; i < LANES; i = i + 1)
      for (j = i + 1; j < LANES; j = j + 1)
        if (schedule[8*i+5] && schedule[8*j+5] && schedule[8*i +: 5] == schedule[8*j +: 5])
          schedule_duplicate = 1'b1;
  end

  // SWAP STEPS
  assign start = (state == IDLE) & strobe_rise & ~schedule_duplicate;
  assign barrier = (state == SAVE) & ((part & ~saved) == {LANES{1'b0}});
  assign release_lanes = (state == RESTORE) & ((restore_wanted & ~restored) == {LANES{1'b0}});
  assign finish = (state == RELEASE) & ((lane_valid & frozen & ~lane_in_reset) == {LANES{1'b0}});

  assign save_go = {LANES{state == SAVE}} & part & ~save_sent & frozen & ~lane_in_reset;
  assign save_end = {LANES{state == SAVE}} & part & save_sent & ~saved & ctx_done & ~lane_in_reset;
  assign save_cut = {LANES{state == SAVE}} & part & ~saved & lane_in_reset;
  assign restore_go = {LANES{state == RESTORE}} & restore_wanted & ~restore_sent & frozen & ~lane_in_reset;
  assign restore_end = {LANES{state == RESTORE}} & restore_wanted & restore_sent & ctx_done & ~lane_in_reset;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      swap_busy <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (start) begin
            state <= SAVE;
            swap_busy <= 1'b1;
          end
        SAVE:
          if (barrier)
            state <= RESTORE;
        RESTORE:
          if (release_lanes)
            state <= RELEASE;
        default:
          if (finish) begin
            state <= IDLE;
            swap_busy <= 1'b0;
          end
      endcase
    end
  end

  // SNAPSHOT AT THE STROBE
  rrx_clock_gate snapshot_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      old_valid <= {LANES{1'b0}};
      old_session <= {5*LANES{1'b0}};
      new_enable <= {LANES{1'b0}};
      new_session_of <= {5*LANES{1'b0}};
    end else begin
      old_valid <= lane_valid & ~lane_in_reset;
      old_session <= lane_session;
      for (i = 0; i < LANES; i = i + 1) begin
        new_enable[i] <= schedule[8*i+5];
        new_session_of[5*i +: 5] <= schedule[8*i +: 5];
      end
    end
  end

  // PER-LANE PROGRESS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part <= {LANES{1'b0}};
      save_sent <= {LANES{1'b0}};
      saved <= {LANES{1'b0}};
      torn <= {LANES{1'b0}};
      restore_wanted <= {LANES{1'b0}};
      restore_sent <= {LANES{1'b0}};
      restored <= {LANES{1'b0}};
    end else if (start) begin
      part <= lane_valid & ~lane_in_reset;
      save_sent <= {LANES{1'b0}};
      saved <= {LANES{1'b0}};
      torn <= {LANES{1'b0}};
      restore_wanted <= {LANES{1'b0}};
      restore_sent <= {LANES{1'b0}};
      restored <= {LANES{1'b0}};
    end else if (barrier) begin
      restore_wanted <= new_enable & ~lane_in_reset;
    end else begin
      part <= part & ~save_cut;
      save_sent <= save_sent | save_go;
      saved <= saved | save_end;
      torn <= torn | (save_cut & save_sent);
      restore_wanted <= restore_wanted & ~lane_in_reset;
      restore_sent <= restore_sent | restore_go;
      restored <= restored | restore_end;
    end
  end

  // FRAME LABELS
  // A lane that ran at the strobe flushes its old bits, and its frame unit takes the new label at bit_end.
  // A lane that ran nothing, or whose save a reset cut, sends no bit_end, so it takes the label here.
  assign label_session = new_session_of;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      interrupted <= {LANES{1'b0}};
    else if (start)
      interrupted <= {LANES{1'b0}};
    else if (state == SAVE)
      interrupted <= interrupted | lane_in_reset;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      label_load <= {LANES{1'b0}};
    else if (barrier)
      label_load <= ~part | interrupted | lane_in_reset;
    else
      label_load <= {LANES{1'b0}};
  end

  // SESSION-VALID BITS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= {LANES{1'b0}};
      lane_session <= {5*LANES{1'b0}};
    end else if (barrier) begin
      lane_valid <= new_enable & ~lane_in_reset;
      lane_session <= new_session_of;
    end else begin
      lane_valid <= lane_valid & ~lane_in_reset;
    end
  end

  // FREEZE REQUESTS
  // A lane without a valid session is held frozen, and lanes are released only at the end of a swap.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      freeze_req <= {LANES{1'b1}};
    else if (start)
      freeze_req <= {LANES{1'b1}};
    else if (release_lanes)
      freeze_req <= ~lane_valid | lane_in_reset;
    else
      freeze_req <= freeze_req | lane_in_reset;
  end

  // SAVE AND RESTORE STARTS
  // ctx_new also covers flags that this swap's saves cleared or set, because the
  // register file shows those a cycle after the pulse.
  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : flag
      reg saved_here;
      reg torn_here;
      integer k;

      always @(*) begin
        saved_here = 1'b0;
        torn_here = 1'b0;
        for (k = 0; k < LANES; k = k + 1) begin
          if (saved[k] && old_session[5*k +: 5] == lane_session[5*l +: 5])
            saved_here = 1'b1;
          if (torn[k] && old_session[5*k +: 5] == lane_session[5*l +: 5])
            torn_here = 1'b1;
        end
      end

      assign restore_flag[l] = (new_session[lane_session[5*l +: 5]] | torn_here) & ~saved_here;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_save <= {LANES{1'b0}};
      ctx_restore <= {LANES{1'b0}};
      ctx_new <= {LANES{1'b0}};
    end else begin
      ctx_save <= save_go;
      ctx_restore <= restore_go;
      ctx_new <= restore_go & restore_flag;
    end
  end

  // NEW-SESSION FLAG PULSES
  always @(*) begin
    clear_next = 32'd0;
    set_next = 32'd0;
    for (i = 0; i < LANES; i = i + 1) begin
      if (save_end[i])
        clear_next[old_session[5*i +: 5]] = 1'b1;
      if (save_cut[i] && save_sent[i])
        set_next[old_session[5*i +: 5]] = 1'b1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_session_clear <= 32'd0;
      new_session_set <= 32'd0;
    end else begin
      new_session_clear <= clear_next;
      new_session_set <= set_next;
    end
  end

  // BANK PHASE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      for (i = 0; i < LANES; i = i + 1)
        ctx_slot[2*i +: 2] <= i[1:0];
    end else begin
      phase <= phase + 2'd1;
      for (i = 0; i < LANES; i = i + 1)
        ctx_slot[2*i +: 2] <= ctx_slot[2*i +: 2] + 2'd1;
    end
  end

  // HOST LOCK
  always @(*) begin
    lock_hit = 1'b0;
    for (i = 0; i < LANES; i = i + 1) begin
      if (lane_valid[i] && lane_session[5*i +: 5] == lock_session)
        lock_hit = 1'b1;
      if (swap_busy && old_valid[i] && old_session[5*i +: 5] == lock_session)
        lock_hit = 1'b1;
      if (swap_busy && new_enable[i] && new_session_of[5*i +: 5] == lock_session)
        lock_hit = 1'b1;
    end
  end

  // STATUS AND FLAGS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen_flags <= {LANES{1'b0}};
      duplicate <= 1'b0;
      strobe_ignored <= 1'b0;
      swap_done <= 1'b0;
    end else begin
      frozen_flags <= frozen;
      duplicate <= (state == IDLE) & strobe_rise & schedule_duplicate;
      strobe_ignored <= (state != IDLE) & strobe_rise;
      swap_done <= finish;
    end
  end

endmodule
