-- TCC miss and replay protocol

const
  DestCount: 3;
  RequestCount: 3;
  RequestBudget: 3;
  SlotCount: 2;
  MshrCount: 2;
  WayCount: 2;
  SeqSpace: 2;
  InitialCredits: 1;
  RetryLimit: 1;
  QueueDepth: 1;
  FabricDepth: 1;
  ParkSpace: 2;

type
  Dest: scalarset(DestCount);
  RequestId: scalarset(RequestCount);
  SlotId: 0..SlotCount-1;
  MshrId: 0..MshrCount-1;
  Way: 0..WayCount-1;
  Seq: 0..SeqSpace-1;
  Credit: 0..InitialCredits;
  Rank: 0..RequestCount-1;

  Context: record
    next_seq: Seq;
    credits: Credit;
    refused: boolean;
  end;

  -- host side
  HostState: enum { Free, Sent, Refused, Issued };
  HostRequest: record
    state: HostState;
    dest: Dest;
    rank: Rank;
    ever_refused: boolean;
  end;

  Request: record
    id: RequestId;
    resend: boolean;
  end;

  Response: record
    slot: SlotId;
    seq: Seq;
    dest: Dest;
  end;

  -- slice side
  WayEntry: record
    valid: boolean;
    dirty: boolean;
    tag: Dest;
    context: Context;
  end;

  Phase: enum { Idle, RowRead, WaitFill, WaitFree };
  Slot: record
    valid: boolean;
    dest: Dest;
    seq: Seq;
    id: RequestId;
    retry: 0..RetryLimit;
    parked: boolean;
    phase: Phase;
    seq_read: Seq;
    wait_mshr: MshrId;
  end;

  MshrState: enum { Fetch, Filled, Failed };
  Mshr: record
    valid: boolean;
    state: MshrState;
    dest: Dest;
    way: Way;
    count: 0..ParkSpace;
  end;

  -- top side
  OpKind: enum { RequestOp, ResponseOp };
  ParkedOp: record
    kind: OpKind;
    request: Request;
    response: Response;
  end;

  FetchState: enum { NoFetch, Queued, Filling };
  List: record
    open: boolean;
    length: 0..ParkSpace;
    entries: array [0..ParkSpace-1] of ParkedOp;
    fetch: FetchState;
    dest: Dest;
  end;

  Writeback: record
    valid: boolean;
    context: Context;
  end;

var
  host: array [RequestId] of HostRequest;
  live_count: 0..RequestCount;
  budget: 0..RequestBudget;
  north: array [0..QueueDepth-1] of Request;
  north_length: 0..QueueDepth;
  fabric: array [0..FabricDepth-1] of Response;
  fabric_length: 0..FabricDepth;

  ways: array [Way] of WayEntry;
  lru: Way;
  slots: array [SlotId] of Slot;
  mshrs: array [MshrId] of Mshr;

  lists: array [MshrId] of List;
  writebacks: array [Dest] of Writeback;
  memory: array [Dest] of Context;

  issued: array [Dest] of Seq;

-- lookups

function hit_context(d: Dest): Context;
begin
  for w: Way do
    if ways[w].valid & ways[w].tag = d then return ways[w].context; endif;
  endfor;
  error "no way holds the destination";
end;

function is_hit(d: Dest): boolean;
begin
  return exists w: Way do ways[w].valid & ways[w].tag = d endexists;
end;

function live_mshr(d: Dest): boolean;
begin
  return exists k: MshrId do mshrs[k].valid & mshrs[k].dest = d endexists;
end;

function pinned(w: Way): boolean;
begin
  return exists k: MshrId do mshrs[k].valid & mshrs[k].way = w endexists;
end;

function can_allocate(): boolean;
begin
  return (exists k: MshrId do !mshrs[k].valid endexists)
       & (exists w: Way do !pinned(w) endexists);
end;

-- The top reserves park space before it dispatches an operation.
function park_room(): boolean;
begin
  return lists[0].length + lists[1].length < ParkSpace;
