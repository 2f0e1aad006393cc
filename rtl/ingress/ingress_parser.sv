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
  logic [2:0]       tc;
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
  request_t         request;

  assign window = {header1, header2, header3, header4, in_beat.data};

  // A frame that ends on the beat of byte 48 is left undecoded, because its
  // record is written before the registered decode could act on it.
  assign decode = beat && cur_index == 3'd5 && cur_active && !cur_orphan && !cur_drop && !in_beat.eof;

  always_comb begin
    for (int k = 0; k < 8; k++) word[k] = window[271 - 32*k -: 32];
    for (int i = 0; i < LABEL_WINDOW; i++) label_word[i] = is_tagged ? word[i+1] : word[i];
    request.table_id = top_table;
    request.bottom   = 3'd7;
    for (int i = LABEL_WINDOW - 1; i >= 0; i--) begin
      request.labels[i] = label_word[i][31:12];
      if (label_word[i][8]) request.bottom = 3'(i);
    end
  end

  // DECODE REGISTER
  logic parsed;       // decode result is acted on in this cycle
  logic parsed_mpls, parsed_expired;
  logic parsed_lookup;  // network port, MPLS and TTL above 1

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) parsed <= 1'b0;
    else        parsed <= decode;

  // The request and its checks are only read in the cycle after decode, so
  // they load in every cycle. The header fields of the record load on beat 5
  // of every frame, because a frame that skips the decode is never kept.
  always_ff @(posedge clk) begin
    parsed_mpls    <= is_tagged ? tagged_mpls : untagged_mpls;
    parsed_expired <= label_word[0][7:1] == 7'd0;
    parsed_lookup  <= role == ROLE_NETWORK && (is_tagged ? tagged_mpls : untagged_mpls)
                   && label_word[0][7:1] != 7'd0;
    req_data       <= request;
    if (in_valid && in_frame && !in_beat.sof && index == 3'd5) begin
      vlan <= is_tagged;
      vid  <= is_tagged ? window[267:256] : 12'd0;
      tc   <= label_word[0][11:9];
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

  // DROP AND REQUEST
  // The push starts from one register of its own, so the request queue count
  // is two levels from the decode registers.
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
    rec_data.vid    = vid;
    rec_data.tc     = tc;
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

endmodule
