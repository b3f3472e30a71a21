-- Merge release pipeline

const
  STREAMS: 2;
  TS_TOP: 2;
  DEPTH: 3;
  WM_DELAY: 1;

type
  core_t: 0..STREAMS-1;
  ts_t: 0..TS_TOP;
  key_t: 0..(TS_TOP+1)*STREAMS-1;
  fill_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;
  tag_t: 0..1;
  kind_t: enum { ADDRESS, SYNC, GAP, OPEN_GAP, EPOCH };
  parser_t: enum { P_OUT, P_SYNCED, P_HELD };
  stream_t: enum { WAIT_JOIN, LIVE, CLOSED };
  pending_t: enum { NONE, STALL_OPEN_GAP, REJOIN_GAP };
  action_t: enum { A_IDLE, A_RECORD, A_RECORD_ADVANCE, A_ADVANCE, A_OVERFLOW, A_SYNC0, A_SYNC1, A_SYNC2 };
  event_t: enum { E_NONE, E_STALL0, E_STALL1, E_JOIN_TIMEOUT, E_CLOCK_LOSS };

  entry_t: record
    kind: kind_t;
    ts: ts_t;
    tag: tag_t;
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
    tag: tag_t;
  end;

  merge_stream_t: record
    state: stream_t;
    stalled: boolean;
    pending: pending_t;
    pending_key: key_t;
  end;

  -- output checker per stream
  out_state_t: enum { O_NEW, O_OPEN, O_GAPPED };
  checker_t: record
    state: out_state_t;
    next_tag: tag_t;
    covered: boolean;
  end;

var
  bank: array [core_t] of bank_t;
  parser: array [core_t] of parser_rec_t;
  stream: array [core_t] of merge_stream_t;
  release_valid: boolean;
  release_key: key_t;
  joining: boolean;
  draining: boolean;
  clock_lost: boolean;
  after_drain: boolean;
  check: array [core_t] of checker_t;
  out_valid: boolean;
  out_key: key_t;

function Key(ts: ts_t; c: core_t): key_t;
begin
  return ts * STREAMS + c;
end;

function KeyTs(k: key_t): ts_t;
begin
  return k / STREAMS;
end;

function HasHead(j: core_t): boolean;
begin
  return stream[j].pending != NONE | bank[j].visible > 0;
end;

-- a control record below the release key takes the release key itself, so it
-- can carry a smaller core number than the record before it at the same time
function RaiseToRelease(k: key_t; j: core_t): key_t;
begin
  if release_valid & release_key > k then return release_key; end;
  return k;
end;

-- key the merge compares for stream j
function HeadKey(j: core_t): key_t;
begin
  if stream[j].pending = STALL_OPEN_GAP then
    return RaiseToRelease(stream[j].pending_key, j);
  elsif stream[j].pending = REJOIN_GAP then
    return RaiseToRelease(Key(bank[j].entry[0].ts, j), j);
  elsif bank[j].entry[0].kind = GAP | bank[j].entry[0].kind = OPEN_GAP then
    return RaiseToRelease(Key(bank[j].entry[0].ts, j), j);
  else
    return Key(bank[j].entry[0].ts, j);
  end;
end;

-- head j may go before every other stream
function Releasable(j: core_t): boolean;
var h: key_t;
begin
  h := HeadKey(j);
  return forall k: core_t do
    k = j
    | (HasHead(k) & (HeadKey(k) > h | (HeadKey(k) = h & k > j)))
    | (!HasHead(k) & stream[k].state = LIVE & Key(bank[k].wm_out, k) > h)
    | (!HasHead(k) & stream[k].state = CLOSED)
  end;
end;

-- a record of a rejoined stream below the release key
function Discardable(j: core_t): boolean;
begin
  return stream[j].state = LIVE & stream[j].pending = NONE & bank[j].visible > 0
         & (bank[j].entry[0].kind = ADDRESS | bank[j].entry[0].kind = SYNC)
         & release_valid & Key(bank[j].entry[0].ts, j) < release_key;
end;

procedure Pop(j: core_t);
begin
  for s: slot_t do
    if s < DEPTH - 1 then
      bank[j].entry[s] := bank[j].entry[s + 1];
    end;
  end;
  undefine bank[j].entry[DEPTH - 1];
  bank[j].fill := bank[j].fill - 1;
  bank[j].visible := bank[j].visible - 1;
end;

