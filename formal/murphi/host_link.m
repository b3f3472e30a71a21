-- Host link command protocol

const
  SEQ_SPACE: 6;
  SEQ_HALF: 3;
  WINDOW: 2;
  STORE_DEPTH: 2;
  RETRY_LIMIT: 1;
  REGISTERS: 1;
  VALUES: 2;
  BLOCK_WORDS: 2;
  CHANNEL: 2;

type
  seq_t: 0..SEQ_SPACE-1;
  dist_t: 0..SEQ_SPACE-1;
  reg_t: scalarset(REGISTERS);
  val_t: 0..VALUES-1;
  off_t: 0..BLOCK_WORDS-1;
  count_t: 1..BLOCK_WORDS;
  slot_t: scalarset(WINDOW);
  store_t: 0..STORE_DEPTH-1;
  retry_t: 0..RETRY_LIMIT;
  chan_t: scalarset(CHANNEL);
  op_t: enum { READ_REG, WRITE_REG, READ_BLOCK };
  status_t: enum { OK, OUT_OF_WINDOW };

  request_t: record
    valid: boolean;
    seq: seq_t;
    op: op_t;
    addr: reg_t;
    data: val_t;
    first: off_t;
    count: count_t;
  end;

  reply_t: record
    valid: boolean;
    seq: seq_t;
    op: op_t;
    status: status_t;
    data: val_t;
    offset: off_t;
  end;

  -- stored reply, kept as the request and its read value
  stored_t: record
    valid: boolean;
    seq: seq_t;
    op: op_t;
    addr: reg_t;
    data: val_t;
    first: off_t;
    count: count_t;
  end;

  slot_rec_t: record
    busy: boolean;
    seq: seq_t;
    op: op_t;
    addr: reg_t;
    data: val_t;
    first: off_t;
    count: count_t;
    retries: retry_t;
  end;

  -- checker state per sequence number
  ghost_t: record
    issued: boolean;
    executed: boolean;
    refused: boolean;
    value: val_t;
  end;

var
  host_next: seq_t;
  host_slot: array [slot_t] of slot_rec_t;
  host_block_active: boolean;
  host_block_have: array [off_t] of boolean;
  host_block_word: array [off_t] of val_t;

  probe_synced: boolean;
  probe_last: seq_t;
  probe_store: array [store_t] of stored_t;
  probe_reg: array [reg_t] of val_t;

  to_probe: array [chan_t] of request_t;
  to_host: array [chan_t] of reply_t;

  ghost: array [seq_t] of ghost_t;

-- distance a is ahead of b
function Dist(a: seq_t; b: seq_t): dist_t;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

function Held(o: off_t): val_t;
begin
  return o % VALUES;
end;

function RequestCount(): 0..CHANNEL;
var n: 0..CHANNEL;
begin
  n := 0;
  for c: chan_t do
    if to_probe[c].valid then n := n + 1; end;
  end;
  return n;
end;

function ReplyCount(): 0..CHANNEL;
var n: 0..CHANNEL;
begin
  n := 0;
  for c: chan_t do
    if to_host[c].valid then n := n + 1; end;
  end;
  return n;
end;

procedure ClearRequest(c: chan_t);
begin
  undefine to_probe[c];
  to_probe[c].valid := false;
end;

procedure ClearReply(c: chan_t);
begin
  undefine to_host[c];
  to_host[c].valid := false;
end;

-- send into the channel, a full channel loses the datagram
procedure SendRequest(r: request_t);
var done: boolean;
begin
  done := false;
  for c: chan_t do
    if !done & !to_probe[c].valid then
      to_probe[c] := r;
      to_probe[c].valid := true;
      done := true;
    end;
  end;
end;

procedure SendReply(r: reply_t);
var done: boolean;
begin
  done := false;
  for c: chan_t do
    if !done & !to_host[c].valid then
      to_host[c] := r;
      to_host[c].valid := true;
      done := true;
    end;
  end;
end;

procedure FreeSlot(k: slot_t);
begin
  undefine host_slot[k];
  host_slot[k].busy := false;
end;

procedure ClearBlock();
begin
  host_block_active := false;
  for o: off_t do
    host_block_have[o] := false;
    undefine host_block_word[o];
  end;
