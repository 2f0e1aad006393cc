// Lookup engine of either variant with its crossings to core_clk.
module lookup_top
  import mpls_pkg::*;
  import lookup_pkg::*;
#(
  parameter bit HASHED = 1'b1
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          lookup_clk,
  // The lookup reset is also sampled as data by the core_clk ports
  /* verilator lint_off SYNCASYNCNET */
  input  logic          lookup_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // requests and decisions, core_clk
  input  logic          lk_valid,
  output logic          lk_ready,
  input  lookup_req_t   lk_req,
  output logic          dec_valid,
  input  logic          dec_ready,
  output lookup_dec_t   dec,

  // SRAM reads, core_clk
  output logic          sram_rd_valid,
  input  logic          sram_rd_ready,
  output sram_rd_req_t  sram_rd,
  input  logic          sram_rsp_valid,
  input  sram_rd_rsp_t  sram_rsp,

  // descriptor writes, core_clk
  input  logic          desc_wr_valid,
  output logic          desc_wr_ready,
  input  logic [5:0]    desc_wr_index,
  input  table_desc_t   desc_wr_data,

  // status, core_clk
  output logic [5:0]    ctx_in_use,
  output logic [31:0]   stale_count
);

  localparam int RD_W  = HASHED ? RD_W_HASHED : RD_W_DIRECT;
  localparam int RSP_W = HASHED ? RSP_W_HASHED : RSP_W_DIRECT;

  // CROSSING SIGNALS
  logic             req_wr_valid, req_wr_ready, req_wr_running;
  logic [REQ_W-1:0] req_wr_data;
  logic             req_rd_valid, req_rd_ready, req_rd_running;
  logic [REQ_W-1:0] req_rd_data;

  logic             dec_wr_valid, dec_wr_ready, dec_wr_running;
  dec_word_t        dec_wr_data;
  logic             dec_rd_valid, dec_rd_ready, dec_rd_running;
  dec_word_t        dec_rd_data;

  logic             rd_wr_valid, rd_wr_ready, rd_wr_running;
  logic [RD_W-1:0]  rd_wr_data;
  logic             rd_rd_valid, rd_rd_ready, rd_rd_running;
  logic [RD_W-1:0]  rd_rd_data;

  logic             rsp_wr_valid, rsp_wr_ready, rsp_wr_running;
  logic [RSP_W-1:0] rsp_wr_data;
  logic             rsp_rd_valid, rsp_rd_ready, rsp_rd_running;
  logic [RSP_W-1:0] rsp_rd_data;

  // The SRAM crossings are 32 deep, one entry per context, because a context
  // has at most one read outstanding and sram_rsp cannot be held off.
  cdc_fifo #(.WIDTH(REQ_W), .ADDR_WIDTH(4)) request_fifo (
    .wr_clk(core_clk),   .wr_rst_n(core_rst_n),   .wr_valid(req_wr_valid), .wr_ready(req_wr_ready),
    .wr_data(req_wr_data), .wr_running(req_wr_running),
    .rd_clk(lookup_clk), .rd_rst_n(lookup_rst_n), .rd_valid(req_rd_valid), .rd_ready(req_rd_ready),
    .rd_data(req_rd_data), .rd_running(req_rd_running)
  );

  cdc_fifo #(.WIDTH($bits(dec_word_t)), .ADDR_WIDTH(4)) decision_fifo (
    .wr_clk(lookup_clk), .wr_rst_n(lookup_rst_n), .wr_valid(dec_wr_valid), .wr_ready(dec_wr_ready),
    .wr_data(dec_wr_data), .wr_running(dec_wr_running),
    .rd_clk(core_clk),   .rd_rst_n(core_rst_n),   .rd_valid(dec_rd_valid), .rd_ready(dec_rd_ready),
    .rd_data(dec_rd_data), .rd_running(dec_rd_running)
  );

  cdc_fifo #(.WIDTH(RD_W), .ADDR_WIDTH(CTX_W)) read_fifo (
    .wr_clk(lookup_clk), .wr_rst_n(lookup_rst_n), .wr_valid(rd_wr_valid), .wr_ready(rd_wr_ready),
    .wr_data(rd_wr_data), .wr_running(rd_wr_running),
    .rd_clk(core_clk),   .rd_rst_n(core_rst_n),   .rd_valid(rd_rd_valid), .rd_ready(rd_rd_ready),
    .rd_data(rd_rd_data), .rd_running(rd_rd_running)
  );

  cdc_fifo #(.WIDTH(RSP_W), .ADDR_WIDTH(CTX_W)) response_fifo (
    .wr_clk(core_clk),   .wr_rst_n(core_rst_n),   .wr_valid(rsp_wr_valid), .wr_ready(rsp_wr_ready),
    .wr_data(rsp_wr_data), .wr_running(rsp_wr_running),
    .rd_clk(lookup_clk), .rd_rst_n(lookup_rst_n), .rd_valid(rsp_rd_valid), .rd_ready(rsp_rd_ready),
    .rd_data(rsp_rd_data), .rd_running(rsp_rd_running)
  );

  // ENGINE
  /* verilator lint_off PROCASSINIT */  // the epoch must survive its own reset
  logic [EPOCH_W-1:0] core_epoch = '0;
  /* verilator lint_on PROCASSINIT */
  logic [EPOCH_W-1:0] core_epoch_at_lookup;
  logic [EPOCH_W-1:0] lookup_epoch, lookup_epoch_at_core;
  logic [5:0]         in_use;
  logic               stale_event, desc_done;

  sync_bits #(.WIDTH(EPOCH_W)) sync_core_epoch (
    .clk(lookup_clk), .rst_n(lookup_rst_n), .in(core_epoch), .out(core_epoch_at_lookup)
  );

  sync_bits #(.WIDTH(EPOCH_W)) sync_lookup_epoch (
    .clk(core_clk), .rst_n(core_rst_n), .in(lookup_epoch), .out(lookup_epoch_at_core)
  );

  lookup_engine #(.HASHED(HASHED)) engine (
    .clk(lookup_clk), .rst_n(lookup_rst_n),
    .req_valid(req_rd_valid), .req_ready(req_rd_ready), .req_data(req_rd_data), .req_running(req_rd_running),
    .rd_valid(rd_wr_valid), .rd_ready(rd_wr_ready), .rd_data(rd_wr_data), .rd_running(rd_wr_running),
    .rsp_valid(rsp_rd_valid), .rsp_ready(rsp_rd_ready), .rsp_data(rsp_rd_data), .rsp_running(rsp_rd_running),
    .dec_valid(dec_wr_valid), .dec_ready(dec_wr_ready), .dec_data(dec_wr_data), .dec_running(dec_wr_running),
    .core_epoch(core_epoch_at_lookup), .lookup_epoch(lookup_epoch),
    .in_use(in_use), .stale_event(stale_event), .desc_done(desc_done)
  );

  // CORE EPOCH
  logic [1:0] core_live;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) core_live <= 2'b00;
    else             core_live <= {core_live[0], 1'b1};

  always_ff @(posedge core_clk)
    if (core_live == 2'b01) core_epoch <= epoch_next(core_epoch);

  // LOOKUP RESET IN CORE_CLK
  // The ports see the lookup reset through a synchronizer, so the shell and this
  // block agree on every transfer. Ready can stay high for the first three edges
  // of a lookup reset, and a request taken then is answered with LOOKUP_RESET.
  // lk_ready is loaded from the second stage, so both readers see one value.
  logic lookup_live, live_next;

  if (1) begin : sync_lookup_live
    (* async_reg = "true" *) logic meta, settled, stable;
    always_ff @(posedge core_clk or negedge core_rst_n)
      if (!core_rst_n) {meta, settled, stable} <= 3'b000;
      else             {meta, settled, stable} <= {lookup_rst_n, meta, settled};
    assign {live_next, lookup_live} = {settled, stable};
  end

  // ENGINE STATE
  // The engine is down while any crossing end here is not running. A
  // lookup_clk reset stops the decision and read crossings here at the second
  // core_clk edge. lost rises at the next edge and stays up until every request
  // outstanding then has been answered with LOOKUP_RESET.
  localparam int PENDING_W = $clog2(PORT_CREDITS + 1);

  logic                 engine_down, lost, lost_next;
  logic [PENDING_W-1:0] pending [PORTS];
  logic [PORTS-1:0]     port_pending;
  logic [2:0]           flush_port;

  assign engine_down = !(req_wr_running && dec_rd_running && rd_rd_running && rsp_wr_running);

  always_comb begin
    flush_port = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      port_pending[p] = pending[p] != '0;
      if (port_pending[p]) flush_port = 3'(p);
    end
  end

  assign lost_next = engine_down || lost && port_pending != '0;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) lost <= 1'b1;
    else             lost <= lost_next;

  // DESCRIPTOR WRITES
  // An accepted write is kept until the engine reports it written and is sent
  // again after every restart, so a reset of either domain never loses it.
  // Writing a descriptor twice is harmless. The saved write has no reset, so an
  // accepted write also survives a core_clk reset.
  /* verilator lint_off PROCASSINIT */  // kept through a core_clk reset, see above
  logic        desc_saved = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        desc_sent, desc_expect, desc_done_at_core, desc_send, desc_waiting, desc_kept, sent_next;
  desc_write_t desc_word;
  logic        held_valid, held_open, engine_up;

  sync_bits #(.WIDTH(1)) sync_desc_done (
    .clk(core_clk), .rst_n(core_rst_n), .in(desc_done), .out(desc_done_at_core)
  );

  // The port sees the engine state a cycle late. A write taken in the first
  // cycle of a restart is saved and sent after it, like any other.
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) engine_up <= 1'b0;
    else             engine_up <= !engine_down;

  assign desc_wr_ready = lookup_live && engine_up && !desc_saved;
  assign desc_waiting  = desc_saved && !desc_sent;
  assign desc_send     = desc_waiting && !held_valid && !engine_down;

  always_ff @(posedge core_clk)
    if (!desc_saved) desc_word <= '{index: desc_wr_index, desc: desc_wr_data};

  assign desc_kept = desc_saved && !(desc_sent && desc_done_at_core == desc_expect);
  assign sent_next = !engine_down && (desc_send || desc_sent && desc_done_at_core != desc_expect);

  always_ff @(posedge core_clk) desc_saved <= desc_wr_valid && desc_wr_ready || desc_kept;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) desc_sent <= 1'b0;
    else             desc_sent <= sent_next;

  // The engine toggles desc_done once per write. Nothing else is in flight
  // when a write is sent, and a restart takes far longer than the toggle's
  // synchronizer, so the next value is the one that answers this write.
  always_ff @(posedge core_clk)
    if (desc_send) desc_expect <= !desc_done_at_core;

  // REQUESTS
  // Requests and descriptor writes pass through one register before the
  // crossing, and lk_ready is one flop loaded with the next values of its terms
  // because it crosses the die to the ingress request mux. A word held when the
  // engine goes down is dropped, a request by the flush and a write resent.
  logic [REQ_W-1:0] held_word;
  logic             held_next;

  always_comb
    if (engine_down)      held_next = 1'b0;
    else if (!held_valid) held_next = desc_send || (lk_valid && lk_ready);
    else                  held_next = !req_wr_ready;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) lk_ready <= 1'b0;
    else             lk_ready <= live_next && !engine_down && !held_next && !lost_next
                                 && !((desc_wr_valid && desc_wr_ready || desc_kept) && !sent_next);

  // held_open is the inverse of held_valid in a register of its own, so that
  // the word's enables do not load the flop that starts the crossing's push.
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      held_valid <= 1'b0;
      held_open  <= 1'b1;
    end else begin
      held_valid <= held_next;
      held_open  <= !held_next;
    end

  always_ff @(posedge core_clk)
    if (held_open)
      held_word <= desc_waiting ? {1'b1, ($bits(lookup_req_t) - $bits(desc_write_t))'(0), desc_word}
                                : {1'b0, lk_req};

  assign req_wr_valid = held_valid;
  assign req_wr_data  = held_word;

  // DECISIONS
  // The decision output is a register that is loaded only while empty, so a
  // flush answer is always taken from counts that include the previous one.
  // Drops carry no egress port or rewrite index.
  logic accept, deliver, dec_forward;

  assign dec_rd_ready = !engine_down && !lost && !dec_valid;
  assign accept       = lk_valid && lk_ready;
  assign deliver      = dec_valid && dec_ready;
  assign dec_forward  = dec_rd_data.verdict.forward;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      dec_valid <= 1'b0;
    else if (!dec_valid)
      dec_valid <= lost ? port_pending != '0 : dec_rd_valid && dec_rd_ready;
    else if (dec_ready)
      dec_valid <= 1'b0;

  always_ff @(posedge core_clk)
    if (!dec_valid) begin
      if (lost)
        dec <= '{port: flush_port, forward: 1'b0, reason: EV_LOOKUP_RESET, egress_port: 3'd0,
                 rewrite_index: 9'd0, counter_index: 12'd0, popped: 3'd0};
      else
        dec <= '{port: dec_rd_data.port,
                 forward: dec_forward,
                 reason: dec_rd_data.verdict.reason,
                 egress_port: dec_forward ? dec_rd_data.verdict.payload[11:9] : 3'd0,
                 rewrite_index: dec_forward ? dec_rd_data.verdict.payload[8:0] : 9'd0,
                 counter_index: dec_rd_data.verdict.payload,
                 popped: dec_rd_data.verdict.popped};
    end

  // An accepted request is counted one cycle later to keep lk_ready off the
  // counter path. lost cannot clear in that cycle, because accepts stop while
  // lost is set and the crossings stay down for far longer.
  logic       accept_q;
  logic [2:0] accept_port;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      accept_q    <= 1'b0;
      accept_port <= '0;
      for (int p = 0; p < PORTS; p++) pending[p] <= '0;
    end else begin
      accept_q    <= accept;
      accept_port <= lk_req.port;
      for (int p = 0; p < PORTS; p++)
        pending[p] <= pending[p] + PENDING_W'(accept_q && accept_port == 3'(p))
                                 - PENDING_W'(deliver && dec.port == 3'(p));
    end

  // SRAM READS
  assign sram_rd_valid = rd_rd_valid;
  assign rd_rd_ready   = sram_rd_ready;

  if (HASHED) begin : g_read_hashed
    assign sram_rd = '{pair: 1'b1, addr0: rd_rd_data[55:36], addr1: rd_rd_data[35:16], tag: rd_rd_data[15:0]};
  end else begin : g_read_direct
    assign sram_rd = '{pair: 1'b0, addr0: rd_rd_data[35:16], addr1: '0, tag: rd_rd_data[15:0]};
  end

  // SRAM RESPONSES
  // Responses of an old epoch are discarded here, so the response crossing
  // holds at most one entry per context. A few stale ones can still pass in
  // the cycles before a new lookup epoch is seen here, and the engine drops
  // them long before the first read of that epoch returns.
  logic               rsp_q_valid, rsp_q_current, rsp_discard, core_stale;
  logic [SRAM_DW-1:0] rsp_q_data0, rsp_q_data1;
  tag_t               rsp_tag;
  rsp_tag_t           rsp_q_tag;

  assign rsp_tag = sram_rsp.tag;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      rsp_q_valid   <= 1'b0;
      rsp_q_current <= 1'b0;
    end else begin
      rsp_q_valid   <= sram_rsp_valid;
      rsp_q_current <= sram_rsp_valid && rsp_tag.core_epoch == core_epoch
                       && rsp_tag.lookup_epoch == lookup_epoch_at_core;
    end

  always_ff @(posedge core_clk) begin
    rsp_q_data0 <= sram_rsp.data0;
    rsp_q_data1 <= sram_rsp.data1;
    rsp_q_tag   <= '{lookup_epoch: rsp_tag.lookup_epoch, index: rsp_tag.index, ctx: rsp_tag.ctx};
  end

  // A current response meets a full crossing only in a crossing that is not
  // running, so the discard is taken from the running flag and the full
  // compare drives the crossing write alone.
  assign rsp_wr_valid = rsp_q_current;
  assign rsp_discard  = rsp_q_valid && !(rsp_q_current && rsp_wr_running);

  if (HASHED) begin : g_response_hashed
    logic [3:0] unused_bits;

    assign unused_bits = {rsp_q_data0[13:12], rsp_q_data1[13:12]};
    assign rsp_wr_data = {rsp_q_data0[35:16], rsp_q_data0[15:14], rsp_q_data0[11:0],
                          rsp_q_data1[35:16], rsp_q_data1[15:14], rsp_q_data1[11:0],
                          rsp_q_tag};
  end else begin : g_response_direct
    logic [SRAM_DW+7:0] unused_bits;

    assign unused_bits = {rsp_q_data1, rsp_q_data0[35:34], rsp_q_data0[31:30], rsp_q_data0[17:16], rsp_q_data0[13:12]};
    assign rsp_wr_data = {rsp_q_data0[33:32], rsp_q_data0[29:18], rsp_q_data0[15:14], rsp_q_data0[11:0],
                          rsp_q_tag};
  end

  // STALE COUNT
  // The engine counts responses for freed contexts in a 2-bit gray counter and
  // the core half adds its advance to its own discards. Neither side is reset,
  // so a reset of one domain never makes the count jump.
  /* verilator lint_off PROCASSINIT */  // status count kept through either reset
  logic [1:0]  stale_gray  = '0;
  logic [1:0]  stale_seen  = '0;
  logic [31:0] stale_total = '0;
  /* verilator lint_on PROCASSINIT */
  logic [1:0]  stale_gray_at_core;

  always_ff @(posedge lookup_clk)
    if (stale_event) stale_gray <= {stale_gray[0], ~stale_gray[1]};

  sync_bits #(.WIDTH(2)) sync_stale (
    .clk(core_clk), .rst_n(1'b1), .in(stale_gray), .out(stale_gray_at_core)
  );

  function automatic logic [1:0] gray2_to_binary(input logic [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

  always_ff @(posedge core_clk) begin
    core_stale  <= rsp_discard;
    stale_seen  <= stale_gray_at_core;
    stale_total <= stale_total + 32'(core_stale)
                 + 32'(2'(gray2_to_binary(stale_gray_at_core) - gray2_to_binary(stale_seen)));
  end

  assign stale_count = stale_total;

  // CONTEXT COUNT
  // The count is handed over with a toggle handshake that has no reset on
  // either side, so it runs on through a reset of either domain and the core
  // half never samples status_held while the lookup half loads it. The core
  // half's own reset asserts with a reset of either domain, shows 0 and drops
  // the first two counts taken after its release. The third was loaded at
  // least six lookup_clk edges after the release, when the engine has freed
  // every context: at once for a lookup_clk reset, and for a core_clk reset
  // alone through the crossings, whose synchronizers stop it within four
  // lookup_clk edges of the assertion. So no count from before a reset is
  // shown after it.
  /* verilator lint_off PROCASSINIT */  // handshake without reset, see above
  logic       status_req  = 1'b0;
  logic [5:0] status_held = '0;
  logic       status_ack  = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic       status_req_at_core, status_ack_at_lookup, status_take, status_rst_n;
  logic [1:0] status_fresh;

  sync_bits #(.WIDTH(1)) sync_status_ack (
    .clk(lookup_clk), .rst_n(1'b1), .in(status_ack), .out(status_ack_at_lookup)
  );

  always_ff @(posedge lookup_clk)
    if (status_ack_at_lookup == status_req) begin
      status_held <= in_use;
      status_req  <= !status_req;
    end

  sync_bits #(.WIDTH(1)) sync_status_req (
    .clk(core_clk), .rst_n(1'b1), .in(status_req), .out(status_req_at_core)
  );

  assign status_take = status_req_at_core != status_ack;

  always_ff @(posedge core_clk)
    if (status_take) status_ack <= status_req_at_core;

  reset_sync u_status_reset (.clk(core_clk), .arst_n(core_rst_n && lookup_rst_n), .rst_n(status_rst_n));

  always_ff @(posedge core_clk or negedge status_rst_n)
    if (!status_rst_n) begin
      status_fresh <= 2'b00;
      ctx_in_use   <= '0;
    end else if (status_take) begin
      status_fresh <= {status_fresh[0], 1'b1};
      if (status_fresh[1]) ctx_in_use <= status_held;
    end

`ifndef SYNTHESIS
  // CHECKS
  always_ff @(posedge core_clk)
    if (core_live[0]) begin
      if (accept_q && pending[accept_port] >= PENDING_W'(PORT_CREDITS))
        $error("lookup_top: port %0d has more than %0d lookups outstanding", accept_port, PORT_CREDITS);
      if (deliver && pending[dec.port] == '0)
        $error("lookup_top: decision for port %0d with no lookup outstanding", dec.port);
      if (rsp_q_current && rsp_wr_running && !rsp_wr_ready)
        $error("lookup_top: response crossing full");
    end

  // Every count shown after a reset has ended is one the engine has had since
  // it freed its contexts for that reset.
  logic [5:0] in_use_since_reset;
  logic       freed_since_reset;

  always_ff @(posedge lookup_clk or negedge core_rst_n or negedge lookup_rst_n)
    if (!core_rst_n || !lookup_rst_n) begin
      in_use_since_reset <= '0;
      freed_since_reset  <= 1'b0;
    end else if (!freed_since_reset) begin
      freed_since_reset  <= in_use == '0;
    end else if (in_use > in_use_since_reset) begin
      in_use_since_reset <= in_use;
    end

  always_ff @(posedge core_clk)
    if (core_rst_n && lookup_rst_n && status_take && status_fresh[1] && status_held > in_use_since_reset)
      $error("lookup_top: context count %0d shown after a reset, highest since the engine freed its contexts %0d",
             status_held, in_use_since_reset);

  always_ff @(posedge core_clk)
    if (lk_ready != (lookup_live && engine_up && !held_valid && !lost && !desc_waiting))
      $error("lookup_top: lk_ready differs from the state it is loaded from");

  gray_check #(.WIDTH(EPOCH_W)) check_core_epoch (.clk(core_clk), .live(1'b1), .code(core_epoch));
  gray_check #(.WIDTH(EPOCH_W)) check_lookup_epoch (.clk(lookup_clk), .live(1'b1), .code(lookup_epoch));
  gray_check #(.WIDTH(2)) check_stale_gray (.clk(lookup_clk), .live(1'b1), .code(stale_gray));
`endif

endmodule
