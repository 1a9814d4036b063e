-- Swap protocol messages between the sequencer, the lanes, the store and the host.

-- Two lanes, three sessions (so one is always parked in the store) and three
-- words a session: word 0 is a set-up word, words 1 and 2 are loop state.
-- Data is kept as one bit a word that says whether the copy equals the last
-- complete save or the last accepted host write, so values need no states.
-- The store applies each request when it is issued, because every requester
-- has the same pipeline depth to the banks, so requests reach a bank in issue
-- order (context_pipeline.m checks that cycle by cycle). Register-file updates
-- (NEW_SESSION set and clear) take effect before the next strobe, which the
-- cycle model also checks. Each rule below set to false brings back the
-- counterexample of one finding.

const
  LANES: 2;
  SESSIONS: 3;
  WORDS: 3;
  RESET_LANE: 1;           -- only this lane is reset, to keep the run short

  -- FINDINGS
  CLEAR_BYPASS: true;      -- ctx_new ignores flags that this swap's saves cleared or set
  THAW_WAIT: true;         -- a swap ends only once every released lane has dropped frozen
  SKIP_RESET: true;        -- lanes in reset are not waited for
  TORN_SETS_NEW: true;     -- a save cut short by a lane reset sets the session's flag
  HOST_LOCK: true;         -- host writes to live or swapping sessions are refused
  REFUSE_DUPLICATE: true;  -- a schedule naming one session twice starts no swap
  VALID_FROM_NEW: true;    -- valid bits are set from the new schedule after the saves
  RESTORE_FROZEN: true;    -- a restore is started only while the lane shows frozen

type
  lane_t: 0..LANES-1;
  session_t: scalarset(SESSIONS);
  word_t: 0..WORDS-1;
  owner_t: 0..LANES;       -- LANES means the store

  seq_state_t: enum { S_IDLE, S_SAVE, S_RESTORE, S_RELEASE };
  lane_mode_t: enum { L_RUN, L_FROZEN, L_THAW, L_WAKE, L_SAVING, L_RESTORING };
  cmd_t: enum { C_NONE, C_SAVE, C_RESTORE };

  lane_rec: record
    mode: lane_mode_t;
    in_reset: boolean;
    held: boolean;            -- stays in reset for good
    count: 0..WORDS;          -- next word to issue
    start: boolean;           -- restore with ctx_new
    fresh: array [word_t] of boolean;   -- the lane's copy is current
    cmd: cmd_t;               -- sequencer to lane
    cmd_new: boolean;
    done: boolean;            -- lane to sequencer
  end;

  seq_lane_rec: record
    valid: boolean;
    session: session_t;
    freeze_req: boolean;
    part: boolean;            -- saves in this swap
    locked_old: boolean;      -- ran at the strobe, for the host lock
    old_session: session_t;
    save_sent: boolean;
    saved: boolean;
    torn: boolean;
    new_enable: boolean;
    new_session: session_t;
    restore_wanted: boolean;
    restore_sent: boolean;
    restored: boolean;
  end;

var
  seq: seq_state_t;
  seql: array [lane_t] of seq_lane_rec;
  lane: array [lane_t] of lane_rec;

  store_fresh: array [session_t] of array [word_t] of boolean;

  new_flag: array [session_t] of boolean;        -- NEW_SESSION as the register file holds it
  pending_clear: array [session_t] of boolean;   -- clear pulse on its way
  pending_set: array [session_t] of boolean;

  -- GHOST STATE
  expect_new: array [session_t] of boolean;
  owner: array [session_t] of owner_t;

-- HELPERS

function locked(s: session_t): boolean;
begin
  for l: lane_t do
    if seql[l].valid & seql[l].session = s then return true; endif;
    if seq != S_IDLE then
      if seql[l].locked_old & seql[l].old_session = s then return true; endif;
      if seql[l].new_enable & seql[l].new_session = s then return true; endif;
    endif;
  endfor;
  return false;
end;

function saved_here(s: session_t): boolean;
begin
  for l: lane_t do
    if seql[l].saved & seql[l].old_session = s then return true; endif;
  endfor;
  return false;
end;

function torn_here(s: session_t): boolean;
begin
  for l: lane_t do
    if seql[l].torn & seql[l].old_session = s then return true; endif;
  endfor;
  return false;
