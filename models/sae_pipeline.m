-- Scoreboard and lane pipeline of one staging bank, one rule per core clock cycle

const
  -- 0 is the design. 1 keeps the S decision from X2 while held, 2 computes the
  -- hazard stall from X2 alone, 3 drops the forward from P2.
  FAULT: 0;

  -- 0 lets the sender choose any stream that keeps the rules. 1 and 2 replay
  -- fixed streams at one update a cycle, with line 0 as L and line 1 as K:
  -- L#1 L#0 K#0 L#2 for the held park decision, L#0 L#1 K#0 for the hazard.
  STREAM: 0;

  -- 0 keeps every sender rule. 1 may put one update more than PARK ahead,
  -- which is the only way to reach the full-buffer stall, and can end stuck.
  SENDER: 0;

  LINES: 3;
  PARK: 2;
  SEQ_MOD: 4;
  UPDATES: 6;
  POISON: UPDATES + 1;

  -- The liveness pass of the verifier runs on one thread and takes several
  -- minutes at six updates. With PROGRESS at 0 the liveness properties hold
  -- trivially, and a separate run with five updates checks them.
  PROGRESS: 0;

type
  line_t: 0..LINES-1;
  tseq_t: 0..UPDATES-1;
  seq_t: 0..SEQ_MOD-1;
  count_t: 0..UPDATES;
  wide_count_t: 0..LINES*UPDATES;
  entry_t: scalarset(PARK);
  park_count_t: 0..PARK;

  -- Staging value of a line is the number of updates applied to it. POISON
  -- stands for the X that a read and write of one address at one edge returns,
  -- and for the arbitrary contents left in the macros after reset.
  value_t: 0..POISON;

  -- Every update carries its true sequence number. The hardware sees only
  -- tseq % SEQ_MOD (function wire), the checks use the true number.
  update_t: record
    valid: boolean;
    line: line_t;
    tseq: tseq_t;
  end;

  held_t: record
    valid: boolean;
    line: line_t;
    tseq: tseq_t;
    due: boolean;
  end;

  stage_t: record
    valid: boolean;
    line: line_t;
    tseq: tseq_t;
    zero: boolean;
    data: value_t;
  end;

  entry_state_t: record
    valid: boolean;
    line: line_t;
    tseq: tseq_t;
  end;

var
  -- front
  x2: update_t;
  s: held_t;
  stall: boolean;
  stall_full: boolean;

  -- wake-up: parking read cycle, then issue slot
  wake_read: update_t;
  wake_issue: update_t;

  -- issue and lanes
  r: stage_t;
  m: stage_t;
  a1: stage_t;
  a2: stage_t;
  a3: stage_t;
  w: stage_t;
  p1: stage_t;
  p2: stage_t;

  -- tables
  expected: array [line_t] of seq_t;
  zero_flag: array [line_t] of boolean;
  parked: array [entry_t] of entry_state_t;
  staging: array [line_t] of value_t;

  -- sender and checker state
  sent: array [line_t] of array [tseq_t] of boolean;
  sent_total: count_t;
  issued: array [line_t] of count_t;
  written: count_t;

function wire(t: tseq_t): seq_t;
begin
  return t % SEQ_MOD;
end;

function successor(t: tseq_t): seq_t;
begin
  return (t + 1) % SEQ_MOD;
end;

procedure clear_update(var u: update_t);
begin
  u.valid := false;
  undefine u.line;
  undefine u.tseq;
end;

procedure clear_held(var h: held_t);
begin
  h.valid := false;
  undefine h.line;
  undefine h.tseq;
  undefine h.due;
end;

procedure clear_stage(var st: stage_t);
begin
  st.valid := false;
  undefine st.line;
  undefine st.tseq;
  undefine st.zero;
  undefine st.data;
end;

function same_line(st: stage_t; line: line_t): boolean;
begin
  return st.valid & st.line = line;
end;

function parked_count(): park_count_t;
var n: park_count_t;
begin
  n := 0;
  for e: entry_t do
    if parked[e].valid then n := n + 1; end;
  end;
  return n;
end;

-- Sender rules