end;

function writeback_pending(d: Dest): boolean;
begin
  return writebacks[d].valid;
end;

function outstanding(d: Dest): 0..SlotCount;
var n: 0..SlotCount;
begin
  n := 0;
  for s: SlotId do
    if slots[s].valid & slots[s].dest = d then n := n + 1; endif;
  endfor;
  return n;
end;

-- The copy that owns the context: a valid way, else a write-back in flight, else memory.
function owned(d: Dest): Context;
begin
  for w: Way do
    if ways[w].valid & ways[w].tag = d then return ways[w].context; endif;
  endfor;
  if writebacks[d].valid then return writebacks[d].context; endif;
  return memory[d];
end;

function owned_seq(d: Dest): Seq;
var c: Context;
begin
  c := owned(d);
  return c.next_seq;
end;

function owned_credits(d: Dest): Credit;
var c: Context;
begin
  c := owned(d);
  return c.credits;
end;

-- host completions

procedure release(r: RequestId);
begin
  for other: RequestId do
    if host[other].state != Free & host[other].rank > host[r].rank then
      host[other].rank := host[other].rank - 1;
    endif;
  endfor;
  live_count := live_count - 1;
  undefine host[r];
  host[r].state := Free;
end;

procedure complete_retry(r: RequestId);
begin
  assert host[r].state = Sent "RETRY for a request that is not in flight";
  host[r].state := Refused;
  host[r].ever_refused := true;
end;

procedure complete_final(r: RequestId; issued_before: boolean);
begin
  if issued_before then
    assert host[r].state = Issued "completion for a request that was never issued";
  else
    assert host[r].state = Sent "FILL_ERROR for a request that is not in flight";
  endif;
  release(r);
end;

-- slice helpers

procedure touch(w: Way);
begin
  lru := 1 - w;
end;

procedure free_slot(s: SlotId);
begin
  slots[s].valid := false;
  slots[s].parked := false;
  undefine slots[s].dest;
  undefine slots[s].seq;
  undefine slots[s].id;
  undefine slots[s].retry;
  undefine slots[s].wait_mshr;
  -- A slot between its two reissue passes keeps its phase so that pass 2 cancels.
  if slots[s].phase != RowRead then
    slots[s].phase := Idle;
    undefine slots[s].seq_read;
  endif;
end;

procedure take_fabric(i: 0..FabricDepth-1);
begin
  for j: 0..FabricDepth-1 do
    if j >= i & j < FabricDepth - 1 then fabric[j] := fabric[j + 1]; endif;
  endfor;
  fabric_length := fabric_length - 1;
  undefine fabric[fabric_length];
end;

procedure send_fabric(s: SlotId; q: Seq; d: Dest);
var n: 0..FabricDepth;
begin
  -- Take a response still in flight with this seq as lost, because the
  -- real 24-bit seq space outlives any fabric delay.
  n := 0;
  for i: 0..FabricDepth-1 do
    if i < fabric_length then
      if !(fabric[i].dest = d & fabric[i].seq = q) then
        fabric[n] := fabric[i];
        n := n + 1;
      endif;
    endif;
  endfor;
  for i: 0..FabricDepth-1 do
    if i >= n then undefine fabric[i]; endif;
  endfor;
  fabric_length := n;

  -- A full fabric loses the new response.
  if fabric_length < FabricDepth then
    fabric[fabric_length].slot := s;
    fabric[fabric_length].seq := q;
    fabric[fabric_length].dest := d;
    fabric_length := fabric_length + 1;
  endif;
end;

procedure append(k: MshrId; op: ParkedOp);
begin
  assert lists[k].open "park on a closed list";
  assert lists[k].length < ParkSpace "park list overflow";
  lists[k].entries[lists[k].length] := op;
  lists[k].length := lists[k].length + 1;
  mshrs[k].count := mshrs[k].count + 1;
end;

