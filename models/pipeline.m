-- TCC slice pipeline

const
  DestCount: 3;
  SlotCount: 2;
  MshrCount: 2;
  HostTagCount: 2;
  SeqSpace: 2;
  RetryLimit: 0;
  ParkDepth: 2;
  FabricDepth: 1;
  RequestBudget: 3;

type
  Dest: 0..DestCount-1;
  Way: 0..1;
  SlotId: 0..SlotCount-1;
  MshrId: 0..MshrCount-1;
  HostTag: 0..HostTagCount-1;
  Seq: 0..SeqSpace-1;
  Stage: 0..3;

  TagEntry: record
    valid: boolean;
    dirty: boolean;
    tag: Dest;
  end;
  TagWord: record
    ways: array [Way] of TagEntry;
    lru: Way;
  end;
  Context: record
    next_seq: Seq;
    credits: 0..1;
  end;
  Row: record
    seq: Seq;
    dest: Dest;
    host_tag: HostTag;
  end;

  Pending: enum { NotPending, Pass1, Pass2, Waiting };
  SlotFlop: record
    valid: boolean;
    retry: 0..RetryLimit;
    pending: Pending;
    seq_read: Seq;
    dest_read: Dest;
  end;
  Mshr: record
    valid: boolean;
    filled: boolean;
    dest: Dest;
    way: Way;
    count: 0..ParkDepth;
  end;

  -- SRAM contents and flops of one slice with a single set
  Slice: record
    tags: TagWord;
    contexts: array [Way] of Context;
    rows: array [SlotId] of Row;
    slots: array [SlotId] of SlotFlop;
    mshrs: array [MshrId] of Mshr;
  end;

  OpKind: enum { RequestOp, ResponseOp, FillOp, Pass1Op, Pass2Op };
  Op: record
    kind: OpKind;
    replay: boolean;
    dest: Dest;
    slot: SlotId;
    seq: Seq;
    host_tag: HostTag;
    mshr: MshrId;
  end;

  Outcome: enum { Park, Issue, Retry, Allocate, Fetch, Retire, Drop, Filled, Cancel, RowRead, Reissue, Timeout, Wait };
  Result: record
    outcome: Outcome;
    mshr: MshrId;
    slot: SlotId;
    seq: Seq;
    victim: Way;
    used: boolean;
    host_tag: HostTag;
    writeback: boolean;
    writeback_dest: Dest;
    writeback_context: Context;
  end;

  -- operation in flight with its P0 reads and its P3 writes
  Flight: record
    valid: boolean;
    op: Op;
    cam_hit: boolean;
    cam_mshr: MshrId;
    read_tags: TagWord;
    read_contexts: array [Way] of Context;
    read_row: Row;
    write_tags: boolean;
    tags: TagWord;
    write_context: boolean;
    context_way: Way;
    context: Context;
    write_row: boolean;
    row: Row;
  end;

  Bypass: record
    valid: boolean;
    tags: TagWord;
    write_context: boolean;
    context_way: Way;
    context: Context;
    write_row: boolean;
    row_slot: SlotId;
    row: Row;
  end;

  Response: record
    slot: SlotId;
    seq: Seq;
    dest: Dest;
  end;

var
  slice: Slice;
  reference: Slice;
  stages: array [Stage] of Flight;
  bypass: Bypass;
  since_start: 0..4;
  budget: 0..RequestBudget;

  memory: array [Dest] of Context;
  reference_memory: array [Dest] of Context;
  busy: array [HostTag] of boolean;
  fabric: array [0..FabricDepth-1] of Response;
  fabric_length: 0..FabricDepth;
  lists: array [MshrId] of array [0..ParkDepth-1] of Op;
  list_length: array [MshrId] of 0..ParkDepth;
  fill_sent: array [MshrId] of boolean;

-- decision shared by the pipeline and the one-at-a-time reference

function hit(s: Slice; d: Dest): boolean;
begin
  return exists v: Way do s.tags.ways[v].valid & s.tags.ways[v].tag = d endexists;
end;

function hit_way(s: Slice; d: Dest): Way;
begin
  for v: Way do
    if s.tags.ways[v].valid & s.tags.ways[v].tag = d then return v; endif;
  endfor;
  error "no way holds the destination";
end;

function pinned(s: Slice; w: Way): boolean;
begin
  return exists k: MshrId do s.mshrs[k].valid & s.mshrs[k].way = w endexists;
end;

