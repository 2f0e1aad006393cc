-- Lookup pipeline across core_clk and lookup_clk, one rule per clock edge.

const
  FAULT        : 0;  -- 0 is the design, 1 to 8 each plant one known error
  PORTS        : 2;
  CONTEXTS     : 2;
  CREDITS      : 1;  -- lookups outstanding per port, also release slots
  AGES         : 4;  -- request ages kept, more than CREDITS
  HOLD         : true;  -- write pointers kept through a reset, zeroed in the low wait
  DEPTH        : 2;  -- entries of the decision, read and response crossings (16, 32, 32 in the RTL)
  REQ_DEPTH    : 2;  -- entries of the request crossing (16 in the RTL), at least DEPTH
  MAX_ITER     : 2;
  SRAM_STAGES  : 1;  -- between the read crossing and the response register
  LOW_CYCLES   : 4;
  RETRY_CYCLES : 8;
  RESET_STAGES : 3;
  RESETS       : 1;  -- resets of either domain in one run
  HOLD_RESETS  : true;   -- a reset may stay asserted for any number of edges
  EPOCHS       : 4;
  STALLS       : false;  -- SRAM reads held back by writes and pairs
  LATE         : false;  -- the SRAM may hold its responses for any number of edges
  STALE_MEETS  : false;  -- a stale response must be seen to meet a waiting context

type
  Port    : 0..PORTS-1;
  Ctx     : 0..CONTEXTS-1;
  Seq     : 0..CREDITS-1;
  Ident   : 0..AGES-1;
  Size    : 1..REQ_DEPTH;
  Ptr     : 0..2*REQ_DEPTH-1;
  Epoch   : 0..EPOCHS-1;
  Iter    : 1..MAX_ITER;
  Credit  : 0..CREDITS;

  Payload : record
    port       : Port;
    ident      : Ident;   -- age of the request within its port, checker only
    ctx        : Ctx;
    lk_epoch   : Epoch;
    core_epoch : Epoch;
  end;

  -- cdc_fifo, pointers in binary; a crossing of fewer entries leaves the rest undefined
  Fifo : record
    mem        : array [0..REQ_DEPTH-1] of Payload;
    wr_up      : boolean;
    wr_started : boolean;
    wr_ready   : boolean;
    wr_wait    : 0..RETRY_CYCLES;
    wr_bin     : Ptr;
    rd_up_s1   : boolean;
    rd_up_s2   : boolean;
    rd_ptr_s1  : Ptr;
    rd_ptr_s2  : Ptr;
    rd_up      : boolean;
    rd_seen_low : boolean;
    rd_bin     : Ptr;
    wr_up_s1   : boolean;
    wr_up_s2   : boolean;
    wr_ptr_s1  : Ptr;
    wr_ptr_s2  : Ptr;
  end;

  CtxState : enum { Free, Wait, Stranded };  -- Stranded, FAULT 6 only

  Context : record
    state : CtxState;
    port  : Port;
    ident : Ident;
    seq   : Seq;
    iter  : Iter;
  end;

  Release : record
    full  : boolean;
    ident : Ident;
  end;

  Stage : record
    valid : boolean;
    tag   : Payload;
  end;

  Answer : record
    valid : boolean;
    reset : boolean;   -- LOOKUP_RESET from the core half
    port  : Port;
    ident : Ident;
  end;

  Reset : record
    held  : boolean;    -- asynchronous reset still asserted
    count : 0..RESET_STAGES;  -- edges until release, 0 when running
  end;

  Offer : record
    valid : boolean;
    port  : Port;
  end;

