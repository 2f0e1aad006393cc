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
      rx_ready <= 1'b1;
      in_valid <= rx_valid && rx_ready;
    end

  always_ff @(posedge clk) in_beat <= rx_beat;

  // FRAME STATE
  logic             in_frame;
  logic             active;       // port was enabled at sof
  logic             orphan;       // no record slot at sof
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

  logic       cur_active, cur_orphan, cur_drop;
  logic [2:0] cur_index;
  logic [7:0] cur_beats;
  assign cur_active = sof ? cfg.enable : active;
  assign cur_orphan = sof ? rec_full : orphan;
  assign cur_drop   = sof ? 1'b0 : drop;
  assign cur_index  = sof ? 3'd0 : index;
  assign cur_beats  = sof ? 8'd0 : beats;

  assign frame_enter = sof && cfg.enable;

  // HEADER DECODE
  // Bytes 12 to 47, byte 12 in the top bits. Labels start at byte 14 or 18, so
  // label word k of an untagged frame is word k + 1 of a tagged one.
  logic [287:0]     window;
  logic             decode;
  logic             is_tagged, is_mpls, ttl_expired;
  logic [15:0]      ethertype;
  logic [7:0][31:0] word;
  logic [6:0][31:0] label_word;

  assign window    = {header1, header2, header3, header4, in_beat.data};
  assign decode    = beat && cur_index == 3'd5 && cur_active && !cur_orphan && !cur_drop;
  assign is_tagged = window[287:272] == TPID_VLAN;
  assign ethertype = is_tagged ? window[255:240] : window[287:272];
  assign is_mpls   = ethertype == TYPE_MPLS;

  always_comb begin
    for (int k = 0; k < 8; k++) word[k] = window[271 - 32*k -: 32];
    for (int i = 0; i < LABEL_WINDOW; i++) label_word[i] = is_tagged ? word[i+1] : word[i];
  end

  assign ttl_expired = label_word[0][7:1] == 7'd0;

  always_comb begin
    req_data.table_id = top_table;
    req_data.bottom   = 3'd7;
    for (int i = LABEL_WINDOW - 1; i >= 0; i--) begin
      req_data.labels[i] = label_word[i][31:12];
      if (label_word[i][8]) req_data.bottom = 3'(i);
    end
  end

  // BUFFER WRITE
  logic [PTR_W-1:0] used;
  logic             store, overflow;

  assign used        = write_ptr - free_ptr;
  assign store       = beat && cur_active && !cur_orphan && !cur_drop;
  assign buffer_we   = store && !used[PTR_W-1];
  assign overflow    = store && used[PTR_W-1];
  assign buffer_addr = write_ptr[PTR_W-2:0];
  assign buffer_data = in_beat;

  // DROP AND REQUEST
  logic   drop_next, lookup_next;
  event_e reason_next;

  always_comb begin
    drop_next   = cur_drop;
    reason_next = reason;
    lookup_next = sof ? 1'b0 : lookup;
    req_push    = 1'b0;

    if (decode && role == ROLE_NETWORK) begin
      if (!is_mpls) begin
        drop_next   = 1'b1;
        reason_next = EV_NOT_MPLS;
      end else if (ttl_expired) begin
        drop_next   = 1'b1;
        reason_next = EV_TTL_EXPIRED;
      end else if (req_full) begin
        drop_next   = 1'b1;
        reason_next = EV_INGRESS_OVERFLOW;
      end else begin
        lookup_next = 1'b1;
        req_push    = 1'b1;
      end
    end

    if (overflow && !drop_next) begin
      drop_next   = 1'b1;
      reason_next = EV_INGRESS_OVERFLOW;
    end
  end

  // FRAME END
  // A frame that ends before byte 48 was never parsed. The MAC marks it a runt,
  // and it is dropped as one even if its status claims otherwise.
  logic status_ok, keep;

  assign status_ok = in_beat.status == RX_OK;

  always_comb begin
    rec_data.ok     = status_ok;
    rec_data.drop   = 1'b1;
    rec_data.reason = status_reason(in_beat.status);
    if (status_ok) begin
      if (drop_next) rec_data.reason = reason_next;
      else if (cur_index < 3'd5) rec_data.reason = EV_RUNT;
      else rec_data.drop = 1'b0;
    end
    keep            = !rec_data.drop;
    rec_data.lookup = lookup_next;
    rec_data.vlan = decode ? is_tagged : vlan;
    rec_data.vid    = decode ? (is_tagged ? window[267:256] : 12'd0) : vid;
    rec_data.tc     = decode ? label_word[0][11:9] : tc;
    rec_data.length = keep ? {cur_beats, 3'd0} + (in_beat.last_bytes == 3'd0 ? 11'd8 : 11'(in_beat.last_bytes))
                           : 11'd0;
    rec_data.gen    = sof ? fence_gen : gen;
  end

  assign rec_push = eof && cur_active && !cur_orphan;

  assign orphan_push        = eof && cur_active && cur_orphan;
  assign orphan_data.ok     = status_ok;
  assign orphan_data.reason = status_ok ? EV_INGRESS_OVERFLOW : status_reason(in_beat.status);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      orphan_drop <= 1'b0;
      orphan_gen  <= 1'b0;
    end else begin
      orphan_drop <= orphan_push;
      orphan_gen  <= sof ? fence_gen : gen;
    end

  // STATE UPDATE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_frame    <= 1'b0;
      active      <= 1'b0;
      orphan      <= 1'b0;
      drop        <= 1'b0;
      lookup      <= 1'b0;
      index       <= '0;
      beats       <= '0;
      write_ptr   <= '0;
      frame_start <= '0;
    end else if (beat) begin
      in_frame <= !in_beat.eof;
      active   <= cur_active;
      orphan   <= cur_orphan;
      drop     <= drop_next;
      lookup   <= lookup_next;
      index    <= cur_index == 3'd7 ? cur_index : cur_index + 3'd1;
      beats    <= cur_beats + 8'd1;

      if (rec_push && keep) begin
        write_ptr   <= write_ptr + PTR_W'(buffer_we);
        frame_start <= write_ptr + PTR_W'(buffer_we);
      end else if (rec_push) begin
        write_ptr <= frame_start;
      end else begin
        write_ptr <= write_ptr + PTR_W'(buffer_we);
      end
    end

  always_ff @(posedge clk)
    if (beat) begin
      reason <= reason_next;
      if (sof) begin
        role      <= cfg.role;
        top_table <= cfg.top_table;
        gen       <= fence_gen;
      end
      if (decode) begin
        vlan   <= is_tagged;
        vid    <= is_tagged ? window[267:256] : 12'd0;
        tc     <= label_word[0][11:9];
      end
      case (cur_index)
        3'd1:    header1 <= in_beat.data[31:0];
        3'd2:    header2 <= in_beat.data;
        3'd3:    header3 <= in_beat.data;
        3'd4:    header4 <= in_beat.data;
        default: ;
      endcase
    end

endmodule
