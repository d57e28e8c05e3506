-- SIZES
const
  NUM_RECORDS: 3;
  NUM_PSNS: 4;
  REORDER_WINDOW: 1;   -- in sends, one tick per send
  FORWARD_DEPTH: 2;
  ACK_DEPTH: 1;
  REQUEST_DEPTH: 1;
  TIME_MAX: 10;

  -- false gives the earlier probe, which named only the connection and freed nothing
  PROBE_FREES_HEAD: true;

type
  RecordIndex: scalarset(NUM_RECORDS);
  Psn: 0..NUM_PSNS-1;
  PsnBound: 0..NUM_PSNS;
  Time: 0..TIME_MAX;
  Kind: enum { LOSS, PROBE };

  PacketRecord: record
    next: RecordIndex;   -- own index marks the tail
    psn: Psn;
    stime: Time;
    rtt_inel: boolean;
    sacked: boolean;
    lost: boolean;
  end;

  Ack: record
    cum: PsnBound;
    sel_start: Psn;
    sel_len: PsnBound;
  end;

  Request: record
    kind: Kind;
    psn: Psn;
  end;

var
  -- PACKET BUILDER
  next_psn: PsnBound;
  retransmit_pending: array [Psn] of boolean;
  probe_resend: boolean;   -- earlier probe only, resend the newest PSN

  -- FORWARD CHANNEL
  in_flight: array [Psn] of 0..FORWARD_DEPTH;

  -- RECEIVER
  receive_cum: PsnBound;
  received: array [Psn] of boolean;

  -- ACK CHANNEL
  acks: array [0..ACK_DEPTH-1] of Ack;
  ack_count: 0..ACK_DEPTH;

  -- SCOREBOARD
  records: array [RecordIndex] of PacketRecord;
  free_valid: boolean;
  free_head: RecordIndex;
  list_valid: boolean;
  head: RecordIndex;
  tail: RecordIndex;
  nat: Time;
  loss_recheck: boolean;
  retx_on_list: boolean;
  now: Time;
  requests: array [0..REQUEST_DEPTH-1] of Request;
  request_count: 0..REQUEST_DEPTH;

-- TIME COMPRESSION

-- Gaps between live times are cut to one more than the reorder window. Every later time is at least
-- now, so no comparison of the form "a + window < b" changes, and the state space stays finite.
procedure CompressTime();
var
  used: array [Time] of boolean;
  map: array [Time] of Time;
  last: Time;
  have_last: boolean;
  gap: Time;
begin
  if list_valid then
    if nat < records[head].stime then
      nat := records[head].stime;
    end;
  end;

  for t: Time do
    used[t] := false;
    map[t] := 0;
  end;
  used[now] := true;
  if list_valid then
    used[nat] := true;
  end;
  for r: RecordIndex do
    if !isundefined(records[r].stime) then
      used[records[r].stime] := true;
    end;
  end;

  have_last := false;
  last := 0;
  for t: Time do
    if used[t] then
      if have_last then
        gap := t - last;
        if gap > REORDER_WINDOW + 1 then
          gap := REORDER_WINDOW + 1;
        end;
        map[t] := map[last] + gap;
      else
        map[t] := 0;
      end;
      last := t;
      have_last := true;
    end;
  end;

  now := map[now];
  if list_valid then
    nat := map[nat];
  end;
  for r: RecordIndex do
    if !isundefined(records[r].stime) then
      records[r].stime := map[records[r].stime];
    end;
  end;
end;

-- FREE LIST

procedure Release(x: RecordIndex);
begin
  undefine records[x];
  if free_valid then
    records[x].next := free_head;
  else
    records[x].next := x;
  end;
  free_head := x;
  free_valid := true;
end;

function Allocate(): RecordIndex;
var
  x: RecordIndex;
begin
  x := free_head;
  if records[x].next = x then
    free_valid := false;
    undefine free_head;
  else
    free_head := records[x].next;
  end;
  return x;
end;

procedure EmptyList();
begin
  list_valid := false;
  undefine head;
  undefine tail;
  undefine nat;
  loss_recheck := false;
  retx_on_list := false;
end;

-- REQUEST FIFO

procedure PushRequest(kind: Kind; psn: Psn);
begin
  assert request_count < REQUEST_DEPTH "request pushed into a full FIFO";
  requests[request_count].kind := kind;
  requests[request_count].psn := psn;
  request_count := request_count + 1;
