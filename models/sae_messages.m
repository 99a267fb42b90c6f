-- Ingress credits, sequence order, parking, epochs, drain and flush as messages

const
  -- 0 is the design. Each other value breaks one rule:
  --   1 leaves the credit counter out of the core reset,
  --   2 lets an update of the next epoch into a draining bank before its line
  --     is read,
  --   3 gives a FLUSH during a drain to the drained epoch instead of the next,
  --   4 starts a bank's drain before the record of its previous drain is taken,
  --   5 leaves the ZERO flag clear at the drain read,
  --   6 lets a FLUSH mark the next epoch of a bank that waits for the drain,
  --   7 keeps the ingress taking flits after an overrun.
  FAULT: 0;

  -- 0 keeps every sender rule, and FLUSHES writes of FLUSH may come at any
  -- time. 1 may put one update more than PARK ahead, and software writes FLUSH
  -- whenever the engine shows stuck. 2 breaks the rule the same way and never
  -- flushes. 3 keeps the parking rule but may send up to UNPAID flits without
  -- a credit.
  SENDER: 0;
  UNPAID: 2;

  LINES: 2;
  CREDITS: 2;
  PARK: 2;
  SEQ_MOD: 4;
  FLITS: 2;
  EPOCHS: 3;
  RESETS: 0;
  FLUSHES: 0;

  -- The liveness pass of the verifier runs on one thread and takes far longer
  -- than the state search on large runs. With PROGRESS at 0 a run relies on
  -- the deadlock check alone, which is enough here because every rule except
  -- the two final ones moves the state forward, so the state graph has no
  -- cycle.
  PROGRESS: 0;

  -- 0 drops the rule that takes a halted engine as an end, so that a run with
  -- an overrun must stop on a deadlock. It shows that the rule hides nothing
  -- else.
  HALT_END: 1;

type
  line_t: 0..LINES-1;
  bank_t: 0..1;
  epoch_t: 0..EPOCHS-1;
  epoch_tag_t: 0..EPOCHS+1;
  tseq_t: 0..FLITS-1;
  seq_t: 0..SEQ_MOD-1;
  credit_t: 0..CREDITS+UNPAID;
  slot_t: 0..CREDITS-1;
  fifo_count_t: 0..CREDITS;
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

  -- ACCUM covers CLOSING as well, which is ACCUM with every flit counted
  bank_state_t: enum { ACCUM, CLOSED, DRAINING };

var
  -- sender, all peers merged at the receive layer
  flits_sent: array [epoch_t] of flit_count_t;
  seq_used: array [epoch_t] of array [line_t] of array [tseq_t] of boolean;
  credits: credit_t;
  unpaid: 0..UNPAID;
  unpaid_left: 0..UNPAID;

  -- credits still to be granted after a reset
  grant_pending: boolean;

  -- reset and register commands
  in_reset: boolean;
  resets_left: 0..RESETS;
  flushes_left: 0..FLUSHES;

  -- ingress FIFO, whose head is walked by the expander
  fifo: array [slot_t] of flit_t;
  fifo_count: fifo_count_t;
  walk_valid: boolean;
  overrun: boolean;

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

  -- A line whose ZERO flag is set reads as +0, so the model forgets its
  -- staging value, which the macro still holds. A read that misses the flag
  -- hits the undefined value and stops the run.
  staging: array [bank_t] of array [line_t] of update_count_t;
  zero: array [bank_t] of array [line_t] of boolean;

  -- drain sequencer, last beat on its way to the port, pending record slot
  -- and the completion register
  drain_bank: bank_t;
  drain_lines_read: 0..LINES;
  drain_flushed: boolean;
  drain_discards: discard_count_t;
  last_bank: bank_t;
  last_beat_valid: boolean;
  pending_valid: boolean;
  pending_bank: bank_t;
  pending_flushed: boolean;
  pending_discards: discard_count_t;
  record_valid: boolean;
  record_bank: bank_t;
  record_flushed: boolean;
  record_discards: discard_count_t;

  -- checker state
  bank_epoch: array [bank_t] of epoch_tag_t;
  closed_epoch: array [bank_t] of epoch_tag_t;
  drain_epoch: epoch_t;
  last_beat_epoch: epoch_t;
  pending_epoch: epoch_t;
  record_epoch: epoch_t;
  line_owner: array [bank_t] of array [line_t] of epoch_tag_t;
  applied: array [epoch_t] of array [line_t] of update_count_t;
  discarded: array [epoch_t] of array [line_t] of update_count_t;
  flushed: array [epoch_t] of boolean;
  completed: array [epoch_t] of boolean;
  lost: array [epoch_t] of boolean;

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

