// Unit testbench of lookup_top with a behavioural SRAM and a walk model.
`timescale 1ps/1ps

module tb_lookup;
  import mpls_pkg::*;

  parameter bit HASHED = 1'b1;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0, lookup_clk = 1'b0;
  logic core_rst_n = 1'b0, lookup_rst_n = 1'b0;

  always #4000 core_clk = !core_clk;      // 125 MHz
  always #5333 lookup_clk = !lookup_clk;  // 93.75 MHz

  // DUT
  logic         lk_valid = 1'b0, lk_ready;
  lookup_req_t  lk_req = '0;
  logic         dec_valid, dec_ready = 1'b0;
  lookup_dec_t  dec;
  logic         sram_rd_valid, sram_rd_ready = 1'b0;
  sram_rd_req_t sram_rd;
  logic         sram_rsp_valid = 1'b0;
  sram_rd_rsp_t sram_rsp = '0;
  logic         desc_wr_valid = 1'b0, desc_wr_ready;
  logic [5:0]   desc_wr_index = '0;
  table_desc_t  desc_wr_data = '0;
  logic [5:0]   ctx_in_use;
  logic [31:0]  stale_count;

  lookup_top #(.HASHED(HASHED)) dut (.*);

  // RESULTS
  int errors = 0, checks = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, text);
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition) fail(text);
  endfunction

  // SRAM AND DESCRIPTOR MODEL
  logic [35:0] sram [int];
  table_desc_t desc_model [TABLES];

  function automatic logic [35:0] sram_read(logic [19:0] address);
    return sram.exists(int'(address)) ? sram[int'(address)] : 36'h0;
  endfunction

  function automatic logic [19:0] hash(int which, logic [19:0] label, logic [19:0] seed);
    return mpls_hash_pkg::bucket_hash(which, label, seed);
  endfunction

  function automatic logic [19:0] bucket_address(int which, table_desc_t d, logic [19:0] label);
    logic [19:0] mask;
    mask = d.size[19:0] - 1'b1;
    return d.base + (which == 1 ? d.size[19:0] : 20'd0) + (hash(which, label, d.seed) & mask);
  endfunction

  // WALK MODEL
  function automatic logic [15:0] entry_result(table_desc_t ds, logic [19:0] x);
    logic [35:0] w0, w1;
    if (!HASHED) begin
      w0 = sram_read(ds.base + {1'b0, x[19:1]});
      return x[0] ? w0[33:18] : w0[15:0];
    end
    w0 = sram_read(bucket_address(0, ds, x));
    w1 = sram_read(bucket_address(1, ds, x));
    if (w0[15:14] != 2'b00 && w0[35:16] == x) return w0[15:0];
    if (w1[15:14] != 2'b00 && w1[35:16] == x) return w1[15:0];
    return 16'h0;
  endfunction

  function automatic lookup_dec_t walk(lookup_req_t r);
    lookup_dec_t d;
    logic [5:0]  t;
    table_desc_t ds;
    logic [19:0] x;
    logic [15:0] result;

    d = '0;
    d.port = r.port;
    t = r.table_id;
    for (int i = 0; i < LABEL_WINDOW; i++) begin
      ds = desc_model[t];
      x = r.labels[i];
      d.popped = 3'(i + 1);
      if (!ds.valid || (!HASHED && {1'b0, x} >= ds.size)) begin
        d.reason = EV_OUT_OF_RANGE;
        return d;
      end
      result = entry_result(ds, x);
      case (result[15:14])
        2'b00: begin
          d.reason = EV_NO_ENTRY;
          return d;
        end
        2'b01:
          if (i < int'(r.bottom) && i < 6) t = result[5:0];
          else begin
            d.reason = EV_NEXT_AT_BOTTOM;
            return d;
          end
        2'b10:
          if (i == int'(r.bottom)) begin
            d.forward = 1'b1;
            d.reason = EV_RX_OK;
            {d.egress_port, d.rewrite_index} = result[11:0];
            d.counter_index = result[11:0];
            return d;
          end else begin
            d.reason = EV_TERM_NOT_BOTTOM;
            return d;
          end
        default: begin
          d.reason = EV_DROP_RESULT;
          d.counter_index = result[11:0];
          return d;
        end
      endcase
    end
    return d;
  endfunction

  // SRAM RESPONDER
  // Requests are answered in order after a random latency. At a core_clk reset
  // the queue is dropped, except that keep_late saves one response and plays it
  // back once late_at is reached.
  typedef struct {
    sram_rd_req_t request;
    longint       due;
    longint       advances;  // lookup epoch advances when the tag was made
  } pending_read_t;

  pending_read_t reads [$];
  longint        core_cycle = 0, last_due = 0;
  int            ready_percent = 80, latency_max = 24, long_percent = 2;
  bit            keep_late = 1'b0, late_saved = 1'b0;
  longint        late_at = -1;
  longint        hold_until = -1;  // no response leaves before this core_clk cycle
  sram_rd_req_t  late_request;
  longint        late_advances = 0, answer_advances = 0;
  int            late_played = 0;

  function automatic sram_rd_rsp_t answer(sram_rd_req_t request);
    sram_rd_rsp_t response;
    response.tag   = request.tag;
    response.data0 = sram_read(request.addr0);
    response.data1 = request.pair ? sram_read(request.addr1) : 36'({$urandom, $urandom});
    return response;
  endfunction

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    sram_rsp_valid <= 1'b0;
    if (!core_rst_n) begin
      if (keep_late && !late_saved && reads.size() > 0) begin
        late_request = reads[0].request;
        late_advances = reads[0].advances;
        late_saved = 1'b1;
      end
      reads.delete();
      sram_rd_ready <= 1'b0;
    end else begin
      if (sram_rd_valid && sram_rd_ready) begin
        automatic longint latency, due;
        latency = ($urandom_range(99) < long_percent) ? longint'($urandom_range(300, 100))
                                                      : longint'($urandom_range(latency_max, 1));
        due = core_cycle + latency;
        if (due <= last_due) due = last_due + 1;
        last_due = due;
        reads.push_back('{request: sram_rd, due: due, advances: read_crossing_pop(sram_rd.tag)});
      end
      if (late_saved && late_at >= 0 && core_cycle >= late_at) begin
        sram_rsp_valid <= 1'b1;
        sram_rsp <= answer(late_request);
        answer_advances <= late_advances;
        late_saved = 1'b0;
        late_played++;
      end else if (reads.size() > 0 && reads[0].due <= core_cycle && core_cycle >= hold_until) begin
        sram_rsp_valid <= 1'b1;
        sram_rsp <= answer(reads[0].request);
        answer_advances <= reads[0].advances;
        void'(reads.pop_front());
      end
      sram_rd_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // SHELL MODEL
  typedef struct {
    lookup_req_t request;
    lookup_dec_t wanted;
    longint      accepted;
  } lookup_t;

  lookup_t to_send [PORTS][$];
  lookup_t in_flight [PORTS][$];
  int      send_percent = 50, dec_ready_percent = 80;
  bit      shell_enable = 1'b1;
  bit      holding = 1'b0;
  int      hold_port;
  lookup_t hold_item;
  longint  lookup_reset_end = -1;           // requests accepted before it may see LOOKUP_RESET
  bit      reset_seen [PORTS];
  int      answered = 0, reset_answers = 0;
  int      port_answers [PORTS];
  int      reason_count [32];

  function automatic int total_in_flight();
    int n = 0;
    for (int p = 0; p < PORTS; p++) n += in_flight[p].size();
    return n;
  endfunction

  function automatic int total_to_send();
    int n = 0;
    for (int p = 0; p < PORTS; p++) n += to_send[p].size();
    return n;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      // the shell loses its own state with core_clk
      for (int p = 0; p < PORTS; p++) in_flight[p].delete();
      if (holding) begin
        to_send[hold_port].push_front(hold_item);
        holding = 1'b0;
      end
      lk_valid <= 1'b0;
      dec_ready <= 1'b0;
    end else begin
      if (lk_valid && lk_ready) begin
        hold_item.accepted = core_cycle;
        in_flight[hold_port].push_back(hold_item);
        holding = 1'b0;
      end
      if (!holding && shell_enable && $urandom_range(99) < send_percent) begin
        automatic int start = $urandom_range(PORTS - 1);
        for (int k = 0; k < PORTS && !holding; k++) begin
          automatic int p = (start + k) % PORTS;
          if (to_send[p].size() > 0 && in_flight[p].size() < PORT_CREDITS) begin
            hold_item = to_send[p].pop_front();
            hold_port = p;
            holding = 1'b1;
          end
        end
      end
      lk_valid <= holding;
      lk_req <= holding ? hold_item.request : lookup_req_t'(0);

      if (dec_valid && dec_ready) begin
        automatic int p = int'(dec.port);
        answered++;
        reason_count[int'(dec.reason)]++;
        if (in_flight[p].size() == 0)
          fail($sformatf("decision on port %0d with nothing outstanding", p));
        else begin
          automatic lookup_t head = in_flight[p].pop_front();
          if (dec.reason == EV_LOOKUP_RESET && !dec.forward) begin
            reset_answers++;
            check(dec.egress_port == 3'd0 && dec.rewrite_index == 9'd0 && dec.counter_index == 12'd0
                  && dec.popped == 3'd0, $sformatf("LOOKUP_RESET on port %0d with fields set: %p", p, dec));
            check(head.accepted < lookup_reset_end,
                  $sformatf("LOOKUP_RESET on port %0d for a request accepted in cycle %0d, reset ended in cycle %0d",
                            p, head.accepted, lookup_reset_end));
            reset_seen[p] = 1'b1;
          end else begin
            check(!(reset_seen[p] && head.accepted < lookup_reset_end),
                  $sformatf("port %0d answered after an earlier LOOKUP_RESET (accepted in cycle %0d, reset ended in cycle %0d)",
                            p, head.accepted, lookup_reset_end));
            check(dec == head.wanted,
                  $sformatf("port %0d got %p, expected %p", p, dec, head.wanted));
            port_answers[p]++;
          end
        end
      end
      dec_ready <= $urandom_range(99) < dec_ready_percent;
    end
  end

  // No transfer is accepted while the logic behind a port is in reset. The
  // ports see the lookup reset through a three-flop synchronizer, so ready may
  // stay high for the first three core_clk edges after lookup_rst_n asserts,
  // where the core half takes the transfer, and never later.
  int ready_in_reset = 0;
  int lookup_reset_edges = 0;

  always @(posedge core_clk) begin
    lookup_reset_edges <= lookup_rst_n ? 0 : lookup_reset_edges + 1;
    if (!core_rst_n || (!lookup_rst_n && lookup_reset_edges >= 3)) begin
      if (lk_ready)      fail("lk_ready asserted during a reset");
      if (desc_wr_ready) fail("desc_wr_ready asserted during a reset");
      if (lk_ready || desc_wr_ready) ready_in_reset++;
    end
  end

  // lk_ready is a register, so it changes only at a core_clk edge or when
  // core_rst_n asserts. The netlist check in the run script shows the flop.
  longint core_edge_at = -1, core_reset_at = -1;
  int     ready_changes = 0;

  always @(posedge core_clk) core_edge_at = $time;
  always @(negedge core_rst_n) core_reset_at = $time;

  always @(lk_ready) begin
    ready_changes++;
    if ($time != 0 && $time != core_edge_at && $time != core_reset_at)
      fail($sformatf("lk_ready changed at %0t, between core_clk edges", $time));
  end

  // STIMULUS HELPERS
  // A write counts as taken where this block sees valid and ready at an edge,
  // as the DUT does, and the writer drops valid in the same time step.
  bit desc_taken = 1'b0;

  always @(posedge core_clk)
    if (desc_wr_valid && desc_wr_ready) desc_taken = 1'b1;

  task automatic write_desc(int index, table_desc_t d);
    desc_model[index] = d;
    @(posedge core_clk);
    desc_taken = 1'b0;
    desc_wr_valid <= 1'b1;
    desc_wr_index <= 6'(index);
    desc_wr_data  <= d;
    wait (desc_taken);
    desc_wr_valid <= 1'b0;
  endtask

  function automatic void queue_lookup(lookup_req_t r, int wanted_reason = -1);
    lookup_t item;
    item.request = r;
    item.wanted  = walk(r);
    item.accepted = 0;
    if (wanted_reason >= 0)
      check(int'(item.wanted.reason) == wanted_reason,
            $sformatf("case set-up: model gives %s, case wants %0d", item.wanted.reason.name(), wanted_reason));
    to_send[r.port].push_back(item);
  endfunction

  task automatic wait_idle(int limit);
    int waited = 0;
    while ((total_to_send() > 0 || total_in_flight() > 0 || holding) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    check(waited < limit, $sformatf("traffic did not drain within %0d cycles (%0d queued, %0d in flight)",
                                    limit, total_to_send(), total_in_flight()));
  endtask

  task automatic check_contexts_free(string phase);
    repeat (200) @(posedge core_clk);
    check(ctx_in_use == 6'd0, $sformatf("%s: %0d contexts still in use", phase, ctx_in_use));
  endtask

  // DIRECTED TABLES
  // Level k of a directed walk reads table k + 1. Table 9 has valid clear.
  localparam int INVALID_TABLE = 9;
  int label_counter = 16;
  bit [19:0] used_labels [int][$];

  function automatic table_desc_t level_desc(int level);
    table_desc_t d;
    d.valid = 1'b1;
    d.base  = 20'(level * 4096);
    d.seed  = 20'($urandom);
    d.size  = HASHED ? 21'd1024 : 21'd4096;
    return d;
  endfunction

  function automatic logic [15:0] random_payload(logic [1:0] kind);
    return {kind, 2'b00, 12'($urandom)};
  endfunction

  // Place one entry. mode: 0 bucket 0, 1 bucket 1, 2 both with bucket 0 winning,
  // 3 neither bucket holds the label though both hold others.
  function automatic bit place(int table_id, logic [19:0] x, logic [15:0] result, int mode);
    table_desc_t d = desc_model[table_id];
    if (!HASHED) begin
      logic [19:0] address = d.base + {1'b0, x[19:1]};
      logic [35:0] word = sram_read(address);
      if (x[0]) word[35:18] = {2'b00, result};
      else      word[17:0]  = {2'b00, result};
      sram[int'(address)] = word;
      return 1'b1;
    end else begin
      logic [19:0] a0 = bucket_address(0, d, x);
      logic [19:0] a1 = bucket_address(1, d, x);
      if (sram.exists(int'(a0)) || sram.exists(int'(a1))) return 1'b0;
      case (mode)
        0: sram[int'(a0)] = {x, result};
        1: sram[int'(a1)] = {x, result};
        2: begin
          sram[int'(a0)] = {x, result};
          sram[int'(a1)] = {x, random_payload(2'b11)};
        end
        default: begin
          sram[int'(a0)] = {x ^ 20'h00001, random_payload(2'b10)};
          sram[int'(a1)] = {x ^ 20'h00002, random_payload(2'b11)};
        end
      endcase
      return 1'b1;
    end
  endfunction

  // One directed walk: next through levels 0 .. last - 1, then final at level last.
  // oor_level >= 0 puts an out-of-range label there (direct) or routes to the
  // invalid table (both variants, when invalid is set).
  function automatic void directed(int port, int bottom, int last, logic [1:0] final_kind,
                                   int wanted_reason, int hashed_mode = 0,
                                   int oor_level = -1, bit invalid = 1'b0);
    lookup_req_t r;
    r = '0;
    r.port = 3'(port);
    r.bottom = 3'(bottom);
    r.table_id = (invalid && last == 0) ? 6'(INVALID_TABLE) : 6'd1;
    for (int i = 0; i < LABEL_WINDOW; i++) r.labels[i] = 20'($urandom_range(4095));
    for (int level = 0; level <= last; level++) begin
      logic [15:0] result;
      int table_id = level + 1;
      if (level < last)
        result = (invalid && level == last - 1) ? {2'b01, 8'h00, 6'(INVALID_TABLE)} : {2'b01, 8'h00, 6'(level + 2)};
      else
        result = random_payload(final_kind);
      if (level == oor_level && !invalid) begin
        r.labels[level] = 20'(4096 + $urandom_range(100000));
        break;
      end
      if (invalid && level == last) break;
      forever begin
        logic [19:0] x = 20'(label_counter);
        label_counter += 1 + $urandom_range(3);
        if (final_kind == 2'b00 && level == last && HASHED) begin
          r.labels[level] = x;
          break;
        end
        if (place(table_id, x, result, level == last ? hashed_mode : 0)) begin
          r.labels[level] = x;
          break;
        end
      end
    end
    queue_lookup(r, wanted_reason);
  endfunction

  // RANDOM TABLES
  // Tables 16 to 23, each holding keys whose results mostly lead to another
  // random table, so walks of every depth occur.
  int random_keys [int][$];

  function automatic void build_random_tables();
    for (int t = 16; t < 24; t++) begin
      table_desc_t d;
      d.valid = 1'b1;
      d.base  = 20'(32768 + (t - 16) * 16384);
      d.seed  = 20'($urandom);
      d.size  = HASHED ? 21'd512 : 21'd8192;
      desc_model[t] = d;
    end
    for (int t = 16; t < 24; t++)
      for (int n = 0; n < 300; n++) begin
        logic [19:0] x = 20'($urandom_range(HASHED ? 1048575 : 8191));
        logic [15:0] result;
        int pick = $urandom_range(99);
        if (pick < 55)      result = {2'b01, 8'h00, 6'($urandom_range(23, 16))};
        else if (pick < 75) result = random_payload(2'b10);
        else if (pick < 90) result = random_payload(2'b11);
        else                result = 16'h0;
        if (place(t, x, result, $urandom_range(1))) random_keys[t].push_back(int'(x));
      end
  endfunction

  // Labels follow the walk through the tables, mostly picking keys present in
  // the table reached, so walks of every depth occur.
  function automatic void random_lookup(int port);
    lookup_req_t r;
    logic [5:0]  t;
    logic [15:0] result;
    r.port = 3'(port);
    r.table_id = 6'($urandom_range(23, 16));
    r.bottom = 3'($urandom_range(7));
    t = r.table_id;
    for (int i = 0; i < LABEL_WINDOW; i++) begin
      if ($urandom_range(99) < 90 && random_keys[int'(t)].size() > 0)
        r.labels[i] = 20'(random_keys[int'(t)][$urandom_range(random_keys[int'(t)].size() - 1)]);
      else
        r.labels[i] = 20'($urandom_range(HASHED ? 1048575 : 9000));
      result = entry_result(desc_model[t], r.labels[i]);
      if (result[15:14] == 2'b01) t = result[5:0];
    end
    if ($urandom_range(99) < 30) begin
      // put the bottom where the walk would terminate, so forwarding is common
      t = r.table_id;
      for (int i = 0; i < LABEL_WINDOW; i++) begin
        result = entry_result(desc_model[t], r.labels[i]);
        if (result[15:14] != 2'b01) begin
          r.bottom = 3'(i);
          break;
        end
        t = result[5:0];
      end
    end
    queue_lookup(r);
  endfunction

  task automatic random_traffic(int count);
    for (int n = 0; n < count; n++) random_lookup($urandom_range(PORTS - 1));
  endtask

  // HASH CROSS-CHECK
  // The vectors come from the Python model. They are checked against the RTL
  // hash and against the package function that the walk model uses.
  logic [19:0] vector_label = '0, vector_seed = '0;
  logic [19:0] rtl_hash [2];

  lookup_hash #(.WHICH(1'b0)) hash_check0 (.clk(core_clk), .label(vector_label), .seed(vector_seed), .hash(rtl_hash[0]));
  lookup_hash #(.WHICH(1'b1)) hash_check1 (.clk(core_clk), .label(vector_label), .seed(vector_seed), .hash(rtl_hash[1]));

  task automatic check_hash_vectors(string path);
    int file, count = 0;
    int label, seed, wanted [2];
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open hash vectors %s", path));
      return;
    end
    while ($fscanf(file, "%h %h %h %h\n", label, seed, wanted[0], wanted[1]) == 4) begin
      @(negedge core_clk);
      vector_label = 20'(label);
      vector_seed  = 20'(seed);
      @(negedge core_clk);
      for (int which = 0; which < 2; which++) begin
        check(rtl_hash[which] == 20'(wanted[which]),
              $sformatf("RTL hash %0d of %05x seed %05x is %05x, model %05x", which, label, seed,
                        rtl_hash[which], wanted[which]));
        check(hash(which, 20'(label), 20'(seed)) == 20'(wanted[which]),
              $sformatf("package hash %0d of %05x seed %05x differs from the model", which, label, seed));
      end
      count++;
    end
    check($feof(file) != 0, $sformatf("hash vectors: unparsed line after %0d vectors", count));
    $fclose(file);
    check(count >= 300, $sformatf("only %0d hash vectors read", count));
  endtask

  // RESETS
  task automatic pulse_lookup_reset(int cycles, int delay = 1234);
    #(delay);
    lookup_reset_end = 64'h7fff_ffff_ffff_ffff;
    for (int p = 0; p < PORTS; p++) reset_seen[p] = 1'b0;
    lookup_rst_n = 1'b0;
    repeat (cycles) @(posedge lookup_clk);
    @(negedge lookup_clk);
    lookup_rst_n = 1'b1;
    lookup_reset_end = core_cycle + 2;
  endtask

  task automatic pulse_core_reset(int cycles, int delay = 1234);
    #(delay);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // DESCRIPTOR TABLE PROBE
  function automatic logic [60:0] desc_entry(table_desc_t d);
    if (HASHED) return {d.valid, d.seed, d.size[19:0], d.base};
    return 61'({d.valid, d.size, d.base});
  endfunction

  function automatic logic [60:0] desc_held(int index);
    return 61'(dut.engine.desc_mem[index]);
  endfunction

  // RESET PORT SWEEP
  // A descriptor write is offered while the shell keeps offering requests,
  // and lookup_rst_n asserts at 1 ns steps over eight core_clk cycles around
  // the first edge at which the write is offered. Every descriptor write that
  // is accepted must reach the table, and every accepted request must be
  // answered, which the shell model checks.
  localparam int SWEEP_TABLE = 40;
  int     sweep_lost = 0;
  string  sweep_map = "";
  longint offered_at = 0, reset_at = 0;
  longint sweep_first = 0, sweep_last = 0;
  bit     offered_seen = 1'b0;

  always @(posedge core_clk)
    if (desc_wr_valid && !offered_seen) begin
      offered_seen = 1'b1;
      offered_at   = $time;
    end

  always @(negedge lookup_rst_n) reset_at = $time;
  always @(negedge core_rst_n)   reset_at = $time;

  // A core_clk reset is swept the same way at 4 ns steps. The saved write
  // has no reset, so it must survive.
  task automatic reset_port_sweep(bit core);
    sweep_map = "";
    for (int step = 0; step <= 64; step += core ? 4 : 1) begin
      automatic table_desc_t d = '0;
      automatic table_desc_t accepted = '0;
      automatic longint      offset;
      d.valid = 1'b1;
      d.base  = 20'(step + 1);
      d.size  = 21'(1024);
      d.seed  = 20'($urandom);
      random_traffic(16);
      repeat (40) @(posedge core_clk);
      offered_seen = 1'b0;
      fork
        begin
          repeat (2) @(posedge core_clk);
          write_desc(SWEEP_TABLE, d);
          accepted = d;
        end
        if (core) pulse_core_reset(3, step * 1000 + 500);
        else      pulse_lookup_reset(3, step * 1000 + 500);
      join
      offset = reset_at - offered_at;
      if (step == 0)  sweep_first = offset;
      sweep_last = offset;

      // the engine has taken the crossing's contents once it has run a while
      for (int waited = 0, running = 0; waited < 4000 && running < 100; waited++) begin
        @(posedge core_clk);
        running = dut.engine.run ? running + 1 : 0;
      end
      desc_model[SWEEP_TABLE] = accepted;
      sweep_map = {sweep_map, desc_held(SWEEP_TABLE) == desc_entry(accepted) ? "." : "x"};
      if (desc_held(SWEEP_TABLE) != desc_entry(accepted)) begin
        sweep_lost++;
        fail($sformatf("%s reset %0d ps after the write was first offered: accepted descriptor write not in the table",
                       core ? "core_clk" : "lookup_clk", offset));
      end
      checks++;
    end
  endtask

  // EPOCH WRAP CHECK
  // Every read is followed with the number of lookup epoch advances seen when
  // its tag was made, through the read crossing, the SRAM, the core half and
  // the response crossing, to the engine's epoch check. It must get there
  // before the epoch has advanced 16 times, or a wrapped epoch could match. A
  // crossing that is not running on its read side has lost its contents.
  localparam int EPOCH_WRAP = 1 << lookup_pkg::EPOCH_W;

  typedef struct {
    logic [15:0] tag;
    longint      advances;
  } tracked_read_t;

  tracked_read_t in_read_crossing [$], in_response_crossing [$];
  longint        epoch_advances = 0, last_advance_at = -1, shortest_advance_gap = -1;
  longint        most_advances_in_flight = 0;
  longint        core_advances = 0, taken_advances = 0;

  always @(posedge lookup_clk) begin
    if (dut.engine.rsp_take) begin
      automatic longint advances = epoch_advances - taken_advances;
      if (advances > most_advances_in_flight) most_advances_in_flight = advances;
      if (advances >= EPOCH_WRAP)
        fail($sformatf("response of context %0d checked %0d lookup epochs after its read", dut.engine.rsp_tag.ctx, advances));
    end
    if (dut.engine.rd_valid && dut.engine.rd_ready)
      in_read_crossing.push_back('{tag: dut.engine.tag, advances: epoch_advances});
    if (!dut.rsp_rd_running) in_response_crossing.delete();
    else if (dut.rsp_rd_valid && dut.rsp_rd_ready) begin
      if (in_response_crossing.size() == 0) fail("epoch check: response crossing popped with nothing tracked");
      else taken_advances = in_response_crossing.pop_front().advances;
    end

    // the epoch register changes at this edge, after the reads above
    if (dut.engine.run && !dut.engine.run_q) begin
      if (last_advance_at >= 0 && (shortest_advance_gap < 0 || $time - last_advance_at < shortest_advance_gap))
        shortest_advance_gap = $time - last_advance_at;
      last_advance_at = $time;
      epoch_advances++;
    end
  end

  always @(posedge core_clk) begin
    if (!dut.rd_rd_running) in_read_crossing.delete();
    core_advances <= answer_advances;
    if (dut.rsp_wr_valid && dut.rsp_wr_ready)
      in_response_crossing.push_back('{tag: 16'(dut.rsp_q_tag), advances: core_advances});
  end

  // CONTEXT LIVENESS
  // A busy context leaves the wait for its read only for the few cycles that
  // its result takes to loop or retire. Longer means that its read was lost.
  int stranded_cycles [CONTEXTS];

  always @(posedge lookup_clk)
    for (int c = 0; c < CONTEXTS; c++)
      if (!(dut.engine.run && dut.engine.busy[c] && !dut.engine.waiting[c]))
        stranded_cycles[c] = 0;
      else if (++stranded_cycles[c] == 16)
        fail($sformatf("context %0d busy with no read outstanding for 16 lookup_clk cycles", c));

  function automatic longint read_crossing_pop(logic [15:0] tag);
    tracked_read_t head;
    if (in_read_crossing.size() == 0) begin
      fail("epoch check: read crossing popped with nothing tracked");
      return epoch_advances;
    end
    head = in_read_crossing.pop_front();
    if (head.tag != tag) fail($sformatf("epoch check: read crossing gave tag %h, tracked %h", tag, head.tag));
    return head.advances;
  endfunction

  // STALE RESPONSES
  // A response of an old lookup epoch that reaches the engine while the context
  // it names waits for a read of the current epoch (design review R48).
  int stale_meets = 0;

  always @(posedge lookup_clk)
    if (dut.engine.run && dut.engine.rsp_take && dut.engine.waiting[dut.engine.rsp_tag.ctx]
        && dut.engine.rsp_tag.lookup_epoch != dut.engine.epoch)
      stale_meets++;

  // CONTEXT COUNT RECORD
  // Every count shown after a reset of either domain has ended must be one
  // that the engine has had since it freed its contexts for that reset. The
  // record starts at the first lookup_clk edge at which the engine is seen in
  // reset or down, because after a short core_clk reset alone the engine keeps
  // its old contexts for a few edges. 0 is the reset value of the count and
  // always allowed.
  bit     count_had [64];
  bit     engine_freed = 1'b0;
  bit     count_wrong_now = 1'b0;   // a wrong count was shown since the last reset
  int     count_wrong_resets = 0;
  longint release_at = 0;
  longint accepts = 0;

  initial count_had[0] = 1'b1;

  always @(negedge core_rst_n or negedge lookup_rst_n) begin
    foreach (count_had[n]) count_had[n] = 1'b0;
    count_had[0]    = 1'b1;
    engine_freed    = 1'b0;
    count_wrong_now = 1'b0;
  end

  always @(posedge core_rst_n or posedge lookup_rst_n) release_at = $time;

  // the engine's in_use is read before this edge updates it, as status_held is
  always @(posedge lookup_clk) begin
    if (core_rst_n && engine_freed) count_had[int'(dut.engine.in_use)] = 1'b1;
    if (!dut.engine.run || !lookup_rst_n) engine_freed = 1'b1;
  end

  always @(posedge core_clk) begin
    if (lk_valid && lk_ready) accepts++;
    if (core_rst_n && lookup_rst_n && !count_had[int'(ctx_in_use)] && !count_wrong_now) begin
      automatic int highest = 0;
      foreach (count_had[n]) if (count_had[n]) highest = n;
      count_wrong_now = 1'b1;
      count_wrong_resets++;
      fail($sformatf("context count %0d shown %0d ns after a reset ended, the engine has had at most %0d since",
                     ctx_in_use, ($time - release_at) / 1000, highest));
    end
  end

  // CONTEXT COUNT RESET SWEEP
  // Lookups are kept in flight with the shell stopped just before the reset,
  // so none is made after it. Kinds:
  //  0  RESET#, both resets asserted at once and each released on the third
  //     edge of its clock after RESET# rises, as the reset synchronizers do
  //  1  core_rst_n alone, driven directly
  //  2  lookup_rst_n alone, driven directly
  // The reset asserts 0.5 to 63.5 ns after a core_clk edge, and the count must
  // then read 0 until COUNT_QUIET core_clk cycles after both resets are
  // released. The count has a reset synchronizer of its own that asserts at
  // once, so it is watched from 1 ps after the assertion, at every change.
  localparam int COUNT_PHASES = 64;
  localparam int COUNT_QUIET  = 250;

  localparam int COUNT_LENGTHS [3][5] = '{'{1, 12, 40, 500, 0}, '{8, 11, 16, 24, 40}, '{11, 22, 43, 0, 0}};  // ns

  int    count_resets = 0, count_failed = 0, count_loaded = 0, count_fewest = 99, count_most = 0;
  int    count_in_use_sum = 0, count_in_reset = 0, count_after = 0;
  string count_map = "";

  // first nonzero count in the reset and after the release
  bit     count_watch = 1'b0, count_released = 1'b0;
  int     reset_count = 0, after_count = 0;
  longint reset_count_at = 0, after_count_at = 0, after_count_end = 0;

  always @(ctx_in_use or count_watch or count_released)
    if (count_watch) begin
      if (ctx_in_use != 6'd0 && !count_released && reset_count == 0) begin
        reset_count    = int'(ctx_in_use);
        reset_count_at = $time;
      end
      if (ctx_in_use != 6'd0 && count_released && after_count == 0) begin
        after_count    = int'(ctx_in_use);
        after_count_at = $time;
      end
      if (ctx_in_use == 6'd0 && after_count != 0 && after_count_end == 0) after_count_end = $time;
    end

  function automatic string count_reset_name(int kind);
    case (kind)
      0:       return "RESET#";
      1:       return "core_clk reset alone";
      default: return "lookup_clk reset alone";
    endcase
  endfunction

  task automatic count_reset(int kind, int length_ns, int phase_ns);
    int     loaded;
    longint accepts_before, asserted_at, released_at;
    bit     in_reset, after;

    // traffic up to several contexts in use, then stop the shell
    if (total_to_send() < 32) random_traffic(32);
    shell_enable = 1'b1;
    for (int waited = 0; waited < 600 && dut.engine.in_use < 10; waited++) @(posedge core_clk);
    shell_enable = 1'b0;
    for (int waited = 0; waited < 100 && holding; waited++) @(posedge core_clk);
    check(!holding, "count reset sweep: shell still holds a request");

    // reset
    @(posedge core_clk);
    #(phase_ns * 1000 + 500);
    loaded = int'(dut.engine.in_use);
    accepts_before = accepts;
    asserted_at = $time;
    if (kind != 1) begin
      lookup_reset_end = 64'h7fff_ffff_ffff_ffff;
      for (int p = 0; p < PORTS; p++) reset_seen[p] = 1'b0;
      lookup_rst_n = 1'b0;
    end
    if (kind != 2) core_rst_n = 1'b0;
    #1;
    reset_count     = 0;
    after_count     = 0;
    after_count_end = 0;
    count_released = 1'b0;
    count_watch    = 1'b1;
    #(length_ns * 1000 - 1);
    case (kind)
      0: begin
        fork
          begin
            repeat (3) @(posedge lookup_clk);
            lookup_rst_n <= 1'b1;
            lookup_reset_end = core_cycle + 2;
          end
        join_none
        repeat (3) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
      1: core_rst_n = 1'b1;
      default: begin
        lookup_rst_n = 1'b1;
        lookup_reset_end = core_cycle + 2;
      end
    endcase
    wait (core_rst_n && lookup_rst_n);
    released_at    = $time;
    count_released = 1'b1;

    // quiet window with no lookup made
    repeat (COUNT_QUIET) @(posedge core_clk);
    count_watch = 1'b0;
    if (after_count != 0 && after_count_end == 0) after_count_end = $time;
    check(accepts == accepts_before, "count reset sweep: a lookup was made in the quiet window");

    in_reset = reset_count != 0;
    after    = after_count != 0;
    if (in_reset)
      fail($sformatf("%s of %0d ns at +%0d.5 ns with %0d contexts in use: count %0d shown %0d ps after the assertion, in the reset",
                     count_reset_name(kind), length_ns, phase_ns, loaded, reset_count, reset_count_at - asserted_at));
    if (after)
      fail($sformatf("%s of %0d ns at +%0d.5 ns with %0d contexts in use: count %0d shown from %0d to %0d ns after the release with no lookup made",
                     count_reset_name(kind), length_ns, phase_ns, loaded, after_count,
                     (after_count_at - released_at) / 1000, (after_count_end - released_at) / 1000));
    checks++;

    count_resets++;
    if (in_reset || after) count_failed++;
    if (in_reset) count_in_reset++;
    if (after)    count_after++;
    if (loaded >= 4) count_loaded++;
    if (loaded < count_fewest) count_fewest = loaded;
    if (loaded > count_most) count_most = loaded;
    count_in_use_sum += loaded;
    count_map = {count_map, after ? "x" : in_reset ? "r" : "."};
  endtask

  task automatic count_reset_sweep(int kind);
    string name = count_reset_name(kind);
    count_resets = 0;
    count_failed = 0;
    count_loaded = 0;
    count_fewest = 99;
    count_most = 0;
    count_in_use_sum = 0;
    count_in_reset = 0;
    count_after = 0;
    for (int index = 0; index < 5 && COUNT_LENGTHS[kind][index] != 0; index++) begin
      count_map = "";
      for (int phase = 0; phase < COUNT_PHASES; phase++)
        count_reset(kind, COUNT_LENGTHS[kind][index], phase);
      $display("  %0d ns, reset at +0.5 to +%0d.5 ns, count 0 (.), shown in the reset only (r) or after the release (x): %s",
               COUNT_LENGTHS[kind][index], COUNT_PHASES - 1, count_map);
    end
    shell_enable = 1'b1;
    wait_idle(200000);
    check_contexts_free($sformatf("count reset sweep, %s", name));
    check(count_loaded * 10 >= count_resets * 9,
          $sformatf("count reset sweep, %s: 4 or more contexts in use at only %0d of %0d resets",
                    name, count_loaded, count_resets));
    $display("count reset sweep, %s: %0d resets, %0d with a count shown (%0d in the reset, %0d after the release), %0d to %0d contexts in use (mean %0d), %0d errors",
             name, count_resets, count_failed, count_in_reset, count_after, count_fewest, count_most,
             count_in_use_sum / count_resets, errors);
  endtask

  // SEQUENCE
  string  vectors;
  int     seed;
  longint stale_before;
  int     peak_in_use = 0;

  always @(posedge core_clk) if (int'(ctx_in_use) > peak_in_use) peak_in_use = int'(ctx_in_use);

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int t = 0; t < TABLES; t++) desc_model[t] = '0;

    #1000;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (5) @(negedge lookup_clk);
    lookup_rst_n = 1'b1;
    repeat (100) @(posedge core_clk);

    if ($value$plusargs("vectors=%s", vectors)) check_hash_vectors(vectors);
    else fail("no hash vectors given (+vectors=)");

    // walk rules
    for (int level = 1; level <= 7; level++) write_desc(level, level_desc(level - 1));
    write_desc(INVALID_TABLE, '0);
    for (int i = 0; i < LABEL_WINDOW; i++) begin
      automatic int b = (i == 6) ? 7 : i;
      directed(i % PORTS, b, i, 2'b01, EV_NEXT_AT_BOTTOM);
      directed(i % PORTS, i, i, 2'b10, EV_RX_OK);
      directed(i % PORTS, b, i, 2'b11, EV_DROP_RESULT);
      directed(i % PORTS, b, i, 2'b00, EV_NO_ENTRY);
    end
    for (int depth = 1; depth <= 7; depth++)                  // S=1 at depth, next throughout
      directed(depth % PORTS, depth - 1, depth - 1, 2'b01, EV_NEXT_AT_BOTTOM);
    directed(1, 7, 6, 2'b01, EV_NEXT_AT_BOTTOM);               // 8-label stack
    directed(2, 7, 6, 2'b01, EV_NEXT_AT_BOTTOM);               // 9-label stack
    directed(3, 7, 6, 2'b10, EV_TERM_NOT_BOTTOM);              // terminate with no S=1 in window
    directed(4, 3, 1, 2'b10, EV_TERM_NOT_BOTTOM);              // terminate above bottom
    directed(5, 6, 0, 2'b10, EV_TERM_NOT_BOTTOM);
    directed(6, 2, 2, 2'b10, EV_OUT_OF_RANGE, 0, -1, 1'b1);    // invalid descriptor at level 2
    directed(7, 0, 0, 2'b10, EV_OUT_OF_RANGE, 0, -1, 1'b1);
    if (!HASHED) begin
      directed(0, 0, 0, 2'b10, EV_OUT_OF_RANGE, 0, 0);         // label at or above size
      directed(1, 3, 3, 2'b10, EV_OUT_OF_RANGE, 0, 3);
    end else begin
      for (int level = 0; level < 3; level++) begin
        directed(level, level, level, 2'b10, EV_RX_OK, 0);     // bucket 0
        directed(level, level, level, 2'b10, EV_RX_OK, 1);     // bucket 1
        directed(level, level, level, 2'b10, EV_RX_OK, 2);     // both, bucket 0 wins
        directed(level, level, level, 2'b10, EV_NO_ENTRY, 3);  // neither
      end
    end
    wait_idle(20000);
    check_contexts_free("walk rules");
    $display("walk rules: %0d decisions, %0d errors", answered, errors);

    // per-port order under random latency
    build_random_tables();
    for (int t = 16; t < 24; t++) write_desc(t, desc_model[t]);
    latency_max = 60;
    random_traffic(4000);
    wait_idle(400000);
    check_contexts_free("random order");
    check(peak_in_use >= 8, $sformatf("peak contexts in use only %0d", peak_in_use));
    $display("random order: %0d decisions, peak %0d contexts, %0d errors", answered, peak_in_use, errors);

    // lookup_clk reset alone with reads in flight
    send_percent = 90;
    random_traffic(1500);
    repeat (600) @(posedge core_clk);
    stale_before = longint'(stale_count);
    check(total_in_flight() > 0, "no lookups in flight at the lookup_clk reset");
    pulse_lookup_reset(4);
    random_traffic(1500);
    wait_idle(400000);
    check_contexts_free("lookup_clk reset");
    check(reset_answers > 0, "lookup_clk reset produced no LOOKUP_RESET decision");
    check(longint'(stale_count) > stale_before, "no late response was counted as stale after the lookup_clk reset");
    $display("lookup_clk reset: %0d LOOKUP_RESET answers, stale %0d -> %0d, %0d errors",
             reset_answers, stale_before, stale_count, errors);

    // core_clk reset alone with reads in flight, and one late response; the
    // shell presents a request in the first cycle after the reset
    random_traffic(3000);
    repeat (600) @(posedge core_clk);
    check(reads.size() > 0, "no SRAM reads in flight at the core_clk reset");
    stale_before = longint'(stale_count);
    keep_late = 1'b1;
    pulse_core_reset(3);
    late_at = core_cycle + 200;
    repeat (400) @(posedge core_clk);
    check(late_played == 1, "late response was not played");
    check(longint'(stale_count) == stale_before + 1, $sformatf("stale count %0d after the late response, expected %0d",
                                                          stale_count, stale_before + 1));
    wait_idle(400000);
    check_contexts_free("core_clk reset");
    $display("core_clk reset: stale %0d, %0d errors", stale_count, errors);

    // lookup_clk reset while a request is held, then one in the first cycle after
    random_traffic(200);
    repeat (100) @(posedge core_clk);
    pulse_lookup_reset(2);
    random_traffic(200);
    wait_idle(200000);
    check_contexts_free("second lookup_clk reset");

    // lookup_clk reset swept across the descriptor and request ports
    send_percent = 90;
    reset_port_sweep(1'b0);
    wait_idle(200000);
    check_contexts_free("reset port sweep");
    $display("reset port sweep: 65 lookup_clk resets, %0d descriptor writes lost, ready seen in reset at %0d edges, %0d errors",
             sweep_lost, ready_in_reset, errors);
    $display("  descriptor kept (.) or lost (x), reset from %0d to %0d ps after the write is offered: %s",
             sweep_first, sweep_last, sweep_map);
    sweep_lost = 0;
    reset_port_sweep(1'b1);
    wait_idle(200000);
    check_contexts_free("core_clk reset port sweep");
    $display("reset port sweep: 17 core_clk resets, %0d descriptor writes lost, %0d errors", sweep_lost, errors);
    $display("  descriptor kept (.) or lost (x), reset from %0d to %0d ps after the write is offered: %s",
             sweep_first, sweep_last, sweep_map);

    // A second reset at every offset from 0 to 40 core_clk cycles after the
    // release of the first, while the crossings restart, with lookups in
    // flight at the first. Kinds: core then core, lookup then lookup, lookup
    // then core, core then lookup.
    for (int kind = 0; kind < 4; kind++) begin
      automatic int loaded = 0;
      for (int offset = 0; offset <= 40; offset++) begin
        random_traffic(24);
        repeat (60) @(posedge core_clk);
        for (int waited = 0; waited < 400 && total_in_flight() < 4; waited++) @(posedge core_clk);
        if (total_in_flight() > 0) loaded++;
        if (kind == 0 || kind == 3) pulse_core_reset(3);
        else                        pulse_lookup_reset(3);
        repeat (offset) @(posedge core_clk);
        if (kind == 0 || kind == 2) pulse_core_reset(3);
        else                        pulse_lookup_reset(3);
      end
      check(loaded >= 30, $sformatf("reset pairs of kind %0d: lookups in flight at only %0d first resets", kind, loaded));
      for (int p = 0; p < PORTS; p++) port_answers[p] = 0;
      random_traffic(400);
      wait_idle(200000);
      check_contexts_free($sformatf("reset pairs of kind %0d", kind));
      for (int p = 0; p < PORTS; p++)
        check(port_answers[p] > 0, $sformatf("port %0d does not forward after reset pairs of kind %0d", p, kind));
      $display("reset pairs of kind %0d: %0d of 41 with lookups in flight, stale %0d, %0d errors",
               kind, loaded, stale_count, errors);
    end

    // A few lookups in flight, a lookup_clk reset, and their responses held
    // for 26 to 46 core_clk cycles after it asserts, at three phases, while
    // new requests wait to be taken. A few lookups owe only a few LOOKUP_RESET
    // answers, so the new requests reach the engine as it comes up. Some held
    // responses pass the core half before it sees the new lookup epoch and
    // meet a reused context, which must keep waiting for its own read.
    begin
      automatic int held_loaded = 0, meets_before = stale_meets;
      for (int step = 0; step < 63; step++) begin
        wait_idle(20000);
        random_traffic(3);
        for (int waited = 0; waited < 400 && reads.size() < 2; waited++) @(posedge core_clk);
        if (reads.size() > 0) held_loaded++;
        hold_until = core_cycle + 26 + step / 3;
        pulse_lookup_reset(3, (step % 3) * 2500);
        random_traffic(8);
        repeat (100) @(posedge core_clk);
      end
      hold_until = -1;
      check(held_loaded >= 55, $sformatf("held responses: SRAM reads in flight at only %0d of 63 resets", held_loaded));
      for (int p = 0; p < PORTS; p++) port_answers[p] = 0;
      random_traffic(400);
      wait_idle(200000);
      check_contexts_free("held responses");
      for (int p = 0; p < PORTS; p++)
        check(port_answers[p] > 0, $sformatf("port %0d does not forward after the held responses", p));
      check(stale_meets > meets_before, "held responses: no old response met a reused context");
      $display("held responses: %0d of 63 resets with reads held, %0d old responses met a reused context, %0d errors",
               held_loaded, stale_meets - meets_before, errors);
    end

    // context count after resets with lookups in flight
    for (int kind = 0; kind < 3; kind++) count_reset_sweep(kind);
    $display("context count: outside the record after %0d resets in the whole run", count_wrong_resets);

    // The specification bounds a flight at about 1 us and spaces epoch advances
    // at least 17 core_clk cycles apart, so 16 advances take over 2 us.
    check(shortest_advance_gap >= 17 * 8000,
          $sformatf("lookup epoch advanced twice within %0d ps", shortest_advance_gap));
    $display("epochs: %0d advances, shortest gap %0d ps, at most %0d advances during one read",
             epoch_advances, shortest_advance_gap, most_advances_in_flight);

    for (int r = 0; r < 32; r++)
      if (reason_count[r] > 0) begin
        automatic event_e reason = event_e'(r);
        $display("  %s %0d", reason.name(), reason_count[r]);
      end
    check(ready_changes > 0, "lk_ready never changed");
    $display("lk_ready: %0d changes, each at a core_clk edge or a core_clk reset", ready_changes);
    $display("tb_lookup HASHED=%0d seed=%0d: %0d decisions, %0d checks", HASHED, seed, answered, checks);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #20_000_000_000;
    fail("simulation time limit");
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