function can_allocate(s: Slice): boolean;
begin
  return (exists k: MshrId do !s.mshrs[k].valid endexists)
       & (exists w: Way do !pinned(s, w) endexists);
end;

procedure clear_result(var r: Result);
begin
  r.mshr := 0;
  r.slot := 0;
  r.seq := 0;
  r.victim := 0;
  r.used := false;
  r.host_tag := 0;
  r.writeback := false;
  r.writeback_dest := 0;
  r.writeback_context.next_seq := 0;
  r.writeback_context.credits := 0;
end;

procedure use_way(var s: Slice; w: Way);
begin
  s.tags.lru := 1 - w;
end;

-- Allocate the lowest free MSHR and pin a victim chosen from the carried tag word and contexts.
procedure allocate(var s: Slice; d: Dest; count: 0..1; var r: Result);
var found: boolean;
    victim: Way;
begin
  found := false;
  for k: MshrId do
    if !found & !s.mshrs[k].valid then r.mshr := k; found := true; endif;
  endfor;
  assert found "no free MSHR";

  found := false;
  for w: Way do
    if !found & !s.tags.ways[w].valid & !pinned(s, w) then victim := w; found := true; endif;
  endfor;
  if !found & !pinned(s, s.tags.lru) then victim := s.tags.lru; found := true; endif;
  for w: Way do
    if !found & !pinned(s, w) then victim := w; found := true; endif;
  endfor;
  assert found "no unpinned way";

  r.victim := victim;
  if s.tags.ways[victim].valid & s.tags.ways[victim].dirty then
    r.writeback := true;
    r.writeback_dest := s.tags.ways[victim].tag;
    r.writeback_context := s.contexts[victim];
  endif;
  s.tags.ways[victim].valid := false;
  s.tags.ways[victim].dirty := false;
  s.tags.ways[victim].tag := 0;

  s.mshrs[r.mshr].valid := true;
  s.mshrs[r.mshr].filled := false;
  s.mshrs[r.mshr].dest := d;
  s.mshrs[r.mshr].way := victim;
  s.mshrs[r.mshr].count := count;
end;

procedure free_slot(var s: Slice; t: SlotId);
begin
  s.slots[t].valid := false;
  s.slots[t].retry := 0;
  if s.slots[t].pending != Pass2 then s.slots[t].pending := NotPending; endif;
end;

-- Wake every waiting reissue on any fill or MSHR free. A wake too early only
-- costs another pass.
procedure wake(var s: Slice);
begin
  for t: SlotId do
    if s.slots[t].pending = Waiting then s.slots[t].pending := Pass1; endif;
  endfor;
end;

procedure free_mshr(var s: Slice; k: MshrId);
begin
  s.mshrs[k].valid := false;
  wake(s);
end;

procedure decide(var s: Slice; op: Op; cam_hit: boolean; cam_mshr: MshrId;
                 fill_context: Context; var r: Result);
var w: Way;
    t: SlotId;
    found: boolean;