procedure Write(j: core_t; k: kind_t; ts: ts_t);
begin
  if bank[j].fill = DEPTH then error "bank written while full"; end;
  bank[j].entry[bank[j].fill].kind := k;
  bank[j].entry[bank[j].fill].ts := ts;
  bank[j].entry[bank[j].fill].tag := parser[j].tag;
  parser[j].tag := (parser[j].tag + 1) % 2;
  bank[j].fill := bank[j].fill + 1;
end;

-- record leaving the merge in bank order
procedure Consume(j: core_t);
begin
  if bank[j].entry[0].tag != check[j].next_tag then
    error "stream records out of emission order";
  end;
  check[j].next_tag := (check[j].next_tag + 1) % 2;
end;

procedure Output(j: core_t; k: kind_t; key: key_t);
begin
  if out_valid then error "two records released in one cycle"; end;
  out_valid := true;
  if k != EPOCH then
    if key % STREAMS != j & !((k = GAP | k = OPEN_GAP) & release_valid & key = release_key) then
      error "record keyed under another core";
    end;
    if !isundefined(out_key) & key < out_key then
      error "released key below the previous one";
    end;
    if !isundefined(out_key) & KeyTs(key) < KeyTs(out_key) then
      error "released timestamp below the previous one";
    end;
    out_key := key;
  else
    undefine out_key;
  end;

  switch k
  case ADDRESS:
    if check[j].state != O_OPEN then error "record outside an open stream"; end;
    check[j].covered := false;
  case SYNC:
    if check[j].state = O_GAPPED then error "SYNC after OPEN_GAP without GAP"; end;
    check[j].state := O_OPEN;
    check[j].covered := false;
  case GAP:
    if check[j].state != O_GAPPED then error "GAP without OPEN_GAP"; end;
    check[j].state := O_OPEN;
    check[j].covered := true;
  case OPEN_GAP:
    if check[j].state = O_GAPPED then error "OPEN_GAP on a stream already closed"; end;
    check[j].state := O_GAPPED;
    check[j].covered := false;
  case EPOCH:
  end;
end;

procedure Release(j: core_t);
var key: key_t;
begin
  key := HeadKey(j);
  if stream[j].pending = STALL_OPEN_GAP then
    Output(j, OPEN_GAP, key);
    stream[j].pending := NONE;
    undefine stream[j].pending_key;
    stream[j].state := CLOSED;
    stream[j].stalled := true;
  elsif stream[j].pending = REJOIN_GAP then
    Output(j, GAP, key);
    stream[j].pending := NONE;
    undefine stream[j].pending_key;
  else
    Output(j, bank[j].entry[0].kind, key);
    if bank[j].entry[0].kind = OPEN_GAP then
      stream[j].state := CLOSED;
      stream[j].stalled := false;
    end;
    Consume(j);
    Pop(j);
  end;
  release_valid := true;
  release_key := key;
end;

procedure Discard(j: core_t);
begin
  if !check[j].covered then error "record discarded without a gap record"; end;
  Consume(j);
  Pop(j);
end;

function SyncTs(a: action_t): ts_t;
begin
  switch a
  case A_SYNC1: return 1;
  case A_SYNC2: return 2;
  end;
  return 0;
end;

function IsSync(a: action_t): boolean;
begin
  return a = A_SYNC0 | a = A_SYNC1 | a = A_SYNC2;
end;

procedure ParserAct(j: core_t; a: action_t);
var free: fill_t; nts: ts_t;
begin
  nts := SyncTs(a);
  free := DEPTH - bank[j].fill;
  switch a
  case A_IDLE:
  case A_RECORD, A_RECORD_ADVANCE:
    -- keep one entry in reserve for OPEN_GAP
    if free < 2 then
      Write(j, OPEN_GAP, parser[j].ts);
      parser[j].state := P_OUT;
      parser[j].owes_gap := true;
    else
      Write(j, ADDRESS, parser[j].ts);
      if a = A_RECORD_ADVANCE & parser[j].ts < TS_TOP then
        parser[j].ts := parser[j].ts + 1;
      end;
    end;
  case A_ADVANCE:
    if parser[j].ts < TS_TOP then parser[j].ts := parser[j].ts + 1; end;
  case A_OVERFLOW:
    Write(j, OPEN_GAP, parser[j].ts);
    parser[j].state := P_OUT;
    parser[j].owes_gap := true;
  case A_SYNC0, A_SYNC1, A_SYNC2:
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
    parser[j].tag := 0;
    undefine stream[j];
    stream[j].state := WAIT_JOIN;
    stream[j].stalled := false;
    stream[j].pending := NONE;
    check[j].state := O_NEW;
    check[j].next_tag := 0;
    check[j].covered := false;
  end;
  release_valid := false;
  undefine release_key;
  joining := true;
  draining := false;
  clock_lost := false;
  after_drain := false;
  out_valid := false;
  undefine out_key;