-- Run pass 1 again for a slot that has waited.
procedure restart(s: SlotId);
begin
  if slots[s].valid then
    slots[s].phase := RowRead;
    slots[s].seq_read := slots[s].seq;
  else
    slots[s].phase := Idle;
  endif;
end;

procedure free_mshr(k: MshrId);
begin
  assert lists[k].open & lists[k].length = 0 "MSHR freed with operations still parked";
  undefine mshrs[k];
  mshrs[k].valid := false;
  undefine lists[k];
  lists[k].open := false;
  lists[k].length := 0;
  lists[k].fetch := NoFetch;

  -- wake reissues that wait for any MSHR
  for s: SlotId do
    if slots[s].phase = WaitFree then restart(s); endif;
  endfor;
end;

-- Allocate the lowest free MSHR, pin a victim way and send the miss record.
procedure allocate(d: Dest; var k: MshrId);
var victim: Way;
    found: boolean;
begin
  found := false;
  for m: MshrId do
    if !found & !mshrs[m].valid then k := m; found := true; endif;
  endfor;
  assert found "no free MSHR";

  -- choose the victim
  found := false;
  for w: Way do
    if !found & !ways[w].valid & !pinned(w) then victim := w; found := true; endif;
  endfor;
  if !found & !pinned(lru) then victim := lru; found := true; endif;
  for w: Way do
    if !found & !pinned(w) then victim := w; found := true; endif;
  endfor;
  assert found "no unpinned way";

  -- write back or drop the victim
  if ways[victim].valid then
    if ways[victim].dirty then
      assert !writebacks[ways[victim].tag].valid "second write-back of one destination";
      writebacks[ways[victim].tag].valid := true;
      writebacks[ways[victim].tag].context := ways[victim].context;
    else
      assert owned(ways[victim].tag) = memory[ways[victim].tag] "clean victim differs from memory";
      assert !writeback_pending(ways[victim].tag) "clean victim with a write-back in flight";
    endif;
  endif;
  undefine ways[victim];
  ways[victim].valid := false;

  mshrs[k].valid := true;
  mshrs[k].state := Fetch;
  mshrs[k].dest := d;
  mshrs[k].way := victim;
  mshrs[k].count := 0;

  assert !lists[k].open & lists[k].length = 0 "miss record for a list that is still open";
  lists[k].open := true;
  lists[k].fetch := Queued;
  lists[k].dest := d;
end;

function find_mshr(d: Dest): MshrId;
begin
  for k: MshrId do
    if mshrs[k].valid & mshrs[k].dest = d then return k; endif;
  endfor;
  error "no live MSHR";
end;

procedure write_context(d: Dest; c: Context);
begin
  for w: Way do
    if ways[w].valid & ways[w].tag = d then
      ways[w].context := c;
      ways[w].dirty := true;
      touch(w);
    endif;
  endfor;
end;

function lowest_free_slot(): SlotId;
begin
  for s: SlotId do
    if !slots[s].valid & slots[s].phase = Idle then return s; endif;
  endfor;
  error "no free slot";
end;

-- request outcomes

procedure do_request(req: Request; is_replay: boolean; replay_mshr: MshrId);
var d: Dest;
    c: Context;
    s: SlotId;
    k: MshrId;
    op: ParkedOp;