begin
  clear_result(r);
  switch op.kind

  case FillOp:
    w := s.mshrs[op.mshr].way;
    s.tags.ways[w].valid := true;
    s.tags.ways[w].dirty := false;
    s.tags.ways[w].tag := s.mshrs[op.mshr].dest;
    s.contexts[w] := fill_context;
    use_way(s, w);
    s.mshrs[op.mshr].filled := true;
    wake(s);
    if s.mshrs[op.mshr].count = 0 then free_mshr(s, op.mshr); endif;
    r.outcome := Filled;
    r.victim := w;
    r.used := true;

  case RequestOp:
    if cam_hit & !(op.replay & cam_mshr = op.mshr) then
      r.outcome := Park;
      r.mshr := cam_mshr;
    elsif hit(s, op.dest) then
      w := hit_way(s, op.dest);
      r.victim := w;
      r.used := true;
      found := false;
      for u: SlotId do
        if !found & !s.slots[u].valid & s.slots[u].pending = NotPending then t := u; found := true; endif;
      endfor;
      if s.contexts[w].credits = 0 | !found then
        r.outcome := Retry;
        r.host_tag := op.host_tag;
      else
        r.outcome := Issue;
        r.slot := t;
        r.seq := s.contexts[w].next_seq;
        s.rows[t].seq := r.seq;
        s.rows[t].dest := op.dest;
        s.rows[t].host_tag := op.host_tag;
        s.slots[t].valid := true;
        s.slots[t].retry := 0;
        s.contexts[w].next_seq := (r.seq + 1) % SeqSpace;
        s.contexts[w].credits := s.contexts[w].credits - 1;
      endif;
      s.tags.ways[w].dirty := true;
      use_way(s, w);
    else
      r.outcome := Allocate;
      allocate(s, op.dest, 1, r);
    endif;

  case ResponseOp:
    if cam_hit & !(op.replay & cam_mshr = op.mshr) then
      r.outcome := Park;
      r.mshr := cam_mshr;
    elsif hit(s, op.dest) then
      w := hit_way(s, op.dest);
      r.victim := w;
      r.used := true;
      if s.slots[op.slot].valid & s.rows[op.slot].seq = op.seq & s.rows[op.slot].dest = op.dest then
        r.outcome := Retire;
        r.slot := op.slot;
        r.seq := op.seq;
        r.host_tag := s.rows[op.slot].host_tag;
        s.contexts[w].credits := s.contexts[w].credits + 1;
        free_slot(s, op.slot);
      else
        r.outcome := Drop;
      endif;
      s.tags.ways[w].dirty := true;
      use_way(s, w);
    elsif can_allocate(s) then
      r.outcome := Allocate;
      allocate(s, op.dest, 1, r);
    else
      r.outcome := Drop;
    endif;

  case Pass1Op:
    if s.slots[op.slot].valid then
      r.outcome := RowRead;
      r.seq := s.rows[op.slot].seq;
      s.slots[op.slot].pending := Pass2;
      s.slots[op.slot].seq_read := r.seq;
      s.slots[op.slot].dest_read := s.rows[op.slot].dest;
    else
      r.outcome := Cancel;
      s.slots[op.slot].pending := NotPending;
    endif;

  case Pass2Op:
    if !s.slots[op.slot].valid | s.rows[op.slot].seq != s.slots[op.slot].seq_read then
      r.outcome := Cancel;
      s.slots[op.slot].pending := NotPending;
    elsif cam_hit then
      r.outcome := Wait;
      s.slots[op.slot].pending := Waiting;
    elsif !hit(s, op.dest) then
      if can_allocate(s) then
        r.outcome := Fetch;
        allocate(s, op.dest, 0, r);
      else
        r.outcome := Wait;
      endif;
      s.slots[op.slot].pending := Waiting;
    else
      w := hit_way(s, op.dest);
      r.victim := w;
      r.used := true;
      r.slot := op.slot;
      s.slots[op.slot].pending := NotPending;
      if s.slots[op.slot].retry < RetryLimit then
        r.outcome := Reissue;
        r.seq := s.contexts[w].next_seq;
        s.rows[op.slot].seq := r.seq;
        s.slots[op.slot].retry := s.slots[op.slot].retry + 1;
        s.contexts[w].next_seq := (r.seq + 1) % SeqSpace;
      else
        r.outcome := Timeout;
        r.seq := s.rows[op.slot].seq;
        r.host_tag := s.rows[op.slot].host_tag;
        s.contexts[w].credits := s.contexts[w].credits + 1;
        free_slot(s, op.slot);
      endif;
      s.tags.ways[w].dirty := true;
      use_way(s, w);
    endif;
  endswitch;

  if op.replay & op.kind != FillOp then
    s.mshrs[op.mshr].count := s.mshrs[op.mshr].count - 1;
    if s.mshrs[op.mshr].count = 0 then free_mshr(s, op.mshr); endif;
  endif;
  if r.outcome = Park then
    s.mshrs[r.mshr].count := s.mshrs[r.mshr].count + 1;
  endif;
end;

-- model-level effects of an outcome

procedure complete(h: HostTag);
begin
  assert busy[h] "host tag completed twice";
  busy[h] := false;
end;

procedure take_fabric(i: 0..FabricDepth-1);
begin
  for j: 0..FabricDepth-1 do
    if j >= i & j < FabricDepth - 1 then fabric[j] := fabric[j + 1]; endif;
  endfor;
  fabric_length := fabric_length - 1;
  undefine fabric[fabric_length];
end;

procedure send_fabric(t: SlotId; q: Seq; d: Dest);
var n: 0..FabricDepth;
begin
  -- Drop a response still in flight with a reused seq, because the real seq space outlives it.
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
  if fabric_length < FabricDepth then
    fabric[fabric_length].slot := t;
    fabric[fabric_length].seq := q;
    fabric[fabric_length].dest := d;
    fabric_length := fabric_length + 1;
  endif;
end;