end;

-- sequence numbers this far back have outlived a datagram's lifetime
procedure Expire(s: seq_t);
begin
  for c: chan_t do
    if to_probe[c].valid & to_probe[c].seq = s then ClearRequest(c); end;
    if to_host[c].valid & to_host[c].seq = s then ClearReply(c); end;
  end;
  undefine ghost[s];
  ghost[s].issued := false;
end;

-- take the next sequence number for slot k
procedure Issue(k: slot_t);
var s: seq_t;
begin
  s := host_next;
  host_next := (host_next + 1) % SEQ_SPACE;
  Expire((s + SEQ_HALF) % SEQ_SPACE);
  undefine ghost[s];
  ghost[s].issued := true;
  ghost[s].executed := false;
  ghost[s].refused := false;
  host_slot[k].seq := s;
end;

procedure SendSlot(k: slot_t);
var r: request_t;
begin
  undefine r;
  r.valid := true;
  r.seq := host_slot[k].seq;
  r.op := host_slot[k].op;
  switch r.op
  case READ_REG:
    r.addr := host_slot[k].addr;
  case WRITE_REG:
    r.addr := host_slot[k].addr;
    r.data := host_slot[k].data;
  case READ_BLOCK:
    r.first := host_slot[k].first;
    r.count := host_slot[k].count;
  end;
  SendRequest(r);
end;

-- a new sequence number must stay within WINDOW of every other request in flight
function WindowAllows(k: slot_t): boolean;
begin
  return forall j: slot_t do
    j = k | !host_slot[j].busy | Dist(host_next, host_slot[j].seq) < WINDOW
  end;
end;

-- answer from the stored reply
procedure Answer(k: store_t);
var m: reply_t;
begin
  undefine m;
  m.valid := true;
  m.seq := probe_store[k].seq;
  m.op := probe_store[k].op;
  m.status := OK;
  switch m.op
  case READ_REG:
    m.data := probe_store[k].data;
    SendReply(m);
  case WRITE_REG:
    SendReply(m);
  case READ_BLOCK:
    for o: off_t do
      if o >= probe_store[k].first & o < probe_store[k].first + probe_store[k].count then
        m.offset := o;
        m.data := Held(o);
        SendReply(m);
      end;
    end;
  end;
end;

procedure Refuse(r: request_t);
var m: reply_t;
begin
  undefine m;
  m.valid := true;
  m.seq := r.seq;
  m.op := r.op;
  m.status := OUT_OF_WINDOW;
  SendReply(m);
end;

procedure Execute(r: request_t; d: dist_t);
var k: store_t;
begin
  if !ghost[r.seq].issued then error "expired request executed"; end;
  if ghost[r.seq].executed then error "request executed twice"; end;
  if ghost[r.seq].refused then error "refused request executed"; end;
  ghost[r.seq].executed := true;

  -- forget stored replies of older requests once a sequence number is skipped
  if d != 1 then
    for j: store_t do
      undefine probe_store[j];
      probe_store[j].valid := false;
    end;
  end;

  probe_synced := true;
  probe_last := r.seq;
  k := r.seq % STORE_DEPTH;
  undefine probe_store[k];
  probe_store[k].valid := true;
  probe_store[k].seq := r.seq;
  probe_store[k].op := r.op;
  switch r.op
  case READ_REG:
    probe_store[k].addr := r.addr;
    probe_store[k].data := probe_reg[r.addr];
    ghost[r.seq].value := probe_reg[r.addr];
  case WRITE_REG:
    probe_store[k].addr := r.addr;
    probe_store[k].data := r.data;
    probe_reg[r.addr] := r.data;
  case READ_BLOCK:
    probe_store[k].first := r.first;
    probe_store[k].count := r.count;
  end;
  Answer(k);
end;

procedure Replay(r: request_t; k: store_t);
begin
  if probe_store[k].op != r.op then
    error "sequence number reused for another request";
  end;
  switch r.op
  case READ_REG:
    if probe_store[k].addr != r.addr then error "sequence number reused for another request"; end;
  case WRITE_REG:
    if probe_store[k].addr != r.addr | probe_store[k].data != r.data then
      error "sequence number reused for another request";
    end;
  case READ_BLOCK:
    if probe_store[k].first != r.first | probe_store[k].count != r.count then
      error "sequence number reused for another request";
    end;
  end;
  Answer(k);
