-- Ingress credits, sequence order, parking, epochs, drain and flush as messages

const
  -- 0 is the design. 1 leaves the credit counter out of the core reset, 2 lets
  -- an update of the next epoch into a draining bank before its line is read,
  -- 3 gives a FLUSH during a drain to the drained epoch instead of the next one.
  FAULT: 0;

  -- 0 keeps every sender rule, and FLUSHES writes of FLUSH may come at any
  -- time. 1 may put one update more than PARK ahead, and software writes FLUSH
  -- whenever the engine shows stuck. 2 breaks the rule the same way and never
  -- flushes.
  SENDER: 0;

  LINES: 2;
  CREDITS: 2;
  PARK: 2;
  SEQ_MOD: 4;
  FLITS: 2;
  EPOCHS: 5;
  RESETS: 0;
  FLUSHES: 0;

  -- The liveness pass of the verifier runs on one thread and takes far longer
  -- than the state search on large runs. With PROGRESS at 0 a run relies on
  -- the deadlock check alone, which is enough here because every rule except
  -- the final one moves the state forward, so the state graph has no cycle.
  PROGRESS: 0;

type
  line_t: 0..LINES-1;
  bank_t: 0..1;
  epoch_t: 0..EPOCHS-1;
  epoch_tag_t: 0..EPOCHS+1;
  tseq_t: 0..FLITS-1;
  seq_t: 0..SEQ_MOD-1;
  credit_t: 0..CREDITS;
  slot_t: 0..CREDITS-1;
  flit_count_t: 0..FLITS;
  update_count_t: 0..FLITS;
  discard_count_t: 0..LINES*FLITS;
  ahead_count_t: 0..LINES*EPOCHS*FLITS;
  line_set_t: 1..(1 << LINES) - 1;
  entry_t: scalarset(PARK);

  -- Flits carry their true epoch and sequence number. The engine sees only
  -- the bank (epoch % 2) and the wire number (tseq % SEQ_MOD).
  flit_t: record
    epoch: epoch_t;
    lines: array [line_t] of boolean;
    tseq: tseq_t;
  end;

  entry_state_t: record
    valid: boolean;
    epoch: epoch_t;
    line: line_t;
    tseq: tseq_t;
    flush_pending: boolean;
  end;

  bank_state_t: enum { ACCUM, CLOSED, DRAINING };

var
  -- sender, all peers merged at the receive layer
  flits_sent: array [epoch_t] of flit_count_t;
  seq_used: array [epoch_t] of array [line_t] of array [tseq_t] of boolean;
  credits: credit_t;

  -- link and credit return
  link: array [slot_t] of flit_t;
  link_count: credit_t;
  credit_wire: credit_t;
  credit_grant: credit_t;

  -- reset and register commands
  in_reset: boolean;
  resets_left: 0..RESETS;
  flushes_left: 0..FLUSHES;

  -- ingress FIFO and expander
  fifo: array [slot_t] of flit_t;
  fifo_count: credit_t;
  walk_valid: boolean;
  walk: flit_t;

  -- scoreboard and parking
  expected: array [bank_t] of array [line_t] of seq_t;
  parked: array [entry_t] of entry_state_t;

  -- banks
  bank_state: array [bank_t] of bank_state_t;
  bank_flits: array [bank_t] of flit_count_t;
  bank_flushed: array [bank_t] of boolean;
  bank_discards: array [bank_t] of discard_count_t;
  closed_flushed: array [bank_t] of boolean;
  closed_discards: array [bank_t] of discard_count_t;
  staging: array [bank_t] of array [line_t] of update_count_t;

  -- drain and completion
  drain_busy: boolean;
  drain_bank: bank_t;
  drain_lines_read: 0..LINES;
  drain_flushed: boolean;
  drain_discards: discard_count_t;
  record_valid: boolean;

  -- checker state
  bank_epoch: array [bank_t] of epoch_tag_t;
  closed_epoch: array [bank_t] of epoch_tag_t;
  drain_epoch: epoch_t;
  line_owner: array [bank_t] of array [line_t] of epoch_tag_t;
  applied: array [epoch_t] of array [line_t] of update_count_t;
  discarded: array [epoch_t] of array [line_t] of update_count_t;
  flushed: array [epoch_t] of boolean;
  completed: array [epoch_t] of boolean;

-- Helpers

function bank_of(e: epoch_t): bank_t;
begin
  return e % 2;
end;

function wire(t: tseq_t): seq_t;
begin
  return t % SEQ_MOD;