begin
  d := host[req.id].dest;
  op.kind := RequestOp;
  op.request := req;
  undefine op.response;

  if live_mshr(d) & !(is_replay & find_mshr(d) = replay_mshr) then
    append(find_mshr(d), op);

  elsif is_replay & mshrs[replay_mshr].state = Failed then
    complete_final(req.id, false);

  elsif is_hit(d) then
    c := hit_context(d);
    if c.refused & !req.resend then
      complete_retry(req.id);
    elsif c.credits = 0 | !(exists t: SlotId do !slots[t].valid & slots[t].phase = Idle endexists) then
      c.refused := true;
      complete_retry(req.id);
    else
      -- requests to one destination issue in host order
      for other: RequestId do
        if host[other].state != Free & host[other].dest = d & host[other].rank < host[req.id].rank then
          assert host[other].state = Issued "request issued ahead of an older request to its destination";
        endif;
      endfor;
      s := lowest_free_slot();
      slots[s].valid := true;
      slots[s].dest := d;
      slots[s].seq := c.next_seq;
      slots[s].id := req.id;
      slots[s].retry := 0;
      slots[s].parked := false;
      send_fabric(s, c.next_seq, d);
      issued[d] := (issued[d] + 1) % SeqSpace;
      c.next_seq := (c.next_seq + 1) % SeqSpace;
      c.credits := c.credits - 1;
      c.refused := false;
      assert host[req.id].state = Sent "issue of a request that is not in flight";
      host[req.id].state := Issued;
    endif;
    write_context(d, c);

  else
    assert !is_replay "replayed request missed its filled way";
    allocate(d, k);
    append(k, op);
  endif;
end;

-- response outcomes

procedure do_response(rsp: Response; is_replay: boolean; replay_mshr: MshrId);
var d: Dest;
    c: Context;
    k: MshrId;
    op: ParkedOp;
begin
  d := rsp.dest;
  op.kind := ResponseOp;
  op.response := rsp;
  undefine op.request;
  if is_replay then slots[rsp.slot].parked := false; endif;

  if live_mshr(d) & !(is_replay & find_mshr(d) = replay_mshr) then
    append(find_mshr(d), op);
    if slots[rsp.slot].valid then slots[rsp.slot].parked := true; endif;

  elsif is_replay & mshrs[replay_mshr].state = Failed then
    -- dropped, the reissue recovers it

  elsif is_hit(d) then
    c := hit_context(d);
    if slots[rsp.slot].valid & slots[rsp.slot].seq = rsp.seq & slots[rsp.slot].dest = d then
      complete_final(slots[rsp.slot].id, true);
      c.credits := c.credits + 1;
      free_slot(rsp.slot);
    endif;
    write_context(d, c);

  else
    assert !is_replay "replayed response missed its filled way";
    if can_allocate() then
      allocate(d, k);
      append(k, op);
      if slots[rsp.slot].valid then slots[rsp.slot].parked := true; endif;
    endif;
  endif;
end;

-- start state

startstate "reset"
begin
  undefine host;
  for r: RequestId do host[r].state := Free; endfor;
  live_count := 0;
  budget := RequestBudget;
  undefine north;
  north_length := 0;
  undefine fabric;
  fabric_length := 0;

  undefine ways;
  for w: Way do ways[w].valid := false; endfor;
  lru := 0;
  undefine slots;
  for s: SlotId do
    slots[s].valid := false;
    slots[s].parked := false;
    slots[s].phase := Idle;
  endfor;
  undefine mshrs;
  for k: MshrId do mshrs[k].valid := false; endfor;

  undefine lists;
  for k: MshrId do
    lists[k].open := false;
    lists[k].length := 0;
    lists[k].fetch := NoFetch;
  endfor;
  undefine writebacks;
  for d: Dest do writebacks[d].valid := false; endfor;
  for d: Dest do
    memory[d].next_seq := 0;
    memory[d].credits := InitialCredits;
    memory[d].refused := false;
    issued[d] := 0;
  endfor;
end;

-- host

-- A destination is in recovery while one of its live requests has been refused.
function recovering(d: Dest): boolean;
begin
  return exists o: RequestId do
    host[o].state != Free & host[o].dest = d & host[o].ever_refused
  endexists;
end;

-- Hold new requests to a destination in recovery. The budget bounds a run.
ruleset r: RequestId; d: Dest do
  rule "host sends a new request"
    host[r].state = Free & budget > 0 & north_length < QueueDepth & !recovering(d)
  ==>
  begin
    budget := budget - 1;
    host[r].state := Sent;
    host[r].dest := d;
    host[r].rank := live_count;
    host[r].ever_refused := false;
    live_count := live_count + 1;
    north[north_length].id := r;
    north[north_length].resend := false;
    north_length := north_length + 1;
  end;