end;

startstate "reset"
begin
  host_next := 0;
  for k: slot_t do FreeSlot(k); end;
  ClearBlock();
  probe_synced := false;
  undefine probe_last;
  for k: store_t do
    undefine probe_store[k];
    probe_store[k].valid := false;
  end;
  for a: reg_t do probe_reg[a] := 0; end;
  for c: chan_t do
    ClearRequest(c);
    ClearReply(c);
  end;
  for s: seq_t do
    undefine ghost[s];
    ghost[s].issued := false;
  end;
end;

-- host

ruleset k: slot_t; a: reg_t; v: val_t do
  rule "host issues WRITE_REG"
    !host_slot[k].busy & WindowAllows(k)
  ==>
  begin
    host_slot[k].busy := true;
    host_slot[k].op := WRITE_REG;
    host_slot[k].addr := a;
    host_slot[k].data := v;
    host_slot[k].retries := 0;
    Issue(k);
    SendSlot(k);
  end;
end;

ruleset k: slot_t; a: reg_t do
  rule "host issues READ_REG"
    !host_slot[k].busy & WindowAllows(k)
  ==>
  begin
    host_slot[k].busy := true;
    host_slot[k].op := READ_REG;
    host_slot[k].addr := a;
    host_slot[k].retries := 0;
    Issue(k);
    SendSlot(k);
  end;
end;

ruleset k: slot_t do
  rule "host issues READ_BLOCK"
    !host_slot[k].busy & !host_block_active & WindowAllows(k)
  ==>
  begin
    host_slot[k].busy := true;
    host_slot[k].op := READ_BLOCK;
    host_slot[k].first := 0;
    host_slot[k].count := BLOCK_WORDS;
    host_slot[k].retries := 0;
    host_block_active := true;
    Issue(k);
    SendSlot(k);
  end;

  -- register requests are repeated under the same sequence number, a repeat
  -- while a copy is still in flight is left to the channel's duplication
  rule "host repeats a register request"
    host_slot[k].busy & host_slot[k].op != READ_BLOCK & host_slot[k].retries < RETRY_LIMIT
    & !(exists c: chan_t do to_probe[c].valid & to_probe[c].seq = host_slot[k].seq end)
  ==>
  begin
    host_slot[k].retries := host_slot[k].retries + 1;
    SendSlot(k);
  end;

  -- lost block words are asked for again under a new sequence number
  rule "host asks again for missing block words"
    host_slot[k].busy & host_slot[k].op = READ_BLOCK & host_slot[k].retries < RETRY_LIMIT
    & WindowAllows(k)
  ==>
  var lo, hi: off_t;
  begin
    undefine lo;
    undefine hi;
    for o: off_t do
      if !host_block_have[o] then
        if isundefined(lo) then lo := o; end;
        hi := o;
      end;
    end;
    if isundefined(lo) then error "block complete but its request still open"; end;
    host_slot[k].retries := host_slot[k].retries + 1;
    host_slot[k].first := lo;
    host_slot[k].count := hi - lo + 1;
    Issue(k);
    SendSlot(k);
  end;

  rule "host gives up"
    host_slot[k].busy & host_slot[k].retries = RETRY_LIMIT
  ==>
  begin
    if host_slot[k].op = READ_BLOCK then ClearBlock(); end;
    FreeSlot(k);
  end;
end;