end;

function in_set(lines_mask: line_set_t; l: line_t): boolean;
begin
  return (lines_mask >> l) % 2 = 1;
end;

function due(e: epoch_t; l: line_t; t: tseq_t): boolean;
begin
  return wire(t) = expected[bank_of(e)][l];
end;

function ahead(e: epoch_t; l: line_t; t: tseq_t): boolean;
begin
  return t != applied[e][l];
end;

function sent_to_line(e: epoch_t; l: line_t): update_count_t;
var n: update_count_t;
begin
  n := 0;
  for t: tseq_t do
    if seq_used[e][l][t] then n := n + 1; end;
  end;
  return n;
end;

function free_entry(): boolean;
begin
  return exists i: entry_t do !parked[i].valid end;
end;

function replay_waiting(): boolean;
begin
  return exists i: entry_t do
    parked[i].valid & due(parked[i].epoch, parked[i].line, parked[i].tseq)
  end;
end;

function first_line(f: flit_t): line_t;
var found: boolean;
var l_out: line_t;
begin
  found := false;
  for l: line_t do
    if !found & f.lines[l] then
      l_out := l;
      found := true;
    end;
  end;
  return l_out;
end;

-- Updates outstanding between the sender and the scoreboard that are ahead of
-- their due number, the quantity that the global sender rule bounds.
function ahead_now(): ahead_count_t;
var n: ahead_count_t;
begin
  n := 0;
  for i: slot_t do
    if i < link_count then
      for l: line_t do
        if link[i].lines[l] & ahead(link[i].epoch, l, link[i].tseq) then n := n + 1; end;
      end;
    end;
    if i < fifo_count then
      for l: line_t do
        if fifo[i].lines[l] & ahead(fifo[i].epoch, l, fifo[i].tseq) then n := n + 1; end;
      end;
    end;
  end;
  if walk_valid then
    for l: line_t do
      if walk.lines[l] & ahead(walk.epoch, l, walk.tseq) then n := n + 1; end;
    end;
  end;
  for i: entry_t do
    if parked[i].valid & ahead(parked[i].epoch, parked[i].line, parked[i].tseq) then n := n + 1; end;
  end;
  return n;
end;

function head_update_ready(): boolean;
var l: line_t;
var b: bank_t;
begin
  if !walk_valid then return false; end;
  l := first_line(walk);
  b := bank_of(walk.epoch);
  if FAULT != 2 & bank_state[b] = DRAINING & drain_bank = b & l >= drain_lines_read then
    return false;
  end;
  return true;
end;

-- Status bit: full-buffer stall with no replay in progress
function stuck(): boolean;
var l: line_t;
begin
  if !head_update_ready() | replay_waiting() then return false; end;
  l := first_line(walk);
  return !due(walk.epoch, l, walk.tseq) & !bank_flushed[bank_of(walk.epoch)] & !free_entry();
end;

function in_flight(b: bank_t): boolean;
begin
  return (walk_valid & bank_of(walk.epoch) = b)
       | exists i: entry_t do parked[i].valid & bank_of(parked[i].epoch) = b end;
end;

function epoch_may_start(e: epoch_t): boolean;
begin
  if e < 2 then return true; end;
  return flits_sent[e - 2] = FLITS;
end;

-- Sequence numbers that some line of epoch e is missing below its highest
-- number once the flit (lines_mask, t) is sent. Each later flit fills at most
-- one of them.
function gaps_after(e: epoch_t; lines_mask: line_set_t; t: tseq_t): 0..FLITS;
var n: 0..FLITS;
var missing: boolean;
var top: 0..FLITS;
var has: boolean;
begin
  n := 0;
  for s_gap: tseq_t do
    missing := false;
    for l: line_t do
      top := 0;
      for u: tseq_t do
        has := seq_used[e][l][u] | (in_set(lines_mask, l) & u = t);
        if has then top := u + 1; end;
      end;
      has := seq_used[e][l][s_gap] | (in_set(lines_mask, l) & s_gap = t);
      if s_gap < top & !has then missing := true; end;
    end;
    if missing then n := n + 1; end;
  end;
  return n;
end;