end;

-- SEND PATH

procedure Send(psn: Psn; retx: boolean);
var
  x: RecordIndex;
  count: 0..NUM_PSNS * FORWARD_DEPTH;
begin
  x := Allocate();
  records[x].next := x;
  records[x].psn := psn;
  records[x].stime := now;
  records[x].rtt_inel := retx;
  records[x].sacked := false;
  records[x].lost := false;

  if list_valid then
    records[tail].next := x;
    tail := x;
    retx_on_list := retx_on_list | retx;
  else
    head := x;
    tail := x;
    list_valid := true;
    nat := now;
    retx_on_list := retx;
    loss_recheck := false;
  end;
  now := now + 1;

  -- a full channel drops the packet
  count := 0;
  for p: Psn do
    count := count + in_flight[p];
  end;
  if count < FORWARD_DEPTH then
    in_flight[psn] := in_flight[psn] + 1;
  end;

  CompressTime();
end;

-- WALK

procedure Walk(cum: PsnBound; sel_start: Psn; sel_len: PsnBound);
var
  x: RecordIndex;
  next_x: RecordIndex;
  prev: RecordIndex;
  have_prev: boolean;
  first: RecordIndex;
  first_prev: RecordIndex;
  first_have_prev: boolean;
  have_first: boolean;
  at_head: boolean;
  done: boolean;
  acked: boolean;
  in_sel: boolean;
  is_tail: boolean;
  remove: boolean;
  skipped: boolean;
  nat_new: Time;
begin
  if !list_valid then
    return;
  end;

  -- pass 1 from the head
  x := head;
  have_prev := false;
  have_first := false;
  at_head := true;
  done := false;
  nat_new := nat;
  while !done do
    acked := records[x].psn < cum;
    in_sel := sel_len != 0 & records[x].psn >= sel_start & records[x].psn < sel_start + sel_len;
    is_tail := records[x].next = x;
    next_x := records[x].next;
    if (acked | (in_sel & !records[x].sacked)) & nat_new < records[x].stime then
      nat_new := records[x].stime;
    end;

    if acked then
      assert received[records[x].psn] "record retired for a PSN the receiver never had";
    end;
    if in_sel then
      assert received[records[x].psn] "record marked for a PSN the receiver never had";
    end;

    if acked & at_head then
      if is_tail then
        Release(x);
        EmptyList();
        CompressTime();
        return;
      end;
      head := next_x;
      Release(x);
      x := next_x;
    elsif acked & !is_tail then
      records[prev].next := next_x;
      Release(x);
      x := next_x;
    else
      if in_sel | acked then
        records[x].sacked := true;
      end;
      if !have_first & !records[x].sacked then
        first := x;
        first_have_prev := have_prev;
        if have_prev then
          first_prev := prev;
        end;
        have_first := true;
      end;
      at_head := false;
      prev := x;
      have_prev := true;
      if is_tail then
        done := true;
      elsif !retx_on_list & !acked & (sel_len = 0 | records[x].psn >= sel_start + sel_len) then
        done := true;
      else
        x := next_x;
      end;
    end;
  end;

  -- pass 2 for losses
  skipped := false;
  if loss_recheck | (have_first & records[first].stime + REORDER_WINDOW < nat_new) then
    if have_first then
      x := first;
      have_prev := first_have_prev;
      if have_prev then
        prev := first_prev;
      end;
    else
      x := head;
      have_prev := false;
    end;
    done := false;
    while !done do
      is_tail := records[x].next = x;
      next_x := records[x].next;
      if records[x].stime + REORDER_WINDOW < nat_new then
        remove := false;
        if !records[x].sacked & !records[x].lost then
          if skipped | request_count = REQUEST_DEPTH then
            skipped := true;
          else
            PushRequest(LOSS, records[x].psn);
            if is_tail then
              records[x].lost := true;
            else
              remove := true;
            end;
          end;
        elsif records[x].lost & !is_tail then
          remove := true;
        end;
        if remove then
          if have_prev then
            records[prev].next := next_x;
          else
            head := next_x;
          end;
          Release(x);
        else
          prev := x;
          have_prev := true;
        end;
        if is_tail then
          done := true;
        else
          x := next_x;
        end;
      else
        done := true;
      end;
    end;
  end;

  -- commit
  nat := nat_new;
  loss_recheck := skipped;
  CompressTime();
