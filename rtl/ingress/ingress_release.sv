// Release of one port: decision order, imposition fetch, events and the bus slot.
module ingress_release
  import mpls_pkg::*;
  import ingress_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  frame_record_t     rec_head,
  input  logic              rec_empty,
  output logic              rec_pop,
  input  lookup_dec_t       dec_head,
  input  logic              dec_empty,
  output logic              dec_pop,
  output logic              dec_consume,

  // imposition table
  input  logic              commit_block,
  output logic              imp_read,
  output logic [IMP_AW-1:0] imp_addr,
  input  logic [35:0]       imp_data,       // two cycles after imp_addr

  // bus slot
  output logic              slot_valid,
  output slot_t             slot,
  input  logic              take,
  input  logic              streaming,
  input  logic [PTR_W-1:0]  stream_addr,
  output logic [PTR_W-1:0]  free_ptr,

  // events, drop statistics and fence
  input  logic              orphan_push,
  input  orphan_t           orphan_data,
  input  logic              orphan_drop,
  input  logic              orphan_gen,
  output logic              orphan_room,
  output logic              ev_valid,
  input  logic              ev_ready,
  output event_e            ev_code,
  output logic              st_req,
  output logic [11:0]       st_index,
  output logic [10:0]       st_bytes,
  input  logic              st_ack,
  output logic              frame_drop,
  output logic              frame_drop_gen
);

  typedef enum logic [2:0] {LOAD, DECIDE, FETCH, RETURN, SETTLE, MATCH, RESOLVED} state_e;

  state_e            state;
  frame_record_t     head;
  logic [1:0]        word;
  logic [1:0]        capture;
  logic [1:0][1:0]   capture_word;
  logic [IMP_WORDS-1:0][35:0] entry_words;
  /* verilator lint_off UNUSEDSIGNAL */  // spare fields
  imposition_entry_t entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PTR_W-1:0]  next_start;

  assign entry = imposition_entry_t'(entry_words);

  // DECISION REGISTER
  /* verilator lint_off UNUSEDSIGNAL */  // the port field already chose this queue
  lookup_dec_t decision;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        decision_valid;

  assign dec_consume = state == DECIDE && head.lookup && decision_valid;
  assign dec_pop     = !dec_empty && (!decision_valid || dec_consume);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)           decision_valid <= 1'b0;
    else if (dec_pop)     decision_valid <= 1'b1;
    else if (dec_consume) decision_valid <= 1'b0;

  always_ff @(posedge clk)
    if (dec_pop) decision <= dec_head;

  // IMPOSITION FETCH
  logic [6:0] imp_index;
  logic       with_vid, entry_live, vid_low, tag_match;
  assign with_vid  = head.with_vid;
  assign imp_index = with_vid ? head.vid[6:0] : 7'd0;
  assign imp_read  = state == FETCH;
  assign imp_addr  = {imp_index, word};

  // The table read passes the array latch and the output register of the EBR.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) capture <= '0;
    else        capture <= {capture[0], imp_read};

  always_ff @(posedge clk) begin
    capture_word <= {capture_word[0], word};
    if (capture[1]) entry_words[capture_word[1]] <= imp_data;
  end

  // OUTCOME
  // The outcome is registered in DECIDE or MATCH and the frame completes from
  // the RESOLVED state, so the completion terms all start at flops.
  logic       resolve, forward, drop, st_needed;
  event_e     reason;
  logic       imp_ok;
  logic [7:0] beats;
  logic [5:0] header_bytes;
  slot_t      next_slot;

  // The imposition entry is judged from registered checks (ENTRY CHECKS)
  assign imp_ok       = entry_live && vid_low && tag_match;
  assign beats        = 8'((head.length + 11'd7) >> 3);
  assign header_bytes = head.vlan ? 6'd18 : 6'd14;

  always_comb begin
    resolve   = 1'b0;
    forward   = 1'b0;
    drop      = 1'b0;
    st_needed = 1'b0;
    reason    = head.reason;
    if (state == DECIDE && !(head.lookup && !decision_valid)) begin
      if (head.drop) begin
        resolve = 1'b1;
        drop    = 1'b1;
      end else if (head.lookup && decision.forward && head.entries == 3'd0) begin
        resolve = 1'b1;
        drop    = 1'b1;
        reason  = EV_TERM_NOT_BOTTOM;
      end else if (head.lookup) begin
        resolve   = 1'b1;
        forward   = decision.forward;
        drop      = !decision.forward;
        reason    = decision.reason;
        st_needed = !decision.forward && decision.reason == EV_DROP_RESULT;
      end
    end else if (state == MATCH) begin
      resolve = 1'b1;
      forward = imp_ok;
      drop    = !imp_ok;
      reason  = EV_IMPOSITION_INVALID;
    end
  end

  always_comb begin
    next_slot.start            = next_start;
    next_slot.beats            = beats;
    next_slot.desc.length      = head.length;
    next_slot.desc.fence_gen   = head.gen;
    next_slot.vlan             = head.vlan;
    if (state == MATCH) begin
      next_slot.desc.egress_port   = entry.egress_port;
      next_slot.desc.strip         = header_bytes - {2'b0, entry.count, 2'b0};
      next_slot.desc.rewrite_index = entry.rewrite_index;
      next_slot.desc.tc            = entry.tc;
      next_slot.desc.counter_index = entry.counter_index;
      next_slot.impose             = 1'b1;
    end else begin
      next_slot.desc.egress_port   = decision.egress_port;
      next_slot.desc.strip         = header_bytes + {1'b0, head.entries, 2'b0};
      next_slot.desc.rewrite_index = decision.rewrite_index;
      next_slot.desc.tc            = head.tc;
      next_slot.desc.counter_index = decision.counter_index;
      next_slot.impose             = 1'b0;
    end
    // Only the low 4 x count bytes are overlaid, so the rest is not zeroed, which keeps out a reset
    next_slot.count  = entry.count;
    next_slot.labels = {entry.label0, entry.tc, 1'b0, entry.ttl,
                        entry.count == 2'd2 ? entry.label0 : entry.label1, entry.tc, 1'b0, entry.ttl,
                        entry.count == 2'd1 ? entry.label0 : entry.count == 2'd2 ? entry.label1 : entry.label2,
                        entry.tc, 1'b1, entry.ttl};
  end

  logic   out_forward, out_drop, out_st;
  event_e out_reason;
  slot_t  out_slot;

  // Outcome registers load freely until RESOLVED holds them.
  always_ff @(posedge clk)
    if (state != RESOLVED) begin
      out_forward <= forward;
      out_drop    <= drop;
      out_st      <= st_needed;
      out_reason  <= reason;
      out_slot    <= next_slot;
    end

  // COMPLETION
  // A frame completes only when its events, its statistics record and its slot
  // all have room, and never in the cycle that an orphan reports its drop,
  // because both share the fence drop strobe.
  logic   ok_pending, drop_pending, complete;
  event_e reason_pending;

  assign complete = state == RESOLVED && !ok_pending && !drop_pending
                 && !(out_forward && slot_valid) && !(out_st && st_req)
                 && !(out_drop && orphan_drop);

  assign rec_pop = state == LOAD && !rec_empty;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state      <= LOAD;
      word       <= '0;
      slot_valid <= 1'b0;
      next_start <= '0;
      st_req     <= 1'b0;
      frame_drop <= 1'b0;
    end else begin
      frame_drop <= orphan_drop || (complete && out_drop);

      case (state)
        LOAD:   if (!rec_empty) state <= DECIDE;
        DECIDE: if (resolve) state <= RESOLVED;
                else if (!head.drop && !head.lookup && !commit_block) state <= FETCH;
        FETCH: begin
          word <= word + 2'd1;
          if (word == 2'(IMP_WORDS - 1)) state <= RETURN;
        end
        RETURN: state <= SETTLE;
        SETTLE: state <= MATCH;
        MATCH:  state <= RESOLVED;
        default: if (complete) state <= LOAD;
      endcase

      if (take) slot_valid <= 1'b0;
      if (complete && out_forward) slot_valid <= 1'b1;
      if (complete && head.length != 11'd0) next_start <= next_start + PTR_W'(out_slot.beats);

      if (st_ack) st_req <= 1'b0;
      if (complete && out_st) st_req <= 1'b1;
    end

  // The slot and statistics registers copy the outcome while they are free,
  // which keeps the completion strobe off their enables.
  always_ff @(posedge clk) begin
    if (rec_pop) head <= rec_head;
    if (!slot_valid) slot <= out_slot;
    if (!st_req) begin
      st_index <= out_slot.desc.counter_index;
      st_bytes <= head.length;
    end
    frame_drop_gen <= orphan_drop ? orphan_gen : head.gen;
  end

  // Streamed and released beats stay owned until the stream has passed them.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)          free_ptr <= '0;
    else if (streaming)  free_ptr <= stream_addr;
    else if (slot_valid) free_ptr <= slot.start;
    else                 free_ptr <= next_start;

  // ENTRY CHECKS
  // Each check is registered from the table output as its word arrives, so
  // MATCH only combines three flags. The VID spans words 2 and 3.
  /* verilator lint_off UNUSEDSIGNAL */  // each view holds one word of the entry
  imposition_entry_t word1_view, word2_view, word3_view;
  /* verilator lint_on UNUSEDSIGNAL */

  assign word1_view = imposition_entry_t'({72'd0, imp_data, 36'd0});
  assign word2_view = imposition_entry_t'({36'd0, imp_data, 72'd0});
  assign word3_view = imposition_entry_t'({imp_data, 108'd0});
  wire [11:1] vid_same = ~(word3_view.vid[11:1] ^ head.vid[11:1]);

  always_ff @(posedge clk)
    if (capture[1])
      case (capture_word[1])
        2'd1:    entry_live <= word1_view.valid && word1_view.count != 2'd0;
        2'd2:    vid_low    <= !with_vid || word2_view.vid[0] == head.vid[0];
        2'd3:    tag_match  <= word3_view.vid_tagged ? with_vid && &vid_same : !with_vid;
        default: ;
      endcase

  // ORPHAN QUEUE
  // The parser withdraws rx_ready while fewer than four entries are free. Up to
  // three frame ends can still be in flight behind that register, so the queue
  // never overflows.
  orphan_t                orphan_head;
  logic                   orphan_empty, orphan_ok_sent, orphan_pop, orphan_ok_now;
  logic [$clog2(ORPHANS):0] orphan_used;
  /* verilator lint_off UNUSEDSIGNAL */  // the room check keeps the queue from filling
  logic                   orphan_full;
  /* verilator lint_on UNUSEDSIGNAL */

  ingress_fifo #(.WIDTH($bits(orphan_t)), .DEPTH(ORPHANS)) u_orphans (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (orphan_push),
    .push_data (orphan_data),
    .pop       (orphan_pop),
    .head      (orphan_head),
    .empty     (orphan_empty),
    .full      (orphan_full)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      orphan_used <= '0;
      orphan_room <= 1'b1;
    end else begin
      orphan_used <= orphan_used + ($clog2(ORPHANS)+1)'(orphan_push) - ($clog2(ORPHANS)+1)'(orphan_pop);
      orphan_room <= orphan_used <= ($clog2(ORPHANS)+1)'(ORPHANS - 4);
    end

  // EVENTS
  // Orphan events go first so that their queue drains at the full event rate.
  // The release only waits, and its next frame completes once both of its
  // own events have left.
  logic ev_load;

  assign ev_load       = !ev_valid || ev_ready;
  assign orphan_ok_now = orphan_head.ok && !orphan_ok_sent;
  assign orphan_pop    = ev_load && !orphan_empty && !orphan_ok_now;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ev_valid       <= 1'b0;
      ev_code        <= EV_RX_OK;
      ok_pending     <= 1'b0;
      drop_pending   <= 1'b0;
      orphan_ok_sent <= 1'b0;
    end else begin
      if (ev_load) begin
        ev_valid <= !orphan_empty || ok_pending || drop_pending;
        if (!orphan_empty) begin
          ev_code        <= orphan_ok_now ? EV_RX_OK : orphan_head.reason;
          orphan_ok_sent <= orphan_ok_now;
        end else if (ok_pending) begin
          ev_code    <= EV_RX_OK;
          ok_pending <= 1'b0;
        end else if (drop_pending) begin
          ev_code      <= reason_pending;
          drop_pending <= 1'b0;
        end
      end

      if (complete) begin
        ok_pending   <= head.ok;
        drop_pending <= out_drop;
      end
    end

  always_ff @(posedge clk)
    if (complete) reason_pending <= out_reason;

endmodule