function sender_may_send(e: epoch_t; lines_mask: line_set_t; t: tseq_t): boolean;
var new_ahead: ahead_count_t;
begin
  if in_reset | credits = 0 | flits_sent[e] = FLITS | !epoch_may_start(e) then
    return false;
  end;
  new_ahead := 0;
  for l: line_t do
    if in_set(lines_mask, l) then
      if seq_used[e][l][t] then return false; end;
      if t - applied[e][l] >= SEQ_MOD then return false; end;
      if ahead(e, l, t) then new_ahead := new_ahead + 1; end;
    end;
  end;
  if gaps_after(e, lines_mask, t) > FLITS - flits_sent[e] - 1 then return false; end;
  if SENDER = 0 then
    return ahead_now() + new_ahead <= PARK;
  else
    return ahead_now() + new_ahead <= PARK + 1;
  end;
end;

-- Scoreboard actions

procedure apply(e: epoch_t; l: line_t; t: tseq_t);
var b: bank_t;
begin
  b := bank_of(e);
  if t != applied[e][l] then error "update applied out of sequence order"; end;
  if line_owner[b][l] != e then
    error "update applied to a staging line that another epoch still owns";
  end;
  if staging[b][l] != applied[e][l] then error "staging value lost or doubled an update"; end;
  staging[b][l] := staging[b][l] + 1;
  applied[e][l] := applied[e][l] + 1;
  expected[b][l] := (expected[b][l] + 1) % SEQ_MOD;
end;

procedure discard(e: epoch_t; l: line_t);
var b: bank_t;
begin
  b := bank_of(e);
  if bank_epoch[b] != e then error "discard counted against the wrong epoch"; end;
  discarded[e][l] := discarded[e][l] + 1;
  flushed[e] := true;
  bank_discards[b] := bank_discards[b] + 1;
end;

procedure clear_entry(i: entry_t);
begin
  parked[i].valid := false;
  undefine parked[i].epoch;
  undefine parked[i].line;
  undefine parked[i].tseq;
  undefine parked[i].flush_pending;
end;

procedure clear_flit(var f: flit_t);
begin
  undefine f;
end;

procedure reset_all();
begin
  for e: epoch_t do
    flits_sent[e] := 0;
    completed[e] := false;
    flushed[e] := false;
    for l: line_t do
      applied[e][l] := 0;
      discarded[e][l] := 0;
      for t: tseq_t do
        seq_used[e][l][t] := false;
      end;
    end;
  end;
  for i: slot_t do
    clear_flit(link[i]);
    clear_flit(fifo[i]);
  end;
  link_count := 0;
  fifo_count := 0;
  credit_wire := 0;
  credit_grant := CREDITS;
  walk_valid := false;
  clear_flit(walk);
  for i: entry_t do
    clear_entry(i);
  end;
  for b: bank_t do
    bank_state[b] := ACCUM;
    bank_flits[b] := 0;
    bank_flushed[b] := false;
    bank_discards[b] := 0;
    undefine closed_flushed[b];
    undefine closed_discards[b];
    bank_epoch[b] := b;
    undefine closed_epoch[b];
    for l: line_t do
      expected[b][l] := 0;
      staging[b][l] := 0;
      line_owner[b][l] := b;
    end;
  end;
  drain_busy := false;
  undefine drain_bank;
  undefine drain_lines_read;
  undefine drain_flushed;
  undefine drain_discards;
  undefine drain_epoch;
  record_valid := false;
end;

startstate "power-on reset"
begin
  reset_all();
  credits := 0;
  in_reset := false;
  resets_left := RESETS;
  flushes_left := FLUSHES;
end;

-- Sender and link

ruleset e: epoch_t; lines_mask: line_set_t; t: tseq_t do
  rule "sender sends a flit"
    sender_may_send(e, lines_mask, t)
  ==>
  begin
    credits := credits - 1;
    link[link_count].epoch := e;
    for l: line_t do
      link[link_count].lines[l] := in_set(lines_mask, l);
      if in_set(lines_mask, l) then seq_used[e][l][t] := true; end;
    end;
    link[link_count].tseq := t;
    link_count := link_count + 1;
    flits_sent[e] := flits_sent[e] + 1;
  end;
end;

rule "link delivers a flit to the ingress"
  link_count > 0
==>
begin
  if in_reset then error "flit offered to the engine during reset"; end;
  if fifo_count = CREDITS then error "flit overruns the ingress FIFO"; end;
  fifo[fifo_count] := link[0];
  fifo_count := fifo_count + 1;
  for i: slot_t do
    if i + 1 < link_count then link[i] := link[i + 1]; end;
  end;
  link_count := link_count - 1;
  clear_flit(link[link_count]);
end;

rule "engine grants a credit after reset"
  !in_reset & credit_grant > 0