function ingress_halted(): boolean;
begin
  return overrun & FAULT != 7;
end;

function drain_busy(): boolean;
begin
  return exists b: bank_t do bank_state[b] = DRAINING end;
end;

function record_waits(b: bank_t): boolean;
begin
  return (pending_valid & pending_bank = b) | (record_valid & record_bank = b);
end;

-- Updates outstanding between the sender and the scoreboard that are ahead of
-- their due number, the quantity that the global sender rule bounds.
function ahead_now(): ahead_count_t;
var n: ahead_count_t;
begin
  n := 0;
  for i: slot_t do
    if i < fifo_count then
      for l: line_t do
        if fifo[i].lines[l] & ahead(fifo[i].epoch, l, fifo[i].tseq) then n := n + 1; end;
      end;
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
  l := first_line(fifo[0]);
  b := bank_of(fifo[0].epoch);
  if FAULT != 2 & bank_state[b] = DRAINING & l >= drain_lines_read then
    return false;
  end;
  return true;
end;

-- Status bit: full-buffer stall with no replay in progress
function stuck(): boolean;
var l: line_t;
begin
  if !head_update_ready() | replay_waiting() then return false; end;
  l := first_line(fifo[0]);
  return !due(fifo[0].epoch, l, fifo[0].tseq) & !bank_flushed[bank_of(fifo[0].epoch)] & !free_entry();
end;

function in_flight(b: bank_t): boolean;
begin
  return (walk_valid & bank_of(fifo[0].epoch) = b)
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

-- Every sender rule except the credit
function sender_may_send(e: epoch_t; lines_mask: line_set_t; t: tseq_t): boolean;
var new_ahead: ahead_count_t;
begin
  if in_reset | flits_sent[e] = FLITS | !epoch_may_start(e) then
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
  if SENDER = 1 | SENDER = 2 then
    return ahead_now() + new_ahead <= PARK + 1;
  else
    return ahead_now() + new_ahead <= PARK;
  end;
end;

-- A flit that finds the FIFO full is an overrun. It is dropped, and the
-- ingress then drops every later flit and returns no credit until a core
-- reset, so that no flit of a later epoch can be counted in the short one.
procedure send(e: epoch_t; lines_mask: line_set_t; t: tseq_t);
var f: flit_t;
begin
  f.epoch := e;
  for l: line_t do
    f.lines[l] := in_set(lines_mask, l);
    if in_set(lines_mask, l) then seq_used[e][l][t] := true; end;
  end;
  f.tseq := t;
  flits_sent[e] := flits_sent[e] + 1;

  if ingress_halted() then
    lost[e] := true;
  elsif fifo_count = CREDITS then
    lost[e] := true;
    overrun := true;
  else
    fifo[fifo_count] := f;
    fifo_count := fifo_count + 1;
  end;
end;

-- Scoreboard actions

procedure apply(e: epoch_t; l: line_t; t: tseq_t);
var b: bank_t;
var operand: update_count_t;
begin
  b := bank_of(e);
  if t != applied[e][l] then error "update applied out of sequence order"; end;
  if line_owner[b][l] != e then
    error "update applied to a staging line that another epoch still owns";
  end;
  if zero[b][l] then
    operand := 0;
  else
    operand := staging[b][l];
  end;
  if operand != applied[e][l] then
    error "staging value differs from the updates applied, at an update";
  end;
  staging[b][l] := operand + 1;
  zero[b][l] := false;
  applied[e][l] := applied[e][l] + 1;
  expected[b][l] := (expected[b][l] + 1) % SEQ_MOD;
end;

procedure discard(e: epoch_t; l: line_t);
var b: bank_t;
begin
  b := bank_of(e);
  if bank_epoch[b] != e then error "discard counted against the wrong epoch"; end;
  discarded[e][l] := discarded[e][l] + 1;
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

procedure pop_fifo();
begin
  for i: slot_t do
    if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; end;
  end;
  fifo_count := fifo_count - 1;
  clear_flit(fifo[fifo_count]);
end;

procedure return_credit();
begin
  if credits = CREDITS + unpaid then error "credit counter granted more than the FIFO holds"; end;
  credits := credits + 1;
