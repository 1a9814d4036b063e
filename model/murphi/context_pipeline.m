-- Context store pipeline and swap sequencer, one rule firing a clock edge.

-- Two lanes and the host on three banks, three sessions of three words. Word
-- w lives in bank w, word 0 is the set-up word and words 1 and 2 are loop
-- state. In the cycle with phase p, lane l may register a request for bank
-- (p + l) mod 3 and the host takes the remaining phase. The stages are those
-- of the chip: lane request register (edge 0), lane request stage (1), bank
-- request stage (2), SRAM capture (3), bank read register (4), lane read
-- stage (5) and the lane's input register (6). The register file registers
-- the new-session clear pulses before it applies them. Data is one bit a word
-- that says whether the copy equals the last save or the last accepted host
-- write. Left out: lane resets (swap_messages.m has them), host reads (the
-- SRAM reads a word whole) and host writes to loop words (same lock).

const
  LANES: 2;
  BANKS: 3;
  WORDS: 3;
  SESSIONS: 3;
  HOST: LANES;              -- requester number of the host
  SWAP_LIMIT: 40;           -- cycles from the strobe in which every swap must end

  -- FINDINGS
  CLEAR_BYPASS: true;       -- ctx_new ignores flags that this swap's saves cleared
  THAW_WAIT: true;          -- the swap ends only once every released lane has dropped frozen
  LOCK_AT_ISSUE: true;      -- the host lock is checked as the write enters the lane request stage

type
  lane_t: 0..LANES-1;
  requester_t: 0..LANES;
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  session_t: scalarset(SESSIONS);
  owner_t: 0..LANES;        -- LANES means the store

  seq_state_t: enum { S_IDLE, S_SAVE, S_RESTORE, S_RELEASE };
  lane_mode_t: enum { L_RUN, L_FROZEN, L_SAVING, L_RESTORING };

  stage_t: record
    valid: boolean;
    requester: requester_t;
    write: boolean;
    session: session_t;
    word: word_t;
    fresh: boolean;         -- read data only
  end;

  lane_rec: record
    mode: lane_mode_t;
    freeze_seen: boolean;   -- freeze_req registered inside the lane
    frozen: boolean;
    go: boolean;            -- reaches a coded-pair boundary this cycle
    waited: boolean;        -- a boundary comes at the latest one cycle after the request
    sent: array [word_t] of boolean;
    loaded: 0..WORDS;
    start: boolean;
    fresh: array [word_t] of boolean;
    done: boolean;          -- ctx_done
    request: stage_t;       -- ctx_req, ctx_we, ctx_word (edge 0)
  end;

  seq_lane_rec: record
    valid: boolean;
    session: session_t;
    freeze_req: boolean;
    save: boolean;          -- ctx_save pulse
    restore: boolean;       -- ctx_restore pulse
    new: boolean;           -- ctx_new
    part: boolean;
    old_session: session_t;
    save_sent: boolean;
    saved: boolean;
    new_enable: boolean;
    new_session: session_t;
    restore_wanted: boolean;
    restore_sent: boolean;
    restored: boolean;
  end;

var
  phase: bank_t;
  seq: seq_state_t;
  swap_cycles: 0..SWAP_LIMIT;
  seql: array [lane_t] of seq_lane_rec;
  locked: array [session_t] of boolean;
  clear_pulse: array [session_t] of boolean;
  clear_taken: array [session_t] of boolean;   -- the register file's own input register
  new_flag: array [session_t] of boolean;

  lane: array [lane_t] of lane_rec;

  host_pending: stage_t;
  host_checked: boolean;    -- the lock was checked when the request was taken

  stage1: array [requester_t] of stage_t;
  stage2: array [bank_t] of stage_t;
  macro_out: array [bank_t] of stage_t;
  stage4: array [bank_t] of stage_t;
  stage5: array [lane_t] of stage_t;

  -- GHOST STATE
  store_fresh: array [session_t] of array [word_t] of boolean;
  expect_new: array [session_t] of boolean;
  owner: array [session_t] of owner_t;

-- HELPERS

procedure empty(var x: stage_t);
begin
  x.valid := false;
  undefine x.requester;
  undefine x.write;
  undefine x.session;
  undefine x.word;
  undefine x.fresh;
end;

function slot(l: requester_t; p: bank_t): bank_t;
begin
  return (p + l) % BANKS;
end;

function saved_here(s: session_t): boolean;
begin
  for l: lane_t do
    if seql[l].saved & seql[l].old_session = s then return true; endif;
  endfor;
  return false;
end;

procedure live_locks();
begin
  for s: session_t do
    locked[s] := false;
  endfor;
  for l: lane_t do
    if seql[l].valid then locked[seql[l].session] := true; endif;
  endfor;
end;

-- START