end;

-- RULES

rule "builder sends a new PSN"
  next_psn < NUM_PSNS & free_valid
==>
begin
  Send(next_psn, false);
  next_psn := next_psn + 1;
end;

ruleset p: Psn do
  rule "builder retransmits"
    retransmit_pending[p] & free_valid
  ==>
  begin
    retransmit_pending[p] := false;
    Send(p, true);
  end;
end;

rule "builder takes a request"
  request_count > 0
==>
var
  request: Request;
begin
  request := requests[0];
  for i: 0..REQUEST_DEPTH-1 do
    if i + 1 < REQUEST_DEPTH then
      requests[i] := requests[i + 1];
    end;
  end;
  undefine requests[REQUEST_DEPTH - 1];
  request_count := request_count - 1;

  if request.psn >= next_psn then
    error "request for a PSN never sent";
  end;
  if request.kind = PROBE & !PROBE_FREES_HEAD then
    probe_resend := true;
    return;
  end;
  if retransmit_pending[request.psn] & PROBE_FREES_HEAD then
    error "request for a PSN already waiting to be retransmitted";
  end;
  for r: RecordIndex do
    if !isundefined(records[r].psn) & PROBE_FREES_HEAD then
      if records[r].psn = request.psn & !records[r].lost then
        error "request for a PSN still tracked by a live record";
      end;
    end;
  end;
  retransmit_pending[request.psn] := true;
end;

ruleset p: Psn do
  rule "network delivers"
    in_flight[p] > 0
  ==>
  begin
    in_flight[p] := in_flight[p] - 1;
    if p >= next_psn then
      error "receiver got a PSN never sent";
    end;
    received[p] := true;
    while receive_cum < NUM_PSNS & received[receive_cum] do
      receive_cum := receive_cum + 1;
    end;
  end;

  rule "network drops"
    in_flight[p] > 0
  ==>
  begin
    in_flight[p] := in_flight[p] - 1;
  end;
end;

-- The receiver reports one whole run of received PSNs above its cumulative PSN, or none. Skipping
-- an ack is the same as losing it.
ruleset start: Psn; length: PsnBound do
  rule "receiver acknowledges"
    ack_count < ACK_DEPTH
    & ((length = 0 & start = 0)
       | (length > 0 & start > receive_cum & start + length <= NUM_PSNS
          & !received[start - 1]
          & (start + length = NUM_PSNS | !received[start + length])
          & forall p: Psn do (p >= start & p < start + length) -> received[p] end))
  ==>
  begin
    acks[ack_count].cum := receive_cum;
    acks[ack_count].sel_start := start;
    acks[ack_count].sel_len := length;
    ack_count := ack_count + 1;
  end;
end;

rule "scoreboard takes an ack"
  ack_count > 0
==>
var
  ack: Ack;
begin
  ack := acks[0];
  for i: 0..ACK_DEPTH-1 do
    if i + 1 < ACK_DEPTH then
      acks[i] := acks[i + 1];
    end;
  end;
  undefine acks[ACK_DEPTH - 1];
  ack_count := ack_count - 1;

  if ack.cum > next_psn | ack.sel_start + ack.sel_len > next_psn then
    error "ack for a PSN never sent";
  end;
  Walk(ack.cum, ack.sel_start, ack.sel_len);
end;

-- The deadline is armed exactly while the list is not empty, and it may expire at any time.
rule "probe timer expires"
  list_valid & request_count < REQUEST_DEPTH
==>
var
  x: RecordIndex;
begin
  x := head;
  if PROBE_FREES_HEAD then
    PushRequest(PROBE, records[x].psn);
    if records[x].next = x then
      Release(x);
      EmptyList();
    else
      head := records[x].next;
      Release(x);
    end;
    CompressTime();
  else
    records[tail].rtt_inel := true;
    PushRequest(PROBE, records[tail].psn);
  end;
end;

rule "builder resends its newest PSN for a probe"
  probe_resend & free_valid
==>
begin
  probe_resend := false;
  Send(next_psn - 1, true);
end;

rule "all delivered, start again"
  next_psn = NUM_PSNS & receive_cum = NUM_PSNS & !list_valid & ack_count = 0 & request_count = 0
  & !probe_resend & forall p: Psn do in_flight[p] = 0 & !retransmit_pending[p] end
==>
begin
  next_psn := 0;
  receive_cum := 0;
  for p: Psn do
    received[p] := false;
  end;
  now := 0;