end;

function all_saved(): boolean;
begin
  for l: lane_t do
    if seql[l].part & !seql[l].saved then return false; endif;
  endfor;
  return true;
end;

function all_restored(): boolean;
begin
  for l: lane_t do
    if seql[l].restore_wanted & !seql[l].restored then return false; endif;
  endfor;
  return true;
end;

function frozen_flag(l: lane_t): boolean;
begin
  return lane[l].mode != L_RUN & lane[l].mode != L_WAKE;
end;

function all_thawed(): boolean;
begin
  for l: lane_t do
    if seql[l].valid & !lane[l].in_reset & lane[l].mode != L_RUN then return false; endif;
  endfor;
  return true;
end;

function regfile_quiet(): boolean;
begin
  for s: session_t do
    if pending_clear[s] | pending_set[s] then return false; endif;
  endfor;
  return true;
end;

procedure clear_swap();
begin
  for l: lane_t do
    seql[l].part := false;
    seql[l].locked_old := false;
    undefine seql[l].old_session;
    seql[l].save_sent := false;
    seql[l].saved := false;
    seql[l].torn := false;
    seql[l].new_enable := false;
    undefine seql[l].new_session;
    seql[l].restore_wanted := false;
    seql[l].restore_sent := false;
    seql[l].restored := false;
  endfor;
end;

-- START

startstate
begin
  seq := S_IDLE;
  for l: lane_t do
    seql[l].valid := false;
    undefine seql[l].session;
    seql[l].freeze_req := true;
    lane[l].mode := L_FROZEN;
    lane[l].in_reset := false;
    lane[l].held := false;
    lane[l].count := 0;
    lane[l].start := false;
    undefine lane[l].fresh;
    lane[l].cmd := C_NONE;
    lane[l].cmd_new := false;
    lane[l].done := false;
  endfor;
  clear_swap();
  for s: session_t do
    for w: word_t do
      store_fresh[s][w] := w = 0;
    endfor;
    new_flag[s] := true;
    pending_clear[s] := false;
    pending_set[s] := false;
    expect_new[s] := true;
    owner[s] := LANES;
  endfor;
end;

-- STROBE AND SCHEDULE

ruleset s0: session_t; s1: session_t; e0: boolean; e1: boolean do
  rule "strobe"
    regfile_quiet()
  ==>
  var duplicate: boolean;
  begin
    if seq != S_IDLE then
      -- strobe_ignored
    else
      duplicate := e0 & e1 & s0 = s1;
      if duplicate & REFUSE_DUPLICATE then
        -- duplicate flag, lanes run on
      else
        seq := S_SAVE;
        for l: lane_t do
          seql[l].part := seql[l].valid;
          seql[l].locked_old := seql[l].valid;
          if seql[l].valid then
            seql[l].old_session := seql[l].session;
          endif;
          seql[l].freeze_req := true;
        endfor;
        seql[0].new_enable := e0;
        seql[1].new_enable := e1;
        if e0 then seql[0].new_session := s0; endif;
        if e1 then seql[1].new_session := s1; endif;
      endif;
    endif;
  end;
endruleset;

-- SEQUENCER