startstate
begin
  phase := 0;
  seq := S_IDLE;
  undefine swap_cycles;
  for l: lane_t do
    seql[l].valid := false;
    undefine seql[l].session;
    seql[l].freeze_req := true;
    seql[l].save := false;
    seql[l].restore := false;
    seql[l].new := false;
    seql[l].part := false;
    undefine seql[l].old_session;
    seql[l].save_sent := false;
    seql[l].saved := false;
    seql[l].new_enable := false;
    undefine seql[l].new_session;
    seql[l].restore_wanted := false;
    seql[l].restore_sent := false;
    seql[l].restored := false;
    lane[l].mode := L_FROZEN;
    lane[l].freeze_seen := true;
    lane[l].frozen := true;
    lane[l].go := false;
    lane[l].waited := false;
    for w: word_t do lane[l].sent[w] := false; endfor;
    lane[l].loaded := 0;
    lane[l].start := false;
    undefine lane[l].fresh;
    lane[l].done := false;
    empty(lane[l].request);
    empty(stage5[l]);
  endfor;
  for s: session_t do
    locked[s] := false;
    clear_pulse[s] := false;
    clear_taken[s] := false;
    new_flag[s] := true;
    expect_new[s] := true;
    owner[s] := LANES;
    for w: word_t do store_fresh[s][w] := true; endfor;
  endfor;
  empty(host_pending);
  host_checked := false;
  for r: requester_t do empty(stage1[r]); endfor;
  for b: bank_t do
    empty(stage2[b]);
    empty(macro_out[b]);
    empty(stage4[b]);
  endfor;
end;

-- ENVIRONMENT

ruleset l: lane_t do
  rule "lane reaches a coded-pair boundary"
    lane[l].mode = L_RUN & lane[l].freeze_seen & !lane[l].go
  ==>
  begin
    lane[l].go := true;
  end;
endruleset;

ruleset s: session_t do
  rule "host sets new-session flag"
    !new_flag[s] & !locked[s] & !clear_pulse[s] & !clear_taken[s]
  ==>
  begin
    new_flag[s] := true;
    expect_new[s] := true;
  end;
endruleset;

-- CLOCK EDGE

-- The strobe and the schedule, and a host write taken from the register file,
-- are inputs of the edge.
procedure clock(strobe: boolean; strobe_enable: array [lane_t] of boolean;
                strobe_session: array [lane_t] of session_t; host_request: stage_t);
var
  next_stage1: array [requester_t] of stage_t;
  next_stage2: array [bank_t] of stage_t;
  next_macro: array [bank_t] of stage_t;
  next_stage5: array [lane_t] of stage_t;
  selected: requester_t;
  bank: bank_t;
  all_done: boolean;
  s: session_t;
  w: word_t;
  frozen_now: array [lane_t] of boolean;
  done_now: array [lane_t] of boolean;
  flag_now: array [session_t] of boolean;
  ending: boolean;
