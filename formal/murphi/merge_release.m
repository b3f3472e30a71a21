-- Merge release pipeline

const
  STREAMS: 2;
  TS_TOP: 1;
  DEPTH: 3;
  MAX_WAIT: 5;

type
  core_t: 0..STREAMS-1;
  ts_t: 0..TS_TOP;
  key_t: 0..(TS_TOP+1)*STREAMS-1;
  fill_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;
  wait_t: 0..MAX_WAIT;
  kind_t: enum { ADDRESS, SYNC, GAP, OPEN_GAP };
  parser_t: enum { P_OUT, P_SYNCED, P_HELD };
  stream_t: enum { WAIT_JOIN, LIVE, CLOSED };
  closer_t: enum { BY_PARSER, BY_STALL, BY_JOIN };
  action_t: enum { A_IDLE, A_RECORD, A_ADVANCE, A_OVERFLOW, A_SYNC0, A_SYNC1 };
  event_t: enum { E_NONE, E_STALL0, E_STALL1, E_JOIN_TIMEOUT };

  -- what the merge does with a stream's head, as in the RTL
  act_t: enum { ACT_NONE, ACT_RECORD, ACT_GAP, ACT_REJOIN, ACT_STALL, ACT_DISCARD, ACT_DROP, ACT_JOIN };
  hold_t: enum { HOLD_ALL, HOLD_KEY, HOLD_NONE };

  entry_t: record
    kind: kind_t;
    ts: ts_t;
  end;

  bank_t: record
    entry: array [slot_t] of entry_t;
    fill: fill_t;
    visible: fill_t;
    wm_out: ts_t;
  end;

  parser_rec_t: record
    state: parser_t;
    ts: ts_t;
    owes_gap: boolean;
    wm_in: ts_t;
  end;

  merge_stream_t: record
    state: stream_t;
    closer: closer_t;
    stalled: boolean;
  end;

  -- a registered bound with its flags against the release key of its cycle
  bound_t: record
    act: act_t;
    hold: hold_t;
    raisable: boolean;
    strict: boolean;
    key: key_t;
    below: boolean;
    equal: boolean;
  end;

  choice_t: record
    valid: boolean;
    stream: core_t;
    act: act_t;
    raised: boolean;
    key: key_t;
  end;

  -- output checker per stream
  out_state_t: enum { O_NEW, O_OPEN, O_GAPPED };
  checker_t: record
    state: out_state_t;
    covered: boolean;
  end;

var
  bank: array [core_t] of bank_t;
  parser: array [core_t] of parser_rec_t;
  stream: array [core_t] of merge_stream_t;
  release_valid: boolean;
  release_key: key_t;
  joining: boolean;
  choice: choice_t;
  changed: boolean;
  released_last: boolean;
  now: array [core_t] of bound_t;
  next: array [core_t] of bound_t;
  check: array [core_t] of checker_t;
  out_valid: boolean;
  out_key: key_t;
  waited: wait_t;

function Key(ts: ts_t; c: core_t): key_t;
begin
  return ts * STREAMS + c;
end;

function KeyTs(k: key_t): ts_t;
begin
  return k / STREAMS;
end;

function Pops(a: act_t): boolean;
begin
  return a = ACT_RECORD | a = ACT_GAP | a = ACT_DISCARD | a = ACT_DROP;
end;

function ChangesState(a: act_t): boolean;
begin
  return a = ACT_GAP | a = ACT_REJOIN | a = ACT_STALL;
end;

function IsRelease(a: act_t): boolean;
begin
  return a = ACT_RECORD | ChangesState(a);
end;

function IsChore(a: act_t): boolean;
begin
  return a = ACT_DISCARD | a = ACT_DROP;
end;

procedure Write(j: core_t; k: kind_t; ts: ts_t);
begin
  if bank[j].fill = DEPTH then error "bank written while full"; end;
  bank[j].entry[bank[j].fill].kind := k;
  bank[j].entry[bank[j].fill].ts := ts;
  bank[j].fill := bank[j].fill + 1;