function missing_after(line: line_t; tseq: tseq_t): wide_count_t;
var n: wide_count_t;
var top: count_t;
var has: boolean;
begin
  n := 0;
  for l: line_t do
    top := 0;
    for t: tseq_t do
      has := sent[l][t] | (l = line & t = tseq);
      if has then top := t + 1; end;
    end;
    for t: tseq_t do
      has := sent[l][t] | (l = line & t = tseq);
      if t < top & !has then n := n + 1; end;
    end;
  end;
  return n;
end;

function ahead_after(line: line_t; tseq: tseq_t): count_t;
var n: count_t;
begin
  n := 0;
  if tseq != issued[line] then n := n + 1; end;
  if x2.valid & x2.tseq != issued[x2.line] then n := n + 1; end;
  if s.valid & s.tseq != issued[s.line] then n := n + 1; end;
  for e: entry_t do
    if parked[e].valid & parked[e].tseq != issued[parked[e].line] then n := n + 1; end;
  end;
  return n;
end;

function stream_length(): count_t;
begin
  switch STREAM
    case 1: return 4;
    case 2: return 3;
  else
    return UPDATES;
  end;
end;

function in_stream(n: count_t; line: line_t; tseq: tseq_t): boolean;
begin
  switch STREAM
    case 1:
      switch n
        case 0: return line = 0 & tseq = 1;
        case 1: return line = 0 & tseq = 0;
        case 2: return line = 1 & tseq = 0;
        case 3: return line = 0 & tseq = 2;
      else
        return false;
      end;
    case 2:
      switch n
        case 0: return line = 0 & tseq = 0;
        case 1: return line = 0 & tseq = 1;
        case 2: return line = 1 & tseq = 0;
      else
        return false;
      end;
  else
    return true;
  end;
end;

function sender_may_send(line: line_t; tseq: tseq_t): boolean;
begin
  return sent_total < stream_length()
       & in_stream(sent_total, line, tseq)
       & !sent[line][tseq]
       & missing_after(line, tseq) <= UPDATES - sent_total - 1
       & tseq - issued[line] < SEQ_MOD
       & ahead_after(line, tseq) <= PARK + SENDER;
end;

-- One clock edge

