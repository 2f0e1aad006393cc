-- Lookup pipeline across core_clk and lookup_clk, one rule per clock edge.

const
  FAULT        : 0;  -- 0 is the specified design, 1 and 2 each plant one known error
  PORTS        : 2;
  CONTEXTS     : 2;
  CREDITS      : 1;  -- lookups outstanding per port, also release buffer entries
  MAX_ITER     : 2;
  SRAM_STAGES  : 1;
  LOW_CYCLES   : 4;
  RETRY_CYCLES : 8;
  RESET_STAGES : 3;
  RESETS       : 1;  -- resets of either domain in one run
  STALLS       : false;  -- host writes may hold SRAM reads back
  UP_SYNC_RESET : true;   -- reset value of the read side copy of wr_up

type
  Port    : 0..PORTS-1;
  Ctx     : 0..CONTEXTS-1;
  Seq     : 0..CREDITS-1;
  Ident   : 0..3;
  Ptr     : 0..3;
  Epoch   : 0..1;
  Iter    : 1..MAX_ITER;
  Credit  : 0..CREDITS;

  Payload : record
    port       : Port;
    ident      : Ident;   -- request number within its port, checker only
    ctx        : Ctx;
    lk_epoch   : Epoch;
    core_epoch : Epoch;
  end;

  -- cdc_fifo with ADDR_WIDTH 1, pointers in binary
  Fifo : record
    mem        : array [0..1] of Payload;
    wr_up      : boolean;
    wr_started : boolean;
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

  CtxState : enum { Free, Issue, Wait };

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

var
  -- crossings, written on the left side
  requests   : Fifo;   -- core to lookup
  decisions  : Fifo;   -- lookup to core
  reads      : Fifo;   -- lookup to core
  responses  : Fifo;   -- core to lookup

  -- clocks and resets
  core_since_lookup : 0..2;
  core_reset : 0..RESET_STAGES;    -- edges until release, 0 when running
  lk_reset   : 0..RESET_STAGES;
  resets_left : 0..RESETS;

  -- core_clk
  core_epoch  : Epoch;
  outstanding : array [Port] of Credit;
  draining    : boolean;
  sram        : array [0..SRAM_STAGES-1] of Stage;
  next_ident  : array [Port] of Ident;   -- checker only
  expect_ident : array [Port] of Ident;  -- checker only

  -- lookup_clk
  lk_epoch    : Epoch;
  engine_down : boolean;  -- the engine has flushed and not yet come up
  epoch_s1    : Epoch;
  epoch_s2    : Epoch;
  contexts    : array [Ctx] of Context;
  seq_next    : array [Port] of Seq;
  head        : array [Port] of Seq;
  release     : array [Port] of array [Seq] of Release;

-- CROSSING FIFO
function wr_running(q : Fifo) : boolean;
begin
  return q.wr_up & q.wr_started;
end;

function wr_ready(q : Fifo) : boolean;
begin
  return wr_running(q) & (q.wr_bin + 4 - q.rd_ptr_s2) % 4 != 2;
end;

function rd_running(q : Fifo) : boolean;
begin
  return q.rd_up & q.wr_up_s2;
end;

function rd_valid(q : Fifo) : boolean;
begin
  return rd_running(q) & q.rd_bin != q.wr_ptr_s2;
end;

procedure wr_reset(var q : Fifo);
begin
  q.wr_up := false;
  q.wr_started := false;
  q.wr_wait := 0;
  q.wr_bin := 0;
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
  q.wr_up_s1 := UP_SYNC_RESET;
  q.wr_up_s2 := UP_SYNC_RESET;
  q.wr_ptr_s1 := 0;
  q.wr_ptr_s2 := 0;
end;

procedure wr_edge(var q : Fifo; push : boolean; data : Payload);
var up_seen : boolean;
    ptr_seen : Ptr;
begin
  up_seen := q.rd_up_s2;
  ptr_seen := q.rd_ptr_s2;
  q.rd_up_s2 := q.rd_up_s1;
  q.rd_up_s1 := q.rd_up;
  q.rd_ptr_s2 := q.rd_ptr_s1;
  q.rd_ptr_s1 := q.rd_bin;

  if q.wr_started & !up_seen then
    q.wr_up := false;
    q.wr_started := false;
    q.wr_wait := 0;
    q.wr_bin := 0;
  elsif !q.wr_up then
    if q.wr_wait < LOW_CYCLES then
      q.wr_wait := q.wr_wait + 1;
    elsif !up_seen then
      q.wr_up := true;
      q.wr_wait := 0;
    endif;
  elsif !q.wr_started then
    q.wr_started := up_seen & ptr_seen = 0;
    if !up_seen & q.wr_wait = RETRY_CYCLES then
      q.wr_up := false;
      q.wr_wait := 0;
    elsif q.wr_started then
      q.wr_wait := 0;   -- unused while running
    else
      q.wr_wait := (q.wr_wait + 1) % (RETRY_CYCLES + 1);
    endif;
  elsif push then
    q.mem[q.wr_bin % 2] := data;
    q.wr_bin := (q.wr_bin + 1) % 4;
  endif;