endruleset;

-- Resend refused requests oldest first. Only a request with no older refused
-- request of its destination still live carries the resend bit, even if that
-- older request has been resent and is in flight again.
ruleset r: RequestId do
  rule "host resends a refused request"
    host[r].state = Refused & north_length < QueueDepth
    & !(exists o: RequestId do
          host[o].state = Refused & host[o].dest = host[r].dest & host[o].rank < host[r].rank
        endexists)
  ==>
  begin
    host[r].state := Sent;
    north[north_length].id := r;
    north[north_length].resend :=
      !(exists o: RequestId do
          host[o].state != Free & host[o].ever_refused
          & host[o].dest = host[r].dest & host[o].rank < host[r].rank
        endexists);
    north_length := north_length + 1;
  end;
endruleset;

-- Once the budget is spent and all is quiet the run may rest here; any other
-- state without a move is a deadlock.
rule "host is done"
  budget = 0 & live_count = 0 & north_length = 0 & fabric_length = 0
  & (forall k: MshrId do !mshrs[k].valid endforall)
  & (forall d: Dest do !writebacks[d].valid endforall)
==>
begin
end;

-- slice operations

-- A request starts only when it cannot be short of an MSHR or a way.
rule "slice takes a request"
  north_length > 0 & park_room()
  & (live_mshr(host[north[0].id].dest) | can_allocate())
==>
var req: Request;
begin
  req := north[0];
  for i: 0..QueueDepth-1 do
    if i < QueueDepth - 1 then north[i] := north[i + 1]; endif;
  endfor;
  north_length := north_length - 1;
  undefine north[north_length];
  do_request(req, false, 0);
end;

ruleset i: 0..FabricDepth-1 do
  rule "slice takes a response"
    i < fabric_length & park_room()
  ==>
  var rsp: Response;
  begin
    rsp := fabric[i];
    take_fabric(i);
    do_response(rsp, false, 0);
  end;

  rule "fabric loses a response"
    i < fabric_length
  ==>
  begin
    take_fabric(i);
  end;
endruleset;

-- The fetch engine reads memory and the slice takes the fill in one step,
-- because nothing can change the context while its MSHR is in Fetch.
ruleset k: MshrId; failed: boolean do
  rule "slice takes a fill"
    lists[k].fetch = Queued & !writeback_pending(lists[k].dest)
  ==>
  var w: Way;
  begin
    assert mshrs[k].valid & mshrs[k].state = Fetch & mshrs[k].dest = lists[k].dest "fill the MSHR does not expect";
    lists[k].fetch := Filling;
    if failed then
      mshrs[k].state := Failed;
    else
      w := mshrs[k].way;
      assert !ways[w].valid "fill into a valid way";
      ways[w].valid := true;
      ways[w].dirty := false;
      ways[w].tag := mshrs[k].dest;
      ways[w].context := memory[mshrs[k].dest];
      touch(w);
      mshrs[k].state := Filled;
    endif;

    if mshrs[k].count = 0 then free_mshr(k); endif;
  end;
endruleset;

ruleset k: MshrId do
  rule "slice takes a replay"
    lists[k].fetch = Filling & lists[k].length > 0
  ==>
  var op: ParkedOp;
  begin
    assert mshrs[k].valid & mshrs[k].state != Fetch & mshrs[k].count > 0 "replay the MSHR does not expect";
    op := lists[k].entries[0];
    for i: 0..ParkSpace-2 do lists[k].entries[i] := lists[k].entries[i + 1]; endfor;
    lists[k].length := lists[k].length - 1;
    undefine lists[k].entries[lists[k].length];
    mshrs[k].count := mshrs[k].count - 1;

    if op.kind = RequestOp then
      do_request(op.request, true, k);
    else
      do_response(op.response, true, k);
    endif;

    if mshrs[k].count = 0 then free_mshr(k); endif;
  end;

endruleset;