end;

ruleset a0: action_t; a1: action_t; ev: event_t do
  rule "cycle"
    ActionAllowed(0, a0) & ActionAllowed(1, a1)
    & (ev != E_CLOCK_LOSS | !clock_lost)
    & (ev != E_JOIN_TIMEOUT | joining)
    & (ev != E_STALL0 | (stream[0].state = LIVE & !HasHead(0) & HasHead(1) & !draining))
    & (ev != E_STALL1 | (stream[1].state = LIVE & !HasHead(1) & HasHead(0) & !draining))
  ==>
  var best: core_t; found: boolean; discarded: boolean; epoch: boolean;
      old_wm: array [core_t] of ts_t;
  begin
    out_valid := false;

    -- end the drain once every bank is empty and every stream closed
    if draining & forall j: core_t do
         bank[j].fill = 0 & stream[j].pending = NONE & stream[j].state != LIVE
       end then
      draining := false;
      after_drain := true;
      for j: core_t do
        if parser[j].state = P_HELD then parser[j].state := P_OUT; end;
      end;
    end;

    -- open streams from their heads
    for j: core_t do
      if stream[j].state != LIVE & stream[j].pending = NONE & bank[j].visible > 0 then
        if !stream[j].stalled & bank[j].entry[0].kind != SYNC & bank[j].entry[0].kind != GAP then
          error "record at the head of a stream that is not open";
        end;
        epoch := after_drain & release_valid & Key(bank[j].entry[0].ts, j) < release_key;
        if epoch & out_valid then
          -- wait for room to write the EPOCH
        else
          if epoch then
            -- processor reset, start a new epoch
            Output(j, EPOCH, 0);
            release_valid := false;
            undefine release_key;
            joining := true;
          end;
          after_drain := false;
          if stream[j].stalled then stream[j].pending := REJOIN_GAP; end;
          stream[j].state := LIVE;
          stream[j].stalled := false;
        end;
      end;
    end;

    -- end the join wait
    if joining & forall j: core_t do stream[j].state = LIVE end then
      joining := false;
    end;

    -- drop records of a rejoined stream below the release key
    discarded := false;
    for j: core_t do
      if Discardable(j) then
        Discard(j);
        discarded := true;
      end;
    end;

    -- release the smallest head, a cycle with a discard releases nothing
    if !joining & !out_valid & !discarded then
      found := false;
      undefine best;
      for j: core_t do
        if !found & HasHead(j) & Releasable(j) then
          best := j;
          found := true;
        end;
      end;
      if found then
        Release(best);
      elsif exists j: core_t do HasHead(j) end
            & !(exists k: core_t do stream[k].state = LIVE & !HasHead(k) end) then
        error "merge holds a record back with no live stream to wait for";
      end;
    end;

    -- events
    switch ev
    case E_NONE:
    case E_STALL0:
      stream[0].pending := STALL_OPEN_GAP;
      stream[0].pending_key := Key(bank[0].wm_out, 0);
    case E_STALL1:
      stream[1].pending := STALL_OPEN_GAP;
      stream[1].pending_key := Key(bank[1].wm_out, 1);
    case E_JOIN_TIMEOUT:
      -- close a stream that missed the join as stalled, its OPEN_GAP has no timestamp yet
      joining := false;
      for j: core_t do
        if stream[j].state = WAIT_JOIN then
          stream[j].state := CLOSED;
          stream[j].pending := STALL_OPEN_GAP;
          stream[j].pending_key := Key(0, j);
        end;
      end;
    case E_CLOCK_LOSS:
      draining := true;
      clock_lost := true;
    end;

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
      if ev = E_CLOCK_LOSS then
        if parser[j].state = P_SYNCED then
          Write(j, OPEN_GAP, parser[j].ts);
          parser[j].owes_gap := true;
        end;
        parser[j].state := P_HELD;
        undefine parser[j].ts;
      elsif j = 0 then
        ParserAct(j, a0);
      else
        ParserAct(j, a1);
      end;
    end;

    for j: core_t do
      if WM_DELAY = 1 & isundefined(old_wm[j]) then
        undefine bank[j].wm_out;
      elsif WM_DELAY = 1 then
        bank[j].wm_out := old_wm[j];
      elsif isundefined(parser[j].wm_in) then
        undefine bank[j].wm_out;
      else
        bank[j].wm_out := parser[j].wm_in;
      end;
    end;
  end;
end;