end;

procedure Pop(j: core_t);
begin
  if bank[j].visible = 0 then error "pop of a bank with no visible entry"; end;
  for s: slot_t do
    if s < DEPTH - 1 then
      bank[j].entry[s] := bank[j].entry[s + 1];
    end;
  end;
  undefine bank[j].entry[DEPTH - 1];
  bank[j].fill := bank[j].fill - 1;
  bank[j].visible := bank[j].visible - 1;
end;

procedure Output(j: core_t; k: kind_t; key: key_t; raised: boolean);
begin
  if out_valid then error "two records released in one cycle"; end;
  out_valid := true;
  if key % STREAMS != j & !raised then
    error "record keyed under another core";
  end;
  if !isundefined(out_key) & key < out_key then
    error "released key below the previous one";
  end;
  if !isundefined(out_key) & KeyTs(key) < KeyTs(out_key) then
    error "released timestamp below the previous one";
  end;
  out_key := key;

  switch k
  case ADDRESS:
    if check[j].state != O_OPEN then error "record outside an open stream"; end;
    check[j].covered := false;
  case SYNC:
    if check[j].state = O_GAPPED then error "SYNC after OPEN_GAP without GAP"; end;
    check[j].state := O_OPEN;
    check[j].covered := false;
  case GAP:
    if check[j].state = O_OPEN then error "GAP on an open stream"; end;
    check[j].state := O_OPEN;
    check[j].covered := true;
  case OPEN_GAP:
    if check[j].state = O_GAPPED then error "OPEN_GAP on a stream already closed"; end;
    check[j].state := O_GAPPED;
    check[j].covered := false;
  end;
end;

-- the combinational release rule on the present state, for the progress check
function HasHead(j: core_t): boolean;
begin
  return bank[j].visible > 0 | (stream[j].state = LIVE & stream[j].stalled & bank[j].fill = 0);
end;

function RuleKey(j: core_t): key_t;
var k: key_t;
begin
  if bank[j].visible > 0 then
    k := Key(bank[j].entry[0].ts, j);
  else
    k := Key(bank[j].wm_out, j);
  end;
  if release_valid & release_key > k then return release_key; end;
  return k;
end;

function RuleReleasable(j: core_t): boolean;
var h: key_t;
begin
  if joining | !HasHead(j) then return false; end;
  if stream[j].state = WAIT_JOIN then return false; end;
  h := RuleKey(j);
  return forall k: core_t do
    k = j
    | (HasHead(k) & stream[k].state != WAIT_JOIN & (RuleKey(k) > h | (RuleKey(k) = h & k > j)))
    | (!HasHead(k) & stream[k].state = LIVE & !isundefined(bank[k].wm_out) & Key(bank[k].wm_out, k) > h)
    | (!HasHead(k) & stream[k].state = CLOSED)
  end;
end;