ruleset d: Dest do
  rule "write-back lands"
    writebacks[d].valid
  ==>
  begin
    memory[d] := writebacks[d].context;
    undefine writebacks[d];
    writebacks[d].valid := false;
  end;
endruleset;

-- reissue

ruleset s: SlotId do
  -- Reaching the age runs pass 1 at once.
  rule "slot reaches its age"
    slots[s].valid & !slots[s].parked & slots[s].phase = Idle
  ==>
  begin
    slots[s].phase := RowRead;
    slots[s].seq_read := slots[s].seq;
  end;

  rule "reissue pass 2"
    slots[s].phase = RowRead
  ==>
  var d: Dest;
      c: Context;
      k: MshrId;
  begin
    if !slots[s].valid then
      slots[s].phase := Idle;
      undefine slots[s].seq_read;
    elsif slots[s].seq != slots[s].seq_read then
      slots[s].phase := Idle;
      undefine slots[s].seq_read;
    else
      undefine slots[s].seq_read;
      d := slots[s].dest;
      if live_mshr(d) then
        k := find_mshr(d);
        if mshrs[k].state = Fetch then
          slots[s].phase := WaitFill;
          slots[s].wait_mshr := k;
        else
          slots[s].phase := WaitFree;
        endif;

      elsif is_hit(d) then
        c := hit_context(d);
        slots[s].phase := Idle;
        if slots[s].retry < RetryLimit then
          slots[s].seq := c.next_seq;
          slots[s].retry := slots[s].retry + 1;
          send_fabric(s, c.next_seq, d);
          issued[d] := (issued[d] + 1) % SeqSpace;
          c.next_seq := (c.next_seq + 1) % SeqSpace;
        else
          complete_final(slots[s].id, true);
          c.credits := c.credits + 1;
          free_slot(s);
        endif;
        write_context(d, c);

      elsif can_allocate() then
        allocate(d, k);
        slots[s].phase := WaitFill;
        slots[s].wait_mshr := k;
      else
        slots[s].phase := WaitFree;
      endif;
    endif;
  end;

  rule "reissue wakes on its fill"
    slots[s].phase = WaitFill
    & (!mshrs[slots[s].wait_mshr].valid | mshrs[slots[s].wait_mshr].state != Fetch)
  ==>
  begin
    undefine slots[s].wait_mshr;
    restart(s);
  end;
endruleset;

-- ownership

invariant "one way per destination"
  forall a: Way do forall b: Way do
    (a != b & ways[a].valid & ways[b].valid) -> ways[a].tag != ways[b].tag
  endforall endforall;

invariant "one MSHR per destination"
  forall a: MshrId do forall b: MshrId do
    (a != b & mshrs[a].valid & mshrs[b].valid) -> mshrs[a].dest != mshrs[b].dest
  endforall endforall;

invariant "no cached copy while fetching"
  forall k: MshrId do
    (mshrs[k].valid & mshrs[k].state != Filled) -> !is_hit(mshrs[k].dest)
  endforall;

invariant "no cached copy while writing back"
  forall d: Dest do writebacks[d].valid -> !is_hit(d) endforall;

invariant "pinned way holds its MSHR's context or nothing"
  forall k: MshrId do
    mshrs[k].valid ->
      (mshrs[k].state = Filled
         ? (ways[mshrs[k].way].valid & ways[mshrs[k].way].tag = mshrs[k].dest)
         : !ways[mshrs[k].way].valid)
  endforall;

-- data

invariant "seq conserved"
  forall d: Dest do owned_seq(d) = issued[d] endforall;

invariant "credits conserved"
  forall d: Dest do owned_credits(d) + outstanding(d) = InitialCredits endforall;

invariant "parked count matches its list"
  forall k: MshrId do mshrs[k].valid -> mshrs[k].count = lists[k].length endforall;

-- deadlock

liveness "every MSHR frees and every parked operation is replayed"
  forall k: MshrId do !mshrs[k].valid & !lists[k].open endforall;

liveness "every request completes"
  live_count = 0;