end;

procedure reset_all();
begin
  for e: epoch_t do
    flits_sent[e] := 0;
    completed[e] := false;
    flushed[e] := false;
    lost[e] := false;
    for l: line_t do
      applied[e][l] := 0;
      discarded[e][l] := 0;
      for t: tseq_t do
        seq_used[e][l][t] := false;
      end;
    end;
  end;
  for i: slot_t do
    clear_flit(fifo[i]);
  end;
  unpaid := 0;
  fifo_count := 0;
  grant_pending := true;
  walk_valid := false;
  overrun := false;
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
      undefine staging[b][l];
      zero[b][l] := true;
      line_owner[b][l] := b;
    end;
  end;
  undefine drain_bank;
  undefine drain_lines_read;
  undefine drain_flushed;
  undefine drain_discards;
  undefine drain_epoch;
  last_bank := 1;
  last_beat_valid := false;
  undefine last_beat_epoch;
  pending_valid := false;
  undefine pending_bank;
  undefine pending_flushed;
  undefine pending_discards;
  undefine pending_epoch;
  record_valid := false;
  undefine record_bank;
  undefine record_flushed;
  undefine record_discards;
  undefine record_epoch;
end;

startstate "power-on reset"
begin
  reset_all();
  credits := 0;
  unpaid_left := (SENDER = 3) ? UNPAID : 0;
  in_reset := false;
  resets_left := RESETS;
  flushes_left := FLUSHES;
end;

-- Sender

-- A flit goes straight into the FIFO. While the sender keeps the credit
-- rule, a flit on the link would behave exactly as one at the FIFO tail.
ruleset e: epoch_t; lines_mask: line_set_t; t: tseq_t do
  rule "sender sends a flit"
    credits > 0 & sender_may_send(e, lines_mask, t)
  ==>
  begin
    credits := credits - 1;
    send(e, lines_mask, t);
  end;

  -- The first flit without a credit goes only while the FIFO is full, the one
  -- case in which it can overrun, and the others only after an overrun. A
  -- flit that finds room acts as a spare credit and shows nothing new.
  rule "sender sends a flit without a credit"
    credits = 0 & unpaid_left > 0
    & (unpaid_left = UNPAID ? fifo_count = CREDITS : overrun)
    & sender_may_send(e, lines_mask, t)
  ==>
  begin
    unpaid_left := unpaid_left - 1;
    unpaid := unpaid + 1;
    send(e, lines_mask, t);
  end;
end;

-- The grant and every credit return reach the receive layer at once. A
-- credit on its way back only delays the sender, which may wait anyway.
rule "engine grants its credits after reset"
  !in_reset & grant_pending & !ingress_halted()
==>
begin
  grant_pending := false;
  for i: slot_t do
    return_credit();
  end;
end;

-- Expander

rule "expander starts the flit at the FIFO head"
  !in_reset & fifo_count > 0 & !walk_valid
  & bank_state[bank_of(fifo[0].epoch)] != CLOSED
  & bank_flits[bank_of(fifo[0].epoch)] < FLITS
==>
var b: bank_t;
begin
  b := bank_of(fifo[0].epoch);
  if fifo[0].epoch != bank_epoch[b] then error "flit counted into the wrong epoch"; end;
  walk_valid := true;
  bank_flits[b] := bank_flits[b] + 1;
end;

-- Scoreboard: a due update issues, an early one parks, and an early one of a
-- flushed epoch is discarded. Replays go first. The flit leaves the FIFO with
-- its last line update, and only then is its credit returned.
rule "scoreboard takes the next line update"
  !in_reset & head_update_ready() & !replay_waiting()
  & (due(fifo[0].epoch, first_line(fifo[0]), fifo[0].tseq)
     | bank_flushed[bank_of(fifo[0].epoch)]
     | free_entry())
==>
var e: epoch_t;
var l: line_t;
var t: tseq_t;
var b: bank_t;
var placed: boolean;
begin
  e := fifo[0].epoch;
  l := first_line(fifo[0]);
  t := fifo[0].tseq;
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
  fifo[0].lines[l] := false;
  if !exists k: line_t do fifo[0].lines[k] end then
    walk_valid := false;
    pop_fifo();
    if !ingress_halted() then return_credit(); end;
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