begin
  -- register outputs as they stand before the edge
  for l: lane_t do
    frozen_now[l] := lane[l].frozen;
    done_now[l] := lane[l].done;
  endfor;
  for x: session_t do
    flag_now[x] := new_flag[x];
  endfor;

  -- lane read stage, bank select by phase
  for l: lane_t do
    bank := (phase + 1 + l) % BANKS;
    next_stage5[l] := stage4[bank];
    if stage4[bank].valid then
      assert stage4[bank].requester = l "read data selected for the wrong lane";
    endif;
  endfor;
  for b: bank_t do
    if stage4[b].valid & stage4[b].requester != HOST then
      assert (phase + 1 + stage4[b].requester) % BANKS = b "read data left in a bank read register";
    endif;
  endfor;

  -- SRAM capture
  for b: bank_t do
    empty(next_macro[b]);
    if stage2[b].valid then
      s := stage2[b].session;
      w := stage2[b].word;
      if stage2[b].write then
        if stage2[b].requester = HOST then
          assert owner[s] = LANES "host write reaches a session that a lane owns";
        endif;
        store_fresh[s][w] := true;
      else
        next_macro[b] := stage2[b];
        next_macro[b].fresh := store_fresh[s][w];
      endif;
    endif;
  endfor;

  -- bank request stage, requester select by phase
  for b: bank_t do
    selected := (b + BANKS - phase + 2) % BANKS;
    next_stage2[b] := stage1[selected];
    if stage1[selected].valid then
      assert stage1[selected].word % BANKS = b "request in the wrong bank phase";
    endif;
  endfor;

  -- lane request stage
  for l: lane_t do
    next_stage1[l] := lane[l].request;
    if lane[l].request.valid then
      next_stage1[l].session := seql[l].session;
    endif;
  endfor;

  -- host port
  empty(next_stage1[HOST]);
  if host_pending.valid & slot(HOST, (phase + BANKS - 1) % BANKS) = host_pending.word then
    if (LOCK_AT_ISSUE & locked[host_pending.session]) | (!LOCK_AT_ISSUE & host_checked) then
      -- refused and flagged
    else
      store_fresh[host_pending.session][host_pending.word] := false;
      next_stage1[HOST] := host_pending;
    endif;
    empty(host_pending);
    host_checked := false;
  endif;
  if host_request.valid then
    host_pending := host_request;
    host_checked := locked[host_request.session];
  endif;

  -- lanes
  for l: lane_t do
    -- input register of the read bus
    if stage5[l].valid then
      assert lane[l].mode = L_RESTORING "read data for a lane that is not restoring";
      w := stage5[l].word;
      lane[l].fresh[w] := stage5[l].fresh | (w != 0 & lane[l].start);
      lane[l].loaded := lane[l].loaded + 1;
    endif;

    lane[l].done := false;
    empty(lane[l].request);
    switch lane[l].mode
    case L_RUN:
      assert seql[l].valid "a lane runs without a valid session";
      assert !seql[l].save & !seql[l].restore "save or restore while not frozen";
      if lane[l].go | lane[l].waited then
        lane[l].mode := L_FROZEN;
        lane[l].frozen := true;
        lane[l].waited := false;
      elsif lane[l].freeze_seen then
        lane[l].waited := true;
      endif;
    case L_FROZEN:
      if seql[l].save | seql[l].restore then
        assert lane[l].freeze_seen "save or restore while the lane is resuming";
        assert !(seql[l].save & seql[l].restore) "save and restore together";
        for x: word_t do lane[l].sent[x] := false; endfor;
        if seql[l].save then
          lane[l].mode := L_SAVING;
        else
          lane[l].mode := L_RESTORING;
          lane[l].start := seql[l].new;
          lane[l].loaded := 0;
        endif;
      elsif !lane[l].freeze_seen then
        lane[l].mode := L_RUN;
        lane[l].frozen := false;
      endif;
    case L_SAVING:
      assert !seql[l].save & !seql[l].restore "command during a save";
      w := slot(l, phase);
      if w != 0 & !lane[l].sent[w] then
        lane[l].sent[w] := true;
        lane[l].request.valid := true;
        lane[l].request.requester := l;
        lane[l].request.write := true;
        lane[l].request.word := w;
        store_fresh[seql[l].session][w] := false;
        all_done := true;
        for x: word_t do
          if x != 0 & !lane[l].sent[x] then all_done := false; endif;
        endfor;
        if all_done then
          -- ctx_done in the same cycle as the last request, the earliest the port allows
          lane[l].done := true;
          lane[l].mode := L_FROZEN;
          for x: word_t do lane[l].sent[x] := false; endfor;
        endif;
      endif;
    case L_RESTORING:
      assert !seql[l].save & !seql[l].restore "command during a restore";
      w := slot(l, phase);
      if !lane[l].sent[w] then
        lane[l].sent[w] := true;
        lane[l].request.valid := true;
        lane[l].request.requester := l;
        lane[l].request.write := false;
        lane[l].request.word := w;
      endif;
      if lane[l].loaded = WORDS then
        for x: word_t do
          assert lane[l].fresh[x] "restored word is not the last save or host write";
          lane[l].sent[x] := false;
        endfor;
        undefine lane[l].fresh;
        lane[l].loaded := 0;
        lane[l].start := false;
        lane[l].done := true;
        lane[l].mode := L_FROZEN;
      endif;
    endswitch;
    lane[l].go := false;
    lane[l].freeze_seen := seql[l].freeze_req;
  endfor;

  -- the register file registers the clear pulses, then applies them
  for x: session_t do
    if clear_taken[x] then new_flag[x] := false; endif;
    clear_taken[x] := clear_pulse[x];
    clear_pulse[x] := false;
  endfor;

  -- SEQUENCER
  for l: lane_t do
    seql[l].save := false;
    seql[l].restore := false;
    seql[l].new := false;
  endfor;

  ending := false;
  switch seq
  case S_IDLE:
    live_locks();
    if strobe & !(strobe_enable[0] & strobe_enable[1] & strobe_session[0] = strobe_session[1]) then
      seq := S_SAVE;
      swap_cycles := 0;
      for l: lane_t do
        seql[l].part := seql[l].valid;
        if seql[l].valid then seql[l].old_session := seql[l].session; endif;
        seql[l].freeze_req := true;
        seql[l].new_enable := strobe_enable[l];
        if strobe_enable[l] then
          seql[l].new_session := strobe_session[l];
          locked[strobe_session[l]] := true;
        endif;
      endfor;
    endif;
  case S_SAVE:
    -- the barrier looks at the saves registered before this edge
    all_done := true;
    for l: lane_t do
      if seql[l].part & !seql[l].saved then all_done := false; endif;
    endfor;
    for l: lane_t do
      if seql[l].part & !seql[l].save_sent & frozen_now[l] then
        seql[l].save := true;
        seql[l].save_sent := true;
      endif;
      if seql[l].part & seql[l].save_sent & done_now[l] then
        seql[l].saved := true;
        clear_pulse[seql[l].old_session] := true;
        expect_new[seql[l].old_session] := false;
        owner[seql[l].old_session] := LANES;
      endif;
    endfor;
    if all_done then
      seq := S_RESTORE;
      for l: lane_t do
        seql[l].valid := seql[l].new_enable;
        if seql[l].new_enable then
          seql[l].session := seql[l].new_session;
        else
          undefine seql[l].session;
        endif;
        seql[l].restore_wanted := seql[l].new_enable;
      endfor;
    endif;
  case S_RESTORE:
    all_done := true;
    for l: lane_t do
      if seql[l].restore_wanted & !seql[l].restore_sent & frozen_now[l] then
        s := seql[l].session;
        seql[l].restore := true;
        if CLEAR_BYPASS then
          seql[l].new := flag_now[s] & !saved_here(s);
        else
          seql[l].new := flag_now[s];
        endif;
        assert seql[l].new = expect_new[s] "ctx_new differs from the session's flag";
        assert owner[s] = LANES "restore of a session that a lane owns";
        owner[s] := l;
        seql[l].restore_sent := true;
      endif;
      if seql[l].restore_sent & done_now[l] then
        seql[l].restored := true;
      endif;
      if seql[l].restore_wanted & !seql[l].restored then all_done := false; endif;
    endfor;
    if all_done then
      for l: lane_t do
        seql[l].freeze_req := !seql[l].valid;
      endfor;
      seq := S_RELEASE;
      ending := !THAW_WAIT;
    endif;
  case S_RELEASE:
    ending := true;
    for l: lane_t do
      if seql[l].valid & frozen_now[l] then ending := false; endif;
    endfor;
  endswitch;

  if seq != S_IDLE & !isundefined(swap_cycles) then
    assert swap_cycles < SWAP_LIMIT "swap does not end";
    swap_cycles := swap_cycles + 1;
  endif;

  -- end of the swap
  if ending then
      seq := S_IDLE;
      undefine swap_cycles;
      for l: lane_t do
        seql[l].part := false;
        undefine seql[l].old_session;
        seql[l].save_sent := false;
        seql[l].saved := false;
        seql[l].new_enable := false;
        undefine seql[l].new_session;
        seql[l].restore_wanted := false;
        seql[l].restore_sent := false;
        seql[l].restored := false;
      endfor;
  endif;
  for r: requester_t do stage1[r] := next_stage1[r]; endfor;
  for b: bank_t do
    stage4[b] := macro_out[b];
    macro_out[b] := next_macro[b];
    stage2[b] := next_stage2[b];
  endfor;
  for l: lane_t do stage5[l] := next_stage5[l]; endfor;
  phase := (phase + 1) % BANKS;