==>
begin
  credit_grant := credit_grant - 1;
  credit_wire := credit_wire + 1;
end;

rule "credit reaches the receive layer"
  !in_reset & credit_wire > 0
==>
begin
  if credits = CREDITS then error "credit counter granted more than the FIFO holds"; end;
  credits := credits + 1;
  credit_wire := credit_wire - 1;
end;

-- Expander

rule "expander takes the FIFO head"
  !in_reset & fifo_count > 0 & !walk_valid
  & bank_state[bank_of(fifo[0].epoch)] != CLOSED
  & bank_flits[bank_of(fifo[0].epoch)] < FLITS
==>
var b: bank_t;
begin
  b := bank_of(fifo[0].epoch);
  if fifo[0].epoch != bank_epoch[b] then error "flit counted into the wrong epoch"; end;
  walk := fifo[0];
  walk_valid := true;
  for i: slot_t do
    if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; end;
  end;
  fifo_count := fifo_count - 1;
  clear_flit(fifo[fifo_count]);
  credit_wire := credit_wire + 1;
  bank_flits[b] := bank_flits[b] + 1;
end;

-- Scoreboard: a due update issues, an early one parks, and an early one of a
-- flushed epoch is discarded. Replays go first.
rule "scoreboard takes the next line update"
  !in_reset & head_update_ready() & !replay_waiting()
  & (due(walk.epoch, first_line(walk), walk.tseq)
     | bank_flushed[bank_of(walk.epoch)]
     | free_entry())
==>
var e: epoch_t;
var l: line_t;
var t: tseq_t;
var b: bank_t;
var placed: boolean;
begin
  e := walk.epoch;
  l := first_line(walk);
  t := walk.tseq;
  b := bank_of(e);
  if bank_state[b] = CLOSED then error "line update for a closed bank"; end;
  if bank_epoch[b] != e then error "line update of an epoch that its bank is not accumulating"; end;
  if due(e, l, t) then
    apply(e, l, t);
  elsif bank_flushed[b] then
    discard(e, l);
  else
    placed := false;
    for i: entry_t do
      if !placed & !parked[i].valid then
        parked[i].valid := true;
        parked[i].epoch := e;
        parked[i].line := l;
        parked[i].tseq := t;
        parked[i].flush_pending := false;
        placed := true;
      end;
    end;
  end;
  walk.lines[l] := false;
  if !exists k: line_t do walk.lines[k] end then
    walk_valid := false;
    clear_flit(walk);
  end;
end;

ruleset i: entry_t do
  rule "parked update is woken and replays"
    !in_reset & parked[i].valid & due(parked[i].epoch, parked[i].line, parked[i].tseq)
  ==>
  begin
    if exists k: entry_t do
      k != i & parked[k].valid & parked[k].epoch = parked[i].epoch
      & parked[k].line = parked[i].line & wire(parked[k].tseq) = wire(parked[i].tseq)
    end then
      error "two parked entries match one wake";
    end;
    apply(parked[i].epoch, parked[i].line, parked[i].tseq);
    clear_entry(i);
  end;

  rule "flush walk discards a parked update"
    !in_reset & parked[i].valid & parked[i].flush_pending
  ==>
  begin
    discard(parked[i].epoch, parked[i].line);
    clear_entry(i);
  end;
end;

-- Register commands

rule "register port writes FLUSH"
  !in_reset
  & ((SENDER = 0 & flushes_left > 0) | (SENDER = 1 & stuck()))
==>
begin
  if SENDER = 0 then flushes_left := flushes_left - 1; end;
  for i: entry_t do
    if parked[i].valid then parked[i].flush_pending := true; end;
  end;
  for b: bank_t do
    if FAULT != 3 | bank_state[b] = ACCUM then
      bank_flushed[b] := true;
      if bank_epoch[b] < EPOCHS then flushed[bank_epoch[b]] := true; end;
    end;
  end;
end;

-- Epoch close, drain and completion