var
  -- crossings, written on the left side
  requests   : Fifo;   -- core to lookup
  decisions  : Fifo;   -- lookup to core
  reads      : Fifo;   -- lookup to core
  responses  : Fifo;   -- core to lookup

  -- clocks and resets
  core_since_lookup : 0..2;
  core_reset  : Reset;
  lk_reset    : Reset;
  resets_left : 0..RESETS;

  -- core_clk
  core_epoch  : Epoch;
  core_live   : 0..2;
  lk_epoch_c1 : Epoch;
  lk_epoch_c2 : Epoch;
  lost        : boolean;
  held        : Stage;
  accept_q    : boolean;
  accept_port : Port;
  answer      : Answer;
  sram        : array [0..SRAM_STAGES] of Stage;   -- the last entry is empty between edges
  rsp_q       : Stage;   -- valid when current in both epochs
  pending     : array [Port] of Credit;
  live_meta   : boolean;   -- lookup reset synchronizer, first two stages
  live_settled : boolean;
  lk_ready    : boolean;
  lk_down_edges : 0..3;    -- core edges into a lookup reset, checker only

  -- ingress, core_clk
  offer       : Offer;     -- lk_valid and the port of lk_req
  credits_used : array [Port] of Credit;
  pushed      : Answer;    -- dec_push with the port's decision copy

  -- lookup_clk
  lk_epoch    : Epoch;
  run_q       : boolean;
  from_reset  : boolean;   -- no run since the last reset, FAULT 3 only
  core_epoch_l1 : Epoch;
  core_epoch_l2 : Epoch;
  contexts    : array [Ctx] of Context;
  issue       : Stage;   -- issue pipeline, one stage here
  rsp_take    : Stage;
  seq_next    : array [Port] of Seq;
  head        : array [Port] of Seq;
  release     : array [Port] of array [Seq] of Release;
  leaving     : Stage;   -- decision between the release buffer and the crossing

-- CROSSING FIFO
function wr_running(q : Fifo) : boolean;
begin
  return q.wr_up & q.wr_started;
end;

function rd_running(q : Fifo) : boolean;
begin
  return q.rd_up & q.wr_up_s2;
end;

function rd_valid(q : Fifo) : boolean;
begin
  return rd_running(q) & q.rd_bin != q.wr_ptr_s2;
end;

-- Every word popped must have been written since the two sides last started
procedure check_head(q : Fifo; depth : Size);
begin
  assert !isundefined(q.mem[q.rd_bin % depth].port) "crossing read a word that was not written";
end;

procedure wr_reset(var q : Fifo);
begin
  q.wr_up := false;
  q.wr_started := false;
  q.wr_ready := false;
  q.wr_wait := 0;
  if !HOLD then q.wr_bin := 0; endif;
  q.rd_up_s1 := false;
  q.rd_up_s2 := false;
  q.rd_ptr_s1 := 0;
  q.rd_ptr_s2 := 0;
end;

procedure rd_reset(var q : Fifo);
begin
  q.rd_up := false;
  q.rd_seen_low := false;
  q.rd_bin := 0;
  q.wr_up_s1 := FAULT != 5;   -- high, so only a low really sampled counts
  q.wr_up_s2 := FAULT != 5;
  q.wr_ptr_s1 := 0;
  q.wr_ptr_s2 := 0;
end;

-- A write is taken when wr_ready was high before the edge. It is never read if
-- the write side drops at the same edge, as in the RTL.
procedure wr_edge(var q : Fifo; depth : Size; push : boolean; data : Payload);
var up_seen : boolean;
    ptr_seen : Ptr;
    bin_next : Ptr;
    ready_next : boolean;
begin
  up_seen := q.rd_up_s2;
  ptr_seen := q.rd_ptr_s2;
  q.rd_up_s2 := q.rd_up_s1;
  q.rd_up_s1 := q.rd_up;
  q.rd_ptr_s2 := q.rd_ptr_s1;
  q.rd_ptr_s1 := q.rd_bin;

  assert !push | q.wr_ready "crossing written without wr_ready";
  bin_next := q.wr_bin;
  if push then bin_next := (bin_next + 1) % (2*depth); endif;
  ready_next := (q.wr_started | q.wr_up & up_seen & ptr_seen = 0)
                & (bin_next + 2*depth - ptr_seen) % (2*depth) != depth;

  if q.wr_started & !up_seen then
    q.wr_up := false;
    q.wr_started := false;
    q.wr_ready := false;
    q.wr_wait := 0;
    if !HOLD then
      q.wr_bin := 0;
    elsif push then
      q.mem[q.wr_bin % depth] := data;
      q.wr_bin := bin_next;
    endif;
  elsif !q.wr_up then
    q.wr_ready := ready_next;
    if HOLD & q.wr_wait = LOW_CYCLES / 2 then q.wr_bin := 0; endif;
    if q.wr_wait < LOW_CYCLES then
      q.wr_wait := q.wr_wait + 1;
    elsif !up_seen then
      q.wr_up := true;
      q.wr_wait := 0;
    endif;
  elsif !q.wr_started then
    q.wr_ready := ready_next;
    q.wr_started := up_seen & ptr_seen = 0;
    if !up_seen & q.wr_wait = RETRY_CYCLES then
      q.wr_up := false;
      q.wr_wait := 0;
    elsif q.wr_started then
      q.wr_wait := 0;   -- unused while running
    else
      q.wr_wait := (q.wr_wait + 1) % (RETRY_CYCLES + 1);
    endif;
  else
    q.wr_ready := ready_next;
    if push then
      q.mem[q.wr_bin % depth] := data;
      q.wr_bin := bin_next;
    endif;
  endif;