ruleset l: lane_t do
  rule "sequencer starts save"
    seq = S_SAVE & seql[l].part & !seql[l].save_sent & frozen_flag(l) & !lane[l].in_reset
  ==>
  begin
    assert lane[l].cmd = C_NONE "save start over a pending command";
    lane[l].cmd := C_SAVE;
    seql[l].save_sent := true;
  end;

  rule "sequencer sees save done"
    seq = S_SAVE & lane[l].done
  ==>
  begin
    assert seql[l].part & seql[l].save_sent & !seql[l].saved "unexpected save done";
    lane[l].done := false;
    seql[l].saved := true;
    pending_clear[seql[l].old_session] := true;
  end;

  rule "sequencer sees lane reset"
    lane[l].in_reset & seql[l].valid
  ==>
  begin
    seql[l].valid := false;
    seql[l].freeze_req := true;
    if SKIP_RESET then
      undefine seql[l].session;
    endif;
    if seq = S_SAVE & seql[l].part & !seql[l].saved & SKIP_RESET then
      if seql[l].save_sent & TORN_SETS_NEW then
        seql[l].torn := true;
        pending_set[seql[l].old_session] := true;
        expect_new[seql[l].old_session] := true;
      endif;
      seql[l].part := false;
    endif;
    if seq = S_RESTORE & seql[l].restore_wanted & !seql[l].restored & SKIP_RESET then
      seql[l].restore_wanted := false;
    endif;
  end;

  rule "sequencer starts restore"
    seq = S_RESTORE & seql[l].restore_wanted & !seql[l].restore_sent & !lane[l].in_reset
    & (frozen_flag(l) | !RESTORE_FROZEN)
  ==>
  var s: session_t;
  begin
    s := seql[l].session;
    assert lane[l].cmd = C_NONE "restore start over a pending command";
    lane[l].cmd := C_RESTORE;
    if CLEAR_BYPASS then
      lane[l].cmd_new := (new_flag[s] | torn_here(s)) & !saved_here(s);
    else
      lane[l].cmd_new := new_flag[s];
    endif;
    assert lane[l].cmd_new = expect_new[s] "ctx_new differs from the session's flag";
    assert owner[s] = LANES "restore of a session that a lane owns";
    owner[s] := l;
    seql[l].restore_sent := true;
  end;

  rule "sequencer sees restore done"
    seq = S_RESTORE & lane[l].done
  ==>
  begin
    assert seql[l].restore_wanted & seql[l].restore_sent & !seql[l].restored "unexpected restore done";
    lane[l].done := false;
    seql[l].restored := true;
  end;
endruleset;

rule "sequencer barrier"
  seq = S_SAVE & all_saved()
==>
begin
  for l: lane_t do
    if VALID_FROM_NEW then
      seql[l].valid := seql[l].new_enable & !lane[l].in_reset;
    else
      seql[l].valid := (seql[l].new_enable | seql[l].valid) & !lane[l].in_reset;
    endif;
    if seql[l].new_enable then
      seql[l].session := seql[l].new_session;
    endif;
    if !seql[l].valid then undefine seql[l].session; endif;
    seql[l].restore_wanted := seql[l].valid & seql[l].new_enable;
  endfor;
  seq := S_RESTORE;
end;

rule "sequencer releases"
  seq = S_RESTORE & all_restored()
==>
begin
  for l: lane_t do
    seql[l].freeze_req := !seql[l].valid;
  endfor;
  seq := S_RELEASE;
end;

rule "sequencer ends swap"
  seq = S_RELEASE & (all_thawed() | !THAW_WAIT)
==>
begin
  clear_swap();
  seq := S_IDLE;
end;

-- LANES

