// Receive side of one port: header parse, lookup requests and ingress buffer writes.
module ingress_parser
  import mpls_pkg::*;
  import ingress_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  /* verilator lint_off UNUSEDSIGNAL */  // the port MAC address is used at egress only
  input  port_cfg_t        cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             fence_gen,

  input  logic             rx_valid,
  output logic             rx_ready,
  input  beat_t            rx_beat,

  output logic             buffer_we,
  output logic [PTR_W-2:0] buffer_addr,
  output beat_t            buffer_data,
  input  logic [PTR_W-1:0] free_ptr,

  output logic             req_push,
  output request_t         req_data,
  input  logic             req_full,
  output logic             rec_push,
  output frame_record_t    rec_data,
  input  logic             rec_full,

  output logic             orphan_push,
  output orphan_t          orphan_data,
  output logic             orphan_drop,
  output logic             orphan_gen,
  input  logic             orphan_room,
  output logic             frame_enter
);

  localparam logic [15:0] TPID_VLAN = 16'h8100;
  localparam logic [15:0] TYPE_MPLS = 16'h8847;

  // INPUT REGISTER
  logic  in_valid;
  beat_t in_beat;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_ready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      rx_ready <= orphan_room;
      in_valid <= rx_valid && rx_ready;
    end

  always_ff @(posedge clk) in_beat <= rx_beat;

  // FRAME STATE
  logic             in_frame;
  logic             active;       // port was enabled at sof
  logic             checking;     // record room is checked in this cycle
  logic             orphan;       // no record slot for this frame
  port_role_e       role;
  logic [5:0]       top_table;
  logic             gen;
  logic [2:0]       index;        // beat index, stops at 7
  logic [7:0]       beats;
  logic             drop;
  event_e           reason;
  logic             lookup;
  logic             vlan;
  logic [11:0]      vid;
  logic             with_vid;
  logic [2:0]       tc;           // of the first real label
  logic [2:0]       entries;      // stack entries down to S=1
  logic             open_stack;
  logic [31:0]      header1;      // bytes 12 to 15
  logic [63:0]      header2, header3, header4;
  logic [PTR_W-1:0] write_ptr, frame_start;

  logic beat, sof, eof;
  assign beat = in_valid && (in_beat.sof || in_frame);
  assign sof  = in_valid && in_beat.sof;
  assign eof  = beat && in_beat.eof;

  // Record room is judged one cycle after sof, when the record of the
  // previous frame has reached the full flag. The sof beat itself is stored
  // and rewound at the end if the frame turns out to be an orphan.
  logic       cur_active, cur_orphan, cur_drop;
  logic [2:0] cur_index;
  logic [7:0] cur_beats;
  assign cur_active = sof ? cfg.enable : active;
  assign cur_orphan = sof ? 1'b0 : checking ? rec_full : orphan;
  assign cur_drop   = sof ? 1'b0 : drop;
  assign cur_index  = sof ? 3'd0 : index;
  assign cur_beats  = sof ? 8'd0 : beats;

  assign frame_enter = sof && cfg.enable;

  // HEADER DECODE
  // Bytes 12 to 47, byte 12 in the top bits. Labels start at byte 14 or 18, so
  // label word k of an untagged frame is word k + 1 of a tagged one.
  // The tag and both EtherType checks are registered as their bytes arrive,
  // which keeps the 16-bit compares off the decode beat.
  logic [287:0]     window;
  logic             decode;
  logic             is_tagged, untagged_mpls, tagged_mpls;
  logic [7:0][31:0] word;
  logic [6:0][31:0] label_word;

  assign window = {header1, header2, header3, header4, in_beat.data};

  // A frame that ends on the beat of byte 48 is left undecoded, because its
  // record is written before the registered decode could act on it.
  assign decode = beat && cur_index == 3'd5 && cur_active && !cur_orphan && !cur_drop && !in_beat.eof;

  always_comb begin
    for (int k = 0; k < 8; k++) word[k] = window[271 - 32*k -: 32];
    for (int i = 0; i < LABEL_WINDOW; i++) label_word[i] = is_tagged ? word[i+1] : word[i];
  end

  // WORD FLAGS
  // Beat b completes word 2b-4, which starts in the last two bytes of beat
  // b-1, and word 2b-3. The flags of words 0 to 5 are registered as their
  // beats arrive, so the decode beat adds only those of words 6 and 7.
  logic [15:0]      tail;            // bytes 6 and 7 of the previous beat
  logic [1:0][31:0] pair_word;       // [1] word 2b-4, [0] word 2b-3
  logic [1:0]       pair_seven, pair_ttl_low;
  logic [5:0]       early_seven, early_bottom, early_ttl_low;
  logic [5:0][2:0]  early_tc;
  logic [7:0]       seven, bottom_bit, ttl_low;   // label value 7, S, TTL 0 or 1
  logic [7:0][2:0]  word_tc;

  assign pair_word = {tail, in_beat.data[63:16]};

  always_comb
    for (int k = 0; k < 2; k++) begin
      pair_seven[k]   = pair_word[k][31:12] == 20'd7;
      pair_ttl_low[k] = pair_word[k][7:1] == 7'd0;
    end

  always_ff @(posedge clk) begin
    if (in_valid) tail <= in_beat.data[15:0];
    if (in_valid)
      for (int b = 2; b <= 4; b++)
        if (index == 3'(b))
          for (int k = 0; k < 2; k++) begin
            early_seven[2*b - 3 - k]   <= pair_seven[k];
            early_bottom[2*b - 3 - k]  <= pair_word[k][8];
            early_ttl_low[2*b - 3 - k] <= pair_ttl_low[k];
            early_tc[2*b - 3 - k]      <= pair_word[k][11:9];
          end
  end

  assign seven      = {pair_seven[0], pair_seven[1], early_seven};
  assign bottom_bit = {pair_word[0][8], pair_word[1][8], early_bottom};
  assign ttl_low    = {pair_ttl_low[0], pair_ttl_low[1], early_ttl_low};
  assign word_tc    = {pair_word[0][11:9], pair_word[1][11:9], early_tc};

  // STACK CHECKS
  // Both alignments are checked and the tag picks one at the end.
  logic [1:0][6:0] entry_seven, entry_bottom, entry_ttl_low;
  logic [1:0]      stack_malformed, stack_expired;
  logic [1:0][2:0] stack_tc;

  always_comb
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < LABEL_WINDOW; i++) begin
        entry_seven[t][i]   = seven[i + t];
        entry_bottom[t][i]  = bottom_bit[i + t];
        entry_ttl_low[t][i] = ttl_low[i + t];
      end
      stack_malformed[t] = malformed(entry_seven[t], entry_bottom[t]);

      // The first real label of a stack that is not malformed is the first
      // even entry whose value is not 7, because every pair above it takes two
      // entries. Looking only at even entries keeps word 7's value compare off
      // the TTL check.
      stack_expired[t] = entry_ttl_low[t][6];
      stack_tc[t]      = word_tc[6 + t];
      for (int i = 4; i >= 0; i -= 2)
        if (!entry_seven[t][i]) begin
          stack_expired[t] = entry_ttl_low[t][i];
          stack_tc[t]      = word_tc[i + t];
        end
    end

  // DECODE REGISTER
  logic                          parsed;       // decode result is acted on in this cycle
  logic                          parsed_mpls, parsed_malformed, parsed_expired;
  logic                          parsed_lookup;  // network port, MPLS, well formed and TTL above 1
  logic [6:0]                    parsed_seven, parsed_bottom;
  logic [LABEL_WINDOW-1:0][19:0] parsed_labels;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) parsed <= 1'b0;
    else        parsed <= decode;

  // The request and its checks are only read in the cycle after decode, so
  // they load in every cycle. The header fields of the record load on beat 5
  // of every frame, because a frame that skips the decode is never kept.
  always_ff @(posedge clk) begin
    parsed_mpls      <= is_tagged ? tagged_mpls : untagged_mpls;
    parsed_malformed <= stack_malformed[is_tagged];
    parsed_expired   <= stack_expired[is_tagged];
    parsed_lookup    <= role == ROLE_NETWORK && (is_tagged ? tagged_mpls : untagged_mpls)
                     && !stack_malformed[is_tagged] && !stack_expired[is_tagged];
    parsed_seven     <= entry_seven[is_tagged];
    parsed_bottom    <= entry_bottom[is_tagged];
    for (int i = 0; i < LABEL_WINDOW; i++) parsed_labels[i] <= label_word[i][31:12];
    if (in_valid && in_frame && !in_beat.sof && index == 3'd5) begin
      vlan     <= is_tagged;
      vid      <= is_tagged ? window[267:256] : 12'd0;
      with_vid <= is_tagged && window[267:256] != 12'd0;
      tc       <= stack_tc[is_tagged];
    end
  end

  // REQUEST SLOTS
  // Worked out from the registered entry flags in the cycle of the push. The
  // entries below the bottom are payload and count as real labels here, so a
  // stack without pairs keeps its window and its bottom as they are.
  logic [LABEL_WINDOW-1:0] slot_real;
  logic [LABEL_WINDOW-1:0][2:0] pairs_above;
  logic [2:0]              pairs, stack_bottom, last_entry;
  slot_source_t            source;

  always_comb begin
    logic found, eli, eli_above;
    found        = 1'b0;
    eli_above    = 1'b0;
    pairs        = 3'd0;
    stack_bottom = 3'd7;
    for (int i = 0; i < LABEL_WINDOW; i++) begin
      eli            = parsed_seven[i] && !eli_above && !found;
      slot_real[i]   = !eli && !eli_above;
      pairs_above[i] = pairs;
      if (eli) pairs = pairs + 3'd1;
      if (parsed_bottom[i] && !found) stack_bottom = 3'(i);
      found     = found || parsed_bottom[i];
      eli_above = eli;
    end
    last_entry = stack_bottom == 3'd7 ? 3'd6 : stack_bottom;

    for (int p = 0; p < 4; p++) source.slot0[p] = slot_real[2*p]     && pairs_above[2*p]     == 3'(p);
    for (int p = 0; p < 3; p++) source.slot1[p] = slot_real[1 + 2*p] && pairs_above[1 + 2*p] == 3'(p);
    for (int p = 0; p < 3; p++) source.slot2[p] = slot_real[2 + 2*p] && pairs_above[2 + 2*p] == 3'(p);
    for (int p = 0; p < 2; p++) source.slot3[p] = slot_real[3 + 2*p] && pairs_above[3 + 2*p] == 3'(p);
    for (int p = 0; p < 2; p++) source.slot4[p] = slot_real[4 + 2*p] && pairs_above[4 + 2*p] == 3'(p);

    req_data.table_id = top_table;
    req_data.bottom   = pairs == 3'd0 ? stack_bottom : last_entry - {pairs[1:0], 1'b0};
    req_data.source   = source;
    req_data.labels   = parsed_labels;
  end

  // The strip counts every entry down to S=1. A forward with no S=1 in the
  // window can only come from a stack with pairs, which the release drops.
  always_ff @(posedge clk)
    if (parsed) begin
      entries    <= stack_bottom + 3'd1;
      open_stack <= stack_bottom == 3'd7 && parsed_seven != '0;
    end

  // BUFFER WRITE
  // Room is taken from the pointers of the previous cycle with one beat to
  // spare. That is safe because the write pointer advances at most one beat
  // per cycle and the free pointer never moves back.
  logic             room, store, overflow;
  logic             closing, keep, rewind;
  logic [PTR_W-1:0] base, write_step, start_step;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) room <= 1'b1;
    else        room <= write_ptr - free_ptr < PTR_W'(BUFFER_DEPTH - 1);

  // A frame that closes without being kept gives its beats back before the
  // next frame writes.
  assign rewind      = closing && !keep;
  assign base        = rewind ? frame_start : write_ptr;
  assign write_step  = write_ptr + PTR_W'(1);
  assign start_step  = frame_start + PTR_W'(1);
  assign store       = beat && cur_active && !cur_orphan && !cur_drop;
  assign buffer_we   = store && room;
  assign overflow    = beat && !room;
  assign buffer_addr = base[PTR_W-2:0];
  assign buffer_data = in_beat;

  // DROP AND REQUEST
  // The push starts from one register of its own, so the request queue count
  // is two levels from the decode registers. The drop and lookup flags are set
  // in the cycle after decode, which is the earliest end beat, so the record
  // written a cycle after that always has them.
  assign req_push = parsed && parsed_lookup && !req_full;

  logic   drop_next, lookup_next;
  event_e reason_next;

  always_comb begin
    drop_next   = cur_drop;
    reason_next = reason;
    lookup_next = sof ? 1'b0 : lookup;

    if (parsed && role == ROLE_NETWORK) begin
      if (!parsed_mpls) begin
        drop_next   = 1'b1;
        reason_next = EV_NOT_MPLS;
      end else if (parsed_malformed) begin
        drop_next   = 1'b1;
        reason_next = EV_ENTROPY_MALFORMED;
      end else if (parsed_expired) begin
        drop_next   = 1'b1;
        reason_next = EV_TTL_EXPIRED;
      end else if (req_full) begin
        drop_next   = 1'b1;
        reason_next = EV_INGRESS_OVERFLOW;
      end else begin
        lookup_next = 1'b1;
      end
    end

    if (overflow && !drop_next) begin
      drop_next   = 1'b1;
      reason_next = EV_INGRESS_OVERFLOW;
    end
  end

  // FRAME END
  // The record is written in the cycle after the end beat, from the final
  // frame state. A frame that ends by byte 48 was never parsed. The MAC marks
  // it a runt, and it is dropped as one even if its status claims otherwise.
  logic        end_orphan, end_ok, end_parsed;
  event_e      end_reason;
  logic [10:0] end_length;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) closing <= 1'b0;
    else        closing <= eof && cur_active;

  always_ff @(posedge clk)
    if (eof) begin
      end_ok     <= in_beat.status == RX_OK;
      end_reason <= status_reason(in_beat.status);
      end_parsed <= cur_index > 3'd5;
      end_length <= {cur_beats, 3'd0} + (in_beat.last_bytes == 3'd0 ? 11'd8 : 11'(in_beat.last_bytes));
    end

  assign end_orphan = checking ? rec_full : orphan;
  assign keep       = !end_orphan && end_ok && !drop && end_parsed;

  always_comb begin
    rec_data.ok     = end_ok;
    rec_data.drop   = !keep;
    rec_data.reason = !end_ok ? end_reason : drop ? reason : EV_RUNT;
    rec_data.lookup = lookup;
    rec_data.vlan   = vlan;
    rec_data.with_vid   = with_vid;
    rec_data.vid        = vid;
    rec_data.tc         = tc;
    rec_data.entries    = entries;
    rec_data.open_stack = open_stack;
    rec_data.length = keep ? end_length : 11'd0;
    rec_data.gen    = gen;
  end

  assign rec_push = closing && !end_orphan;

  assign orphan_push        = closing && end_orphan;
  assign orphan_data.ok     = end_ok;
  assign orphan_data.reason = end_ok ? EV_INGRESS_OVERFLOW : end_reason;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      orphan_drop <= 1'b0;
      orphan_gen  <= 1'b0;
    end else begin
      orphan_drop <= orphan_push;
      orphan_gen  <= gen;
    end

  // STATE UPDATE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_frame    <= 1'b0;
      active      <= 1'b0;
      checking    <= 1'b0;
      orphan      <= 1'b0;
      drop        <= 1'b0;
      lookup      <= 1'b0;
      index       <= '0;
      beats       <= '0;
      write_ptr   <= '0;
      frame_start <= '0;
    end else begin
      checking <= sof;
      if (checking) orphan <= rec_full;

      if (beat || parsed) begin
        drop   <= drop_next;
        lookup <= lookup_next;
      end

      if (beat) begin
        in_frame <= !in_beat.eof;
        active   <= cur_active;
        index    <= cur_index == 3'd7 ? cur_index : cur_index + 3'd1;
        beats    <= cur_beats + 8'd1;
      end

      // Both increments are formed ahead of the rewind choice.
      if (buffer_we) write_ptr <= rewind ? start_step : write_step;
      else           write_ptr <= base;
      if (closing) frame_start <= base;
    end

  always_ff @(posedge clk) begin
    if (beat || parsed) reason <= reason_next;

    if (beat && sof) begin
      role      <= cfg.role;
      top_table <= cfg.top_table;
      gen       <= fence_gen;
    end

    // Header words load on the registered index alone, which keeps sof off
    // their enables. A start beat may overwrite one of them, and beats 1 to 4
    // of its frame load them again before the decode.
    if (in_valid)
      case (index)
        3'd1: begin
          header1       <= in_beat.data[31:0];
          is_tagged     <= in_beat.data[31:16] == TPID_VLAN;
          untagged_mpls <= in_beat.data[31:16] == TYPE_MPLS;
        end
        3'd2: begin
          header2     <= in_beat.data;
          tagged_mpls <= in_beat.data[63:48] == TYPE_MPLS;
        end
        3'd3:    header3 <= in_beat.data;
        3'd4:    header4 <= in_beat.data;
        default: ;
      endcase
  end