procedure park(k: MshrId; op: Op);
var entry: Op;
begin
  assert list_length[k] < ParkDepth "park list overflow";
  entry := op;
  entry.replay := true;
  entry.mshr := k;
  lists[k][list_length[k]] := entry;
  list_length[k] := list_length[k] + 1;
end;

procedure apply(op: Op; r: Result);
begin
  switch r.outcome
  case Park, Allocate:
    park(r.mshr, op);
  case Issue:
    send_fabric(r.slot, r.seq, op.dest);
  case Reissue:
    send_fabric(r.slot, r.seq, op.dest);
  case Retry, Retire, Timeout:
    complete(r.host_tag);
  else
  endswitch;
  if r.writeback then memory[r.writeback_dest] := r.writeback_context; endif;
end;

-- P2 of the pipeline: forward the write of the operation that left P3 at the
-- last edge, decide, and compare with the reference.
procedure stage_p2(var f: Flight);
var view: Slice;
    expected: Result;
    actual: Result;
    ref_cam_hit: boolean;
    ref_cam_mshr: MshrId;
    fill_context: Context;
    cam_hit: boolean;
    cam_mshr: MshrId;
begin
  view := slice;
  view.tags := f.read_tags;
  view.contexts := f.read_contexts;
  view.rows[f.op.slot] := f.read_row;
  if bypass.valid then
    view.tags := bypass.tags;
    if bypass.write_context then view.contexts[bypass.context_way] := bypass.context; endif;
    if bypass.write_row & bypass.row_slot = f.op.slot then view.rows[f.op.slot] := bypass.row; endif;
  endif;

  -- reference first
  ref_cam_hit := false;
  ref_cam_mshr := 0;
  for k: MshrId do
    if reference.mshrs[k].valid & reference.mshrs[k].dest = f.op.dest then
      ref_cam_hit := true;
      ref_cam_mshr := k;
    endif;
  endfor;
  if f.op.kind = FillOp then
    fill_context := reference_memory[reference.mshrs[f.op.mshr].dest];
  else
    fill_context.next_seq := 0;
    fill_context.credits := 0;
  endif;
  decide(reference, f.op, ref_cam_hit, ref_cam_mshr, fill_context, expected);
  if expected.writeback then
    reference_memory[expected.writeback_dest] := expected.writeback_context;
  endif;

  -- pipeline
  if f.op.kind = FillOp then
    fill_context := memory[slice.mshrs[f.op.mshr].dest];
  endif;
  -- Correct the P0 match with the MSHR change of the operation ahead, which
  -- decided in this operation's P0 cycle and so was not seen by the match.
  cam_hit := f.cam_hit;
  cam_mshr := f.cam_mshr;
  if cam_hit & !slice.mshrs[cam_mshr].valid then cam_hit := false; endif;
  for k: MshrId do
    if !cam_hit & slice.mshrs[k].valid & slice.mshrs[k].dest = f.op.dest then
      cam_hit := true;
      cam_mshr := k;
    endif;
  endfor;
  decide(view, f.op, cam_hit, cam_mshr, fill_context, actual);
  assert actual = expected "pipeline outcome differs from the one-at-a-time reference";

  -- close the list of an MSHR that this operation freed
  for k: MshrId do
    if slice.mshrs[k].valid & !view.mshrs[k].valid then
      assert list_length[k] = 0 "MSHR freed with operations still parked";
      fill_sent[k] := false;
    endif;
  endfor;
  slice.slots := view.slots;
  slice.mshrs := view.mshrs;
  apply(f.op, actual);

  -- writes for P3
  f.write_tags := f.op.kind != Pass1Op;
  f.tags := view.tags;
  f.write_context := actual.used;
  f.context_way := actual.victim;
  f.context := view.contexts[actual.victim];
  f.write_row := actual.outcome = Issue | actual.outcome = Reissue;
  f.row := view.rows[actual.slot];
  f.op.slot := actual.slot;
  undefine f.read_tags;
  undefine f.read_contexts;
  undefine f.read_row;
  undefine f.cam_hit;
  undefine f.cam_mshr;
end;