end;

procedure rd_edge(var q : Fifo; depth : Size; pop : boolean);
var up_seen : boolean;
begin
  up_seen := q.wr_up_s2;
  q.wr_up_s2 := q.wr_up_s1;
  q.wr_up_s1 := q.wr_up;
  q.wr_ptr_s2 := q.wr_ptr_s1;
  q.wr_ptr_s1 := q.wr_bin;

  if q.rd_up & !up_seen then
    q.rd_up := false;
    q.rd_seen_low := true;
    q.rd_bin := 0;
  elsif !q.rd_up then
    if !up_seen then
      q.rd_seen_low := true;
    elsif q.rd_seen_low then
      q.rd_up := true;
      q.rd_seen_low := false;
    endif;
  elsif pop then
    undefine q.mem[q.rd_bin % depth];
    q.rd_bin := (q.rd_bin + 1) % (2*depth);
  endif;
end;

-- REQUEST AGES
-- A request is known by its age, the number of requests its port has offered
-- since, itself included, modulo AGES, which is more than CREDITS. The oldest
-- request of a port is as old as the number of credits the port has in use.
-- Ages keep the absolute request number out of the state, which would multiply
-- it by AGES per port and change no comparison.
procedure age_payload(var x : Payload; p : Port);
begin
  if !isundefined(x.port) then
    if x.port = p & !isundefined(x.ident) then x.ident := (x.ident + 1) % AGES; endif;
  endif;
end;

procedure age_fifo(var q : Fifo; p : Port);
begin
  for i : 0..REQ_DEPTH-1 do age_payload(q.mem[i], p); endfor;
end;

procedure age_port(p : Port);
begin
  age_fifo(requests, p);
  age_fifo(decisions, p);
  age_fifo(reads, p);
  age_fifo(responses, p);
  age_payload(held.tag, p);
  for s : 0..SRAM_STAGES do age_payload(sram[s].tag, p); endfor;
  age_payload(rsp_q.tag, p);
  age_payload(issue.tag, p);
  age_payload(rsp_take.tag, p);
  age_payload(leaving.tag, p);
  if answer.valid then
    if answer.port = p & !answer.reset then answer.ident := (answer.ident + 1) % AGES; endif;
  endif;
  if pushed.valid then
    if pushed.port = p & !pushed.reset then pushed.ident := (pushed.ident + 1) % AGES; endif;
  endif;
  for c : Ctx do
    if contexts[c].state != Free then
      if contexts[c].port = p then contexts[c].ident := (contexts[c].ident + 1) % AGES; endif;
    endif;
  endfor;
  for s : Seq do
    if release[p][s].full then release[p][s].ident := (release[p][s].ident + 1) % AGES; endif;
  endfor;
end;

-- DOMAIN RESETS
procedure reset_core();
begin
  wr_reset(requests);
  rd_reset(decisions);
  rd_reset(reads);
  wr_reset(responses);
  core_live := 0;
  lk_epoch_c1 := 0;
  lk_epoch_c2 := 0;
  lost := true;
  undefine held;
  held.valid := false;
  accept_q := false;
  undefine accept_port;
  undefine answer;
  answer.valid := false;
  for s : 0..SRAM_STAGES do
    undefine sram[s];
    sram[s].valid := false;
  endfor;
  undefine rsp_q;
  rsp_q.valid := false;
  live_meta := false;
  live_settled := false;
  lk_ready := false;
  lk_down_edges := 0;
  undefine offer;
  offer.valid := false;
  undefine pushed;
  pushed.valid := false;
  for p : Port do
    pending[p] := 0;
    credits_used[p] := 0;
  endfor;