end;

startstate
begin
  next_psn := 0;
  receive_cum := 0;
  probe_resend := false;
  for p: Psn do
    retransmit_pending[p] := false;
    in_flight[p] := 0;
    received[p] := false;
  end;
  undefine acks;
  ack_count := 0;
  undefine requests;
  request_count := 0;

  undefine records;
  free_valid := false;
  undefine free_head;
  for r: RecordIndex do
    Release(r);
  end;
  EmptyList();
  now := 0;
end;

-- OWNERSHIP

function ListLength(): 0..NUM_RECORDS + 1;
var
  x: RecordIndex;
  count: 0..NUM_RECORDS + 1;
begin
  if !list_valid then
    return 0;
  end;
  x := head;
  count := 1;
  while records[x].next != x & count <= NUM_RECORDS do
    x := records[x].next;
    count := count + 1;
  end;
  return count;
end;

function OnList(r: RecordIndex): boolean;
var
  x: RecordIndex;
  count: 0..NUM_RECORDS + 1;
begin
  if !list_valid then
    return false;
  end;
  x := head;
  count := 0;
  while count <= NUM_RECORDS do
    if x = r then
      return true;
    end;
    if records[x].next = x then
      return false;
    end;
    x := records[x].next;
    count := count + 1;
  end;
  return false;
end;

function OnFreeChain(r: RecordIndex): boolean;
var
  x: RecordIndex;
  count: 0..NUM_RECORDS + 1;
begin
  if !free_valid then
    return false;
  end;
  x := free_head;
  count := 0;
  while count <= NUM_RECORDS do
    if x = r then
      return true;
    end;
    if records[x].next = x then
      return false;
    end;
    x := records[x].next;
    count := count + 1;
  end;
  return false;
end;

function FreeLength(): 0..NUM_RECORDS + 1;
var
  x: RecordIndex;
  count: 0..NUM_RECORDS + 1;
begin
  if !free_valid then
    return 0;
  end;
  x := free_head;
  count := 1;
  while records[x].next != x & count <= NUM_RECORDS do
    x := records[x].next;
    count := count + 1;
  end;
  return count;
end;

invariant "every record on exactly one list or free"
  ListLength() + FreeLength() = NUM_RECORDS
  & forall r: RecordIndex do OnList(r) != OnFreeChain(r) end;

invariant "list tail is the last record"
  list_valid -> (OnList(tail) & records[tail].next = tail);

-- ORDER

invariant "list in send-time order"
  forall r: RecordIndex do
    (OnList(r) & records[r].next != r) -> records[r].stime < records[records[r].next].stime
  end;

-- DATA

function Copies(p: Psn): 0..NUM_RECORDS + REQUEST_DEPTH + 1;
var
  count: 0..NUM_RECORDS + REQUEST_DEPTH + 1;
begin
  count := 0;
  for r: RecordIndex do
    if OnList(r) then
      if records[r].psn = p & !records[r].lost then
        count := count + 1;
      end;
    end;
  end;
  for i: 0..REQUEST_DEPTH-1 do
    if i < request_count then
      if requests[i].psn = p & (requests[i].kind = LOSS | PROBE_FREES_HEAD) then
        count := count + 1;
      end;
    end;
  end;
  if retransmit_pending[p] then
    count := count + 1;
  end;
  return count;
end;

invariant "every undelivered PSN tracked"
  forall p: Psn do
    (p < next_psn & !received[p]) -> Copies(p) >= 1
  end;

-- The earlier probe puts a second record of the newest PSN on the list by design.
invariant "no PSN tracked twice"
  PROBE_FREES_HEAD -> forall p: Psn do Copies(p) <= 1 end;

-- RECOVERY

liveness "scoreboard drains and every PSN is delivered"
  next_psn = NUM_PSNS & receive_cum = NUM_PSNS & !list_valid;

-- REACHED CASES

cover "scoreboard full with the request FIFO full"
  !free_valid & request_count = REQUEST_DEPTH;

cover "declaration skipped, loss recheck set"
  loss_recheck;

cover "retransmission on the list behind a newer PSN"
  retx_on_list & list_valid & records[head].psn > records[tail].psn;

cover "loss request queued"
  request_count > 0 & requests[0].kind = LOSS;

cover "probe request queued"
  request_count > 0 & requests[0].kind = PROBE;
