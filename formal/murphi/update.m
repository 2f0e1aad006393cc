-- Host updates, lookup read pairs and the drain fence, as messages.

const
  FAULT      : 0;  -- 0 is the specified design, 1 to 6 each plant one known error
  FRAMES     : 2;
  WRITE_SLOTS : 2;
  READ_SLOTS : 2;

type
  FrameId  : scalarset(FRAMES);
  Bucket   : 0..2;        -- hashed words, half 0 holds 0 and 1, half 1 holds 2
  HashKey  : enum { KeyA, KeyB, KeyN };
  DirectKey : enum { KeyD0, KeyD1 };  -- the two slots of one direct word
  RwIndex  : 0..2;
  Customer : 0..3;        -- rewrite entry contents, 0 when never written
  WriteSeq : 0..7;

  Entry : record
    valid  : boolean;
    key    : HashKey;
    result : RwIndex;     -- terminate with this rewrite index
  end;

  Slot : record
    valid  : boolean;
    result : RwIndex;
  end;

  WriteMsg : record
    direct : boolean;
    bucket : Bucket;
    entry  : Entry;
    slots  : array [DirectKey] of Slot;
    seq    : WriteSeq;
  end;

  Stage : enum {
    Idle,
    Waiting,              -- tagged at the parser, held in the ingress buffer or lookup engine
    Requested,            -- read request queued at the SRAM arbiter
    Reading,              -- first read of the pair done
    Forwarding,           -- decision known, frame on its way to the egress queue
    Queued                -- in the egress queue, fence count already released (FAULT 4 only)
  };

  Frame : record
    stage    : Stage;
    hashed   : boolean;
    hash_key : HashKey;
    direct_key : DirectKey;
    gen      : boolean;
    present  : boolean;   -- key was in the table when the first read executed
    hit0     : boolean;
    result0  : RwIndex;
    index    : RwIndex;
    expect   : Customer;
  end;

  HostStep : enum {
    MoveB, MoveA, InsertN, InsertD1,
    WriteRewrite, SwitchA, WaitWrites, RequestFence, PollFence, FreeOld, ReuseOld,
    Done
  };

var
  -- SRAM and on-chip tables
  bucket    : array [Bucket] of Entry;
  word_d    : array [DirectKey] of Slot;
  rewrite   : array [RwIndex] of Customer;
  free      : array [RwIndex] of boolean;

  -- table contents the host has committed, ghost
  present   : array [HashKey] of boolean;
  present_d : array [DirectKey] of boolean;

  -- arbiter queues
  writes    : array [0..WRITE_SLOTS-1] of WriteMsg;
  write_count : 0..WRITE_SLOTS;
  reads     : array [0..READ_SLOTS-1] of FrameId;
  read_count : 0..READ_SLOTS;
  pair_owner : FrameId;
  in_pair   : boolean;
  next_seq  : WriteSeq;
  done_seq  : WriteSeq;

  -- drain fence
  gen       : boolean;
  in_flight : array [boolean] of 0..FRAMES;
  busy      : boolean;

  host      : HostStep;
  frames    : array [FrameId] of Frame;

-- HASHES
function h0(k : HashKey) : Bucket;
begin
  switch k
  case KeyA: return 0;
  case KeyB: return 1;
  case KeyN: return 0;
  endswitch;
end;

function h1(k : HashKey) : Bucket;
begin
  return 2;
end;

function frames_of(g : boolean) : 0..FRAMES;
var n : 0..FRAMES;
begin
  n := 0;
  for f : FrameId do
    if frames[f].stage != Idle & frames[f].gen = g then n := n + 1; endif;
  endfor;
  return n;
end;

-- HOST WRITES
procedure queue_write(msg : WriteMsg);
var m : WriteMsg;
begin
  assert write_count < WRITE_SLOTS "host overran the write queue";
  m := msg;
  m.seq := next_seq;
  next_seq := (next_seq + 1) % 8;
  writes[write_count] := m;
  write_count := write_count + 1;
end;

procedure queue_bucket(b : Bucket; k : HashKey; r : RwIndex);
var m : WriteMsg;
begin
  undefine m;
  m.direct := false;
  m.bucket := b;
  m.entry.valid := true;
  m.entry.key := k;
  m.entry.result := r;
  queue_write(m);
end;