-- The checker marks the epochs that the interface names, and the engine sets
-- its own marks, which reach the records.
rule "register port writes FLUSH"
  !in_reset
  & ((SENDER != 1 & flushes_left > 0) | (SENDER = 1 & stuck()))
==>
begin
  if SENDER != 1 then flushes_left := flushes_left - 1; end;
  for i: entry_t do
    if parked[i].valid then parked[i].flush_pending := true; end;
  end;
  for b: bank_t do
    if bank_state[b] != CLOSED & bank_epoch[b] < EPOCHS then
      flushed[bank_epoch[b]] := true;
    end;
    if FAULT = 3 & bank_state[b] = DRAINING then
      drain_flushed := true;
    elsif bank_state[b] != CLOSED | FAULT = 6 then
      bank_flushed[b] := true;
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
    if lost[e] then error "epoch closed without one of its flits"; end;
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

  -- One bank is read at a time, and a bank waits until the record of its
  -- previous drain has been taken. Of two closed banks the one that did not
  -- drain last goes first.
  rule "drain starts on a closed bank"
    !in_reset & bank_state[b] = CLOSED & !drain_busy()
    & (FAULT = 4 | !record_waits(b))
    & (bank_state[1 - b] != CLOSED | b != last_bank)
  ==>
  begin
    bank_state[b] := DRAINING;
    bank_flits[b] := 0;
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

-- The read sets the line's ZERO flag and writes nothing. The last read hands
-- the record to the pending slot and lets the bank go, so the other bank's
-- drain can start while these beats are still on their way. It waits while
-- the slot still holds the other bank's record.
rule "drain reads a line"
  !in_reset & drain_busy()
  & !(drain_lines_read = LINES - 1 & pending_valid)
==>
var l: line_t;
var e: epoch_t;
var b: bank_t;
var value: update_count_t;
begin
  l := drain_lines_read;
  e := drain_epoch;
  b := drain_bank;
  if line_owner[b][l] != e then error "drain read a line that another epoch owns"; end;
  if zero[b][l] then
    value := 0;
  else
    value := staging[b][l];
  end;
  if value != applied[e][l] then
    error "staging value differs from the updates applied, at the drain read";
  end;
  if sent_to_line(e, l) != applied[e][l] + discarded[e][l] then
    error "drained line is missing an update";
  end;
  if FAULT != 5 then
    zero[b][l] := true;
    undefine staging[b][l];
  end;
  line_owner[b][l] := e + 2;
  drain_lines_read := drain_lines_read + 1;

  if drain_lines_read = LINES then
    if last_beat_valid then error "two last beats on their way at once"; end;
    last_beat_valid := true;
    last_beat_epoch := e;
    bank_state[b] := ACCUM;
    last_bank := b;
    pending_valid := true;
    pending_bank := b;
    pending_flushed := drain_flushed;
    pending_discards := drain_discards;
    pending_epoch := e;
    undefine drain_bank;
    undefine drain_lines_read;
    undefine drain_flushed;
    undefine drain_discards;
    undefine drain_epoch;
  end;
end;

-- Only the last beat of a drain is followed. The beats before it leave in
-- order ahead of it, and only the last one starts the record.
rule "NoC takes the last beat of a drain"
  !in_reset & last_beat_valid
==>
var e: epoch_t;
begin
  e := last_beat_epoch;
  if e >= 2 then
    if !completed[e - 2] then error "drain beat overtook the record of its bank's previous epoch"; end;
  end;
  last_beat_valid := false;
  undefine last_beat_epoch;
end;

rule "pending record moves to the completion port"
  !in_reset & pending_valid & !last_beat_valid & !record_valid
==>
begin
  record_valid := true;
  record_bank := pending_bank;
  record_flushed := pending_flushed;
  record_discards := pending_discards;
  record_epoch := pending_epoch;
  pending_valid := false;
  undefine pending_bank;
  undefine pending_flushed;
  undefine pending_discards;
  undefine pending_epoch;
end;

rule "NoC accepts the completion record"
  !in_reset & record_valid
==>
var e: epoch_t;
var total: discard_count_t;
begin
  e := record_epoch;
  if e >= 2 then
    if !completed[e - 2] then error "completion record overtook the earlier epoch of its bank"; end;
  end;
  if last_beat_valid & last_beat_epoch = e then
    error "completion record overtook the last beat of its epoch";
  end;
  if bank_of(e) != record_bank then error "completion record names the wrong bank"; end;
  if record_flushed != flushed[e] then error "completion record flushed bit is wrong"; end;
  total := 0;
  for l: line_t do
    total := total + discarded[e][l];
  end;
  if record_discards != total then error "completion record discard count is wrong"; end;
  completed[e] := true;
  record_valid := false;
  undefine record_bank;
  undefine record_flushed;
  undefine record_discards;
  undefine record_epoch;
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