-- one clock edge
procedure clock(start: boolean; op: Op);
begin
  -- one port per SRAM: no read and write on the same edge
  assert !(stages[0].valid & stages[3].valid) "SRAM read and write in one cycle";

  -- P0 reads the SRAMs and matches the MSHRs with the flops as they stand during the cycle
  if stages[0].valid then
    stages[0].read_tags := slice.tags;
    stages[0].read_contexts := slice.contexts;
    stages[0].read_row := slice.rows[stages[0].op.slot];
    stages[0].cam_hit := false;
    stages[0].cam_mshr := 0;
    for k: MshrId do
      if slice.mshrs[k].valid & slice.mshrs[k].dest = stages[0].op.dest then
        stages[0].cam_hit := true;
        stages[0].cam_mshr := k;
      endif;
    endfor;
  endif;

  if stages[2].valid then stage_p2(stages[2]); endif;

  -- P3 writes and leaves its data for the next P2
  undefine bypass;
  bypass.valid := false;
  if stages[3].valid then
    if stages[3].write_tags then slice.tags := stages[3].tags; endif;
    if stages[3].write_context then slice.contexts[stages[3].context_way] := stages[3].context; endif;
    if stages[3].write_row then slice.rows[stages[3].op.slot] := stages[3].row; endif;
    bypass.valid := true;
    bypass.tags := stages[3].tags;
    if !stages[3].write_tags then bypass.tags := slice.tags; endif;
    bypass.write_context := stages[3].write_context;
    bypass.context_way := stages[3].context_way;
    bypass.context := stages[3].context;
    bypass.write_row := stages[3].write_row;
    bypass.row_slot := stages[3].op.slot;
    bypass.row := stages[3].row;
  endif;

  -- advance
  stages[3] := stages[2];
  stages[2] := stages[1];
  stages[1] := stages[0];
  undefine stages[0];
  stages[0].valid := false;
  if start then
    stages[0].valid := true;
    stages[0].op := op;
    since_start := 1;
  elsif since_start < 4 then
    since_start := since_start + 1;
  endif;
end;

function may_start(): boolean;
begin
  return since_start = 2 | since_start = 4;
end;

function in_flight(kind: OpKind; t: SlotId): boolean;
begin
  return exists i: 0..2 do stages[i].valid & stages[i].op.kind = kind & stages[i].op.slot = t endexists;
end;

function parked_total(): 0..2*ParkDepth;
begin
  return list_length[0] + list_length[1];
end;

-- A request starts only if a free MSHR and an unpinned way remain beyond what
-- the operations already in flight may take.
function request_may_start(): boolean;
var claims: 0..3;
    free_mshrs: 0..MshrCount;
    free_ways: 0..2;
begin
  claims := 0;
  for i: 0..2 do
    if stages[i].valid & !stages[i].op.replay
       & (stages[i].op.kind = RequestOp | stages[i].op.kind = ResponseOp | stages[i].op.kind = Pass2Op) then
      claims := claims + 1;
    endif;
  endfor;
  free_mshrs := 0;
  for k: MshrId do
    if !slice.mshrs[k].valid then free_mshrs := free_mshrs + 1; endif;
  endfor;
  free_ways := 0;
  for w: Way do
    if !pinned(slice, w) then free_ways := free_ways + 1; endif;
  endfor;
  return free_mshrs > claims & free_ways > claims;
end;

function quiet(): boolean;
begin
  return forall i: Stage do !stages[i].valid endforall;
end;

startstate "reset"
begin
  undefine slice;
  for w: Way do
    slice.tags.ways[w].valid := false;
    slice.tags.ways[w].dirty := false;
    slice.tags.ways[w].tag := 0;
    slice.contexts[w].next_seq := 0;
    slice.contexts[w].credits := 0;
  endfor;
  slice.tags.lru := 0;
  for t: SlotId do
    slice.rows[t].seq := 0;
    slice.rows[t].dest := 0;
    slice.rows[t].host_tag := 0;
    slice.slots[t].valid := false;
    slice.slots[t].retry := 0;
    slice.slots[t].pending := NotPending;
    slice.slots[t].seq_read := 0;
    slice.slots[t].dest_read := 0;
  endfor;
  for k: MshrId do
    slice.mshrs[k].valid := false;
    slice.mshrs[k].filled := false;
    slice.mshrs[k].dest := 0;
    slice.mshrs[k].way := 0;
    slice.mshrs[k].count := 0;
  endfor;
  reference := slice;

  undefine stages;
  for i: Stage do stages[i].valid := false; endfor;
  undefine bypass;
  bypass.valid := false;
  since_start := 4;
  budget := RequestBudget;

  for d: Dest do
    memory[d].next_seq := 0;
    memory[d].credits := 1;
  endfor;
  reference_memory := memory;
  for h: HostTag do busy[h] := false; endfor;
  undefine fabric;
  fabric_length := 0;
  undefine lists;
  for k: MshrId do
    list_length[k] := 0;
    fill_sent[k] := false;
  endfor;
