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

  // STACK SCAN
  // Beat b (2 to 5) completes word 2b-4, whose first two bytes end the
  // previous beat, and word 2b-3. Entry i is word i, or word i + 1 when
  // tagged. The value compare of word 2b-4 is short because the zero test of
  // its first two bytes is registered with the previous beat. Word 2b-3 is
  // classified a beat later from registered flags, which keeps the order of
  // the entries and keeps its 20-bit compare off the scan. Only word 7, the
  // last entry of a tagged frame, is judged on the decode beat itself.
  typedef struct packed {
    logic       eli_last;       // the last entry is an ELI, so the next one is its EL
    logic       found;          // S=1 seen, later entries are payload
    logic       bad;            // malformed, decided at the bottom
    logic       real_seen;      // a real label down to the bottom
    logic       first_found;    // first real label seen
    logic       first_ttl_low;
    logic [2:0] first_tc;
    logic [2:0] bottom;
  } scan_t;

  logic       tail_zero;        // bytes 6 and 7 of the previous beat are zero
  logic       high_seven, low_seven, low_ttl_low;
  logic       held_seven, held_bottom, held_ttl_low;  // word 2b-5, from the previous beat
  logic [2:0] held_tc;
  logic       held_entry, high_entry, held_eli, high_eli;
  logic [2:0] held_position, high_position;
  scan_t      scan, scan_held, scan_next;
  logic [4:0] word_eli;         // ELI flags of words 0 to 4

  assign high_seven  = tail_zero && in_beat.data[63:60] == 4'h7;
  assign low_seven   = in_beat.data[47:28] == 20'd7;
  assign low_ttl_low = in_beat.data[23:17] == 7'd0;

  // Word 0 is the tag of a tagged frame, and no word is held on beat 2.
  assign held_entry    = index != 3'd2;
  assign high_entry    = !(is_tagged && index == 3'd2);
  assign high_position = {index[1:0], 1'b0} - 3'd4 - 3'(is_tagged);
  assign held_position = high_position - 3'd1;

  always_comb begin
    scan_held = scan_entry(scan, held_entry, held_seven, held_bottom, held_ttl_low, held_tc,
                           held_position, held_eli);
    scan_next = scan_entry(scan_held, high_entry, high_seven, in_beat.data[56],
                           in_beat.data[55:49] == 7'd0, in_beat.data[59:57], high_position, high_eli);
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      tail_zero    <= in_beat.data[15:0] == 16'd0;
      held_seven   <= low_seven;
      held_bottom  <= in_beat.data[24];
      held_ttl_low <= low_ttl_low;
      held_tc      <= in_beat.data[27:25];
    end
    if (in_valid && index == 3'd1) scan <= '0;
    if (in_valid && index >= 3'd2 && index <= 3'd4) begin
      scan <= scan_next;
      for (int b = 2; b <= 4; b++)
        if (index == 3'(b)) begin
          if (b > 2) word_eli[2*b - 5] <= held_eli;
          word_eli[2*b - 4] <= high_eli;
        end
    end
  end

  // DECODE REGISTER
  // On the decode beat the state after word 5 (scan_held) comes from
  // registers. Word 6 is entry 6 of an untagged frame and entry 5 of a tagged
  // one, and word 7 is entry 6 of a tagged frame. Both are judged by the
  // expressions below, which take the 20-bit compare of word 7 in their last
  // LUT. The first real label is the first even entry not of value 7, so when
  // entries 0 to 5 hold none it is entry 6.
  logic       parsed;           // decode result is acted on in this cycle
  logic       parsed_mpls, parsed_malformed, parsed_expired;
  logic       parsed_ok;        // network port, MPLS and TTL above 1
  logic       word6_bottom, word7_bottom, word6_ttl_low;
  logic       word6_eli, word7_eli, untagged_malformed, tagged_malformed;
  logic       stack_malformed, stack_expired;
  logic [2:0] stack_tc, stack_bottom;
  logic [7:0] all_eli;
  request_t   request;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) parsed <= 1'b0;
    else        parsed <= decode;

  assign word6_bottom  = in_beat.data[56];
  assign word7_bottom  = in_beat.data[24];
  assign word6_ttl_low = in_beat.data[55:49] == 7'd0;

  always_comb begin
    word6_eli = !scan_held.found && !scan_held.eli_last && high_seven;
    word7_eli = !scan_held.found && !word6_bottom && !word6_eli && low_seven;

    // Untagged: an ELI in entry 6 is malformed with or without S=1 there, and
    // an EL there with S=1 is malformed when no real label came before.
    untagged_malformed = scan_held.found ? scan_held.bad
                       : word6_eli || (word6_bottom && scan_held.eli_last && !scan_held.real_seen);

    // Tagged: entries 0 to 4 hold a real label unless entry 4 is an ELI.
    // With S=1 on entry 5 the stack is malformed for an ELI there, or for its
    // EL when nothing came before. Otherwise it is malformed exactly when
    // entry 6 is an ELI.
    if (scan_held.found)          tagged_malformed = scan_held.bad;
    else if (scan_held.eli_last)  tagged_malformed = word6_bottom ? !scan_held.real_seen : low_seven;
    else                          tagged_malformed = word6_bottom ? high_seven : low_seven && !high_seven;

    stack_malformed = is_tagged ? tagged_malformed : untagged_malformed;
    stack_expired   = scan_held.first_found ? scan_held.first_ttl_low
                    : is_tagged ? low_ttl_low : word6_ttl_low;
    stack_tc        = scan_held.first_found ? scan_held.first_tc
                    : is_tagged ? in_beat.data[27:25] : in_beat.data[59:57];

    if (scan_held.found)                stack_bottom = scan_held.bottom;
    else if (word6_bottom)              stack_bottom = is_tagged ? 3'd5 : 3'd6;
    else if (is_tagged && word7_bottom) stack_bottom = 3'd6;
    else                                stack_bottom = 3'd7;
  end

  assign all_eli = {word7_eli, word6_eli, held_eli, word_eli};

  always_comb begin
    request.table_id = top_table;
    request.bottom   = stack_bottom;
    request.eli      = is_tagged ? all_eli[7:1] : all_eli[6:0];
    for (int i = 0; i < LABEL_WINDOW; i++) request.labels[i] = label_word[i][31:12];
  end

  // The request and its checks are only read in the cycle after decode, so
  // they load in every cycle. The header fields of the record load on beat 5
  // of every frame, because a frame that skips the decode is never kept.
  request_t parsed_request;

  always_ff @(posedge clk) begin
    parsed_mpls      <= is_tagged ? tagged_mpls : untagged_mpls;
    parsed_malformed <= stack_malformed;
    parsed_expired   <= stack_expired;
    parsed_ok        <= role == ROLE_NETWORK && (is_tagged ? tagged_mpls : untagged_mpls) && !stack_expired;
    parsed_request   <= request;
    if (in_valid && in_frame && !in_beat.sof && index == 3'd5) begin
      vlan     <= is_tagged;
      vid      <= is_tagged ? window[267:256] : 12'd0;
      with_vid <= is_tagged && window[267:256] != 12'd0;
      tc       <= stack_tc;
      entries  <= stack_bottom + 3'd1;
    end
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

  // The bottom after compaction is worked out on the way into the request queue.
  always_comb begin
    req_data        = parsed_request;
    req_data.bottom = compact_bottom(parsed_request.bottom, parsed_request.eli);
  end

  // DROP AND REQUEST
  // The push is one LUT from the decode registers, so the request queue count
  // is two levels from them. The drop and lookup flags are set
  // in the cycle after decode, which is the earliest end beat, so the record
  // written a cycle after that always has them.
  assign req_push = parsed && parsed_ok && !parsed_malformed && !req_full;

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
  logic        end_orphan, end_ok, end_parsed, end_keep;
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

  // The keep decision is registered with the end beat, which keeps the
  // rewind of the write pointer one LUT from flops. The record room is known
  // by then for every frame that can be kept, because a frame of one beat is
  // never parsed.
  always_ff @(posedge clk)
    if (eof) end_keep <= in_beat.status == RX_OK && cur_index > 3'd5 && !drop_next && !cur_orphan;

  assign end_orphan = checking ? rec_full : orphan;
  assign keep       = end_keep;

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
      if (eof)           end_pushed <= (frame_pushed && !sof) || req_push;

      if (rec_push && rec_data.lookup != end_pushed)
        $error("ingress_parser: frame record lookup flag %0b, request pushed %0b", rec_data.lookup, end_pushed);
      if (orphan_push && end_pushed)
        $error("ingress_parser: an orphan frame pushed a request");
      if (parsed && sof)
        $error("ingress_parser: a decode result is acted on at the start of the next frame");
      if (closing && keep != (!end_orphan && end_ok && !drop && end_parsed))
        $error("ingress_parser: the registered keep decision differs from the final frame state");
    end
`endif

  // ENTRY SCAN
  // The entry after an ELI (value 7) is its EL whatever its value, and an
  // entry of value 7 that is not an EL is an ELI. Only entries down to the
  // first S=1 are classified. A stack is malformed when its bottom entry is an
  // ELI or when every entry down to the bottom belongs to a pair.
  function automatic scan_t scan_entry(input scan_t state, input logic valid, input logic value_seven,
                                       input logic bottom_bit, input logic ttl_low, input logic [2:0] traffic_class,
                                       input logic [2:0] position, output logic eli);
    scan_t next;
    logic  real_label;
    next       = state;
    eli        = valid && !state.found && value_seven && !state.eli_last;
    real_label = !value_seven && !state.eli_last;
    if (valid) next.eli_last = eli;
    if (valid && !state.found) begin
      if (real_label) next.real_seen = 1'b1;
      if (real_label && !state.first_found) begin
        next.first_found   = 1'b1;
        next.first_ttl_low = ttl_low;
        next.first_tc      = traffic_class;
      end
      if (bottom_bit) begin
        next.found  = 1'b1;
        next.bottom = position;
        next.bad    = eli || !(state.real_seen || real_label);
      end
    end
    return next;
  endfunction

endmodule