procedure execute_write(position : 0..WRITE_SLOTS-1);
var m : WriteMsg;
begin
  m := writes[position];
  if FAULT != 6 then
    assert m.seq = done_seq "write executed out of order";
  endif;
  done_seq := (done_seq + 1) % 8;

  for i : 0..WRITE_SLOTS-2 do
    if i >= position & i + 1 < write_count then writes[i] := writes[i+1]; endif;
  endfor;
  write_count := write_count - 1;
  undefine writes[write_count];

  if m.direct then
    word_d := m.slots;
    for d : DirectKey do
      if m.slots[d].valid then present_d[d] := true; endif;
    endfor;
  else
    bucket[m.bucket] := m.entry;
    if m.entry.key = KeyN then present[KeyN] := true; endif;
  endif;
end;

-- RESPONSES
procedure finish_lookup(f : FrameId; hit : boolean; r : RwIndex);
begin
  undefine frames[f].present;
  undefine frames[f].hit0;
  undefine frames[f].result0;
  if hit then
    assert !free[r] "lookup returned a freed rewrite index";
    frames[f].index := r;
    frames[f].expect := rewrite[r];
    frames[f].stage := Forwarding;
  else
    in_flight[frames[f].gen] := in_flight[frames[f].gen] - 1;
    undefine frames[f];
    frames[f].stage := Idle;
  endif;
end;

procedure deliver_direct(f : FrameId);
var s : Slot;
begin
  if frames[f].stage != Requested | frames[f].hashed then
    error "direct response that no frame expects";
  endif;
  s := word_d[frames[f].direct_key];
  if present_d[frames[f].direct_key] then
    assert s.valid "present direct label not found";
  endif;
  finish_lookup(f, s.valid, s.result);
end;

procedure deliver_second(f : FrameId);
var e : Entry;
    hit1 : boolean;
    k : HashKey;
begin
  if frames[f].stage != Reading then
    error "second read of a pair that no frame expects";
  endif;
  k := frames[f].hash_key;
  e := bucket[h1(k)];
  hit1 := e.valid & e.key = k;
  if frames[f].present then
    assert frames[f].hit0 | hit1 "present key missed by a read pair";
  endif;
  if frames[f].hit0 then
    finish_lookup(f, true, frames[f].result0);
  else
    finish_lookup(f, hit1, e.result);
  endif;
end;

startstate "tables loaded"
begin
  undefine bucket;
  bucket[0].valid := true;  bucket[0].key := KeyA; bucket[0].result := 0;
  bucket[1].valid := false;
  bucket[2].valid := true;  bucket[2].key := KeyB; bucket[2].result := 2;
  undefine word_d;
  word_d[KeyD0].valid := true;  word_d[KeyD0].result := 2;
  word_d[KeyD1].valid := false;

  rewrite[0] := 1;  rewrite[1] := 0;  rewrite[2] := 1;
  free[0] := false; free[1] := true;  free[2] := false;

  present[KeyA] := true;  present[KeyB] := true;  present[KeyN] := false;
  present_d[KeyD0] := true;  present_d[KeyD1] := false;

  undefine writes;   write_count := 0;
  undefine reads;    read_count := 0;
  undefine pair_owner;
  in_pair := false;
  next_seq := 0;     done_seq := 0;

  gen := false;
  in_flight[false] := 0;  in_flight[true] := 0;
  busy := false;

  host := MoveB;
  for f : FrameId do
    undefine frames[f];
    frames[f].stage := Idle;
  endfor;
end;

-- HOST
function queues_word(h : HostStep) : boolean;
begin
  return h = MoveB | h = MoveA | h = InsertN | h = InsertD1 | h = SwitchA;
end;

rule "host step" host != Done & (write_count < WRITE_SLOTS | !queues_word(host)) ==>
var m : WriteMsg;
begin
  switch host

  -- cuckoo chain for KeyN, written from the free end
  case MoveB:
    if FAULT = 2 then queue_bucket(0, KeyN, 2); else queue_bucket(1, KeyB, 2); endif;
    host := MoveA;
  case MoveA:
    queue_bucket(2, KeyA, 0);
    host := InsertN;
  case InsertN:
    if FAULT = 2 then queue_bucket(1, KeyB, 2); else queue_bucket(0, KeyN, 2); endif;
    host := InsertD1;

  -- second label of the direct word, other slot from the shadow copy
  case InsertD1:
    undefine m;
    m.direct := true;
    m.slots[KeyD0].valid := FAULT != 5;
    if FAULT != 5 then m.slots[KeyD0].result := 2; endif;
    m.slots[KeyD1].valid := true;
    m.slots[KeyD1].result := 2;
    queue_write(m);
    host := WriteRewrite;

  -- retarget KeyA from rewrite index 0 to 1
  case WriteRewrite:
    assert free[1] "host wrote a rewrite index in use";
    rewrite[1] := 2;
    free[1] := false;
    host := SwitchA;
  case SwitchA:
    queue_bucket(2, KeyA, 1);
    host := WaitWrites;
  case WaitWrites:
    if FAULT = 3 | write_count = 0 then host := RequestFence; endif;
  case RequestFence:
    if !busy then
      busy := true;
      gen := !gen;
    endif;
    host := PollFence;
  case PollFence:
    if !busy then host := FreeOld; endif;
  case FreeOld:
    free[0] := true;
    host := ReuseOld;
  case ReuseOld:
    rewrite[0] := 3;
    free[0] := false;
    host := Done;
  endswitch;