end;

-- scheduler

rule "idle cycle"
  !quiet() | since_start < 4
==>
var op: Op;
begin
  undefine op;
  clock(false, op);
end;

ruleset d: Dest; h: HostTag do
  rule "start a request"
    may_start() & budget > 0 & !busy[h] & (h = 0 | busy[0]) & request_may_start() & parked_total() < ParkDepth
  ==>
  var op: Op;
  begin
    budget := budget - 1;
    busy[h] := true;
    op.kind := RequestOp;
    op.replay := false;
    op.dest := d;
    op.slot := 0;
    op.seq := 0;
    op.host_tag := h;
    op.mshr := 0;
    clock(true, op);
  end;
endruleset;

ruleset i: 0..FabricDepth-1 do
  rule "start a response"
    may_start() & i < fabric_length & parked_total() < ParkDepth
  ==>
  var op: Op;
  begin
    op.kind := ResponseOp;
    op.replay := false;
    op.dest := fabric[i].dest;
    op.slot := fabric[i].slot;
    op.seq := fabric[i].seq;
    op.host_tag := 0;
    op.mshr := 0;
    take_fabric(i);
    clock(true, op);
  end;

  rule "fabric loses a response"
    i < fabric_length & quiet()
  ==>
  begin
    take_fabric(i);
  end;
endruleset;

ruleset k: MshrId do
  rule "start a fill"
    may_start() & slice.mshrs[k].valid & !slice.mshrs[k].filled & !fill_sent[k]
  ==>
  var op: Op;
  begin
    fill_sent[k] := true;
    op.kind := FillOp;
    op.replay := false;
    op.dest := slice.mshrs[k].dest;
    op.slot := 0;
    op.seq := 0;
    op.host_tag := 0;
    op.mshr := k;
    clock(true, op);
  end;

  rule "start a replay"
    may_start() & fill_sent[k] & list_length[k] > 0
  ==>
  var op: Op;
  begin
    op := lists[k][0];
    for j: 0..ParkDepth-1 do
      if j < ParkDepth - 1 then lists[k][j] := lists[k][j + 1]; endif;
    endfor;
    list_length[k] := list_length[k] - 1;
    undefine lists[k][list_length[k]];
    clock(true, op);
  end;
endruleset;

ruleset t: SlotId do
  rule "start reissue pass 1"
    may_start() & slice.slots[t].pending = Pass1 & !in_flight(Pass1Op, t) & !in_flight(Pass2Op, t)
  ==>
  var op: Op;
  begin
    op.kind := Pass1Op;
    op.replay := false;
    op.dest := 0;
    op.slot := t;
    op.seq := 0;
    op.host_tag := 0;
    op.mshr := 0;
    clock(true, op);
  end;

  rule "start reissue pass 2"
    may_start() & slice.slots[t].pending = Pass2 & !in_flight(Pass1Op, t) & !in_flight(Pass2Op, t)
  ==>
  var op: Op;
  begin
    op.kind := Pass2Op;
    op.replay := false;
    op.dest := slice.slots[t].dest_read;
    op.slot := t;
    op.seq := slice.slots[t].seq_read;
    op.host_tag := 0;
    op.mshr := 0;
    clock(true, op);
  end;

  rule "slot reaches its age"
    quiet() & slice.slots[t].valid & slice.slots[t].pending = NotPending
    & reference.slots[t].valid & reference.slots[t].pending = NotPending
  ==>
  begin
    slice.slots[t].pending := Pass1;
    reference.slots[t].pending := Pass1;
  end;
endruleset;

-- Once the budget is spent and all is quiet the run may rest here. Every run
-- is finite, so any other state without a move is a deadlock or a lost operation.
rule "host is done"
  budget = 0 & quiet() & since_start = 4 & fabric_length = 0
  & (forall h: HostTag do !busy[h] endforall)
==>
begin
end;

-- checks

invariant "pipeline matches the reference when idle"
  quiet() -> (slice = reference & memory = reference_memory);

invariant "one way per destination"
  !(slice.tags.ways[0].valid & slice.tags.ways[1].valid & slice.tags.ways[0].tag = slice.tags.ways[1].tag);

invariant "one MSHR per destination"
  !(slice.mshrs[0].valid & slice.mshrs[1].valid & slice.mshrs[0].dest = slice.mshrs[1].dest);
