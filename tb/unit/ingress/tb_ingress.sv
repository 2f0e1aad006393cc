// Unit testbench of the ingress side with a lookup model and a reference of every frame outcome.
`timescale 1ns / 1ps

module tb_ingress;
  import mpls_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #3 clk = ~clk;
  wire [PORTS-1:0] port_rst_n = {PORTS{rst_n}};

  longint unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  port_cfg_t          port_cfg [PORTS];
  logic [PORTS-1:0]   rx_valid, rx_ready;
  beat_t              rx_beat [PORTS];
  logic [PORTS-1:0]   rx_fifo_full;
  logic               lk_valid, lk_ready;
  lookup_req_t        lk_req;
  logic               dec_valid, dec_ready;
  lookup_dec_t        dec;
  logic               imp_wr_valid, imp_wr_ready;
  logic [2:0]         imp_wr_port;
  logic [6:0]         imp_wr_index;
  imposition_entry_t  imp_wr_data;
  logic               bus_valid;
  beat_t              bus_beat;
  bus_desc_t          bus_desc;
  logic [PORTS-1:0]   ev_valid, ev_ready;
  event_e             ev_code [PORTS];
  logic               st_valid, st_ready;
  logic [11:0]        st_index;
  logic [10:0]        st_bytes;
  logic               fence_gen;
  logic [PORTS-1:0]   frame_enter, frame_drop, frame_drop_gen;

  ingress_block dut (.*);

  // TEST SETTINGS
  string test_name;
  int    errors = 0;
  int    seed = 1;
  int    dec_delay_min = 2, dec_delay_max = 40;
  bit    withhold = 0;
  int    lk_ready_percent = 100;
  int    ev_ready_percent = 100;
  int    st_ready_percent = 100;
  bit    line_rate = 1;
  real   ppm = 0.0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0d: %s", cycle, message);
  endtask

  // FRAMES AND THEIR EXPECTED OUTCOME
  class frame_c;
    int            port;
    int            seq;
    byte unsigned  bytes[$];
    rx_status_e    status = RX_OK;
    bit            lookup;        // a request is expected
    lookup_req_t   req;
    int            req_slots;     // request slots compared, those after the last real label are free
    bit            forward;
    event_e        reason;
    bit            st;
    logic [11:0]   st_index;
    byte unsigned  out_bytes[$];
    bus_desc_t     desc;
    bit            alternative;   // a second valid outcome exists
    byte unsigned  alt_bytes[$];
    bus_desc_t     alt_desc;
    bit            gen;
    bit            entered;
    int            version_seen;
    bit            on_bus;
  endclass

  frame_c send_q  [PORTS][$];
  frame_c enter_q [PORTS][$];
  frame_c fwd_q   [PORTS][$];
  frame_c req_q   [PORTS][$];
  frame_c all_frames[$];
  int     sequence_number [PORTS];

  // reference state
  imposition_entry_t table_mirror [PORTS][IMPOSITION_ENTRIES];

  // label word helpers
  function automatic logic [31:0] label_word(input logic [19:0] label, input logic [2:0] tc,
                                             input bit s, input logic [7:0] ttl);
    return {label, tc, s, ttl};
  endfunction

  // Frame bytes: header, optional tag, ethertype, label words, then payload that
  // carries the port and sequence number so every frame is unique.
  function automatic frame_c make_frame(input int port, input bit vlan, input logic [11:0] vid,
                                        input logic [15:0] ethertype, input logic [31:0] words[$],
                                        input int length);
    frame_c f = new;
    f.port = port;
    f.seq  = sequence_number[port]++;
    for (int i = 0; i < 6; i++) f.bytes.push_back(8'h02 + 8'(i));
    for (int i = 0; i < 6; i++) f.bytes.push_back(8'h40 + 8'(port));
    if (vlan) begin
      f.bytes.push_back(8'h81); f.bytes.push_back(8'h00);
      f.bytes.push_back({4'h5, vid[11:8]}); f.bytes.push_back(vid[7:0]);
    end
    f.bytes.push_back(ethertype[15:8]); f.bytes.push_back(ethertype[7:0]);
    foreach (words[i]) for (int b = 3; b >= 0; b--) f.bytes.push_back(words[i][8*b +: 8]);
    while (f.bytes.size() < length - 4) f.bytes.push_back(8'($urandom));
    f.bytes[f.bytes.size()-3] = 8'(port);
    f.bytes[f.bytes.size()-2] = 8'(f.seq >> 8);
    f.bytes[f.bytes.size()-1] = 8'(f.seq);
    return f;
  endfunction

  // Decision rule of the lookup model, keyed by bits 19:16 of the top label.
  function automatic lookup_dec_t decide(input lookup_req_t r);
    lookup_dec_t d;
    logic [19:0] top = r.labels[0];
    d = '0;
    d.port = r.port;
    d.reason = EV_NO_ENTRY;
    case (top[19:16])
      4'd0: if (r.bottom == 3'd7) d.reason = EV_TERM_NOT_BOTTOM;
            else begin
              d.forward       = 1'b1;
              d.egress_port   = top[2:0];
              d.rewrite_index = top[11:3];
              d.counter_index = {top[2:0], top[11:3]};
              d.popped        = r.bottom + 3'd1;
            end
      4'd1: begin d.reason = EV_DROP_RESULT; d.counter_index = top[11:0]; end
      4'd2: d.reason = EV_NO_ENTRY;
      4'd3: d.reason = EV_NEXT_AT_BOTTOM;
      4'd4: d.reason = EV_OUT_OF_RANGE;
      4'd5: d.reason = EV_LOOKUP_RESET;
      4'd6: d.reason = EV_TERM_NOT_BOTTOM;
      default: ;
    endcase
    return d;
  endfunction

  function automatic event_e status_event(input rx_status_e s);
    case (s)
      RX_FCS:      return EV_FCS_ERROR;
      RX_RUNT:     return EV_RUNT;
      RX_OVERSIZE: return EV_OVERSIZE;
      default:     return EV_RX_ABORT;
    endcase
  endfunction

  function automatic void apply_entry(input frame_c f, input imposition_entry_t e, input int h,
                                      output byte unsigned out[$], output bus_desc_t desc);
    logic [19:0] labels[3];
    int count = int'(e.count);
    labels[0] = e.label0; labels[1] = e.label1; labels[2] = e.label2;
    out = f.bytes;
    for (int j = 0; j < count; j++) begin
      logic [31:0] w = label_word(labels[j], e.tc, j == count - 1, e.ttl);
      for (int b = 0; b < 4; b++) out[h - 4*count + 4*j + b] = w[31 - 8*b -: 8];
    end
    desc = '0;
    desc.egress_port   = e.egress_port;
    desc.length        = 11'(f.bytes.size());
    desc.strip         = 6'(h - 4*count);
    desc.rewrite_index = e.rewrite_index;
    desc.tc            = e.tc;
    desc.counter_index = e.counter_index;
  endfunction

  typedef enum {REAL, ELI, EL, PAYLOAD} entry_kind_e;

  function automatic bit same_request(input lookup_req_t a, input lookup_req_t b, input int slots);
    if (a.port != b.port || a.table_id != b.table_id || a.bottom != b.bottom) return 0;
    for (int i = 0; i < slots; i++) if (a.labels[i] != b.labels[i]) return 0;
    return 1;
  endfunction

  // Reference outcome of one frame on its port's role.
  // overflow: 1 when the request queue is full, 2 when the buffer cuts a frame whose
  // request was already queued, 3 when the frame finds no record slot at its start
  function automatic void predict(input frame_c f, input int overflow = 0);
    int h;
    bit vlan;
    logic [15:0] tpid, ethertype;
    logic [31:0] w[7];
    int n = f.bytes.size();
    tpid = {f.bytes[12], f.bytes[13]};
    vlan = tpid == 16'h8100;
    h = vlan ? 18 : 14;
    ethertype = vlan ? {f.bytes[16], f.bytes[17]} : tpid;
    for (int i = 0; i < 7; i++)
      w[i] = (h + 4*i + 3 < n) ? {f.bytes[h+4*i], f.bytes[h+4*i+1], f.bytes[h+4*i+2], f.bytes[h+4*i+3]} : 32'd0;
    f.forward = 0;
    f.lookup  = 0;
    f.st      = 0;
    if (port_cfg[f.port].role == ROLE_NETWORK) begin
      bit parsed = n > 48;
      bit mpls = ethertype == 16'h8847;
      int bottom = 7, first = -1, real_count = 0;
      bit pairs = 0, bad = 0, ttl_ok;
      entry_kind_e kind [7];
      // window entries, their kinds and the malformed stacks
      for (int i = 6; i >= 0; i--) if (w[i][8]) bottom = i;
      for (int i = 0; i < 7; i++) begin
        if (i > bottom) kind[i] = PAYLOAD;
        else if (i > 0 && kind[i-1] == ELI) kind[i] = EL;
        else if (w[i][31:12] == 20'd7) kind[i] = ELI;
        else kind[i] = REAL;
        if (kind[i] == ELI) pairs = 1;
        if (kind[i] == REAL && first < 0) first = i;
      end
      if (bottom < 7 && kind[bottom] == ELI) bad = 1;
      if (bottom == 7 && kind[6] == ELI) bad = 1;
      if (bottom < 7 && first < 0) bad = 1;
      ttl_ok = !bad && first >= 0 && w[first >= 0 ? first : 0][7:0] > 8'd1;
      if (parsed && mpls && !bad && ttl_ok && (overflow == 0 || overflow == 2)) begin
        f.lookup = 1;
        f.req = '0;
        f.req.port = 3'(f.port);
        f.req.table_id = port_cfg[f.port].top_table;
        if (!pairs) begin
          f.req.bottom = 3'(bottom);
          for (int i = 0; i < 7; i++) f.req.labels[i] = w[i][31:12];
          f.req_slots = 7;
        end else begin
          for (int i = 0; i < 7; i++)
            if (kind[i] == REAL) f.req.labels[real_count++] = w[i][31:12];
          f.req.bottom = 3'(real_count - 1);
          f.req_slots = real_count;
        end
      end
      if (f.status != RX_OK) f.reason = status_event(f.status);
      else if (overflow == 3) f.reason = EV_INGRESS_OVERFLOW;
      else if (!parsed) f.reason = EV_RUNT;
      else if (!mpls) f.reason = EV_NOT_MPLS;
      else if (bad) f.reason = EV_ENTROPY_MALFORMED;
      else if (!ttl_ok) f.reason = EV_TTL_EXPIRED;
      else if (overflow != 0) f.reason = EV_INGRESS_OVERFLOW;
      else begin
        lookup_dec_t d = decide(f.req);
        if (d.forward && pairs && bottom == 7) begin
          f.reason = EV_TERM_NOT_BOTTOM;
        end else if (d.forward) begin
          f.forward = 1;
          f.out_bytes = f.bytes;
          f.desc = '0;
          f.desc.egress_port   = d.egress_port;
          f.desc.length        = 11'(n);
          f.desc.strip         = 6'(h + 4 * (bottom + 1));
          f.desc.rewrite_index = d.rewrite_index;
          f.desc.tc            = w[first][11:9];
          f.desc.counter_index = d.counter_index;
        end else begin
          f.reason = d.reason;
          f.st = d.reason == EV_DROP_RESULT;
          f.st_index = d.counter_index;
        end
      end
    end else begin
      logic [11:0] vid = vlan ? {f.bytes[14][3:0], f.bytes[15]} : 12'd0;
      bit with_vid = vlan && vid != 0;
      imposition_entry_t e = table_mirror[f.port][with_vid ? int'(vid[6:0]) : 0];
      bit ok = e.valid && e.count != 0 && (with_vid ? (e.vid_tagged && e.vid == vid) : !e.vid_tagged);
      if (f.status != RX_OK) f.reason = status_event(f.status);
      else if (overflow != 0) f.reason = EV_INGRESS_OVERFLOW;
      else if (!ok) f.reason = EV_IMPOSITION_INVALID;
      else begin
        f.forward = 1;
        apply_entry(f, e, h, f.out_bytes, f.desc);
      end
    end
  endfunction

  task automatic queue_frame(input frame_c f, input int overflow = 0, input bit send = 1);
    predict(f, overflow);
    if (send) send_q[f.port].push_back(f);
    all_frames.push_back(f);
    if (port_cfg[f.port].enable) begin
      enter_q[f.port].push_back(f);
      if (f.lookup) req_q[f.port].push_back(f);
      if (f.forward) fwd_q[f.port].push_back(f);
    end
  endtask

  // RECEIVE DRIVERS
  // Line rate puts beat k of a frame of L bytes (with FCS) at byte time 8(k+1),
  // the last one at L, and the next frame 20 byte times later.
  real scale;
  int  unsigned port_busy [PORTS];
  int  unsigned rx_stalled [PORTS];
  bit           stall_head [PORTS];   // without line rate, hold beats 1 to 5 back at random
  int           reset_count = 0;

  task automatic wait_until(input real at);
    while (real'(cycle) < at) @(posedge clk);
  endtask

  task automatic drive(input int p);
    real start = 0.0;
    forever begin
      frame_c f;
      int beats, length, epoch;
      while (send_q[p].size() == 0) @(posedge clk);
      f = send_q[p].pop_front();
      epoch = reset_count;
      port_busy[p]++;
      length = f.bytes.size() + 4;
      beats = f.bytes.size() == 0 ? 1 : (f.bytes.size() + 7) / 8;
      if (start < real'(cycle)) start = real'(cycle);
      for (int k = 0; k < beats && epoch == reset_count; k++) begin
        beat_t b;
        if (line_rate) wait_until(start + scale * ((k == beats - 1) ? length : 8 * (k + 1)));
        else if (stall_head[p] && k >= 1 && k <= 5) repeat ($urandom_range(3)) @(posedge clk);
        if (epoch != reset_count) break;
        b = '0;
        b.sof = k == 0;
        b.eof = k == beats - 1;
        for (int i = 0; i < 8; i++)
          b.data[63 - 8*i -: 8] = (8*k + i < f.bytes.size()) ? f.bytes[8*k + i] : 8'h00;
        b.last_bytes = b.eof ? 3'(f.bytes.size() % 8) : 3'd0;
        b.status = b.eof ? f.status : RX_OK;
        #1;
        rx_beat[p] <= b;
        rx_valid[p] <= 1'b1;
        @(negedge clk);
        while (!rx_ready[p] && epoch == reset_count) begin
          rx_stalled[p]++;
          @(negedge clk);
        end
        @(posedge clk);
        #1;
        rx_valid[p] <= 1'b0;
      end
      start = line_rate ? start + scale * (length + 20) : real'(cycle) + 1.0;
      port_busy[p]--;
    end
  endtask

  // A frame offered directly, one beat per cycle, while the driver of its port is idle.
  task automatic offer(input frame_c f);
    int beats = (f.bytes.size() + 7) / 8;
    for (int k = 0; k < beats; k++) begin
      beat_t b = '0;
      b.sof = k == 0;
      b.eof = k == beats - 1;
      for (int i = 0; i < 8; i++)
        b.data[63 - 8*i -: 8] = (8*k + i < f.bytes.size()) ? f.bytes[8*k + i] : 8'h00;
      b.last_bytes = b.eof ? 3'(f.bytes.size() % 8) : 3'd0;
      b.status = b.eof ? f.status : RX_OK;
      rx_beat[f.port] <= b;
      rx_valid[f.port] <= 1'b1;
      @(negedge clk);
      while (!rx_ready[f.port]) @(negedge clk);
      @(posedge clk);
      #1;
      rx_valid[f.port] <= 1'b0;
    end
  endtask

  // LOOKUP MODEL
  typedef struct { lookup_dec_t d; longint unsigned due; } pending_t;
  pending_t        pending [PORTS][$];
  longint unsigned last_due [PORTS];
  int              requests_seen [PORTS];

  always @(posedge clk) begin
    if (rst_n) begin
      if (lk_valid && lk_ready) begin
        int p;
        frame_c f;
        p = int'(lk_req.port);
        requests_seen[p]++;
        if (port_cfg[p].role == ROLE_ATTACHMENT) fail($sformatf("lookup request from attachment port %0d", p));
        if (req_q[p].size() == 0) fail($sformatf("unexpected request on port %0d", p));
        else begin
          f = req_q[p].pop_front();
          if (!same_request(lk_req, f.req, f.req_slots)) fail($sformatf("request mismatch port %0d seq %0d: %h vs %h", p, f.seq, lk_req, f.req));
        end
        begin
          pending_t e;
          longint unsigned due;
          due = cycle + longint'($urandom_range(dec_delay_max, dec_delay_min));
          if (due <= last_due[p]) due = last_due[p] + 1;
          last_due[p] = due;
          e.d = decide(lk_req);
          e.due = due;
          pending[p].push_back(e);
        end
      end
      lk_ready <= $urandom_range(99) < lk_ready_percent;

      if (!dec_valid || dec_ready) begin
        int choice, start;
        choice = -1;
        start = $urandom_range(PORTS - 1);
        dec_valid <= 1'b0;
        for (int i = 0; i < PORTS; i++) begin
          int q;
          q = (start + i) % PORTS;
          if (choice < 0 && !withhold && pending[q].size() != 0 && pending[q][0].due <= cycle) choice = q;
        end
        if (choice >= 0) begin
          dec <= pending[choice].pop_front().d;
          dec_valid <= 1'b1;
        end
      end
    end
  end

  // SKIPPED FRAMES
  // Each pulse stands for a frame that the MAC skipped at a full receive FIFO
  // and must count once as RX_FIFO_FULL on its port.
  int skipped_sent [PORTS];
  bit skipping = 1;

  task automatic skip_frames(input int p, input int count);
    for (int i = 0; i < count; i++) begin
      #1;
      rx_fifo_full[p] <= 1'b1;
      skipped_sent[p]++;
      @(posedge clk);
      #1;
      rx_fifo_full[p] <= 1'b0;
    end
  endtask

  // IMPOSITION COMMITS
  // Inputs change 1 ns after the clock edge and ready is sampled at the falling
  // edge, so the handshakes do not race the design in Verilator.
  task automatic commit(input int p, input int index, input imposition_entry_t e);
    #1;
    imp_wr_port  <= 3'(p);
    imp_wr_index <= 7'(index);
    imp_wr_data  <= e;
    imp_wr_valid <= 1'b1;
    @(negedge clk);
    while (!imp_wr_ready) @(negedge clk);
    @(posedge clk);
    #1;
    imp_wr_valid <= 1'b0;
    table_mirror[p][index] = e;
  endtask

  // BUS MONITOR
  byte unsigned    bus_bytes[$];
  bus_desc_t       bus_first_desc;
  int              bus_frames, bus_idle, bus_beats;
  bit              bus_started;
  int              bus_order[$];
  longint unsigned bus_last_eof, bus_first_sof;
  int              bus_idle_at_eof;
  int              port_frames [PORTS];

  function automatic bit same_bytes(input byte unsigned a[$], input byte unsigned b[$]);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  function automatic bus_desc_t no_gen(input bus_desc_t d);
    bus_desc_t r = d;
    r.fence_gen = 1'b0;
    return r;
  endfunction

  always @(posedge clk) begin
    if (rst_n && bus_started && !bus_valid) bus_idle++;
    if (rst_n && bus_valid) begin
      bus_beats++;
      if (bus_beat.sof) begin
        if (bus_bytes.size() != 0) fail("sof inside a frame");
        bus_first_desc = bus_desc;
        if (!bus_started) begin
          bus_idle = 0;
          bus_first_sof = cycle;
        end
        bus_started = 1;
      end
      for (int i = 0; i < (bus_beat.eof && bus_beat.last_bytes != 0 ? int'(bus_beat.last_bytes) : 8); i++)
        bus_bytes.push_back(bus_beat.data[63 - 8*i -: 8]);
      if (bus_beat.eof) begin
        bit found;
        found = 0;
        if (bus_beat.status != RX_OK) fail("bad status on bus");
        if (int'(bus_first_desc.length) != bus_bytes.size()) fail("descriptor length");
        for (int p = 0; p < PORTS && !found; p++) begin
          if (fwd_q[p].size() != 0) begin
            frame_c f;
            bit main_ok, alt_ok;
            f = fwd_q[p][0];
            main_ok = same_bytes(bus_bytes, f.out_bytes) && no_gen(bus_first_desc) == no_gen(f.desc);
            alt_ok = f.alternative && same_bytes(bus_bytes, f.alt_bytes) && no_gen(bus_first_desc) == no_gen(f.alt_desc);
            if (main_ok || alt_ok) begin
              found = 1;
              f.version_seen = main_ok ? 0 : 1;
              f.on_bus = 1;
              void'(fwd_q[p].pop_front());
              if (bus_first_desc.fence_gen != f.gen) fail($sformatf("fence generation port %0d seq %0d", p, f.seq));
              bus_order.push_back(p);
              port_frames[p]++;
            end
          end
        end
        if (!found) fail($sformatf("bus frame of %0d bytes matches no expected head", bus_bytes.size()));
        bus_frames++;
        bus_last_eof = cycle;
        bus_idle_at_eof = bus_idle;
        bus_bytes.delete();
      end
    end
  end

  // EVENT, STATISTICS AND FENCE MONITORS
  int ev_count [PORTS][32];
  int st_seen [longint];
  int drops_seen [PORTS][2];
  int enters_seen [PORTS];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        if (ev_valid[p] && ev_ready[p]) ev_count[p][int'(ev_code[p])]++;
        ev_ready[p] <= $urandom_range(99) < ev_ready_percent;
        if (frame_enter[p]) begin
          enters_seen[p]++;
          if (enter_q[p].size() == 0) fail($sformatf("unexpected frame_enter on port %0d", p));
          else begin
            frame_c f;
            f = enter_q[p].pop_front();
            f.gen = fence_gen;
            f.entered = 1;
          end
        end
        if (frame_drop[p]) drops_seen[p][frame_drop_gen[p]]++;
      end
      if (st_valid && st_ready) st_seen[{st_index, st_bytes}]++;
      st_ready <= $urandom_range(99) < st_ready_percent;
    end
  end

  // Every frame entered, and no imposition read overlaps a commit on the same port.
  always @(posedge clk)
    if (rst_n)
      for (int p = 0; p < PORTS; p++)
        if (dut.imp_read[p] && dut.imp_we[p]) fail($sformatf("imposition read and commit overlap on port %0d", p));

  // Queues that must never overflow, and no handshake while in reset.
  int orphan_peak [PORTS];
  for (genvar p = 0; p < PORTS; p++) begin : g_overflow
    always @(posedge clk)
      if (rst_n) begin
        if (int'(dut.g_port[p].u_port.u_release.orphan_used) > orphan_peak[p])
          orphan_peak[p] = int'(dut.g_port[p].u_port.u_release.orphan_used);
        if (dut.g_port[p].u_port.u_release.orphan_push && dut.g_port[p].u_port.u_release.orphan_full)
          fail($sformatf("orphan queue overflow on port %0d", p));
        if (dut.dec_push[p] && dut.g_port[p].u_port.dec_full)
          fail($sformatf("decision queue overflow on port %0d", p));
      end
  end

  always @(posedge clk)
    if (!rst_n) begin
      if (rx_ready != '0 || imp_wr_ready || dec_ready) fail("ready asserted in reset");
      if (bus_valid || lk_valid || ev_valid != '0 || st_valid) fail("valid asserted in reset");
    end

  int buffer_peak [PORTS];
  for (genvar p = 0; p < PORTS; p++) begin : g_peak
    always @(posedge clk) begin
      int used;
      used = int'(10'(dut.g_port[p].u_port.u_parser.write_ptr - dut.g_port[p].u_port.u_release.free_ptr));
      if (used > buffer_peak[p]) buffer_peak[p] = used;
    end
  end

  // FINAL CHECKS
  task automatic wait_idle(input int quiet = 400);
    int still = 0;
    while (still < quiet) begin
      @(posedge clk);
      still++;
      for (int p = 0; p < PORTS; p++)
        if (send_q[p].size() != 0 || port_busy[p] != 0 || (!withhold && pending[p].size() != 0)) still = 0;
      if (bus_valid || |ev_valid || st_valid || lk_valid || dec_valid || imp_wr_valid) still = 0;
    end
  endtask

  task automatic check_all();
    int expect_ev [PORTS][32];
    int expect_drops [PORTS][2];
    int expect_st [longint];
    foreach (all_frames[i]) begin
      frame_c f = all_frames[i];
      if (!port_cfg[f.port].enable) continue;
      if (f.status == RX_OK) expect_ev[f.port][int'(EV_RX_OK)]++;
      if (!f.forward) begin
        expect_ev[f.port][int'(f.reason)]++;
        expect_drops[f.port][f.gen]++;
      end
      if (f.st) expect_st[{f.st_index, 11'(f.bytes.size())}]++;
      if (!f.entered) fail($sformatf("port %0d seq %0d never entered", f.port, f.seq));
    end
    for (int p = 0; p < PORTS; p++) expect_ev[p][int'(EV_RX_FIFO_FULL)] += skipped_sent[p];
    for (int p = 0; p < PORTS; p++) begin
      if (fwd_q[p].size() != 0) fail($sformatf("port %0d: %0d forwarded frames missing", p, fwd_q[p].size()));
      if (req_q[p].size() != 0) fail($sformatf("port %0d: %0d requests missing", p, req_q[p].size()));
      for (int c = 0; c < 32; c++)
        if (expect_ev[p][c] != ev_count[p][c])
          fail($sformatf("port %0d event %0d: expected %0d, counted %0d", p, c, expect_ev[p][c], ev_count[p][c]));
      for (int g = 0; g < 2; g++)
        if (expect_drops[p][g] != drops_seen[p][g])
          fail($sformatf("port %0d drops of generation %0d: expected %0d, seen %0d", p, g, expect_drops[p][g], drops_seen[p][g]));
    end
    foreach (expect_st[k]) if (!st_seen.exists(k) || st_seen[k] != expect_st[k]) fail($sformatf("statistics record %h", k));
    foreach (st_seen[k]) if (!expect_st.exists(k)) fail($sformatf("unexpected statistics record %h", k));
  endtask

  // STIMULUS HELPERS
  function automatic logic [31:0] words_of(input int index, input int n, input int s_at,
                                           input logic [19:0] top, input logic [7:0] ttl,
                                           output logic [31:0] words[$]);
    words.delete();
    for (int i = 0; i < n; i++)
      words.push_back(label_word(i == 0 ? top : 20'(16'h1000 + i + 16 * index), 3'(i + index),
                                 i == s_at, i == 0 ? ttl : 8'd64));
    return 0;
  endfunction

  function automatic frame_c mpls_frame(input int port, input logic [19:0] top, input int length = 64,
                                        input bit vlan = 0, input int n = 3, input logic [7:0] ttl = 8'd64,
                                        input int s_at = -1);
    logic [31:0] words[$];
    void'(words_of(sequence_number[port], n, s_at < 0 ? n - 1 : s_at, top, ttl, words));
    return make_frame(port, vlan, 12'd100, 16'h8847, words, length);
  endfunction

  function automatic logic [19:0] forward_label(input int egress, input int rewrite);
    return {4'd0, 4'd0, 9'(rewrite), 3'(egress)};
  endfunction

  function automatic imposition_entry_t entry(input int version, input int count, input bit vid_tagged,
                                             input logic [11:0] vid);
    imposition_entry_t e = '0;
    e.valid         = 1'b1;
    e.count         = 2'(count);
    e.label0        = 20'(32'h11111 * (version + 1));
    e.label1        = 20'(32'h22222 + version);
    e.label2        = 20'(32'h33333 + version);
    e.vid_tagged    = vid_tagged;
    e.vid           = vid;
    e.ttl           = 8'(64 + version);
    e.tc            = 3'(version + 1);
    e.egress_port   = 3'(version + 2);
    e.rewrite_index = 9'(17 + version);
    e.counter_index = 12'(300 + version);
    return e;
  endfunction

  // TESTS
  task automatic test_parse();
    logic [31:0] words[$];
    int p = 0;
    for (int vlan = 0; vlan < 2; vlan++)
      for (int n = 1; n <= 9; n++)
        for (int t = 0; t < 4; t++) begin
          logic [7:0] ttl = t == 0 ? 8'd0 : t == 1 ? 8'd1 : t == 2 ? 8'd2 : 8'd255;
          queue_frame(mpls_frame(p, forward_label(n % 8, 40 + n), 64 + 4 * n, vlan[0], n, ttl));
        end
    // stacks with S on an earlier label or none at all
    for (int s = 0; s < 7; s++) queue_frame(mpls_frame(p, forward_label(1, s), 96, s[0], 7, 8'd9, s));
    queue_frame(mpls_frame(p, forward_label(1, 2), 96, 0, 7, 8'd9, 9));
    // other ethertypes
    void'(words_of(0, 3, 2, 20'd5, 8'd64, words));
    queue_frame(make_frame(p, 0, 12'd0, 16'h0800, words, 64));
    queue_frame(make_frame(p, 1, 12'd7, 16'h0800, words, 64));
    queue_frame(make_frame(p, 1, 12'd7, 16'h8848, words, 64));
    queue_frame(make_frame(p, 0, 12'd0, 16'h8100, words, 64));
  endtask

  // Each labeled frame pushes its request and is followed on its port by a
  // fragment of one beat with sof and eof, which the MAC gives for up to 12
  // bytes after the delimiter. The frames after it keep their decisions.
  task automatic test_fragment();
    frame_c f;
    int p;
    for (int i = 0; i < 18; i++) begin
      p = i % 2 == 0 ? 2 : 5;
      queue_frame(mpls_frame(p, forward_label(i % 8, 60 + i), 64));
      f = new;
      f.port = p;
      f.seq  = sequence_number[p]++;
      for (int b = 0; b < i % 9; b++) f.bytes.push_back(8'h55 ^ 8'(b));
      f.status = i % 3 == 2 ? RX_ABORT : RX_RUNT;
      queue_frame(f);
    end
    queue_frame(mpls_frame(2, forward_label(5, 99), 64));
    queue_frame(mpls_frame(2, {4'd1, 16'h0042}, 64));
    queue_frame(mpls_frame(5, forward_label(3, 98), 64));
  endtask

  task automatic test_roles();
    logic [31:0] words[$];
    commit(1, 0, entry(0, 1, 0, 0));
    commit(1, 5, entry(1, 2, 1, 12'd5));
    commit(1, 9, entry(2, 3, 1, 12'd137));    // vid 137 uses entry 9
    commit(4, 0, entry(3, 3, 0, 0));
    void'(words_of(0, 2, 1, 20'h00123, 8'd64, words));
    for (int i = 0; i < 6; i++) begin
      queue_frame(make_frame(1, 0, 12'd0, 16'h8847, words, 64 + i));     // attachment 0x8847 is imposed
      queue_frame(make_frame(1, 1, 12'd5, 16'h0800, words, 80));
      queue_frame(make_frame(1, 1, 12'd137, 16'h86dd, words, 90 + i));
      queue_frame(make_frame(1, 1, 12'd9, 16'h0800, words, 70));         // entry 9 holds vid 137
      queue_frame(make_frame(4, 1, 12'd0, 16'h0800, words, 64));         // priority tag uses entry 0
      queue_frame(mpls_frame(2, forward_label(3, 9 + i), 72));
      queue_frame(mpls_frame(3, forward_label(3, 9), 72));               // disabled port
    end
  endtask

  task automatic test_order();
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < 4; p++)
        queue_frame(mpls_frame(p, (i % 5 == 4) ? {4'd1, 16'(i)} : forward_label(i % 8, i),
                               64 + $urandom_range(200), $urandom_range(1), $urandom_range(7) + 1));
  endtask

  task automatic test_drops();
    frame_c f;
    logic [31:0] words[$];
    // status drops, one of them with its lookup pending and a drop result
    for (int i = 0; i < 4; i++) begin
      f = mpls_frame(0, {4'd1, 16'h0777}, 120);
      f.status = i == 0 ? RX_FCS : i == 1 ? RX_RUNT : i == 2 ? RX_OVERSIZE : RX_ABORT;
      queue_frame(f);
    end
    f = mpls_frame(0, forward_label(2, 3), 40);
    f.status = RX_RUNT;
    queue_frame(f);
    void'(words_of(0, 3, 2, 20'd5, 8'd64, words));
    queue_frame(make_frame(0, 0, 12'd0, 16'h0800, words, 64));
    queue_frame(mpls_frame(0, forward_label(2, 3), 64, 0, 3, 8'd1));
    for (int k = 1; k <= 6; k++) queue_frame(mpls_frame(0, {4'(k), 16'(k * 33)}, 64 + 8 * k));
    queue_frame(mpls_frame(0, forward_label(2, 3), 64, 0, 9));          // no S in the window
    // imposition: invalid entry, vid mismatch, untagged frame on a tagged entry
    commit(1, 0, entry(0, 2, 1, 12'd0));
    commit(1, 4, entry(1, 2, 1, 12'd4));
    queue_frame(make_frame(1, 0, 12'd0, 16'h0800, words, 64));
    queue_frame(make_frame(1, 1, 12'd132, 16'h0800, words, 64));
    queue_frame(make_frame(1, 1, 12'd6, 16'h0800, words, 64));
    queue_frame(make_frame(1, 1, 12'd4, 16'h0800, words, 64));
    f = make_frame(1, 1, 12'd4, 16'h0800, words, 64);
    f.status = RX_FCS;
    queue_frame(f);
    skip_frames(0, 1);
    skip_frames(2, 3);
    fork
      skip_frames(5, 2);
      skip_frames(6, 1);
    join
  endtask

  // Decisions are held back so the request queue, the buffer and the record queue fill.
  task automatic test_overflow();
    logic [31:0] words[$];
    withhold = 1;
    for (int i = 0; i < 18; i++) queue_frame(mpls_frame(2, forward_label(1, i), 64), i >= 16 ? 1 : 0);
    wait_idle(200);
    withhold = 0;
    wait_idle();
    withhold = 1;
    queue_frame(mpls_frame(3, forward_label(1, 1), 1529));
    queue_frame(mpls_frame(3, forward_label(1, 2), 1529));
    queue_frame(mpls_frame(3, forward_label(1, 3), 1529), 2);
    queue_frame(mpls_frame(3, forward_label(1, 4), 1529), 2);
    wait_idle(200);
    withhold = 0;
    wait_idle();
    withhold = 1;
    void'(words_of(0, 3, 2, 20'd5, 8'd64, words));
    queue_frame(mpls_frame(5, forward_label(1, 1), 64));
    for (int i = 0; i < 35; i++) begin
      frame_c f = make_frame(5, 0, 12'd0, 16'h0800, words, 64);
      if (i == 33) f.status = RX_FCS;
      queue_frame(f, i >= 32 ? 3 : 0);
    end
    wait_idle(200);
    withhold = 0;
    wait_idle();

    // With the event port stopped, orphans fill their queue until rx_ready falls.
    begin
      int stalled = rx_stalled[6];
      withhold = 1;
      ev_ready_percent = 0;
      line_rate = 0;
      queue_frame(mpls_frame(6, forward_label(1, 1), 64));
      for (int i = 0; i < 56; i++) begin
        frame_c f = make_frame(6, 0, 12'd0, 16'h0800, words, 64);
        if (i >= 32 && i % 3 == 0) f.status = RX_FCS;
        queue_frame(f, i >= 32 ? 3 : 0);
      end
      repeat (2000) @(posedge clk);
      stalled = rx_stalled[6] - stalled;
      $display("overflow: orphan queue peak %0d entries, rx_ready of port 6 held low for %0d cycles", orphan_peak[6], stalled);
      if (stalled == 0) fail("orphan queue never held rx_ready low");
      ev_ready_percent = 100;
      line_rate = 1;
      wait_idle(200);
      withhold = 0;
    end
  endtask

  // A commit toggles one entry at every cycle offset around the header build of a
  // frame. Both versions sit at index 3 and differ in every table word. A frame
  // tagged 3 is imposed only by version 0 and one tagged 131 only by version 1,
  // so the VID bits of word 3 decide between a forward and a drop.
  task automatic test_sweep();
    logic [31:0] words[$];
    imposition_entry_t version [2];
    int seen [2];
    version[0] = entry(0, 3, 1, 12'd3);
    version[1] = entry(5, 2, 1, 12'd131);
    for (int w = 0; w < ingress_pkg::IMP_WORDS; w++)
      if (version[0][36*w +: 36] == version[1][36*w +: 36]) fail($sformatf("sweep versions share word %0d", w));
    commit(7, 3, version[0]);
    void'(words_of(0, 3, 2, 20'd5, 8'd64, words));
    line_rate = 0;
    for (int offset = 0; offset < 80; offset++) begin
      int current = offset % 2;
      int imposer = (offset / 2) % 2;
      int used;
      frame_c f = make_frame(7, 1, imposer == 1 ? 12'd131 : 12'd3, 16'h0800, words, 64 + offset);
      predict(f);
      apply_entry(f, version[imposer], 18, f.out_bytes, f.desc);
      f.forward = 1;
      send_q[7].push_back(f);
      all_frames.push_back(f);
      enter_q[7].push_back(f);
      fwd_q[7].push_back(f);
      while (!(rx_valid[7] && rx_beat[7].eof)) @(posedge clk);
      repeat (offset / 4) @(posedge clk);
      commit(7, 3, version[1 - current]);
      wait_idle(60);
      used = imposer;
      if (fwd_q[7].size() != 0 && fwd_q[7][$] == f) begin
        void'(fwd_q[7].pop_back());
        f.forward = 0;
        f.reason  = EV_IMPOSITION_INVALID;
        used      = 1 - imposer;
      end
      seen[used == current ? 0 : 1]++;
    end
    $display("sweep: %0d frames built from the entry before the commit, %0d from the one after", seen[0], seen[1]);
    if (seen[0] == 0 || seen[1] == 0) fail("sweep did not see both versions");
  endtask

  // Scoreboards restart with the core, because frames in flight are lost
  // without counting.
  task automatic forget_all();
    reset_count++;
    for (int p = 0; p < PORTS; p++) begin
      send_q[p].delete();
      enter_q[p].delete();
      fwd_q[p].delete();
      req_q[p].delete();
      pending[p].delete();
      last_due[p] = 0;
      for (int c = 0; c < 32; c++) ev_count[p][c] = 0;
      drops_seen[p][0] = 0;
      drops_seen[p][1] = 0;
      skipped_sent[p] = 0;
    end
    all_frames.delete();
    st_seen.delete();
    bus_bytes.delete();
    dec_valid = 1'b0;
  endtask

  // Random traffic on every port, stopped by a core reset in mid-frame. A frame
  // and an imposition commit are offered in the first cycle after reset.
  task automatic test_reset();
    logic [31:0] words[$];
    frame_c first;
    imposition_entry_t fresh;
    for (int p = 0; p < PORTS; p++) if (port_cfg[p].role == ROLE_ATTACHMENT) commit(p, 0, entry(p, 3, 0, 0));
    void'(words_of(0, 2, 1, 20'd5, 8'd64, words));
    for (int round = 0; round < 3; round++) begin
      int target = bus_frames + 40;
      for (int i = 0; i < 30; i++)
        for (int p = 0; p < PORTS; p++)
          if (port_cfg[p].role == ROLE_ATTACHMENT) queue_frame(make_frame(p, 0, 12'd0, 16'h0800, words, 64 + $urandom_range(400)));
          else queue_frame(mpls_frame(p, (i % 4 == 3) ? {4'd2, 16'(i)} : forward_label(i % 8, i), 64 + $urandom_range(400)));
      while (bus_frames < target || !bus_valid || bus_beat.sof || !rx_valid[0]) @(posedge clk);
      #1;
      rst_n = 1'b0;
      forget_all();
      $display("reset: core reset at cycle %0d in round %0d, %0d frames on the bus so far", cycle, round, bus_frames);
      repeat (3) @(posedge clk);
      #1;

      first = mpls_frame(0, forward_label(5, 77 + round), 72);
      queue_frame(first, 0, 0);
      fresh = entry(8 + round, 2, 0, 0);
      rst_n = 1'b1;
      fork
        offer(first);
        commit(4, 0, fresh);
      join
      repeat (200) @(posedge clk);
      for (int i = 0; i < 10; i++)
        for (int p = 0; p < PORTS; p++)
          if (port_cfg[p].role == ROLE_ATTACHMENT) queue_frame(make_frame(p, 0, 12'd0, 16'h0800, words, 64 + $urandom_range(200)));
          else queue_frame(mpls_frame(p, forward_label(i % 8, i), 64 + $urandom_range(200)));
      wait_idle();
      check_all();
      if (!first.on_bus) fail("first frame after reset not forwarded");
    end
  endtask

  // A core reset is swept from three cycles before a commit is offered to three
  // cycles after its burst would end, held for one or three cycles. The host
  // withdraws the commit when the reset comes before it is accepted. An accepted
  // commit must leave the whole new entry and any other case the whole old one,
  // read back through one frame tagged 3 and one tagged 131 as in the sweep test.
  task automatic test_commit_reset();
    logic [31:0] words[$];
    imposition_entry_t version [2];
    int kept = 0, taken = 0, mixed = 0;
    version[0] = entry(0, 3, 1, 12'd3);
    version[1] = entry(5, 2, 1, 12'd131);
    for (int w = 0; w < ingress_pkg::IMP_WORDS; w++)
      if (version[0][36*w +: 36] == version[1][36*w +: 36]) fail($sformatf("commit reset versions share word %0d", w));
    void'(words_of(0, 3, 2, 20'd5, 8'd64, words));

    for (int hold = 1; hold <= 3; hold += 2)
      for (int offset = -3; offset <= 9; offset++) begin
        int accepted = 0;
        frame_c probe [2];
        commit(7, 3, version[0]);
        repeat (10) @(posedge clk);

        fork
          begin
            repeat (3) @(posedge clk);
            #1;
            imp_wr_port  <= 3'd7;
            imp_wr_index <= 7'd3;
            imp_wr_data  <= version[1];
            imp_wr_valid <= 1'b1;
            forever begin
              @(negedge clk);
              if (!rst_n) break;
              if (imp_wr_ready) begin
                @(posedge clk);
                accepted = 1;
                break;
              end
            end
            #1;
            imp_wr_valid <= 1'b0;
          end
          begin
            repeat (offset + 3) @(posedge clk);
            #1;
            rst_n = 1'b0;
            forget_all();
            repeat (hold) @(posedge clk);
            #1;
            rst_n = 1'b1;
          end
        join
        repeat (20) @(posedge clk);

        table_mirror[7][3] = version[accepted];
        probe[0] = make_frame(7, 1, 12'd3, 16'h0800, words, 64);
        probe[1] = make_frame(7, 1, 12'd131, 16'h0800, words, 64);
        queue_frame(probe[0]);
        queue_frame(probe[1]);
        wait_idle(60);
        check_all();
        if (probe[accepted].on_bus && !probe[1 - accepted].on_bus) begin
          if (accepted == 1) taken++;
          else kept++;
        end else begin
          string outcome = accepted == 1 ? "accepted, entry is not the new version"
                                         : "withdrawn, entry is not the old version";
          mixed++;
          fail($sformatf("reset at offset %0d held %0d cycles, commit %s", offset, hold, outcome));
        end
      end
    $display("commit reset: %0d resets, %0d kept the old entry, %0d took the new one, %0d neither",
             kept + taken + mixed, kept, taken, mixed);
  endtask

  // Every port holds frames before any decision is released, so the bus must run without a gap.
  task automatic test_bus_held();
    int first_sof_frames;
    withhold = 1;
    dec_delay_min = 0;
    dec_delay_max = 0;
    for (int p = 0; p < PORTS; p++) port_cfg[p].role = ROLE_NETWORK;
    for (int p = 0; p < PORTS; p++) begin
      queue_frame(mpls_frame(p, forward_label(p, 1), 1529));
      for (int i = 0; i < 3; i++) queue_frame(mpls_frame(p, forward_label(p, 2 + i), 65));
      queue_frame(mpls_frame(p, forward_label(p, 5), 1529));
    end
    wait_idle(300);
    bus_started = 0;
    bus_order.delete();
    withhold = 0;
    wait_idle();
    $display("bus held: %0d frames in %0d cycles, %0d idle cycles between the first and the last beat",
             bus_order.size(), int'(bus_last_eof - bus_first_sof) + 1, bus_idle_at_eof);
    if (bus_idle_at_eof != 0) fail("idle cycle on the bus while frames were ready");
    for (int i = 0; i + 8 <= bus_order.size(); i += 8) begin
      bit [PORTS-1:0] seen_ports = '0;
      for (int j = 0; j < 8; j++) seen_ports[bus_order[i + j]] = 1'b1;
      if (seen_ports != '1) fail($sformatf("round %0d of the bus does not serve every port once", i / 8));
    end
  endtask

  task automatic test_bus_line(input int length, input bit impose, input int frames);
    int peak = 0;
    logic [31:0] words[$];
    for (int p = 0; p < PORTS; p++) begin
      port_cfg[p].role = impose ? ROLE_ATTACHMENT : ROLE_NETWORK;
      if (impose) commit(p, 0, entry(p, 3, 0, 0));
    end
    ppm = 100.0;
    scale = 1.0 / (1.0 + ppm * 1.0e-6);
    dec_delay_min = 40;
    dec_delay_max = 160;
    bus_started = 0;
    bus_beats = 0;
    void'(words_of(0, 2, 1, 20'd5, 8'd64, words));
    for (int i = 0; i < frames; i++)
      for (int p = 0; p < PORTS; p++)
        if (impose) queue_frame(make_frame(p, 0, 12'd0, 16'h0800, words, length));
        else queue_frame(mpls_frame(p, forward_label(p, i), length));
    wait_idle();
    for (int p = 0; p < PORTS; p++) if (buffer_peak[p] > peak) peak = buffer_peak[p];
    $display("bus line rate %0d-byte %s frames at +100 ppm: %0d frames, %0d beats in %0d cycles (%0.2f %%), buffer peak %0d beats",
             length, impose ? "imposed" : "labeled", bus_frames, bus_beats, int'(bus_last_eof - bus_first_sof) + 1,
             100.0 * bus_beats / real'(bus_last_eof - bus_first_sof + 1), peak);
  endtask

  // Port 0 sends minimum frames at line rate beside seven ports whose maximum
  // frames end together. Port 0 last used the bus, so its next frame waits for
  // all seven, and the frames arriving meanwhile and during the lookup of the
  // waiting frame must all be kept. The start of port 0 is moved against the
  // others in steps of 12 cycles.
  int wait_peak, held_peak;
  longint unsigned wait_start;

  always @(posedge clk)
    if (rst_n) begin
      if (dut.slot_valid[0] && wait_start == 0) wait_start = cycle;
      if (dut.take[0]) begin
        if (wait_start != 0 && int'(cycle - wait_start) > wait_peak) wait_peak = int'(cycle - wait_start);
        wait_start = 0;
      end
      if (int'(dut.g_port[0].u_port.u_records.count) > held_peak) held_peak = int'(dut.g_port[0].u_port.u_records.count);
    end

  task automatic test_bus_wait();
    for (int p = 0; p < PORTS; p++) port_cfg[p].role = ROLE_NETWORK;
    ppm = 100.0;
    scale = 1.0 / (1.0 + ppm * 1.0e-6);
    // Decisions take 1.2 to 2 us, as a lookup of three to seven labels does at idle
    dec_delay_min = 150;
    dec_delay_max = 250;
    void'($value$plusargs("dec_min=%d", dec_delay_min));
    void'($value$plusargs("dec_max=%d", dec_delay_max));
    for (int phase = 0; phase < 7; phase++) begin
      for (int p = 1; p < PORTS; p++)
        for (int r = 0; r < 3; r++) queue_frame(mpls_frame(p, forward_label(p, r), 1536));
      repeat (12 * phase) @(posedge clk);
      for (int i = 0; i < 56; i++) queue_frame(mpls_frame(0, forward_label(i % 8, i), 64));
      wait_idle();
    end
    $display("bus wait: port 0 waited up to %0d cycles for the bus with up to %0d frame records held, %0d dropped as INGRESS_OVERFLOW",
             wait_peak, held_peak, ev_count[0][int'(EV_INGRESS_OVERFLOW)]);
    if (wait_peak < 7 * 192 - 8) fail("port 0 never waited for seven maximum frames");
  endtask

  // ENTROPY LABELS
  // A stack entry: label value, TC, S and TTL. ELI is label 7.
  typedef struct { logic [19:0] label; logic [2:0] tc; bit s; logic [7:0] ttl; } stack_entry_t;
  stack_entry_t stack[$];

  task automatic push_entry(input logic [19:0] label, input bit s = 0, input logic [7:0] ttl = 8'd64,
                            input logic [2:0] tc = 3'd5);
    stack_entry_t e;
    e.label = label;
    e.tc    = tc;
    e.s     = s;
    e.ttl   = ttl;
    stack.push_back(e);
  endtask

  task automatic push_pair(input logic [19:0] value = 20'h5A5A5, input bit s = 0, input logic [7:0] ttl = 8'd0);
    push_entry(20'd7, 0, ttl, 3'd1);
    push_entry(value, s, ttl, 3'd2);
  endtask

  function automatic frame_c stack_frame(input int port, input bit vlan, input int length = 64,
                                         input logic [15:0] ethertype = 16'h8847);
    logic [31:0] words[$];
    foreach (stack[i]) words.push_back(label_word(stack[i].label, stack[i].tc, stack[i].s, stack[i].ttl));
    stack.delete();
    return make_frame(port, vlan, 12'd100, ethertype, words, length);
  endfunction

  // A directed stack waits in a list until its frame is built.
  class stack_spec_c;
    stack_entry_t entries[$];
    int           length;
    logic [15:0]  ethertype;
  endclass

  stack_spec_c specs[$];

  task automatic emit(input int length = 64, input logic [15:0] ethertype = 16'h8847);
    stack_spec_c spec = new;
    spec.entries   = stack;
    spec.length    = length;
    spec.ethertype = ethertype;
    stack.delete();
    specs.push_back(spec);
  endtask

  // Every stack of the directed list, untagged and tagged.
  task automatic entropy_directed(input int p, input bit vlan);
    logic [19:0] l1, l2, l3;
    l1 = forward_label(3, 21 + 2 * vlan);
    l2 = 20'h12345;
    l3 = 20'h00456;

    // pair at the top, in the middle, at the bottom, two and three pairs
    push_pair(); push_entry(l1, 1, 8'd64, 3'd3);                                   emit();
    push_entry(l1, 0, 8'd64, 3'd4); push_pair(); push_entry(l2, 1);                emit();
    push_entry(l1); push_entry(l2); push_pair(20'h00001, 1);                       emit();
    push_pair(); push_entry(l1, 0, 8'd2, 3'd6); push_pair(); push_entry(l2, 1);   emit(72);
    push_pair(); push_pair(); push_pair(); push_entry(l1, 1, 8'd9, 3'd7);         emit(80);
    push_pair(20'd7); push_pair(); push_entry(l1, 1);                              emit(80);
    push_entry(l1); push_pair(20'd7); push_entry(l2); push_entry(l3, 1);           emit(70);
    push_entry(l1); push_entry(l2); push_entry(l3); push_pair(); push_entry(20'h11111, 1);
    emit(90);

    // malformed: ELI with S=1, ELI in entry 6, only pairs down to S=1
    push_entry(l1); push_entry(20'd7, 1);                                          emit();
    push_entry(20'd7, 1, 8'd0);                                                    emit();
    for (int i = 0; i < 6; i++) push_entry(l2 + 20'(i)); push_pair(20'h00002, 1);  emit(96);
    for (int i = 0; i < 6; i++) push_entry(l2 + 20'(i)); push_entry(20'd7, 1);     emit(96);
    push_pair(20'h00003, 1);                                                       emit();
    push_pair(); push_pair(20'h00004, 1, 8'd1);                                    emit();
    push_pair(); push_pair(); push_pair(); push_entry(20'd7); push_entry(l1, 1);   emit(96);

    // an ELI value below the bottom is payload
    push_entry(l1, 0); push_entry(l2, 1); for (int i = 0; i < 5; i++) push_entry(20'd7);
    emit(96);

    // open stacks: terminate, drop result and next on the last real label
    push_entry(l1); push_pair(); for (int i = 0; i < 5; i++) push_entry(l2 + 20'(i));
    emit(96);
    push_entry({4'd1, 16'h0321}); push_pair(); for (int i = 0; i < 5; i++) push_entry(l2 + 20'(i));
    emit(96);
    push_pair(); push_entry({4'd3, 16'h0111}); for (int i = 0; i < 5; i++) push_entry(l2 + 20'(i));
    emit(96);
    for (int i = 0; i < 7; i++) push_entry(i == 0 ? l1 : l2 + 20'(i));            // no pair, no S=1
    emit(96);

    // TTL and TC come from the first real label only
    push_pair(20'h00005, 0, 8'd0); push_entry(l1, 1, 8'd2, 3'd2);                 emit();
    push_pair(20'h00006, 0, 8'd200); push_entry(l1, 1, 8'd1);                      emit();
    push_pair(); push_pair(); push_entry(l1, 1, 8'd0);                             emit();
    push_entry(l1, 0, 8'd0); push_pair(20'h00007, 1);                              emit();
    push_pair(20'h00008, 1, 8'd0);                                                 emit();
    push_pair(); push_entry(l1, 1);                                                emit(64, 16'h0800);

    // One call site builds every frame, which keeps the simulation model small
    foreach (specs[i]) begin
      stack = specs[i].entries;
      queue_frame(stack_frame(p, vlan, specs[i].length, specs[i].ethertype));
    end
    specs.delete();
  endtask

  // Random stacks: about a third of the entries are 7, S=1 anywhere or nowhere
  task automatic entropy_random(input int p, input int frames, input bit short_frames);
    for (int k = 0; k < frames; k++) begin
      int entries = $urandom_range(9, 1);
      int s_at = $urandom_range(9, 0);
      for (int i = 0; i < entries; i++) begin
        logic [19:0] label;
        logic [7:0] ttl;
        case ($urandom_range(5))
          0, 1:    label = 20'd7;
          2:       label = {4'($urandom_range(6)), 16'($urandom)};
          default: label = forward_label($urandom_range(7), $urandom_range(511, 1));
        endcase
        case ($urandom_range(7))
          0:       ttl = 8'd0;
          1:       ttl = 8'd1;
          default: ttl = 8'($urandom_range(255, 2));
        endcase
        push_entry(label, i == s_at, ttl, 3'($urandom));
      end
      queue_frame(stack_frame(p, $urandom_range(1), short_frames ? $urandom_range(64, 53) : $urandom_range(160, 60)));
    end
  endtask

  int entropy_done;

  task automatic entropy_ports(input int frames, input bit short_frames);
    int network [4] = '{0, 2, 5, 6};
    entropy_done = 0;
    for (int i = 0; i < 4; i++) fork
      automatic int q = network[i];
      begin
        entropy_random(q, frames, short_frames);
        entropy_done++;
      end
    join_none
    while (entropy_done < 4) @(posedge clk);
  endtask

  task automatic test_entropy();
    for (int vlan = 0; vlan < 2; vlan++) entropy_directed(0, vlan[0]);
    wait_idle();
    entropy_ports(150, 0);
  endtask

  // Frames of 53 to 64 bytes on one port with every beat back to back, so the
  // end beat comes in the cycle after decode and the next start beat right
  // after it. Beats 0 to 4 may be held back as by a ready stall.
  task automatic test_entropy_burst();
    line_rate = 0;
    lk_ready_percent = 60;
    dec_delay_min = 1;
    dec_delay_max = 60;
    for (int i = 0; i < PORTS; i++) stall_head[i] = 1;
    for (int vlan = 0; vlan < 2; vlan++) entropy_directed(0, vlan[0]);
    entropy_ports(100, 1);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "parse";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    scale = 1.0;
    rx_valid = '0;
    rx_fifo_full = '0;
    imp_wr_valid = 1'b0;
    lk_ready = 1'b1;
    ev_ready = '1;
    st_ready = 1'b1;
    dec_valid = 1'b0;
    fence_gen = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      port_cfg[p].enable    = 1'b1;
      port_cfg[p].role      = ROLE_NETWORK;
      port_cfg[p].top_table = 6'(10 + p);
      port_cfg[p].mac       = 48'h02_00_00_00_00_00 + 48'(p);
      rx_beat[p] = '0;
    end
    port_cfg[1].role = ROLE_ATTACHMENT;
    port_cfg[4].role = ROLE_ATTACHMENT;
    port_cfg[7].role = ROLE_ATTACHMENT;
    port_cfg[3].enable = test_name != "roles";
    for (int p = 0; p < PORTS; p++) fork automatic int q = p; drive(q); join_none
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    case (test_name)
      "parse":    test_parse();
      "roles":    test_roles();
      "order": begin
        dec_delay_min = 1;
        dec_delay_max = 300;
        lk_ready_percent = 70;
        ev_ready_percent = 60;
        st_ready_percent = 50;
        fork
          test_order();
          forever begin
            repeat ($urandom_range(500, 100)) @(posedge clk);
            fence_gen = ~fence_gen;
          end
          while (skipping) begin
            repeat ($urandom_range(300, 20)) @(posedge clk);
            skip_frames($urandom_range(3), $urandom_range(3, 1));
          end
        join_any
        skipping = 0;
      end
      "drops":    test_drops();
      "fragment": test_fragment();
      "overflow": test_overflow();
      "sweep":    test_sweep();
      "reset":    test_reset();
      "commit_reset": test_commit_reset();
      "bus_held": test_bus_held();
      "bus_1529": test_bus_line(1529, 0, 12);
      "bus_1533": test_bus_line(1533, 1, 12);
      "bus_65":   test_bus_line(65, 0, 150);
      "bus_wait": test_bus_wait();
      "entropy":  test_entropy();
      "entropy_burst": test_entropy_burst();
      default:    fail({"unknown test ", test_name});
    endcase
    wait_idle();
    check_all();
    if (errors == 0) $display("PASS %s: %0d frames, %0d on the bus", test_name, all_frames.size(), bus_frames);
    else $display("FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL %s: time-out", test_name);
    $finish;
  end

endmodule