ruleset b: bank_t do
  rule "bank closes its epoch"
    !in_reset & bank_state[b] = ACCUM & bank_flits[b] = FLITS & !in_flight(b)
  ==>
  var e: epoch_t;
  begin
    e := bank_epoch[b];
    for l: line_t do
      if sent_to_line(e, l) != applied[e][l] + discarded[e][l] then
        error "update lost before its epoch closed";
      end;
      if expected[b][l] != applied[e][l] % SEQ_MOD then
        error "sequence table disagrees with the updates applied";
      end;
      expected[b][l] := 0;
    end;
    closed_epoch[b] := e;
    bank_epoch[b] := e + 2;
    closed_flushed[b] := bank_flushed[b];
    closed_discards[b] := bank_discards[b];
    bank_flushed[b] := false;
    bank_discards[b] := 0;
    bank_state[b] := CLOSED;
  end;

  rule "drain starts on a closed bank"
    !in_reset & bank_state[b] = CLOSED & !drain_busy
  ==>
  begin
    bank_state[b] := DRAINING;
    bank_flits[b] := 0;
    drain_busy := true;
    drain_bank := b;
    drain_lines_read := 0;
    drain_epoch := closed_epoch[b];
    drain_flushed := closed_flushed[b];
    drain_discards := closed_discards[b];
    undefine closed_epoch[b];
    undefine closed_flushed[b];
    undefine closed_discards[b];
  end;
end;

rule "drain reads and clears a line"
  !in_reset & drain_busy & drain_lines_read < LINES
==>
var l: line_t;
var e: epoch_t;
begin
  l := drain_lines_read;
  e := drain_epoch;
  if bank_state[drain_bank] != DRAINING then error "drain read of a bank that is not draining"; end;
  if line_owner[drain_bank][l] != e then error "drain read a line that another epoch owns"; end;
  if staging[drain_bank][l] != applied[e][l] then error "drained value differs from the updates applied"; end;
  if sent_to_line(e, l) != applied[e][l] + discarded[e][l] then
    error "drained line is missing an update";
  end;
  staging[drain_bank][l] := 0;
  line_owner[drain_bank][l] := e + 2;
  drain_lines_read := drain_lines_read + 1;
end;

rule "drain sends the completion record"
  !in_reset & drain_busy & drain_lines_read = LINES & !record_valid
==>
begin
  record_valid := true;
end;

rule "NoC accepts the completion record"
  !in_reset & record_valid
==>
var e: epoch_t;
var total: discard_count_t;
begin
  e := drain_epoch;
  if e >= 2 then
    if !completed[e - 2] then error "completion record overtook the earlier epoch of its bank"; end;
  end;
  if bank_of(e) != drain_bank then error "completion record names the wrong bank"; end;
  if drain_flushed != flushed[e] then error "completion record flushed bit is wrong"; end;
  total := 0;
  for l: line_t do
    total := total + discarded[e][l];
  end;
  if drain_discards != total then error "completion record discard count is wrong"; end;
  completed[e] := true;
  record_valid := false;
  bank_state[drain_bank] := ACCUM;
  drain_busy := false;
  undefine drain_bank;
  undefine drain_lines_read;
  undefine drain_flushed;
  undefine drain_discards;
  undefine drain_epoch;
  for l: line_t do
    undefine applied[e][l];
    undefine discarded[e][l];
    undefine seq_used[e][l];
  end;
end;

-- Core reset, which also resets the receive layer's credit counter

rule "core reset asserted"
  !in_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_all();
  if FAULT != 1 then credits := 0; end;
  in_reset := true;
end;

rule "core reset released"
  in_reset
==>
begin
  in_reset := false;
end;

rule "all epochs completed"
  !in_reset & forall e: epoch_t do completed[e] end
==>
begin
end;

-- Properties

invariant "credits are conserved"
  credits + link_count + fifo_count + credit_wire + credit_grant = CREDITS;

invariant "the engine never shows stuck unless software recovers it"
  SENDER = 1 | in_reset | !stuck();

-- Each case below must be reached, or the run fails.
cover "parking buffer full"
  !free_entry();

cover "next epoch accepted while its bank drains"
  exists b: bank_t do bank_state[b] = DRAINING & bank_flits[b] > 0 end;

cover "line update waits for the drain to read its line"
  FAULT = 2 | (walk_valid & !head_update_ready());

cover "completion records leave out of epoch order"
  completed[1] & !completed[0];

-- A bank's third epoch can reach the engine only in runs of five epochs.
cover "flit waits while its bank drains and the next epoch is complete"
  EPOCHS < 5
  | (fifo_count > 0 & bank_state[bank_of(fifo[0].epoch)] = DRAINING
     & bank_flits[bank_of(fifo[0].epoch)] = FLITS);

-- Only the rule-breaking sender can reach stuck, so the cover is vacuous for
-- the others.
cover "engine shows stuck"
  SENDER != 1 | (!in_reset & stuck());

liveness "every epoch completes"
  PROGRESS = 0 | forall e: epoch_t do completed[e] end;