end;

-- SRAM ARBITER
rule "arbiter write" write_count > 0 & (!in_pair | FAULT = 1) ==>
begin
  execute_write(0);
end;

rule "arbiter write out of order" FAULT = 6 & write_count > 1 & !in_pair ==>
begin
  execute_write(1);
end;

rule "arbiter read" read_count > 0 & !in_pair ==>
var f : FrameId;
begin
  f := reads[0];
  for i : 0..READ_SLOTS-2 do
    if i + 1 < read_count then reads[i] := reads[i+1]; endif;
  endfor;
  read_count := read_count - 1;
  undefine reads[read_count];

  if frames[f].hashed then
    if frames[f].stage != Requested then error "pair request that no frame expects"; endif;
    frames[f].present := present[frames[f].hash_key];
    frames[f].hit0 := bucket[h0(frames[f].hash_key)].valid & bucket[h0(frames[f].hash_key)].key = frames[f].hash_key;
    if frames[f].hit0 then frames[f].result0 := bucket[h0(frames[f].hash_key)].result; endif;
    frames[f].stage := Reading;
    pair_owner := f;
    in_pair := true;
  else
    deliver_direct(f);
  endif;
end;

rule "arbiter second read" in_pair ==>
begin
  in_pair := false;
  deliver_second(pair_owner);
  undefine pair_owner;
end;

-- FENCE
rule "fence done" busy & in_flight[!gen] = 0 ==>
begin
  busy := false;
end;

-- FRAMES
ruleset f : FrameId do

  ruleset k : HashKey do
    rule "hashed frame arrives" frames[f].stage = Idle ==>
    begin
      frames[f].stage := Waiting;
      frames[f].hashed := true;
      frames[f].hash_key := k;
      frames[f].gen := gen;
      in_flight[gen] := in_flight[gen] + 1;
    end;
  end;

  ruleset d : DirectKey do
    rule "direct frame arrives" frames[f].stage = Idle ==>
    begin
      frames[f].stage := Waiting;
      frames[f].hashed := false;
      frames[f].direct_key := d;
      frames[f].gen := gen;
      in_flight[gen] := in_flight[gen] + 1;
    end;
  end;

  rule "lookup issued" frames[f].stage = Waiting & read_count < READ_SLOTS ==>
  begin
    reads[read_count] := f;
    read_count := read_count + 1;
    frames[f].stage := Requested;
  end;

  rule "frame admitted to egress queue" frames[f].stage = Forwarding & FAULT = 4 ==>
  begin
    in_flight[frames[f].gen] := in_flight[frames[f].gen] - 1;
    frames[f].stage := Queued;
  end;

  rule "frame leaves egress" frames[f].stage = Queued | (frames[f].stage = Forwarding & FAULT != 4) ==>
  begin
    assert !free[frames[f].index] "frame used a freed rewrite index";
    assert rewrite[frames[f].index] = frames[f].expect "frame left with another header than its lookup chose";
    if frames[f].stage = Forwarding then
      in_flight[frames[f].gen] := in_flight[frames[f].gen] - 1;
    endif;
    undefine frames[f];
    frames[f].stage := Idle;
  end;

end;

-- PROPERTIES
invariant "keys stay in one of their buckets"
  forall k : HashKey do
    !present[k] | (bucket[h0(k)].valid & bucket[h0(k)].key = k) | (bucket[h1(k)].valid & bucket[h1(k)].key = k)
  endforall;

invariant "fence count matches frames"
  FAULT = 4 | forall g : boolean do in_flight[g] = frames_of(g) endforall;

liveness "updates finish and frames drain"
  host = Done & write_count = 0 & !busy & forall f : FrameId do frames[f].stage = Idle endforall;