ruleset c: chan_t do
  rule "host takes a reply"
    to_host[c].valid
  ==>
  var m: reply_t; k: slot_t; found: boolean; done: boolean;
  begin
    m := to_host[c];
    ClearReply(c);

    if Dist(host_next, m.seq) = 0 | Dist(host_next, m.seq) > SEQ_HALF | !ghost[m.seq].issued then
      error "reply carries a sequence number that is not in flight";
    end;
    if m.status = OK & !ghost[m.seq].executed then
      error "OK reply for a request that was not executed";
    end;

    found := false;
    undefine k;
    for j: slot_t do
      if host_slot[j].busy & host_slot[j].seq = m.seq then
        found := true;
        k := j;
      end;
    end;

    if !found then
      -- drop a reply to a request already answered, abandoned or reissued
    elsif m.op != host_slot[k].op then
      error "reply does not match its request";
    elsif m.status = OUT_OF_WINDOW then
      -- refused for good, the request was overtaken by a later one
      if ghost[m.seq].executed then
        error "OUT_OF_WINDOW reply for an executed request";
      end;
      ghost[m.seq].refused := true;
      if m.op != READ_BLOCK then
        FreeSlot(k);
      end;
    else
      switch m.op
      case WRITE_REG:
        FreeSlot(k);
      case READ_REG:
        if m.data != ghost[m.seq].value then
          error "read returned a value other than the register's at execution";
        end;
        FreeSlot(k);
      case READ_BLOCK:
        if !host_block_active then error "block word without a block read"; end;
        if m.offset < host_slot[k].first | m.offset >= host_slot[k].first + host_slot[k].count then
          error "block word outside the requested range";
        end;
        if host_block_have[m.offset] & host_block_word[m.offset] != m.data then
          error "block word changed between datagrams";
        end;
        host_block_have[m.offset] := true;
        host_block_word[m.offset] := m.data;
        done := forall o: off_t do host_block_have[o] end;
        if done then
          for o: off_t do
            if host_block_word[o] != Held(o) then
              error "assembled block differs from the held data";
            end;
          end;
          ClearBlock();
          FreeSlot(k);
        end;
      end;
    end;
  end;
end;

-- probe

ruleset c: chan_t do
  rule "probe takes a request"
    to_probe[c].valid
  ==>
  var r: request_t; d: dist_t; k: store_t;
  begin
    r := to_probe[c];
    ClearRequest(c);
    if probe_synced then
      d := Dist(r.seq, probe_last);
    else
      d := 1;
    end;
    k := r.seq % STORE_DEPTH;
    if d >= 1 & d < SEQ_HALF then
      Execute(r, d);
    elsif (d = 0 | d > SEQ_SPACE - STORE_DEPTH) & probe_store[k].valid & probe_store[k].seq = r.seq then
      Replay(r, k);
    else
      Refuse(r);
    end;
  end;
end;

-- channel

ruleset c: chan_t do
  rule "channel loses a request"
    to_probe[c].valid
  ==>
  begin
    ClearRequest(c);
  end;

  rule "channel duplicates a request"
    to_probe[c].valid & RequestCount() < CHANNEL
  ==>
  begin
    SendRequest(to_probe[c]);
  end;

  rule "channel loses a reply"
    to_host[c].valid
  ==>
  begin
    ClearReply(c);
  end;

  rule "channel duplicates a reply"
    to_host[c].valid & ReplyCount() < CHANNEL
  ==>
  begin
    SendReply(to_host[c]);
  end;
end;

-- a 32-bit sequence number never wraps within a datagram's lifetime
assume "sequence numbers stay within half the space"
  (probe_synced -> (Dist(host_next, probe_last) >= 1 & Dist(host_next, probe_last) <= SEQ_HALF))
  & (forall k: slot_t do
       host_slot[k].busy -> Dist(host_next, host_slot[k].seq) <= SEQ_HALF
     end);

invariant "a finished block leaves no words behind"
  !host_block_active -> forall o: off_t do !host_block_have[o] end;

-- with a bounded retry count this means every request finishes or is given up
invariant "every open request can time out, or waits on a register request that can"
  forall k: slot_t do
    host_slot[k].busy ->
      (host_slot[k].op != READ_BLOCK | host_slot[k].retries = RETRY_LIMIT | WindowAllows(k)
       | exists j: slot_t do j != k & host_slot[j].busy & host_slot[j].op != READ_BLOCK end)
  end;

invariant "at most one block read in flight"
  forall j: slot_t do forall k: slot_t do
    (j != k & host_slot[j].busy & host_slot[k].busy) -> !(host_slot[j].op = READ_BLOCK & host_slot[k].op = READ_BLOCK)
  end end;