procedure clock(take: boolean; in_line: line_t; in_tseq: tseq_t);
var s_issue: boolean;
var s_park: boolean;
var incoming: update_t;
var x2_expect: seq_t;
var x2_due: boolean;
var next_s: held_t;
var next_x2: update_t;
var match_found: boolean;
var match: update_t;
var next_count: park_count_t;
var hazard: boolean;
var full: boolean;
var next_stall: boolean;
var next_r: stage_t;
var next_m: stage_t;
var next_a1: stage_t;
var next_a2: stage_t;
var operand: value_t;
var placed: boolean;
var check_line: line_t;
begin
  -- source of the update entering R at this edge
  s_issue := !stall & s.valid & s.due;
  s_park := !stall & s.valid & !s.due;
  clear_update(incoming);
  if wake_issue.valid then
    incoming := wake_issue;
  elsif s_issue then
    incoming.valid := true;
    incoming.line := s.line;
    incoming.tseq := s.tseq;
  end;

  -- X2 lookup with bypass from R and S
  x2_due := false;
  if x2.valid then
    x2_expect := expected[x2.line];
    if same_line(r, x2.line) then x2_expect := successor(r.tseq); end;
    if s_issue & s.line = x2.line then x2_expect := successor(s.tseq); end;
    x2_due := wire(x2.tseq) = x2_expect;
  end;

  -- next S, with the held decision refreshed by this cycle's issue
  if stall then
    next_s := s;
    if FAULT != 1 & s.valid & incoming.valid then
      if incoming.line = s.line & successor(incoming.tseq) = wire(s.tseq) then
        next_s.due := true;
      end;
    end;
    next_x2 := x2;
  else
    if x2.valid then
      next_s.valid := true;
      next_s.line := x2.line;
      next_s.tseq := x2.tseq;
      next_s.due := x2_due;
    else
      clear_held(next_s);
    end;
    clear_update(next_x2);
    if take then
      next_x2.valid := true;
      next_x2.line := in_line;
      next_x2.tseq := in_tseq;
    end;
  end;

  -- wake match against the update in R
  match_found := false;
  clear_update(match);
  if r.valid then
    for e: entry_t do
      if parked[e].valid & parked[e].line = r.line & wire(parked[e].tseq) = successor(r.tseq) then
        if match_found then error "two parked entries match one wake"; end;
        match_found := true;
        match.valid := true;
        match.line := parked[e].line;
        match.tseq := parked[e].tseq;
      end;
    end;
  end;

  -- parking occupancy after this edge
  next_count := parked_count();
  if s_park then
    if next_count = PARK then error "park into a full buffer"; end;
    if wake_read.valid then error "park write and replay read in one cycle"; end;
    next_count := next_count + 1;
  end;
  if match_found then next_count := next_count - 1; end;

  -- registered stall for the next cycle
  hazard := false;
  if FAULT = 2 then
    if x2.valid & x2_due then
      hazard := (incoming.valid & incoming.line = x2.line) | same_line(r, x2.line);
    end;
  else
    if next_s.valid & next_s.due then
      hazard := (incoming.valid & incoming.line = next_s.line) | same_line(r, next_s.line);
    end;
  end;
  full := next_s.valid & !next_s.due & next_count = PARK;
  next_stall := hazard | full | match_found | wake_read.valid;

  -- issue checks
  if incoming.valid then
    if same_line(r, incoming.line) | same_line(m, incoming.line) then
      error "two updates to one line entered R less than three cycles apart";
    end;
    if incoming.tseq != issued[incoming.line] then
      error "update issued out of sequence order";
    end;
    if wake_issue.valid then
      if !(same_line(a1, incoming.line) & a1.tseq + 1 = incoming.tseq) then
        error "replay did not enter R three cycles after its predecessor";
      end;
    end;
  end;

  -- R stage: broadcast register, zero flag taken at issue
  clear_stage(next_r);
  if incoming.valid then
    next_r.valid := true;
    next_r.line := incoming.line;
    next_r.tseq := incoming.tseq;
    next_r.zero := zero_flag[incoming.line];
  end;

  -- staging read at the edge that ends R
  clear_stage(next_m);
  if r.valid then
    next_m.valid := true;
    next_m.line := r.line;
    next_m.tseq := r.tseq;
    next_m.zero := r.zero;
    if !r.zero then
      if same_line(w, r.line) then
        next_m.data := POISON;
      else
        next_m.data := staging[r.line];
      end;
    end;
  end;

  -- M to A1: read data registered in each lane
  next_a1 := m;

  -- A1 operand select and add
  clear_stage(next_a2);
  if a1.valid then
    if a1.zero then
      operand := 0;
    elsif same_line(w, a1.line) then
      operand := w.data;
    elsif same_line(p1, a1.line) then
      operand := p1.data;
    elsif FAULT != 3 & same_line(p2, a1.line) then
      operand := p2.data;
    else
      operand := a1.data;
    end;
    if operand = POISON then
      error "A1 operand is undefined (read during write or stale macro data)";
    end;
    if operand != a1.tseq then
      error "A1 operand differs from the value after all earlier updates";
    end;
    next_a2.valid := true;
    next_a2.line := a1.line;
    next_a2.tseq := a1.tseq;
    undefine next_a2.zero;
    next_a2.data := operand + 1;
  end;

  -- staging write at the edge that ends W
  if w.valid then
    if w.data != w.tseq + 1 then error "write-back value lost or doubled an update"; end;
    staging[w.line] := w.data;
    written := written + 1;
  end;

  -- table updates
  if r.valid then
    expected[r.line] := successor(r.tseq);
  end;
  if incoming.valid then
    zero_flag[incoming.line] := false;
    issued[incoming.line] := issued[incoming.line] + 1;
  end;

  -- parking buffer
  if match_found then
    for e: entry_t do
      if parked[e].valid & parked[e].line = match.line & parked[e].tseq = match.tseq then
        parked[e].valid := false;
        undefine parked[e].line;
        undefine parked[e].tseq;
      end;
    end;
  end;
  if s_park then
    placed := false;
    for e: entry_t do
      if !placed & !parked[e].valid then
        parked[e].valid := true;
        parked[e].line := s.line;
        parked[e].tseq := s.tseq;
        placed := true;
      end;
    end;
  end;

  -- sender bookkeeping
  if !stall & take then
    sent[in_line][in_tseq] := true;
    sent_total := sent_total + 1;
  end;

  -- register the next state
  p2 := p1;
  p1 := w;
  w := a3;
  a3 := a2;
  a2 := next_a2;
  a1 := next_a1;
  m := next_m;
  r := next_r;
  wake_issue := wake_read;
  wake_read := match;
  s := next_s;
  x2 := next_x2;
  stall := next_stall;
  stall_full := full;

  -- a parked update whose predecessor has passed R can never be woken
  for e: entry_t do
    if parked[e].valid then
      check_line := parked[e].line;
      if parked[e].tseq = issued[check_line] & !(same_line(r, check_line) & r.tseq + 1 = parked[e].tseq) then
        error "parked update stranded: its predecessor issued without waking it";
      end;
    end;
  end;