-- bound of stream j with its entry in slot s at the head, as the compare stage forms it
function Classify(j: core_t; s: slot_t; st: stream_t; rk_valid: boolean; rk: key_t): bound_t;
var b: bound_t; e: entry_t;
begin
  b.act := ACT_NONE;
  b.hold := HOLD_ALL;
  b.raisable := false;
  b.strict := false;
  b.key := 0;
  if s < bank[j].visible then
    e := bank[j].entry[s];
    b.key := Key(e.ts, j);
    switch st
    case LIVE:
      b.hold := HOLD_KEY;
      if e.kind = GAP | e.kind = OPEN_GAP then
        b.act := ACT_GAP;
        b.raisable := true;
      else
        b.act := ACT_RECORD;
      end;
    case CLOSED:
      b.hold := HOLD_NONE;
      if e.kind = GAP then
        b.act := ACT_GAP;
        b.hold := HOLD_KEY;
        b.raisable := true;
      elsif e.kind = OPEN_GAP then
        b.act := ACT_DROP;
      elsif e.kind = SYNC | (e.kind = ADDRESS & stream[j].closer = BY_STALL) then
        b.act := ACT_REJOIN;
        b.hold := HOLD_KEY;
        b.raisable := true;
      else
        b.act := ACT_DISCARD;
      end;
    case WAIT_JOIN:
      if e.kind = SYNC | e.kind = GAP then
        b.act := ACT_JOIN;
      else
        b.act := ACT_DISCARD;
        b.hold := HOLD_NONE;
      end;
    end;
  elsif st = LIVE then
    -- an empty bank is bounded by its watermark
    if s = 0 & bank[j].fill = 0 & !isundefined(bank[j].wm_out) then
      b.hold := HOLD_KEY;
      b.key := Key(bank[j].wm_out, j);
      if stream[j].stalled then
        b.act := ACT_STALL;
        b.raisable := true;
      else
        b.strict := true;
      end;
    end;
  elsif st = CLOSED then
    b.hold := HOLD_NONE;
  end;
  if b.hold = HOLD_KEY then
    b.below := rk_valid & b.key < rk;
    b.equal := rk_valid & b.key = rk;
  else
    -- the key of a bound that holds nothing or everything is never read
    b.key := 0;
    b.below := false;
    b.equal := false;
  end;
  if b.act = ACT_RECORD & b.below then b.act := ACT_DISCARD; end;
  if b.act != ACT_STALL & b.act != ACT_GAP & b.act != ACT_REJOIN then b.raisable := false; end;
  return b;
end;

-- x goes before y when x is released, with the index tie rule of the RTL
function Ahead(x: bound_t; y: bound_t; x_lower: boolean): boolean;
var xr: boolean; yr: boolean;
begin
  xr := x.raisable & x.below;
  yr := y.raisable & y.below;
  if y.hold = HOLD_ALL then return false; end;
  if y.hold = HOLD_NONE then return true; end;
  if xr & yr then return x_lower; end;
  if xr then return (!y.below & !y.equal) | (y.equal & x_lower & !y.strict); end;
  if yr then return x.equal & x_lower; end;
  return x.key < y.key;
end;

-- carry out the choice register
procedure Execute();
var j: core_t; key: key_t;
begin
  if choice.valid then
    j := choice.stream;
    switch choice.act
    case ACT_RECORD:
      if bank[j].visible = 0 | Key(bank[j].entry[0].ts, j) != choice.key then
        error "pipeline released another record than it compared";
      end;
      Output(j, bank[j].entry[0].kind, choice.key, false);
      release_valid := true;
      release_key := choice.key;
      Pop(j);
    case ACT_GAP:
      if bank[j].visible = 0 | Key(bank[j].entry[0].ts, j) != choice.key then
        error "pipeline released another record than it compared";
      end;
      if choice.raised then key := release_key; else key := choice.key; end;
      Output(j, bank[j].entry[0].kind, key, choice.raised);
      if bank[j].entry[0].kind = OPEN_GAP then
        stream[j].state := CLOSED;
        stream[j].closer := BY_PARSER;
      else
        stream[j].state := LIVE;
      end;
      release_valid := true;
      release_key := key;
      Pop(j);
    case ACT_REJOIN:
      if choice.raised then key := release_key; else key := choice.key; end;
      Output(j, GAP, key, choice.raised);
      stream[j].state := LIVE;
      release_valid := true;
      release_key := key;
    case ACT_STALL:
      -- a record that became visible since goes after the OPEN_GAP and reopens the stream
      if choice.raised then key := release_key; else key := choice.key; end;
      Output(j, OPEN_GAP, key, choice.raised);
      stream[j].state := CLOSED;
      stream[j].closer := BY_STALL;
      stream[j].stalled := false;
      release_valid := true;
      release_key := key;
    case ACT_DISCARD:
      if stream[j].state = LIVE & !check[j].covered then error "record discarded without a gap record"; end;
      Pop(j);
    case ACT_DROP:
      Pop(j);
    else
      error "choice of an action that is not carried out";
    end;
  end;
end;

-- the choice for the next cycle from the registered bounds
procedure Choose();
var eff: array [core_t] of bound_t; popped: boolean; blocked: boolean; fresh: boolean;
    win: boolean; picked: boolean;