end;

rule "clock"
  true
==>
var
  enable: array [lane_t] of boolean;
  session: array [lane_t] of session_t;
  request: stage_t;
begin
  for l: lane_t do enable[l] := false; endfor;
  undefine session;
  empty(request);
  clock(false, enable, session, request);
end;

ruleset s0: session_t; s1: session_t; e0: boolean; e1: boolean do
  rule "clock with a slot strobe"
    true
  ==>
  var
    enable: array [lane_t] of boolean;
    session: array [lane_t] of session_t;
    request: stage_t;
  begin
    enable[0] := e0;
    enable[1] := e1;
    undefine session;
    if e0 then session[0] := s0; endif;
    if e1 then session[1] := s1; endif;
    empty(request);
    clock(true, enable, session, request);
  end;
endruleset;

ruleset s: session_t; w: word_t do
  rule "clock with a host context write"
    !host_pending.valid
  ==>
  var
    enable: array [lane_t] of boolean;
    session: array [lane_t] of session_t;
    request: stage_t;
  begin
    for l: lane_t do enable[l] := false; endfor;
    undefine session;
    request.valid := true;
    request.requester := HOST;
    request.write := true;
    request.session := s;
    request.word := w;
    undefine request.fresh;
    clock(false, enable, session, request);
  end;
endruleset;

-- PROPERTIES

invariant "one lane a session"
  forall a: lane_t do forall b: lane_t do
    a = b | !seql[a].valid | !seql[b].valid | seql[a].session != seql[b].session
  endforall endforall;

invariant "a running lane owns its session"
  forall l: lane_t do
    lane[l].mode != L_RUN | owner[seql[l].session] = l
  endforall;
