// Label walk, context store and per-port release order in lookup_clk.
module lookup_engine
  import mpls_pkg::*;
  import lookup_pkg::*;
#(
  parameter bit HASHED = 1'b1,
  localparam int RD_W  = HASHED ? RD_W_HASHED : RD_W_DIRECT,
  localparam int RSP_W = HASHED ? RSP_W_HASHED : RSP_W_DIRECT
) (
  input  logic               clk,
  input  logic               rst_n,

  // request crossing, read side
  input  logic               req_valid,
  output logic               req_ready,
  input  logic [REQ_W-1:0]   req_data,
  input  logic               req_running,

  // SRAM read crossing, write side
  output logic               rd_valid,
  input  logic               rd_ready,
  output logic [RD_W-1:0]    rd_data,
  input  logic               rd_running,

  // SRAM response crossing, read side
  input  logic               rsp_valid,
  output logic               rsp_ready,
  input  logic [RSP_W-1:0]   rsp_data,
  input  logic               rsp_running,

  // decision crossing, write side
  output logic               dec_valid,
  input  logic               dec_ready,
  output dec_word_t          dec_data,
  input  logic               dec_running,

  input  logic [EPOCH_W-1:0] core_epoch,    // synchronized gray code
  output logic [EPOCH_W-1:0] lookup_epoch,
  output logic [5:0]         in_use,
  output logic               stale_event,
  output logic               desc_done      // toggles once per descriptor written
);

  localparam int SEQ_W = $clog2(PORT_CREDITS);
  localparam int SLOTS = PORTS << SEQ_W;

  // RUN STATE
  // A crossing end that is not running means that one side was reset or is
  // restarting, so the engine drops every context until all four run again.
  logic run, run_q;

  assign run = req_running && rd_running && rsp_running && dec_running;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) run_q <= 1'b0;
    else        run_q <= run;

  // LOOKUP EPOCH
  // The epoch advances every time the engine comes up after a flush, reset or
  // not. A crossing can restart without a reset of this domain, and a read
  // issued before that flush must not match a context reused after it. The
  // first read of a run period leaves the issue pipeline after the advance.
  /* verilator lint_off PROCASSINIT */  // the epoch must survive its own reset
  logic [EPOCH_W-1:0] epoch = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (run && !run_q) epoch <= epoch_next(epoch);

  assign lookup_epoch = epoch;

  // DECLARATIONS
  logic [CONTEXTS-1:0] busy, waiting, out_of_range;
  logic                free_valid, alloc_last;
  ctx_t                free_ctx;

  logic                r2_valid, loop_valid;
  ctx_t                loop_ctx;
  logic [5:0]          loop_table;
  logic [19:0]         loop_label;
  logic [2:0]          loop_index;

  logic                retire_valid;
  ctx_t                retire_ctx;
  logic [2:0]          retire_port;
  logic [SEQ_W-1:0]    retire_seq;
  verdict_t            retire_verdict;

  logic [SEQ_W-1:0]    next_seq [PORTS];

  // REQUEST HEAD
  lookup_req_t head;
  desc_write_t head_write;
  logic        head_is_desc, desc_we, take_new;

  assign head_is_desc = req_data[REQ_W-1];
  assign head         = req_data[REQ_W-2:0];
  assign head_write   = req_data[$bits(desc_write_t)-1:0];

  assign desc_we   = run && req_valid && head_is_desc;
  assign take_new  = run && req_valid && !head_is_desc && !r2_valid && free_valid && !alloc_last;
  assign req_ready = desc_we || take_new;

  // ISSUE SELECT
  // A looping context issues in the cycle its result is decoded and always
  // wins. A new request waits while any result is decoded, which keeps the
  // result compare off req_ready.
  logic        issue_valid;
  ctx_t        issue_ctx;
  logic [5:0]  issue_table;
  logic [19:0] issue_label;
  logic [2:0]  issue_index;

  assign issue_valid = loop_valid || take_new;
  assign issue_ctx   = loop_valid ? loop_ctx   : free_ctx;
  assign issue_table = loop_valid ? loop_table : head.table_id;
  assign issue_label = loop_valid ? loop_label : head.labels[0];
  assign issue_index = loop_valid ? loop_index : 3'd0;

  // CONTEXT ALLOCATION
  // free_ctx is derived from the busy flags of the previous cycle, so two
  // allocations are never made in consecutive cycles. The lowest free context
  // is isolated with the carry chain and then encoded by OR trees, because a
  // priority loop over 32 flags synthesizes to a serial chain of LUTs.
  logic [CONTEXTS-1:0] lowest_free;
  ctx_t                lowest_ctx;

  always_comb begin
    lowest_free = ~busy & (busy + 1'b1);
    lowest_ctx  = '0;
    for (int c = 0; c < CONTEXTS; c++)
      if (lowest_free[c]) lowest_ctx = lowest_ctx | ctx_t'(c);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_ctx   <= '0;
      alloc_last <= 1'b0;
    end else begin
      free_valid <= !(&busy);
      free_ctx   <= lowest_ctx;
      alloc_last <= take_new;
    end

  // RESPONSE INPUT
  // Every response is taken into a register first, so the crossing memory read
  // does not feed the context checks. Responses are drained while the engine
  // is down too, and dropped uncounted like those lost in a crossing restart.
  logic                            rsp_take, rsp_live;
  logic [RSP_W-1:$bits(rsp_tag_t)] r0_data;
  rsp_tag_t                        rsp_tag;
  ctx_t                            rsp_head_ctx;

  assign rsp_ready    = 1'b1;
  assign rsp_head_ctx = rsp_data[CTX_W-1:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) rsp_take <= 1'b0;
    else        rsp_take <= rsp_valid;

  always_ff @(posedge clk)
    {r0_data, rsp_tag} <= rsp_data;

  assign rsp_live = waiting[rsp_tag.ctx] && rsp_tag.lookup_epoch == epoch;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy    <= '0;
      waiting <= '0;
      in_use  <= '0;
    end else if (!run) begin
      busy    <= '0;
      waiting <= '0;
      in_use  <= '0;
    end else begin
      if (take_new)     busy[free_ctx]   <= 1'b1;
      if (retire_valid) busy[retire_ctx] <= 1'b0;
      // Only a response of this epoch ends the wait. An older one can name a
      // context that has been reused since, and would strand its new read.
      if (rsp_take && rsp_tag.lookup_epoch == epoch) waiting[rsp_tag.ctx] <= 1'b0;
      if (issue_valid)  waiting[issue_ctx] <= 1'b1;
      in_use <= in_use + 6'(alloc_last) - 6'(retire_valid);
    end

  // CONTEXT STORE
  // The read is addressed from the crossing output, a cycle ahead of the
  // response register, and its data are registered again before the label
  // select because the block RAM output alone takes over 4 ns.
  localparam int CONTEXT_W = LABEL_WINDOW * 20 + 6 + SEQ_W;

  (* ram_style = "block" *) logic [CONTEXT_W-1:0] context_mem [CONTEXTS];
  logic [CONTEXT_W-1:0] context_rd, r1_context;

  always_ff @(posedge clk) begin
    if (take_new) context_mem[free_ctx] <= {head.labels, head.port, next_seq[head.port], head.bottom};
    context_rd <= context_mem[rsp_head_ctx];
    r1_context <= context_rd;
  end

  // DESCRIPTOR TABLE
  // The seed is kept only in the hashed variant, whose size is a power of two
  // up to 2^20 and needs no bit 20. No reset reaches this memory, so
  // descriptors survive a lookup_clk reset.
  localparam int DESC_W = HASHED ? 61 : 42;

  (* ram_style = "block" *) logic [DESC_W-1:0] desc_mem [TABLES];
  logic [DESC_W-1:0] desc_rd, desc_wd;

  initial for (int t = 0; t < TABLES; t++) desc_mem[t] = '0;

  if (HASHED) begin : g_desc_hashed
    assign desc_wd = {head_write.desc.valid, head_write.desc.seed, head_write.desc.size[19:0], head_write.desc.base};
  end else begin : g_desc_direct
    assign desc_wd = {head_write.desc.valid, head_write.desc.size, head_write.desc.base};
  end

  always_ff @(posedge clk) begin
    if (desc_we) desc_mem[head_write.index] <= desc_wd;
    desc_rd <= desc_mem[issue_table];
  end

  // Without a reset, so that a lookup_clk reset never reads as a write done
  /* verilator lint_off PROCASSINIT */
  logic desc_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (desc_we) desc_toggle <= !desc_toggle;

  assign desc_done = desc_toggle;

  // ISSUE PIPELINE
  logic              i1_valid, i2_valid;
  ctx_t              i1_ctx, i2_ctx;
  logic [19:0]       i1_label, i2_label;
  logic [2:0]        i1_index, i2_index;
  logic [DESC_W-1:0] i2_desc;
  logic              i2_desc_valid;
  logic [19:0]       i2_base;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      i1_valid <= 1'b0;
      i2_valid <= 1'b0;
    end else begin
      i1_valid <= issue_valid;
      i2_valid <= run && i1_valid;
    end

  always_ff @(posedge clk) begin
    i1_ctx   <= issue_ctx;
    i1_label <= issue_label;
    i1_index <= issue_index;
    i2_ctx   <= i1_ctx;
    i2_label <= i1_label;
    i2_index <= i1_index;
    i2_desc  <= desc_rd;
  end

  assign i2_desc_valid = i2_desc[DESC_W-1];
  assign i2_base       = i2_desc[19:0];

  // READ ADDRESS
  logic                       out_valid, out_oor;
  ctx_t                       out_ctx;
  logic [2:0]                 out_index;
  logic [RD_W-SRAM_TAG_W-1:0] out_address;

  if (HASHED) begin : g_issue_hashed
    logic        i3_valid, i3_oor;
    ctx_t        i3_ctx;
    logic [2:0]  i3_index;
    logic [19:0] i3_base, i3_base1, i3_mask;
    logic [19:0] i2_size, i2_seed, hash0, hash1;

    assign i2_size = i2_desc[39:20];
    assign i2_seed = i2_desc[59:40];

    lookup_hash #(.WHICH(1'b0)) bucket_hash0 (.clk(clk), .label(i2_label), .seed(i2_seed), .hash(hash0));
    lookup_hash #(.WHICH(1'b1)) bucket_hash1 (.clk(clk), .label(i2_label), .seed(i2_seed), .hash(hash1));

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) i3_valid <= 1'b0;
      else        i3_valid <= run && i2_valid;

    always_ff @(posedge clk) begin
      i3_ctx   <= i2_ctx;
      i3_index <= i2_index;
      i3_oor   <= !i2_desc_valid;
      i3_base  <= i2_base;
      i3_base1 <= i2_base + i2_size;
      i3_mask  <= i2_size - 1'b1;
    end

    assign {out_valid, out_ctx, out_index, out_oor} = {i3_valid, i3_ctx, i3_index, i3_oor};
    assign out_address = {i3_base + (hash0 & i3_mask), i3_base1 + (hash1 & i3_mask)};
  end else begin : g_issue_direct
    logic        i3_valid, i3_oor;
    ctx_t        i3_ctx;
    logic [2:0]  i3_index;
    logic [19:0] i3_base;
    logic [18:0] i3_offset;
    logic [20:0] i2_size;

    assign i2_size = i2_desc[40:20];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) i3_valid <= 1'b0;
      else        i3_valid <= run && i2_valid;

    always_ff @(posedge clk) begin
      i3_ctx    <= i2_ctx;
      i3_index  <= i2_index;
      i3_base   <= i2_base;
      i3_offset <= i2_label[19:1];
      i3_oor    <= !i2_desc_valid || {1'b0, i2_label} >= i2_size;
    end

    assign {out_valid, out_ctx, out_index, out_oor} = {i3_valid, i3_ctx, i3_index, i3_oor};
    assign out_address = i3_base + {1'b0, i3_offset};
  end

  tag_t tag;

  assign tag      = '{core_epoch: core_epoch, lookup_epoch: epoch, index: out_index, ctx: out_ctx};
  assign rd_valid = run && out_valid;
  assign rd_data  = {out_address, tag};

  always_ff @(posedge clk)
    if (out_valid) out_of_range[out_ctx] <= out_oor;

  // RESPONSE PIPELINE
  logic        r1_valid;
  ctx_t        r1_ctx, r2_ctx;
  logic [2:0]  r1_index, r2_index;
  logic        r1_oor, r2_oor;
  logic [RSP_W-1:$bits(rsp_tag_t)] r1_data;
  logic [19:0] r2_label_next;
  logic [2:0]  r2_port, r2_bottom;
  logic [SEQ_W-1:0] r2_seq;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      r1_valid    <= 1'b0;
      r2_valid    <= 1'b0;
      stale_event <= 1'b0;
    end else begin
      r1_valid    <= run && rsp_take && rsp_live;
      r2_valid    <= run && r1_valid;
      stale_event <= run_q && rsp_take && !rsp_live;  // status only, a cycle late is harmless
    end

  logic [LABEL_WINDOW-1:0][19:0] r1_labels;
  logic [2:0] r1_index_next;

  assign r1_labels = r1_context[CONTEXT_W-1:CONTEXT_W-LABEL_WINDOW*20];

  always_ff @(posedge clk) begin
    r1_ctx        <= rsp_tag.ctx;
    r1_index      <= rsp_tag.index;
    r1_index_next <= (rsp_tag.index == 3'd6) ? 3'd6 : rsp_tag.index + 1'b1;
    r1_oor        <= out_of_range[rsp_tag.ctx];
    r1_data       <= r0_data;
    r2_ctx        <= r1_ctx;
    r2_index      <= r1_index;
    r2_oor        <= r1_oor;
    r2_label_next <= r1_labels[r1_index_next];
    {r2_port, r2_seq, r2_bottom} <= r1_context[5+SEQ_W:0];
  end

  // RESULT SELECT
  logic [1:0]  r2_kind;
  logic [11:0] r2_payload;

  if (HASHED) begin : g_result_hashed
    logic [19:0]         r1_label, r1_key0, r1_key1;
    logic [FIELDS_W-1:0] r1_fields0, r1_fields1, r2_fields0, r2_fields1;
    logic                r2_hit0, r2_hit1;

    assign r1_label = r1_labels[r1_index];
    assign {r1_key0, r1_fields0, r1_key1, r1_fields1} = r1_data;

    always_ff @(posedge clk) begin
      r2_hit0    <= r1_fields0[13:12] != RES_EMPTY && r1_key0 == r1_label;
      r2_hit1    <= r1_fields1[13:12] != RES_EMPTY && r1_key1 == r1_label;
      r2_fields0 <= r1_fields0;
      r2_fields1 <= r1_fields1;
    end

    assign {r2_kind, r2_payload} = r2_hit0 ? r2_fields0 : r2_hit1 ? r2_fields1 : '0;
  end else begin : g_result_direct
    // r1_data holds {odd slot, even slot}, so bit 0 of the label picks one
    localparam int TAG_W = $bits(rsp_tag_t);
    logic [FIELDS_W-1:0] r2_fields;

    always_ff @(posedge clk)
      r2_fields <= r1_labels[r1_index][0] ? r1_data[2*FIELDS_W+TAG_W-1:FIELDS_W+TAG_W] : r1_data[FIELDS_W+TAG_W-1:TAG_W];

    assign {r2_kind, r2_payload} = r2_fields;
  end

  // WALK RULES
  logic     r2_loop;
  verdict_t r2_verdict;

  always_comb begin
    r2_loop    = 1'b0;
    r2_verdict = '{forward: 1'b0, reason: EV_NO_ENTRY, popped: r2_index + 1'b1, payload: 12'h000};
    if (r2_oor)
      r2_verdict.reason = EV_OUT_OF_RANGE;
    else
      case (result_kind_e'(r2_kind))
        RES_EMPTY: r2_verdict.reason = EV_NO_ENTRY;
        RES_NEXT:
          if (r2_index < r2_bottom && r2_index < 3'd6) r2_loop = 1'b1;
          else                                         r2_verdict.reason = EV_NEXT_AT_BOTTOM;
        RES_TERMINATE:
          if (r2_index == r2_bottom) begin
            r2_verdict.forward = 1'b1;
            r2_verdict.reason  = EV_RX_OK;
            r2_verdict.payload = r2_payload;
          end else
            r2_verdict.reason = EV_TERM_NOT_BOTTOM;
        RES_DROP: begin
          r2_verdict.reason  = EV_DROP_RESULT;
          r2_verdict.payload = r2_payload;
        end
      endcase
  end

  assign loop_valid = run && r2_valid && r2_loop;
  assign loop_ctx   = r2_ctx;
  assign loop_table = r2_payload[5:0];
  assign loop_label = r2_label_next;
  assign loop_index = r2_index + 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) retire_valid <= 1'b0;
    else        retire_valid <= run && r2_valid && !r2_loop;

  always_ff @(posedge clk) begin
    retire_ctx     <= r2_ctx;
    retire_port    <= r2_port;
    retire_seq     <= r2_seq;
    retire_verdict <= r2_verdict;
  end

  // RELEASE BUFFERS
  // One slot per port and sequence number, drained in sequence order. A drain
  // takes three cycles (ready flags registered, port picked, slot read), and the
  // next pick waits until the ready flags show the last one, so at most one
  // decision is on its way into the crossing when its room is checked.
  (* ram_style = "block" *) verdict_t release_mem [SLOTS];
  verdict_t         release_rd;
  logic [SLOTS-1:0] slot_full;
  logic [SEQ_W-1:0] head_seq [PORTS];
  logic [PORTS-1:0] port_ready;
  logic [2:0]       last_port, pick_port, grant_port, d1_port;
  logic             pick, grant, d1_valid;

  always_ff @(posedge clk)
    for (int p = 0; p < PORTS; p++) port_ready[p] <= slot_full[{3'(p), head_seq[p]}];

  always_comb begin
    pick      = 1'b0;
    pick_port = last_port;
    if (run && dec_ready && !grant && !d1_valid)
      for (int k = PORTS; k >= 1; k--)
        if (port_ready[3'(last_port + 3'(k))]) begin
          pick      = 1'b1;
          pick_port = 3'(last_port + 3'(k));
        end
  end

  always_ff @(posedge clk) begin
    if (retire_valid) release_mem[{retire_port, retire_seq}] <= retire_verdict;
    release_rd <= release_mem[{grant_port, head_seq[grant_port]}];
    grant_port <= pick_port;
    d1_port    <= grant_port;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_full <= '0;
      last_port <= '0;
      grant     <= 1'b0;
      d1_valid  <= 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        next_seq[p] <= '0;
        head_seq[p] <= '0;
      end
    end else if (!run) begin
      slot_full <= '0;
      grant     <= 1'b0;
      d1_valid  <= 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        next_seq[p] <= '0;
        head_seq[p] <= '0;
      end
    end else begin
      if (take_new) next_seq[head.port] <= next_seq[head.port] + 1'b1;
      if (retire_valid) slot_full[{retire_port, retire_seq}] <= 1'b1;
      if (grant) begin
        slot_full[{grant_port, head_seq[grant_port]}] <= 1'b0;
        head_seq[grant_port] <= head_seq[grant_port] + 1'b1;
      end
      if (pick) last_port <= pick_port;
      grant    <= pick;
      d1_valid <= grant;
    end

  assign dec_valid = d1_valid;
  assign dec_data  = '{port: d1_port, verdict: release_rd};

`ifndef SYNTHESIS
  // CHECKS
  always_ff @(posedge clk)
    if (run) begin
      if (retire_valid && slot_full[{retire_port, retire_seq}])
        $error("lookup_engine: release slot %0d of port %0d already full", retire_seq, retire_port);
      if (rd_valid && !rd_ready && rd_running)
        $error("lookup_engine: SRAM read crossing full");
      if (dec_valid && !dec_ready && dec_running)
        $error("lookup_engine: decision crossing full");
    end
`endif

endmodule