begin
  for j: core_t do
    popped := choice.valid & choice.stream = j & Pops(choice.act);
    if popped then eff[j] := next[j]; else eff[j] := now[j]; end;
  end;
  blocked := changed | (choice.valid & ChangesState(choice.act));
  fresh := !released_last & !(choice.valid & IsRelease(choice.act));
  picked := false;
  undefine choice;
  choice.valid := false;

  -- pops that release nothing go first
  if !blocked then
    for j: core_t do
      if !picked & IsChore(eff[j].act) then
        choice.valid := true;
        choice.stream := j;
        choice.act := eff[j].act;
        choice.raised := false;
        choice.key := eff[j].key;
        picked := true;
      end;
    end;
  end;

  if !picked & !blocked & !joining then
    for j: core_t do
      win := (eff[j].act = ACT_RECORD | ChangesState(eff[j].act))
             & (fresh | eff[j].act = ACT_RECORD)
             & forall k: core_t do k = j | Ahead(eff[j], eff[k], j < k) end;
      if win then
        if picked then error "two streams win in one cycle"; end;
        choice.valid := true;
        choice.stream := j;
        choice.act := eff[j].act;
        choice.raised := eff[j].raisable & eff[j].below;
        choice.key := eff[j].key;
        picked := true;
      end;
    end;
  end;
end;

function SyncTs(a: action_t): ts_t;
begin
  switch a
  case A_SYNC1: return 1;
  end;
  return 0;
end;

function IsSync(a: action_t): boolean;
begin
  return a = A_SYNC0 | a = A_SYNC1;
end;

procedure ParserAct(j: core_t; a: action_t);
var free: fill_t; nts: ts_t;
begin
  nts := SyncTs(a);
  free := DEPTH - bank[j].fill;
  switch a
  case A_IDLE:
  case A_RECORD:
    -- keep one entry in reserve for OPEN_GAP
    if free < 2 then
      Write(j, OPEN_GAP, parser[j].ts);
      parser[j].state := P_OUT;
      parser[j].owes_gap := true;
    else
      Write(j, ADDRESS, parser[j].ts);
    end;
  case A_ADVANCE:
    if parser[j].ts < TS_TOP then parser[j].ts := parser[j].ts + 1; end;
  case A_OVERFLOW:
    Write(j, OPEN_GAP, parser[j].ts);
    parser[j].state := P_OUT;
    parser[j].owes_gap := true;
  case A_SYNC0, A_SYNC1:
    if parser[j].owes_gap then
      Write(j, GAP, nts);
      parser[j].owes_gap := false;
    end;
    Write(j, SYNC, nts);
    parser[j].ts := nts;
    parser[j].state := P_SYNCED;
  end;
  if parser[j].state = P_SYNCED then
    parser[j].wm_in := parser[j].ts;
  end;
end;

function ActionAllowed(j: core_t; a: action_t): boolean;
var nts: ts_t;
begin
  nts := SyncTs(a);
  switch parser[j].state
  case P_HELD:
    return a = A_IDLE;
  case P_OUT:
    if IsSync(a) then
      -- a timestamp moves backwards only after the processor is reset
      return DEPTH - bank[j].fill >= 3
             & (isundefined(parser[j].ts) | nts >= parser[j].ts);
    end;
    return a = A_IDLE;
  case P_SYNCED:
    return !IsSync(a);
  end;
  return false;
end;

startstate "capture start"
begin
  for j: core_t do
    undefine bank[j];
    bank[j].fill := 0;
    bank[j].visible := 0;
    undefine parser[j];
    parser[j].state := P_OUT;
    parser[j].owes_gap := false;
    undefine stream[j];
    stream[j].state := WAIT_JOIN;
    stream[j].closer := BY_PARSER;
    stream[j].stalled := false;
    undefine now[j];
    now[j].act := ACT_NONE;
    now[j].hold := HOLD_ALL;
    now[j].raisable := false;
    now[j].strict := false;
    now[j].key := 0;
    now[j].below := false;
    now[j].equal := false;
    next[j] := now[j];
    check[j].state := O_NEW;
    check[j].covered := false;
  end;
  release_valid := false;
  undefine release_key;
  joining := true;
  undefine choice;
  choice.valid := false;
  changed := true;
  released_last := false;
  out_valid := false;
  undefine out_key;
  waited := 0;