end;

procedure rd_edge(var q : Fifo; pop : boolean);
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
    undefine q.mem[q.rd_bin % 2];
    q.rd_bin := (q.rd_bin + 1) % 4;
  endif;
end;

-- DOMAIN RESETS
procedure reset_core();
begin
  wr_reset(requests);
  rd_reset(decisions);
  rd_reset(reads);
  wr_reset(responses);
  for p : Port do
    outstanding[p] := 0;
    expect_ident[p] := next_ident[p];
  endfor;
  draining := false;
  for s : 0..SRAM_STAGES-1 do
    undefine sram[s];
    sram[s].valid := false;
  endfor;
end;

procedure flush_engine();
begin
  for c : Ctx do
    undefine contexts[c];
    contexts[c].state := Free;
  endfor;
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
  flush_engine();
end;

startstate "power up"
begin
  undefine requests;   undefine decisions;
  undefine reads;      undefine responses;
  core_since_lookup := 0;
  core_reset := RESET_STAGES;
  lk_reset := RESET_STAGES;
  resets_left := RESETS;
  core_epoch := 0;
  lk_epoch := 0;
  engine_down := false;
  epoch_s1 := 0;
  epoch_s2 := 0;
  for p : Port do next_ident[p] := 0; endfor;
  reset_core();
  reset_lookup();
end;

-- ASYNCHRONOUS RESETS
rule "core reset asserted" resets_left > 0 & core_reset = 0 ==>
begin
  resets_left := resets_left - 1;
  core_reset := RESET_STAGES;
  reset_core();
end;

rule "lookup reset asserted" resets_left > 0 & lk_reset = 0 ==>
begin
  resets_left := resets_left - 1;
  lk_reset := RESET_STAGES;
  reset_lookup();
end;

-- LOOKUP_CLK EDGE
ruleset final : boolean do
rule "lookup edge" core_since_lookup >= 1 ==>
var ready, rsp_pop, issue_push, req_pop, dec_push : boolean;
    rsp, tag, req, decision : Payload;
    issue_ctx, alloc_ctx : Ctx;
    drain_port : Port;
    have_issue, have_free, have_drain : boolean;
    epoch_view : Epoch;
begin
  core_since_lookup := 0;
  epoch_view := epoch_s2;
  epoch_s2 := epoch_s1;
  epoch_s1 := core_epoch;

  if lk_reset > 0 then
    lk_reset := lk_reset - 1;
  else
    ready := rd_running(requests) & wr_running(decisions) & wr_running(reads) & rd_running(responses);

    -- response
    rsp_pop := rd_valid(responses);
    if rsp_pop then rsp := responses.mem[responses.rd_bin % 2]; endif;

    -- issue
    have_issue := false;
    for c : Ctx do
      if !have_issue & contexts[c].state = Issue then
        have_issue := true;
        issue_ctx := c;
      endif;
    endfor;
    issue_push := ready & have_issue & wr_ready(reads);
    undefine tag;
    if issue_push then
      tag.ctx := issue_ctx;
      tag.lk_epoch := lk_epoch;
      tag.core_epoch := epoch_view;
      tag.port := contexts[issue_ctx].port;
      tag.ident := contexts[issue_ctx].ident;
    endif;

    -- allocation
    have_free := false;
    for c : Ctx do
      if !have_free & contexts[c].state = Free then
        have_free := true;
        alloc_ctx := c;
      endif;
    endfor;
    req_pop := ready & have_free & rd_valid(requests);
    if req_pop then req := requests.mem[requests.rd_bin % 2]; endif;

    -- release in sequence order
    have_drain := false;
    for p : Port do
      if !have_drain & release[p][head[p]].full then
        have_drain := true;
        drain_port := p;
      endif;
    endfor;
    dec_push := ready & have_drain & wr_ready(decisions);
    undefine decision;
    if dec_push then
      decision.port := drain_port;
      decision.ident := release[drain_port][head[drain_port]].ident;
    endif;

    rd_edge(responses, rsp_pop);
    wr_edge(reads, issue_push, tag);
    rd_edge(requests, req_pop);
    wr_edge(decisions, dec_push, decision);

    -- The lookup epoch advances once per flush, a reset included
    if !ready then
      if !engine_down then lk_epoch := 1 - lk_epoch; endif;
      engine_down := true;
      if FAULT != 1 then flush_engine(); endif;
    else
      engine_down := false;
      if rsp_pop then
        if rsp.lk_epoch = lk_epoch & rsp.core_epoch = epoch_view & contexts[rsp.ctx].state != Free then
          if contexts[rsp.ctx].state != Wait then
            error "response for a context that has no read outstanding";
          endif;
          assert contexts[rsp.ctx].port = rsp.port & contexts[rsp.ctx].ident = rsp.ident
            "response applied to another request";
          if final | contexts[rsp.ctx].iter = MAX_ITER then
            assert !release[rsp.port][contexts[rsp.ctx].seq].full "release entry written twice";
            release[rsp.port][contexts[rsp.ctx].seq].full := true;
            release[rsp.port][contexts[rsp.ctx].seq].ident := rsp.ident;
            undefine contexts[rsp.ctx];
            contexts[rsp.ctx].state := Free;
          else
            contexts[rsp.ctx].iter := contexts[rsp.ctx].iter + 1;
            contexts[rsp.ctx].state := Issue;
          endif;
        endif;
      endif;

      if issue_push then
        contexts[issue_ctx].state := Wait;
      endif;

      if req_pop then
        contexts[alloc_ctx].state := Issue;
        contexts[alloc_ctx].port := req.port;
        contexts[alloc_ctx].ident := req.ident;
        contexts[alloc_ctx].seq := seq_next[req.port];
        contexts[alloc_ctx].iter := 1;
        seq_next[req.port] := (seq_next[req.port] + 1) % CREDITS;
      endif;

      if dec_push then
        undefine release[drain_port][head[drain_port]];
        release[drain_port][head[drain_port]].full := false;
        head[drain_port] := (head[drain_port] + 1) % CREDITS;
      endif;
    endif;
  endif;