`ifndef SYNTHESIS
  // CHECKS
  // A record must carry the lookup flag exactly when its frame pushed a
  // request, or every later frame of the port takes the decision before its own.
  logic frame_pushed, end_pushed;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_pushed <= 1'b0;
      end_pushed   <= 1'b0;
    end else begin
      if (sof)           frame_pushed <= req_push;
      else if (req_push) frame_pushed <= 1'b1;
      if (eof)           end_pushed <= frame_pushed || req_push;
    end

  always_ff @(posedge clk)
    if (rst_n) begin
      if (rec_push && rec_data.lookup != end_pushed)
        $error("ingress_parser: frame record lookup flag %0b, request pushed %0b", rec_data.lookup, end_pushed);
      if (orphan_push && end_pushed)
        $error("ingress_parser: an orphan frame pushed a request");
      if (parsed && sof)
        $error("ingress_parser: a decode result is acted on at the start of the next frame");
    end
`endif

  // ENTROPY-LABEL STACK
  // Malformed: an ELI at the bottom, an ELI in entry 6 with no S=1 in the
  // window, or only pairs down to the bottom.
  function automatic logic malformed(input logic [6:0] value_seven, input logic [6:0] bottom);
    logic eli, eli_above, found, real_seen, result;
    eli_above = 1'b0;
    found     = 1'b0;
    real_seen = 1'b0;
    result    = 1'b0;
    for (int i = 0; i < LABEL_WINDOW; i++) begin
      eli = value_seven[i] && !eli_above;
      if (!found) begin
        real_seen = real_seen || (!eli && !eli_above);
        if (bottom[i])                    result = eli || !real_seen;
        else if (i == LABEL_WINDOW - 1)   result = eli;
      end
      found     = found || bottom[i];
      eli_above = eli;
    end
    return result;
  endfunction

endmodule