end;

ruleset a0: action_t; a1: action_t; ev: event_t do
  rule "cycle"
    ActionAllowed(0, a0) & ActionAllowed(1, a1)
    & (ev != E_JOIN_TIMEOUT | joining)
    & (ev != E_STALL0 | (stream[0].state = LIVE & bank[0].fill = 0 & HasHead(1)))
    & (ev != E_STALL1 | (stream[1].state = LIVE & bank[1].fill = 0 & HasHead(0)))
  ==>
  var old_wm: array [core_t] of ts_t; old_state: array [core_t] of stream_t;
      old_rk_valid: boolean; old_rk: key_t; could: boolean; progress: boolean;
      was_changed: boolean; executed: boolean;
  begin
    out_valid := false;
    could := exists j: core_t do RuleReleasable(j) end;
    executed := choice.valid;

    -- state and release key of the cycle, which the compare stage reads
    for j: core_t do old_state[j] := stream[j].state; end;
    old_rk_valid := release_valid;
    if release_valid then old_rk := release_key; else undefine old_rk; end;
    was_changed := false;

    -- the choice made in the cycle before, then the choice for the next cycle
    Execute();
    if choice.valid & ChangesState(choice.act) then was_changed := true; end;
    progress := choice.valid;
    Choose();
    released_last := executed & out_valid;

    -- join waits end at a SYNC or GAP at the head
    for j: core_t do
      if old_state[j] = WAIT_JOIN & now[j].act = ACT_JOIN then
        stream[j].state := LIVE;
        was_changed := true;
      end;
    end;
    if joining & forall j: core_t do stream[j].state = LIVE end then
      joining := false;
      was_changed := true;
    end;

    -- compare stage: bounds of the next cycle from this cycle's state
    for j: core_t do
      now[j] := Classify(j, 0, old_state[j], old_rk_valid, old_rk);
      if bank[j].visible > 1 & now[j].hold != HOLD_ALL & Pops(now[j].act) & !ChangesState(now[j].act) then
        next[j] := Classify(j, 1, old_state[j], old_rk_valid, old_rk);
      else
        next[j].act := ACT_NONE;
        next[j].hold := HOLD_ALL;
        next[j].raisable := false;
        next[j].strict := false;
        next[j].key := 0;
        next[j].below := false;
        next[j].equal := false;
      end;
    end;

    -- progress: the rule could release but the pipeline does nothing for long
    if could & !progress then
      if waited = MAX_WAIT then error "merge holds back a releasable record"; end;
      waited := waited + 1;
    else
      waited := 0;
    end;

    -- events
    switch ev
    case E_NONE:
    case E_STALL0:
      stream[0].stalled := true;
    case E_STALL1:
      stream[1].stalled := true;
    case E_JOIN_TIMEOUT:
      joining := false;
      was_changed := true;
      for j: core_t do
        if stream[j].state = WAIT_JOIN then
          stream[j].state := CLOSED;
          stream[j].closer := BY_JOIN;
        end;
      end;
    end;
    changed := was_changed;

    -- bank visibility and watermark delay
    for j: core_t do
      bank[j].visible := bank[j].fill;
      if isundefined(parser[j].wm_in) then
        undefine old_wm[j];
      else
        old_wm[j] := parser[j].wm_in;
      end;
    end;

    -- parsers
    for j: core_t do
      if j = 0 then
        ParserAct(j, a0);
      else
        ParserAct(j, a1);
      end;
    end;

    for j: core_t do
      if isundefined(old_wm[j]) then
        undefine bank[j].wm_out;
      else
        bank[j].wm_out := old_wm[j];
      end;
    end;
  end;
end;