end;

startstate "reset"
begin
  clear_update(x2);
  clear_held(s);
  stall := false;
  stall_full := false;
  clear_update(wake_read);
  clear_update(wake_issue);
  clear_stage(r);
  clear_stage(m);
  clear_stage(a1);
  clear_stage(a2);
  clear_stage(a3);
  clear_stage(w);
  clear_stage(p1);
  clear_stage(p2);
  for l: line_t do
    expected[l] := 0;
    zero_flag[l] := true;
    staging[l] := POISON;
    issued[l] := 0;
    for t: tseq_t do
      sent[l][t] := false;
    end;
  end;
  for e: entry_t do
    parked[e].valid := false;
    undefine parked[e].line;
    undefine parked[e].tseq;
  end;
  sent_total := 0;
  written := 0;
end;

rule "cycle without a new update"
  STREAM = 0 | stall | sent_total = stream_length()
==>
begin
  clock(false, 0, 0);
end;

ruleset l: line_t; t: tseq_t do
  rule "cycle with a new update"
    !stall & sender_may_send(l, t)
  ==>
  begin
    clock(true, l, t);
  end;
end;

-- Properties

invariant "every line holds all of its updates once the stream is written"
  written = stream_length() ->
    forall l: line_t do
      issued[l] = 0 | staging[l] = issued[l]
    end;

-- Each case below must be reached, or the run fails. The directed streams
-- reach only some of them.
invariant "the full-buffer stall never asserts while the sender keeps the rules"
  SENDER = 1 | !stall_full;

cover "full-buffer stall"
  SENDER = 0 | STREAM != 0 | stall_full;

cover "full-buffer stall while a wake frees an entry"
  SENDER = 0 | STREAM != 0
  | (stall_full & r.valid
     & exists e: entry_t do
         parked[e].valid & parked[e].line = r.line & parked[e].tseq = r.tseq + 1
       end);

cover "A1 takes the forward from W"
  STREAM != 0 | (a1.valid & !a1.zero & same_line(w, a1.line));

cover "A1 takes the forward from P1"
  STREAM != 0 | (a1.valid & !a1.zero & same_line(p1, a1.line));

cover "A1 takes the forward from P2 over an undefined read"
  STREAM != 0 | (a1.valid & !a1.zero & same_line(p2, a1.line) & a1.data = POISON);

cover "A1 takes the staging read"
  STREAM != 0
  | (a1.valid & !a1.zero & !same_line(w, a1.line) & !same_line(p1, a1.line) & !same_line(p2, a1.line));

cover "an update with a wrapped sequence number is written"
  STREAM != 0 | (w.valid & w.tseq >= SEQ_MOD);

cover "two parked updates of one line"
  STREAM != 0
  | exists e: entry_t do exists f: entry_t do
      e != f & parked[e].valid & parked[f].valid & parked[e].line = parked[f].line
    end end;

liveness "every update is written back"
  PROGRESS = 0 | SENDER = 1 | written = stream_length();

liveness "the stall clears"
  PROGRESS = 0 | SENDER = 1 | !stall;