ruleset l: lane_t do
  rule "lane freezes"
    lane[l].mode = L_RUN & seql[l].freeze_req & !lane[l].in_reset
  ==>
  begin
    lane[l].mode := L_FROZEN;
  end;

  rule "lane sees release"
    lane[l].mode = L_FROZEN & !seql[l].freeze_req & !lane[l].in_reset
  ==>
  begin
    lane[l].mode := L_THAW;
  end;

  -- frozen stays high for a cycle after the lane has started again
  rule "lane resumes"
    lane[l].mode = L_THAW
  ==>
  begin
    lane[l].mode := L_RUN;
  end;

  rule "lane takes a command"
    lane[l].cmd != C_NONE & !lane[l].in_reset
  ==>
  begin
    if lane[l].mode != L_FROZEN then
      error "save or restore while not frozen";
    endif;
    if lane[l].cmd = C_SAVE then
      lane[l].mode := L_SAVING;
      lane[l].count := 1;
    else
      lane[l].mode := L_RESTORING;
      lane[l].count := 0;
        lane[l].start := lane[l].cmd_new;
    endif;
    lane[l].cmd := C_NONE;
    lane[l].cmd_new := false;
  end;

  rule "lane issues save word"
    lane[l].mode = L_SAVING & lane[l].count < WORDS & !lane[l].in_reset
  ==>
  begin
    assert owner[seql[l].old_session] = l "save of a session that the lane does not own";
    store_fresh[seql[l].old_session][lane[l].count] := false;
    lane[l].count := lane[l].count + 1;
  end;

  rule "lane finishes save"
    lane[l].mode = L_SAVING & lane[l].count = WORDS & !lane[l].in_reset
  ==>
  var s: session_t;
  begin
    s := seql[l].old_session;
    -- the words written become the last complete save
    for w: word_t do
      if w != 0 then store_fresh[s][w] := true; endif;
    endfor;
    expect_new[s] := false;
    owner[s] := LANES;
    assert !lane[l].done "save done over a pending done";
    lane[l].done := true;
    lane[l].mode := L_FROZEN;
    lane[l].count := 0;
  end;

  rule "lane issues restore read"
    lane[l].mode = L_RESTORING & lane[l].count < WORDS & !lane[l].in_reset
  ==>
  var w: word_t;
  begin
    w := lane[l].count;
    if w != 0 & lane[l].start then
      lane[l].fresh[w] := true;
    else
      lane[l].fresh[w] := store_fresh[seql[l].session][w];
    endif;
    lane[l].count := lane[l].count + 1;
  end;

  rule "lane finishes restore"
    lane[l].mode = L_RESTORING & lane[l].count = WORDS & !lane[l].in_reset
  ==>
  var s: session_t;
  begin
    s := seql[l].session;
    assert lane[l].fresh[0] "restored set-up word is not the host's";
    for w: word_t do
      if w != 0 then
        assert lane[l].fresh[w] "restored loop word is not the last save";
      endif;
    endfor;
    undefine lane[l].fresh;
    assert !lane[l].done "restore done over a pending done";
    lane[l].done := true;
    lane[l].mode := L_FROZEN;
    lane[l].count := 0;
    lane[l].start := false;
  end;

  rule "lane reset asserted"
    !lane[l].in_reset & l = RESET_LANE
  ==>
  begin
    for s: session_t do
      if owner[s] = l then owner[s] := LANES; endif;
    endfor;
    lane[l].in_reset := true;
    lane[l].mode := L_FROZEN;
    lane[l].count := 0;
    lane[l].start := false;
    undefine lane[l].fresh;
    lane[l].cmd := C_NONE;
    lane[l].cmd_new := false;
    lane[l].done := false;
  end;

  rule "lane reset held for good"
    lane[l].in_reset & !lane[l].held
  ==>
  begin
    lane[l].held := true;
  end;

  -- the lane leaves reset with empty pipelines, and raises frozen a cycle later
  rule "lane reset released"
    lane[l].in_reset & !lane[l].held & !seql[l].valid
  ==>
  begin
    lane[l].in_reset := false;
    lane[l].mode := L_WAKE;
  end;

  rule "lane raises frozen after reset"
    lane[l].mode = L_WAKE
  ==>
  begin
    lane[l].mode := L_FROZEN;
  end;
endruleset;

-- REGISTER FILE

ruleset s: session_t do
  rule "register file clears flag"
    pending_clear[s]
  ==>
  begin
    new_flag[s] := false;
    pending_clear[s] := false;
  end;

  rule "register file sets flag"
    pending_set[s]
  ==>
  begin
    new_flag[s] := true;
    pending_set[s] := false;
  end;
endruleset;

-- HOST

-- A host write changes only what the store holds, so the model checks only
-- that no lane owns the session when the write is accepted.
ruleset s: session_t do
  rule "host context write"
    !locked(s) | !HOST_LOCK
  ==>
  begin
    assert owner[s] = LANES "host write to a session that a lane owns";
  end;
endruleset;

-- the host sets NEW_SESSION only for a session that it may write
ruleset s: session_t do
  rule "host sets new-session flag"
    !new_flag[s] & !locked(s) & !pending_clear[s]
  ==>
  begin
    new_flag[s] := true;
    expect_new[s] := true;
  end;
endruleset;

-- PROPERTIES

invariant "one lane a session"
  forall a: lane_t do forall b: lane_t do
    a = b | !seql[a].valid | !seql[b].valid | seql[a].session != seql[b].session
  endforall endforall;

invariant "a running lane holds a valid session"
  forall l: lane_t do
    lane[l].mode != L_RUN | seql[l].valid
  endforall;

invariant "a running lane owns its session"
  forall l: lane_t do
    lane[l].mode != L_RUN | owner[seql[l].session] = l
  endforall;

liveness "every swap ends"
  seq = S_IDLE;