end;

procedure flush_contexts();
begin
  for c : Ctx do
    undefine contexts[c];
    contexts[c].state := Free;
  endfor;
end;

procedure flush_release();
begin
  for p : Port do
    seq_next[p] := 0;
    head[p] := 0;
    for s : Seq do
      undefine release[p][s];
      release[p][s].full := false;
    endfor;
  endfor;
end;

procedure reset_lookup();
begin
  rd_reset(requests);
  wr_reset(decisions);
  wr_reset(reads);
  rd_reset(responses);
  run_q := false;
  from_reset := FAULT = 3;
  core_epoch_l1 := 0;
  core_epoch_l2 := 0;
  undefine issue;
  issue.valid := false;
  undefine rsp_take;
  rsp_take.valid := false;
  undefine leaving;
  leaving.valid := false;
  flush_contexts();
  flush_release();
end;

startstate "power up"
begin
  undefine requests;   undefine decisions;
  undefine reads;      undefine responses;
  requests.wr_bin := 0;   decisions.wr_bin := 0;   -- configuration value
  reads.wr_bin := 0;      responses.wr_bin := 0;
  core_since_lookup := 0;
  core_reset.held := false;
  core_reset.count := RESET_STAGES;
  lk_reset.held := false;
  lk_reset.count := RESET_STAGES;
  resets_left := RESETS;
  core_epoch := 0;
  lk_epoch := 0;
  reset_core();
  reset_lookup();
end;

-- ASYNCHRONOUS RESETS
-- A reset is held for any number of edges of either clock, then passes the
-- reset synchronizer.
rule "core reset asserted" resets_left > 0 & core_reset.count = 0 ==>
begin
  resets_left := resets_left - 1;
  core_reset.held := HOLD_RESETS;
  core_reset.count := RESET_STAGES;
  reset_core();
end;

rule "core reset released" core_reset.held ==>
begin
  core_reset.held := false;
end;

rule "lookup reset asserted" resets_left > 0 & lk_reset.count = 0 ==>
begin
  resets_left := resets_left - 1;
  lk_reset.held := HOLD_RESETS;
  lk_reset.count := RESET_STAGES;
  reset_lookup();
end;

rule "lookup reset released" lk_reset.held ==>
begin
  lk_reset.held := false;
end;

-- LOOKUP_CLK EDGE
ruleset final : boolean do
rule "lookup edge" core_since_lookup >= 1 ==>
var run, rsp_pop, rd_push, req_pop, dec_push, can_pick, live, decoded, have_free, have_drain : boolean;
    rsp, req, tag, out : Payload;
    ctx, alloc_ctx : Ctx;
    drain_port : Port;
    epoch_view : Epoch;