-- Ends

rule "all epochs completed"
  !in_reset & forall e: epoch_t do completed[e] end
==>
begin
end;

-- After an overrun the engine has finished every flit it had taken and sits
-- with the short epoch open. Only a core reset moves it on, so with no reset
-- left this is an end and not a deadlock. A halted state that does not meet
-- every condition here still counts as a deadlock.
rule "engine halted after an overrun"
  HALT_END = 1 & !in_reset & ingress_halted() & resets_left = 0
  & fifo_count = 0
  & !drain_busy() & !last_beat_valid & !pending_valid & !record_valid
  & (forall b: bank_t do bank_state[b] = ACCUM end)
  & (forall e: epoch_t do completed[e] | lost[e] | flits_sent[e] < FLITS end)
==>
begin
end;

-- Properties

invariant "credits are conserved"
  overrun
  | credits + fifo_count + (grant_pending ? CREDITS : 0) = CREDITS + unpaid;

invariant "no overrun while the sender keeps the credit rule"
  SENDER = 3 | !overrun;

-- The next epoch of a closed bank waits at the FIFO head, so none of it parks.
invariant "nothing of a closed bank is in flight"
  forall b: bank_t do bank_state[b] = CLOSED -> !in_flight(b) end;

invariant "the engine never shows stuck unless software recovers it"
  SENDER = 1 | in_reset | !stuck();

-- Each case below must be reached, or the run fails.
-- With one flit per epoch every update is due, so nothing parks.
cover "parking buffer full"
  FLITS = 1 | !free_entry();

cover "next epoch accepted while its bank drains"
  exists b: bank_t do bank_state[b] = DRAINING & bank_flits[b] > 0 end;

cover "line update waits for the drain to read its line"
  FAULT = 2 | (walk_valid & !head_update_ready());

cover "next-epoch update passes the drain read of its line"
  walk_valid & bank_state[bank_of(fifo[0].epoch)] = DRAINING & head_update_ready();

cover "completion records leave out of epoch order"
  completed[1] & !completed[0];

cover "drain of one bank while the other's record is pending"
  exists b: bank_t do bank_state[b] = DRAINING & pending_valid & pending_bank != b end;

cover "record on offer during the other bank's drain"
  record_valid & drain_busy() & drain_bank != record_bank;

cover "bank closed while the record of its previous drain waits"
  exists b: bank_t do bank_state[b] = CLOSED & record_waits(b) end;

-- A bank's third epoch can reach the engine only in runs of five epochs.
cover "flit waits while its bank drains and the next epoch is complete"
  EPOCHS < 5
  | (fifo_count > 0 & !walk_valid & bank_state[bank_of(fifo[0].epoch)] = DRAINING
     & bank_flits[bank_of(fifo[0].epoch)] = FLITS);

-- Only the rule-breaking sender can reach stuck, so the cover is vacuous for
-- the others.
cover "engine shows stuck"
  SENDER != 1 | (!in_reset & stuck());

cover "overrun halts the ingress with flits left in the FIFO"
  SENDER != 3 | (overrun & fifo_count > 0);

-- The overrun loses one flit, so a second epoch with a lost flit had it
-- dropped by the halted ingress.
cover "flit of another epoch dropped by the halted ingress"
  SENDER != 3
  | exists e: epoch_t do exists f: epoch_t do e != f & lost[e] & lost[f] end end;

cover "halted engine has finished every flit it took"
  SENDER != 3
  | (ingress_halted() & fifo_count = 0 & !drain_busy() & !last_beat_valid
     & !pending_valid & !record_valid);

-- The first flit without a credit always overruns, so a run that has sent it
-- and shows no overrun has been through a core reset since.
cover "every epoch completes after a core reset ends the halt"
  SENDER != 3 | RESETS = 0
  | (unpaid_left < UNPAID & !overrun & forall e: epoch_t do completed[e] end);

liveness "every epoch completes"
  PROGRESS = 0 | ingress_halted() | forall e: epoch_t do completed[e] end;