end;
end;

-- CORE_CLK EDGE
ruleset source : 0..PORTS do
ruleset stall : boolean do
rule "core edge" core_since_lookup < 2 & (STALLS | !stall) ==>
var ready, dec_pop, req_push, rd_pop, rsp_push, answered : boolean;
    decision, request, tag : Payload;
    last : Stage;
begin
  core_since_lookup := core_since_lookup + 1;

  if core_reset > 0 then
    core_reset := core_reset - 1;
    if core_reset = 0 then core_epoch := 1 - core_epoch; endif;
  else
    ready := wr_running(requests) & rd_running(decisions) & rd_running(reads) & wr_running(responses);
    if !ready then draining := true; endif;

    -- decisions from the engine
    dec_pop := (ready & !draining | FAULT = 2) & rd_valid(decisions);
    if dec_pop then decision := decisions.mem[decisions.rd_bin % 2]; endif;

    -- new request from the shell
    req_push := source < PORTS & ready & !draining & wr_ready(requests);
    if req_push then
      req_push := outstanding[source] < CREDITS;
    endif;
    undefine request;
    if req_push then
      request.port := source;
      request.ident := next_ident[source];
    endif;

    -- SRAM reads, fixed latency
    rd_pop := rd_valid(reads) & !stall;
    last := sram[SRAM_STAGES-1];
    rsp_push := last.valid & wr_ready(responses);
    if last.valid & wr_running(responses) & !rsp_push & lk_reset = 0 then
      if contexts[last.tag.ctx].state = Wait & contexts[last.tag.ctx].ident = last.tag.ident
         & contexts[last.tag.ctx].port = last.tag.port then
        error "SRAM response lost at a full crossing while its context waits";
      endif;
    endif;

    for s : 0..SRAM_STAGES-1 do
      if s < SRAM_STAGES-1 then
        sram[SRAM_STAGES-1-s] := sram[SRAM_STAGES-2-s];
      endif;
    endfor;
    undefine sram[0];
    sram[0].valid := rd_pop;
    if rd_pop then sram[0].tag := reads.mem[reads.rd_bin % 2]; endif;

    wr_edge(requests, req_push, request);
    rd_edge(decisions, dec_pop);
    rd_edge(reads, rd_pop);
    wr_edge(responses, rsp_push, last.tag);

    -- outstanding requests
    if dec_pop then
      if outstanding[decision.port] = 0 then
        error "decision that no request expects";
      endif;
      assert decision.ident = expect_ident[decision.port] "decisions of one port out of order";
      outstanding[decision.port] := outstanding[decision.port] - 1;
      expect_ident[decision.port] := (expect_ident[decision.port] + 1) % 4;
    endif;

    if draining then
      answered := false;
      for p : Port do
        if !answered & outstanding[p] > 0 then
          answered := true;
          outstanding[p] := outstanding[p] - 1;
          expect_ident[p] := (expect_ident[p] + 1) % 4;
        endif;
      endfor;
      if !answered & ready then draining := false; endif;
    endif;

    if req_push then
      outstanding[source] := outstanding[source] + 1;
      next_ident[source] := (next_ident[source] + 1) % 4;
    endif;
  endif;
end;
end;
end;

-- PROPERTIES
invariant "outstanding within credits"
  forall p : Port do outstanding[p] <= CREDITS endforall;

liveness "every request answered and both sides running"
  resets_left = 0 & core_reset = 0 & lk_reset = 0
  & forall p : Port do outstanding[p] = 0 endforall
  & wr_running(requests) & rd_running(requests) & wr_running(decisions) & rd_running(decisions)
  & wr_running(reads) & rd_running(reads) & wr_running(responses) & rd_running(responses)
  & forall c : Ctx do contexts[c].state = Free endforall;