begin
  core_since_lookup := 0;

  if lk_reset.count > 0 then
    if !lk_reset.held then lk_reset.count := lk_reset.count - 1; endif;
  else
    epoch_view := core_epoch_l2;
    core_epoch_l2 := core_epoch_l1;
    core_epoch_l1 := core_epoch;

    run := rd_running(requests) & wr_running(decisions) & wr_running(reads) & rd_running(responses);

    -- responses are drained whether the engine runs or not
    rsp_pop := rd_valid(responses);
    if rsp_pop then
      check_head(responses, DEPTH);
      rsp := responses.mem[responses.rd_bin % DEPTH];
    endif;

    -- the decision in flight is written even in the first cycle down
    dec_push := leaving.valid & decisions.wr_ready;
    can_pick := !leaving.valid & decisions.wr_ready;
    undefine out;
    if dec_push then out := leaving.tag; endif;
    if leaving.valid & !decisions.wr_ready & run & wr_running(decisions) then
      error "decision crossing full";
    endif;

    -- SRAM read from the issue pipeline
    rd_push := run & issue.valid & reads.wr_ready;
    if run & issue.valid & !reads.wr_ready & wr_running(reads) then
      error "SRAM read crossing full";
    endif;
    undefine tag;
    if rd_push then
      tag := issue.tag;
      tag.lk_epoch := lk_epoch;
      tag.core_epoch := epoch_view;
    endif;

    req_pop := false;
    if run then
      -- response check
      live := false;
      decoded := false;
      -- Only a response of the current epoch ends a wait. FAULT 6 lets any
      -- response end it, which strands a reused context.
      if rsp_take.valid then
        ctx := rsp_take.tag.ctx;
        live := contexts[ctx].state = Wait & rsp_take.tag.lk_epoch = lk_epoch;
        if FAULT = 6 & !live & contexts[ctx].state = Wait then
          contexts[ctx].state := Stranded;
        endif;
      endif;

      -- decode: retire or loop back to issue
      undefine issue;
      issue.valid := false;
      if live then
        decoded := true;
        assert contexts[ctx].port = rsp_take.tag.port & contexts[ctx].ident = rsp_take.tag.ident
          "response applied to another request";
        if final | contexts[ctx].iter = MAX_ITER then
          assert !release[rsp_take.tag.port][contexts[ctx].seq].full "release entry written twice";
          release[rsp_take.tag.port][contexts[ctx].seq].full := true;
          release[rsp_take.tag.port][contexts[ctx].seq].ident := rsp_take.tag.ident;
          undefine contexts[ctx];
          contexts[ctx].state := Free;
        else
          contexts[ctx].iter := contexts[ctx].iter + 1;
          issue.valid := true;
          issue.tag.ctx := ctx;
          issue.tag.port := contexts[ctx].port;
          issue.tag.ident := contexts[ctx].ident;
        endif;
      endif;

      -- a new request waits while a result is decoded
      have_free := false;
      for c : Ctx do
        if !have_free & contexts[c].state = Free then
          have_free := true;
          alloc_ctx := c;
        endif;
      endfor;
      req_pop := !decoded & have_free & rd_valid(requests);
      if req_pop then
        check_head(requests, REQ_DEPTH);
        req := requests.mem[requests.rd_bin % REQ_DEPTH];
        contexts[alloc_ctx].state := Wait;
        contexts[alloc_ctx].port := req.port;
        contexts[alloc_ctx].ident := req.ident;
        contexts[alloc_ctx].seq := seq_next[req.port];
        contexts[alloc_ctx].iter := 1;
        seq_next[req.port] := (seq_next[req.port] + 1) % CREDITS;
        issue.valid := true;
        issue.tag.ctx := alloc_ctx;
        issue.tag.port := req.port;
        issue.tag.ident := req.ident;
      endif;

      -- release in sequence order, one decision in flight
      undefine leaving;
      leaving.valid := false;
      have_drain := false;
      if can_pick then
        for p : Port do
          if !have_drain & release[p][head[p]].full then
            have_drain := true;
            drain_port := p;
          endif;
        endfor;
      endif;
      if have_drain then
        leaving.valid := true;
        leaving.tag.port := drain_port;
        leaving.tag.ident := release[drain_port][head[drain_port]].ident;
        undefine release[drain_port][head[drain_port]];
        release[drain_port][head[drain_port]].full := false;
        head[drain_port] := (head[drain_port] + 1) % CREDITS;
      endif;
    else
      undefine issue;
      issue.valid := false;
      undefine leaving;
      leaving.valid := false;
      if FAULT != 1 then
        flush_contexts();
        flush_release();
      endif;
    endif;

    rd_edge(responses, DEPTH, rsp_pop);
    wr_edge(reads, DEPTH, rd_push, tag);
    rd_edge(requests, REQ_DEPTH, req_pop);
    wr_edge(decisions, DEPTH, dec_push, out);

    undefine rsp_take;
    rsp_take.valid := rsp_pop;
    if rsp_pop then rsp_take.tag := rsp; endif;

    -- The lookup epoch advances in the first cycle that runs after a flush
    if FAULT = 3 then
      if run & !run_q & from_reset then lk_epoch := (lk_epoch + 1) % EPOCHS; endif;
    elsif run & !run_q then
      lk_epoch := (lk_epoch + 1) % EPOCHS;
    endif;
    run_q := run;
    if run then from_reset := false; endif;
  endif;
end;
end;

-- CORE_CLK EDGE
ruleset source : 0..PORTS do
ruleset stall : boolean do
rule "core edge" core_since_lookup < 2 & (STALLS | LATE | !stall) ==>
var engine_down, any_pending, accept, load, dec_rd_ready, dec_pop, deliver, req_push, rd_pop, rsp_push,
    frozen, held_before, held_next, lost_next, counted, answered : boolean;
    flush_port, deliver_port : Port;
    decision : Payload;
    input, last : Stage;
begin
  core_since_lookup := core_since_lookup + 1;

  if core_reset.count > 0 then
    if !core_reset.held then core_reset.count := core_reset.count - 1; endif;
  else
    engine_down := !(wr_running(requests) & rd_running(decisions) & rd_running(reads) & wr_running(responses));

    any_pending := false;
    for p : Port do
      if !any_pending & pending[p] > 0 then
        any_pending := true;
        flush_port := p;
      endif;
    endfor;

    -- request port, ready from a register
    accept := offer.valid & lk_ready;
    if accept & held.valid then
      error "request taken while the holding register is full";
    endif;
    if accept & lk_reset.count > 0 & lk_down_edges = 3 then
      error "request taken after the third edge of a lookup reset";
    endif;
    if accept_q & pending[accept_port] >= CREDITS then
      error "more lookups counted than the port has credits";
    endif;

    -- the shell offers a port that has a credit left
    load := source < PORTS & (!offer.valid | accept);
    if load then load := credits_used[source] < CREDITS; endif;

    -- decision output register, loaded only while empty
    dec_rd_ready := !engine_down & !lost & !answer.valid;
    if FAULT = 2 then dec_rd_ready := !answer.valid; endif;
    dec_pop := dec_rd_ready & rd_valid(decisions);
    if dec_pop then
      check_head(decisions, DEPTH);
      decision := decisions.mem[decisions.rd_bin % DEPTH];
    endif;

    -- dec_ready is high from the first edge after reset
    deliver := answer.valid;
    if deliver then
      deliver_port := answer.port;
      if pending[deliver_port] = 0 then
        error "decision for a port with no lookup counted";
      endif;
    endif;

    -- the port's decision copy returns the credit a cycle after delivery
    if pushed.valid then
      for p : Port do
        if p = pushed.port | FAULT = 8 then
          if credits_used[p] = 0 then
            error "decision that no request expects";
          endif;
          if p = pushed.port & !pushed.reset then
            assert pushed.ident = credits_used[p] "decisions of one port out of order";
          endif;
          credits_used[p] := credits_used[p] - 1;
        endif;
      endfor;
    endif;
    undefine pushed;
    pushed.valid := false;
    if deliver then pushed := answer; endif;

    if answer.valid then
      undefine answer;
      answer.valid := false;
    elsif dec_pop & (!lost | FAULT = 2) then
      answer.valid := true;
      answer.reset := false;
      answer.port := decision.port;
      answer.ident := decision.ident;
    elsif lost & any_pending then
      answer.valid := true;
      answer.reset := true;
      answer.port := flush_port;
      undefine answer.ident;
    endif;

    -- SRAM reads, fixed latency unless LATE holds the pipeline
    frozen := LATE & stall;
    rd_pop := rd_valid(reads) & !stall;
    rsp_push := rsp_q.valid & responses.wr_ready;
    if rsp_q.valid & wr_running(responses) & !responses.wr_ready then
      error "response crossing full";
    endif;

    undefine input;
    input.valid := rd_pop;
    if rd_pop then
      check_head(reads, DEPTH);
      input.tag := reads.mem[reads.rd_bin % DEPTH];
    endif;
    undefine last;
    last.valid := false;
    if !frozen then
      for s : 0..SRAM_STAGES do
        if s < SRAM_STAGES then
          sram[SRAM_STAGES-s] := sram[SRAM_STAGES-s-1];
        endif;
      endfor;
      sram[0] := input;
      last := sram[SRAM_STAGES];
      undefine sram[SRAM_STAGES];
      sram[SRAM_STAGES].valid := false;
    endif;

    req_push := held.valid & requests.wr_ready;
    wr_edge(requests, REQ_DEPTH, req_push, held.tag);
    rd_edge(decisions, DEPTH, dec_pop);
    rd_edge(reads, DEPTH, rd_pop);
    wr_edge(responses, DEPTH, rsp_push, rsp_q.tag);

    -- responses of an old epoch are discarded here
    undefine rsp_q;
    rsp_q.valid := last.valid;
    if last.valid then
      rsp_q.valid := last.tag.core_epoch = core_epoch & last.tag.lk_epoch = lk_epoch_c2;
    endif;
    if rsp_q.valid then rsp_q.tag := last.tag; endif;

    -- holding register
    held_before := held.valid;
    if engine_down then
      held_next := false;
    elsif !held.valid then
      held_next := accept;
    else
      held_next := !requests.wr_ready;
    endif;
    if !held.valid & held_next then
      undefine held.tag;
      held.tag.port := offer.port;
      held.tag.ident := 1;
    elsif !held_next then
      undefine held;
    endif;
    held.valid := held_next;

    -- counts one cycle behind the accept
    for p : Port do
      counted := accept_q & accept_port = p;
      answered := deliver & deliver_port = p;
      if counted & !answered then pending[p] := pending[p] + 1; endif;
      if answered & !counted then pending[p] := pending[p] - 1; endif;
    endfor;
    accept_q := accept;
    undefine accept_port;
    if accept then accept_port := offer.port; endif;

    lost_next := engine_down | lost & any_pending;

    -- lk_ready is loaded with the next values of its terms
    if FAULT = 7 then
      lk_ready := live_settled & !engine_down & !held_before & !lost;
    elsif FAULT = 4 then
      lk_ready := live_settled & !engine_down & !held_next;
    else
      lk_ready := live_settled & !engine_down & !held_next & !lost_next;
    endif;
    lost := lost_next;
    live_settled := live_meta;
    live_meta := lk_reset.count = 0;
    if lk_reset.count = 0 then
      lk_down_edges := 0;
    elsif lk_down_edges < 3 then
      lk_down_edges := lk_down_edges + 1;
    endif;

    -- shell offer register
    if accept then
      undefine offer;
      offer.valid := false;
    endif;
    if load then
      offer.valid := true;
      offer.port := source;
      credits_used[source] := credits_used[source] + 1;
      age_port(source);
    endif;

    lk_epoch_c2 := lk_epoch_c1;
    lk_epoch_c1 := lk_epoch;

    -- the core epoch advances at the second edge after reset
    if core_live = 1 then core_epoch := (core_epoch + 1) % EPOCHS; endif;
    if core_live < 2 then core_live := core_live + 1; endif;
  endif;
end;
end;
end;

-- PROPERTIES
invariant "a busy context waits for its read"
  forall c : Ctx do contexts[c].state != Stranded endforall;

-- No decision can wait while LOOKUP_RESET answers are given, because ready
-- stays low until the last one and every reset restarts all four crossings.
invariant "no decision waits in its crossing while lost"
  !(lost & rd_valid(decisions));

-- Trivially hit unless STALE_MEETS asks for the case of R48: a response of an
-- old lookup epoch is taken while its context waits for a current read.
cover "stale response meets a waiting context"
  !STALE_MEETS | rsp_take.valid & lk_reset.count = 0
  & contexts[rsp_take.tag.ctx].state = Wait & rsp_take.tag.lk_epoch != lk_epoch;

liveness "every request answered and both sides running"
  resets_left = 0 & core_reset.count = 0 & lk_reset.count = 0 & !lost
  & forall p : Port do pending[p] = 0 & credits_used[p] = 0 endforall
  & !offer.valid & !pushed.valid
  & wr_running(requests) & rd_running(requests) & wr_running(decisions) & rd_running(decisions)
  & wr_running(reads) & rd_running(reads) & wr_running(responses) & rd_running(responses)
  & forall c : Ctx do contexts[c].state = Free endforall;
