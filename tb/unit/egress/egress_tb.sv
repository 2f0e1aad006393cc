`timescale 1ns / 1ps

module egress_tb;
  import mpls_pkg::*;

  localparam int LINE_OVERHEAD = 24;  // FCS, preamble, delimiter and gap in byte times
  localparam int LINE_MIN      = 60;  // the MAC pads shorter frames
  localparam int TX_DISABLED   = 21;  // event code of a frame stopped at a disabled egress port
  localparam int ENABLE_SLACK  = 2;   // cycles around a PORT_CONFIG change in which either setting may apply

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  wire [PORTS-1:0] port_rst_n = {PORTS{rst_n}};

  always #4 clk = ~clk;

  // DUT
  port_cfg_t         port_cfg [PORTS];
  logic              bus_valid;
  beat_t             bus_beat;
  bus_desc_t         bus_desc;
  logic [PORTS-1:0]  tx_valid, tx_ready;
  beat_t             tx_beat [PORTS];
  logic              rw_wr_valid, rw_wr_ready;
  logic [2:0]        rw_wr_port;
  logic [8:0]        rw_wr_index;
  rewrite_entry_t    rw_wr_data;
  logic [PORTS-1:0]  ev_valid, ev_ready;
  event_e            ev_code [PORTS];
  logic              st_valid, st_ready;
  logic [11:0]       st_index;
  logic [10:0]       st_bytes;
  logic [PORTS-1:0]  clock_loss;
  logic              fence_gen, fence_req, fence_busy;
  logic [PORTS-1:0]  frame_enter, frame_drop, frame_drop_gen;
  logic              evt_rd_req, evt_rd_ack;
  logic [7:0]        evt_rd_addr;
  logic [31:0]       evt_rd_data;
  logic              stat_rd_req, stat_rd_ack;
  logic [11:0]       stat_rd_index;
  logic [31:0]       stat_rd_packets;
  logic [39:0]       stat_rd_bytes;

  egress_block dut (.*);

  // BOOKKEEPING
  string test_name = "reset";
  int    errors = 0;
  int    test_errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    test_errors++;
    if (test_errors <= 10) $display("ERROR %s @%0d: %s", test_name, cycle, message);
  endfunction

  class Frame;
    int src, port, strip, index, tc, counter, gen, gap;
    int sof_cycle = -1;
    bit ghost;   // entered but dropped at ingress, never on the bus
    byte unsigned data[$];
  endclass

  class Expected;
    byte unsigned first[$];
    byte unsigned second[$];
    bit  has_second;
    bit  optional;   // may also be stopped at a disabled port, which the test resolves
    bit  matched;
    Frame frame;
  endclass

  // MODEL
  rewrite_entry_t shadow [PORTS][REWRITE_ENTRIES];
  int unsigned    event_model [PORTS][32];
  longint         packet_model [TUNNEL_COUNTERS];
  longint         byte_model [TUNNEL_COUNTERS];
  Expected        expected [PORTS][$];
  int             matched_second = 0;

  function automatic bit build_frame(Frame f, rewrite_entry_t entry, logic [47:0] source,
                                     output byte unsigned bytes[$]);
    logic [15:0] ethertype;
    bytes = {};
    if (!entry.valid) return 0;
    case (entry.ethertype)
      ET_IPV4: ethertype = 16'h0800;
      ET_IPV6: ethertype = 16'h86DD;
      ET_MPLS: ethertype = 16'h8847;
      default: begin
        if (f.strip >= f.data.size()) return 0;
        if (f.data[f.strip][7:4] == 4'd4) ethertype = 16'h0800;
        else if (f.data[f.strip][7:4] == 4'd6) ethertype = 16'h86DD;
        else return 0;
      end
    endcase
    for (int i = 5; i >= 0; i--) bytes.push_back(entry.dst_mac[8*i +: 8]);
    for (int i = 5; i >= 0; i--) bytes.push_back(source[8*i +: 8]);
    if (entry.vlan_enable) begin
      bytes.push_back(8'h81);
      bytes.push_back(8'h00);
      bytes.push_back({3'(f.tc), 1'b0, entry.vid[11:8]});
      bytes.push_back(entry.vid[7:0]);
    end
    bytes.push_back(ethertype[15:8]);
    bytes.push_back(ethertype[7:0]);
    for (int i = f.strip; i < f.data.size(); i++) bytes.push_back(f.data[i]);
    return 1;
  endfunction

  function automatic Frame make_frame(int src, int port, int length, int strip, int index);
    Frame f = new();
    f.src     = src;
    f.port    = port;
    f.strip   = strip;
    f.index   = index;
    f.tc      = $urandom_range(7);
    f.counter = {port[2:0], index[8:0]};
    f.gap     = 0;
    for (int i = 0; i < length; i++) f.data.push_back(8'($urandom));
    return f;
  endfunction

  // Outcomes the test expects for a frame: sent, dropped as full, or sent with
  // either of two entries or either of two source addresses. At a disabled port a
  // frame is refused at admission or discarded at the head of the queue, and
  // SENT_OR_DISCARDED leaves an optional frame that the test resolves.
  typedef enum int { SENT, FULL, EITHER, EITHER_SOURCE, REFUSED, DISCARDED, SENT_OR_DISCARDED } outcome_e;

  Expected last_expected;

  function automatic void expect_frame(Frame f, outcome_e outcome, rewrite_entry_t other = '0,
                                       logic [47:0] other_source = '0);
    Expected e = new();
    bit      ok, ok_other;
    byte unsigned bytes[$];
    last_expected = e;
    if (outcome == FULL || outcome == REFUSED) begin
      event_model[f.port][outcome == FULL ? int'(EV_EGRESS_FULL) : TX_DISABLED]++;
      return;
    end
    packet_model[f.counter]++;
    byte_model[f.counter] += f.data.size();
    if (outcome == DISCARDED) begin
      event_model[f.port][TX_DISABLED]++;
      return;
    end
    ok = build_frame(f, shadow[f.port][f.index], port_cfg[f.port].mac, bytes);
    e.first = bytes;
    if (outcome == EITHER || outcome == EITHER_SOURCE) begin
      if (outcome == EITHER) ok_other = build_frame(f, other, port_cfg[f.port].mac, bytes);
      else                   ok_other = build_frame(f, shadow[f.port][f.index], other_source, bytes);
      e.second = bytes;
      if (ok != ok_other) $fatal(1, "both alternatives must be valid or invalid");
      e.has_second = 1;
    end
    if (!ok) begin
      event_model[f.port][EV_REWRITE_INVALID]++;
      return;
    end
    e.frame = f;
    e.optional = outcome == SENT_OR_DISCARDED;
    expected[f.port].push_back(e);
  endfunction

  // An optional frame that did not leave was stopped at its disabled port
  function automatic void resolve_optional(int p);
    while (expected[p].size() > 0 && expected[p][0].optional) begin
      if (!expected[p][0].matched) event_model[p][TX_DISABLED]++;
      void'(expected[p].pop_front());
    end
  endfunction

  // BUS DRIVER
  // Frames are entered into the fence count on the cycle they are queued and
  // are then sent back to back, after their own idle gap, one beat per cycle.
  Frame enter_list[$];
  Frame bus_queue[$];
  Frame bus_frame;
  int   bus_beat_index = 0;
  int   bus_idle = 0;

  logic [PORTS-1:0] entered;
  Frame             enter_later[$];
  int               bus_length;

  always @(negedge clk) begin
    entered     = '0;
    enter_later = {};
    foreach (enter_list[i]) begin
      if (entered[enter_list[i].src]) enter_later.push_back(enter_list[i]);
      else begin
        entered[enter_list[i].src] = 1'b1;
        enter_list[i].gen = int'(fence_gen);
        if (!enter_list[i].ghost) bus_queue.push_back(enter_list[i]);
      end
    end
    frame_enter = entered;
    enter_list  = enter_later;

    bus_valid = 1'b0;
    bus_beat  = '0;
    bus_desc  = bus_desc_t'($bits(bus_desc_t)'({$urandom, $urandom}));
    if (bus_frame == null && bus_queue.size() > 0) begin
      bus_frame      = bus_queue.pop_front();
      bus_beat_index = 0;
      bus_idle       = bus_frame.gap;
    end
    if (bus_frame != null) begin
      if (bus_idle > 0) bus_idle--;
      else begin
        bus_length = bus_frame.data.size();
        bus_valid           = 1'b1;
        bus_beat.sof        = bus_beat_index == 0;
        bus_beat.eof        = 8 * (bus_beat_index + 1) >= bus_length;
        bus_beat.last_bytes = bus_beat.eof ? 3'(bus_length % 8) : 3'd0;
        bus_beat.status     = RX_OK;
        for (int k = 0; k < 8; k++)
          bus_beat.data[63-8*k -: 8] = 8 * bus_beat_index + k < bus_length ? bus_frame.data[8 * bus_beat_index + k]
                                                                         : 8'($urandom);
        if (bus_beat.sof) begin
          bus_frame.sof_cycle    = int'(cycle);
          bus_desc.egress_port   = 3'(bus_frame.port);
          bus_desc.length        = 11'(bus_length);
          bus_desc.strip         = 6'(bus_frame.strip);
          bus_desc.rewrite_index = 9'(bus_frame.index);
          bus_desc.tc            = 3'(bus_frame.tc);
          bus_desc.counter_index = 12'(bus_frame.counter);
          bus_desc.fence_gen     = bus_frame.gen[0];
        end
        bus_beat_index++;
        if (bus_beat.eof) bus_frame = null;
      end
    end
  end

  function automatic bit bus_idle_now();
    return bus_frame == null && bus_queue.size() == 0 && enter_list.size() == 0;
  endfunction

  // MAC MODELS
  // Each port takes a beat, then stays busy for its bytes, and after the last beat
  // for padding, FCS, preamble and gap. A missing beat inside a frame is an underrun.
  bit          mac_hold [PORTS];
  int          mac_wait [PORTS];
  bit          mac_in_frame [PORTS];
  byte unsigned mac_bytes [PORTS][$];
  int          frames_out [PORTS];
  int          old_gen_left = 0;
  int          fence_old_gen = 0;

  always @(negedge clk)
    for (int p = 0; p < PORTS; p++)
      tx_ready[p] = !mac_hold[p] && mac_wait[p] == 0;

  function automatic bit same_bytes(byte unsigned a[$], byte unsigned b[$]);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  function automatic void finish_frame(int p);
    Expected e;
    bit      same;
    byte unsigned got_bytes[$];
    while (expected[p].size() > 1 && expected[p][0].optional && !same_bytes(mac_bytes[p], expected[p][0].first)) begin
      event_model[p][TX_DISABLED]++;
      void'(expected[p].pop_front());
    end
    if (expected[p].size() == 0) begin
      fail($sformatf("port %0d sent an unexpected frame of %0d bytes", p, mac_bytes[p].size()));
      return;
    end
    e = expected[p].pop_front();
    got_bytes = mac_bytes[p];
    same = same_bytes(got_bytes, e.first);
    if (!same && e.has_second && same_bytes(got_bytes, e.second)) begin
      same = 1;
      matched_second++;
    end
    e.matched = same;
    if (!same) begin
      string got = "", want = "";
      foreach (got_bytes[i]) if (i < 24) got = {got, $sformatf("%02x", got_bytes[i])};
      foreach (e.first[i]) if (i < 24) want = {want, $sformatf("%02x", e.first[i])};
      fail($sformatf("port %0d frame %0d: got %0d bytes %s..., expected %0d bytes %s...",
                     p, frames_out[p], mac_bytes[p].size(), got, e.first.size(), want));
    end
    event_model[p][EV_TX_OK]++;
    frames_out[p]++;
    if (e.frame.gen == fence_old_gen && old_gen_left > 0) old_gen_left--;
  endfunction

  int mac_count;
  int mac_sof_cycle [PORTS];   // cycle in which the MAC took the latest first beat

  always @(posedge clk)
    for (int p = 0; p < PORTS; p++) begin
      if (mac_wait[p] > 0) mac_wait[p]--;
      else if (tx_valid[p] && tx_ready[p]) begin
        mac_count = tx_beat[p].eof && tx_beat[p].last_bytes != 0 ? int'(tx_beat[p].last_bytes) : 8;
        if (tx_beat[p].sof == mac_in_frame[p]) fail($sformatf("port %0d start of frame out of place", p));
        if (tx_beat[p].sof) mac_sof_cycle[p] = int'(cycle);
        if (tx_beat[p].sof) mac_bytes[p] = {};
        for (int k = 0; k < mac_count; k++) mac_bytes[p].push_back(tx_beat[p].data[63-8*k -: 8]);
        mac_in_frame[p] = !tx_beat[p].eof;
        mac_wait[p]     = mac_count - 1;
        if (tx_beat[p].eof) begin
          mac_wait[p] += LINE_OVERHEAD + (mac_bytes[p].size() < LINE_MIN ? LINE_MIN - mac_bytes[p].size() : 0);
          finish_frame(p);
        end
      end else if (tx_ready[p] && mac_in_frame[p])
        fail($sformatf("port %0d underrun", p));
    end

  // EVENT AND STATISTICS STREAMS
  int          ev_queue [PORTS][$];
  logic [22:0] st_queue[$];

  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      ev_valid[p] = ev_queue[p].size() > 0;
      ev_code[p]  = ev_valid[p] ? event_e'(ev_queue[p][0]) : EV_RX_OK;
    end
    st_valid = st_queue.size() > 0;
    {st_index, st_bytes} = st_valid ? st_queue[0] : 23'd0;
  end

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++)
      if (ev_valid[p] && ev_ready[p]) void'(ev_queue[p].pop_front());
    if (st_valid && st_ready) void'(st_queue.pop_front());
  end

  function automatic void queue_event(int p, event_e code);
    ev_queue[p].push_back(int'(code));
    event_model[p][code]++;
  endfunction

  function automatic void queue_stat(int index, int bytes);
    st_queue.push_back({12'(index), 11'(bytes)});
    packet_model[index]++;
    byte_model[index] += bytes;
  endfunction

  // HOST ACCESS
  task automatic write_rewrite(int p, int index, rewrite_entry_t entry);
    @(negedge clk);
    rw_wr_valid = 1'b1;
    rw_wr_port  = 3'(p);
    rw_wr_index = 9'(index);
    rw_wr_data  = entry;
    do @(posedge clk); while (!rw_wr_ready);
    shadow[p][index] = entry;
  endtask

  task automatic end_writes();
    @(negedge clk);
    rw_wr_valid = 1'b0;
  endtask

  task automatic read_event(int p, int code, output logic [31:0] value);
    @(negedge clk);
    evt_rd_addr = {3'(p), 5'(code)};
    evt_rd_req  = 1'b1;
    do @(posedge clk); while (!evt_rd_ack);
    value = evt_rd_data;
    @(negedge clk);
    evt_rd_req = 1'b0;
    do @(posedge clk); while (evt_rd_ack);
  endtask

  task automatic read_stat(int index, output logic [31:0] packets, output logic [39:0] bytes);
    @(negedge clk);
    stat_rd_index = 12'(index);
    stat_rd_req   = 1'b1;
    do @(posedge clk); while (!stat_rd_ack);
    packets = stat_rd_packets;
    bytes   = stat_rd_bytes;
    @(negedge clk);
    stat_rd_req = 1'b0;
    do @(posedge clk); while (stat_rd_ack);
  endtask

  task automatic check_events();
    logic [31:0] value;
    for (int p = 0; p < PORTS; p++)
      for (int code = 0; code < 32; code++) begin
        read_event(p, code, value);
        if (value != event_model[p][code])
          fail($sformatf("event counter port %0d code %0d reads %0d, expected %0d", p, code, value,
                         event_model[p][code]));
      end
  endtask

  task automatic check_stats(int indices[$]);
    logic [31:0] packets;
    logic [39:0] bytes;
    foreach (indices[i]) begin
      read_stat(indices[i], packets, bytes);
      if (packets != 32'(packet_model[indices[i]]) || bytes != 40'(byte_model[indices[i]]))
        fail($sformatf("tunnel counter %0d reads %0d packets %0d bytes, expected %0d and %0d", indices[i],
                       packets, bytes, packet_model[indices[i]], byte_model[indices[i]]));
    end
  endtask

  task automatic pulse_fence();
    @(negedge clk);
    fence_req = 1'b1;
    @(negedge clk);
    fence_req = 1'b0;
  endtask

  // SEQUENCING
  function automatic bit all_sent();
    if (!bus_idle_now()) return 0;
    for (int p = 0; p < PORTS; p++) begin
      foreach (expected[p][i]) if (!expected[p][i].optional) return 0;
      if (mac_in_frame[p] || ev_queue[p].size() != 0) return 0;
    end
    return st_queue.size() == 0;
  endfunction

  task automatic wait_all_sent(int limit = 400000);
    int waited = 0;
    while (!all_sent() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!all_sent()) fail("traffic did not drain");
    repeat (64) @(posedge clk);
  endtask

  task automatic begin_test(string name);
    test_name   = name;
    test_errors = 0;
    $display("---- %s", name);
  endtask

  // Each test reports one line that flow/known_misses.py can judge
  int tests_passed = 0;
  int tests_failed = 0;
  int errors_in_tests = 0;

  task automatic end_test();
    int in_flight;
    wait_all_sent();
    in_flight = int'(dut.u_fence.in_flight[0]) + int'(dut.u_fence.in_flight[1]);
    if (in_flight != 0) fail($sformatf("fence count is %0d with nothing in flight", in_flight));
    if (test_errors == 0) tests_passed++;
    else tests_failed++;
    errors_in_tests += test_errors;
    $display("%s egress_%s unit (%0d errors)", test_errors == 0 ? "PASS" : "FAIL", test_name, test_errors);
  endtask

  function automatic rewrite_entry_t random_entry(ethertype_sel_e ethertype, bit vlan);
    rewrite_entry_t entry;
    entry.valid       = 1'b1;
    entry.ethertype   = ethertype;
    entry.vlan_enable = vlan;
    entry.vid         = 12'($urandom);
    entry.spare       = 8'($urandom);
    entry.dst_mac     = {$urandom, $urandom};
    return entry;
  endfunction

  // HEADER BUILD
  // Every strip from 0 to 46, with and without a tag, and every EtherType
  // selection, the version one with nibbles 4, 6 and 5, across all ports.
  task automatic test_header();
    Frame frames[$];
    int   count = 0;
    begin_test("header");
    for (int strip = 0; strip <= 46; strip++)
      for (int vlan = 0; vlan < 2; vlan++)
        for (int variant = 0; variant < 7; variant++) begin
          ethertype_sel_e sel = variant < 3 ? ethertype_sel_e'(variant) : ET_IP_VERSION;
          int   port   = count % PORTS;
          int   index  = (count / PORTS) % REWRITE_ENTRIES;
          int   length = 60 + (count * 13) % 41 + (count % 17 == 0 ? 1400 : 0);
          Frame f      = make_frame(count % PORTS, port, length, strip, index);
          rewrite_entry_t entry = random_entry(sel, vlan[0]);
          if (variant == 3) f.data[strip][7:4] = 4'd4;
          if (variant == 4) f.data[strip][7:4] = 4'd6;
          if (variant == 5) f.data[strip][7:4] = 4'd5;
          if (variant == 6) entry.valid = 1'b0;
          f.gap = 8;
          write_rewrite(port, index, entry);
          frames.push_back(f);
          count++;
        end
    end_writes();
    foreach (frames[i]) begin
      expect_frame(frames[i], SENT);
      enter_list.push_back(frames[i]);
    end
    wait_all_sent();
    $display("%0d frames, %0d sent", count, frames_out.sum());
    check_events();
    end_test();
  endtask

  // FAN-IN
  // N sources send aligned frames of 1536 bytes with FCS to port 0, each at 1/N of line rate.
  task automatic test_fan_in();
    rewrite_entry_t entry = random_entry(ET_MPLS, 1'b0);
    begin_test("fan_in");
    write_rewrite(0, 10, entry);
    end_writes();
    for (int n = 2; n <= PORTS; n++) begin
      int peak = 0;
      int full_before = event_model[0][EV_EGRESS_FULL];
      int sent_before = frames_out[0];
      logic [31:0] full_count;
      for (int period = 0; period < 4; period++) begin
        for (int s = 0; s < n; s++) begin
          Frame f = make_frame(s, 0, FRAME_MAX - 4, 18, 10);
          expect_frame(f, SENT);
          enter_list.push_back(f);
        end
        for (int t = 0; t < n * (FRAME_MAX + 20); t++) begin
          @(posedge clk);
          if (1536 - int'(dut.g_port[0].u_port.free) > peak) peak = 1536 - int'(dut.g_port[0].u_port.free);
        end
      end
      wait_all_sent();
      read_event(0, EV_EGRESS_FULL, full_count);
      $display("N=%0d: %0d frames sent, peak queue %0d of 1536 words, EGRESS_FULL %0d", n,
               frames_out[0] - sent_before, peak, full_count - 32'(full_before));
      if (full_count != 32'(full_before)) fail($sformatf("N=%0d dropped frames", n));
    end
    end_test();
  endtask

  // REWRITE COMMIT
  // The host commits two versions of one entry, differing in every field, on
  // every cycle it can while frames read the entry.
  task automatic test_commit();
    rewrite_entry_t first  = '{valid: 1'b1, ethertype: ET_IPV4, vlan_enable: 1'b1, vid: 12'h123,
                               spare: 8'h00, dst_mac: 48'h02AA_AAAA_AAAA};
    rewrite_entry_t second = '{valid: 1'b1, ethertype: ET_MPLS, vlan_enable: 1'b0, vid: 12'hEDC,
                               spare: 8'hFF, dst_mac: 48'h0255_5555_5555};
    int second_before = matched_second;
    int writes = 0;
    begin_test("commit");
    write_rewrite(5, 77, first);
    end_writes();
    for (int i = 0; i < 200; i++) begin
      Frame f = make_frame(i % PORTS, 5, 60 + $urandom_range(120), 14 + $urandom_range(20), 77);
      f.gap = f.data.size() + 40 + $urandom_range(30);
      expect_frame(f, EITHER, second);
      enter_list.push_back(f);
    end
    while (!bus_idle_now() || expected[5].size() > 0) begin
      write_rewrite(5, 77, writes % 2 == 0 ? second : first);
      writes++;
    end
    end_writes();
    $display("%0d commits, %0d frames with the second version", writes, matched_second - second_before);
    if (matched_second == second_before || matched_second - second_before == 200)
      fail("both versions must appear");
    end_test();
  endtask

  // SOURCE ADDRESS
  // The MAC of port 6 is inverted 0 to 23 cycles after its reader pops a
  // descriptor, which covers the build of both beats that hold the source
  // address. Every frame must carry the whole old or the whole new address.
  task automatic test_source();
    rewrite_entry_t entry = random_entry(ET_IPV6, 1'b0);
    int second_before = matched_second;
    int frames = 48;
    begin_test("source");
    write_rewrite(6, 12, entry);
    end_writes();
    for (int i = 0; i < frames; i++) begin
      Frame f = make_frame(i % PORTS, 6, 60 + $urandom_range(200), 14 + 4 * (i % 2), 12);
      expect_frame(f, EITHER_SOURCE, '0, ~port_cfg[6].mac);
      enter_list.push_back(f);
      do @(negedge clk); while (!dut.g_port[6].u_port.rewrite_reading);
      repeat (i % 24) @(negedge clk);
      port_cfg[6].mac = ~port_cfg[6].mac;
      wait_all_sent();
    end
    $display("%0d frames, %0d with the new address", frames, matched_second - second_before);
    if (matched_second == second_before || matched_second - second_before == frames)
      fail("both addresses must appear");
    end_test();
  endtask

  // COUNTERS
  task automatic test_counters();
    int indices[$] = '{100, 101, 102, 103, 200, 201};
    rewrite_entry_t entry = random_entry(ET_IPV4, 1'b0);
    begin_test("counters");
    // Admitted frames count on {port, index}, which is 100 for port 0 index 100.
    write_rewrite(0, 100, entry);
    end_writes();
    for (int i = 0; i < 24; i++) queue_stat(100, i + 1);
    for (int i = 0; i < 20; i++) queue_stat(i % 2 == 0 ? 101 : 102, 3 * i + 5);
    for (int i = 0; i < 20; i++) queue_stat(i % 4 < 2 ? 101 : 103, 7 * i + 1);
    for (int i = 0; i < 300; i++) queue_stat(indices[$urandom_range(5)], $urandom_range(2047));
    for (int i = 0; i < 30; i++) begin
      Frame f = make_frame(i % PORTS, 0, 60 + $urandom_range(60), 18, 100);
      f.gap = $urandom_range(2);
      expect_frame(f, SENT);
      enter_list.push_back(f);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 40; i++) queue_event(p, EV_RX_OK);
      for (int i = 0; i < 200; i++) queue_event(p, event_e'($urandom_range(15) == 1 ? 0 : $urandom_range(15)));
    end
    for (int i = 0; i < 400; i++) begin
      @(negedge clk);
      clock_loss = i % 50 == 0 ? PORTS'($urandom) : '0;
      for (int p = 0; p < PORTS; p++) if (clock_loss[p]) event_model[p][EV_CLOCK_LOSS]++;
    end
    @(negedge clk);
    clock_loss = '0;
    wait_all_sent();
    check_stats(indices);
    check_events();
    end_test();
  endtask

  // TUNNEL READS IN TRAFFIC
  // Counter 519 takes admissions only and counters 4000 and 4001 take the drop
  // stream only, back to back, while the host reads all three at random gaps.
  // Every read must return a count of whole updates in arrival order, with
  // the bytes of exactly those updates.
  int  pair_updates, update_then_read, read_then_update, admit_with_read;

  always @(posedge clk) begin
    if (dut.u_stats.read_op.valid && dut.u_stats.bank_op.valid
        && dut.u_stats.read_op.index == dut.u_stats.bank_op.index) begin
      if (dut.u_stats.read_op.packet && dut.u_stats.bank_op.packet) pair_updates++;
      if (dut.u_stats.read_op.host && dut.u_stats.bank_op.packet)   update_then_read++;
      if (dut.u_stats.read_op.packet && dut.u_stats.bank_op.host)   read_then_update++;
    end
    if (dut.u_stats.host_read && dut.u_stats.admit_valid && dut.u_stats.admit_index == dut.u_stats.host_index)
      admit_with_read++;
  end

  int          tunnel_indices [3] = '{519, 4000, 4001};
  longint      tunnel_updates [3][1024];   // bytes after each update, from zero
  int          tunnel_made [3];
  longint      tunnel_first_packets [3], tunnel_first_bytes [3], tunnel_last_packets [3];

  function automatic void add_tunnel_update(int which, longint bytes);
    tunnel_made[which]++;
    tunnel_updates[which][tunnel_made[which]] = tunnel_updates[which][tunnel_made[which] - 1] + bytes;
  endfunction

  task automatic read_tunnel(int which);
    logic [31:0] packets;
    logic [39:0] bytes;
    int          count;
    read_stat(tunnel_indices[which], packets, bytes);
    count = int'(longint'(packets) - tunnel_first_packets[which]);
    if (longint'(packets) < tunnel_last_packets[which] || count > tunnel_made[which])
      fail($sformatf("tunnel counter %0d reads %0d packets after %0d", tunnel_indices[which], packets,
                     tunnel_last_packets[which]));
    else if (longint'(bytes) - tunnel_first_bytes[which] != tunnel_updates[which][count])
      fail($sformatf("tunnel counter %0d reads %0d packets with %0d bytes, expected %0d", tunnel_indices[which],
                     packets, bytes, tunnel_first_bytes[which] + tunnel_updates[which][count]));
    tunnel_last_packets[which] = packets;
  endtask

  task automatic test_stats_reads();
    int          indices[$];
    logic [31:0] packets;
    logic [39:0] bytes;
    int          which, reads = 0;
    rewrite_entry_t entry = random_entry(ET_IPV4, 1'b1);
    begin_test("stats_reads");
    write_rewrite(1, 7, entry);
    end_writes();
    for (int i = 0; i < 3; i++) begin
      indices.push_back(tunnel_indices[i]);
      read_stat(tunnel_indices[i], packets, bytes);
      tunnel_first_packets[i] = packets;
      tunnel_first_bytes[i]   = bytes;
      tunnel_last_packets[i]  = packets;
      tunnel_made[i]          = 0;
      tunnel_updates[i][0]    = 0;
    end
    pair_updates = 0; update_then_read = 0; read_then_update = 0; admit_with_read = 0;

    // random traffic and reads
    for (int i = 0; i < 60; i++) begin
      Frame f = make_frame(0, 1, 64 + i, 18, 7);
      f.gap = $urandom_range(3);
      expect_frame(f, SENT);
      enter_list.push_back(f);
      add_tunnel_update(0, f.data.size());
    end
    for (int i = 0; i < 600; i++) begin
      which = $urandom_range(9) < 7 ? 1 : 2;
      queue_stat(tunnel_indices[which], int'(longint'($urandom_range(2047, 1))));
      add_tunnel_update(which, longint'(st_queue[$][10:0]));
    end
    while (!all_sent()) begin
      repeat ($urandom_range(7)) @(posedge clk);
      read_tunnel($urandom_range(2));
      reads++;
    end

    // a read swept across the admission of a single frame
    for (int delay = 0; delay < 24; delay++) begin
      Frame f = make_frame(0, 1, 64 + delay, 18, 7);
      expect_frame(f, SENT);
      enter_list.push_back(f);
      add_tunnel_update(0, f.data.size());
      repeat (delay) @(posedge clk);
      read_tunnel(0);
      reads++;
      wait_all_sent();
    end

    $display("%0d reads; same-counter pairs: %0d updates, %0d update then read, %0d read then update, %0d admission with read",
             reads, pair_updates, update_then_read, read_then_update, admit_with_read);
    if (pair_updates == 0 || update_then_read == 0 || read_then_update == 0 || admit_with_read == 0)
      fail("a collision of updates and reads on one counter was never seen");
    check_stats(indices);
    end_test();
  endtask

  // EVENTS UNDER BACK-PRESSURE
  // Every port has a long event stream while clock losses and host reads take
  // update slots. The counters' stream updates must follow the accepted events
  // one for one and in order, and ev_ready must have been low with events waiting.
  bit order_check = 0;
  int accepted [PORTS][$];
  int refused [PORTS];

  function automatic bit pulse_code(logic [4:0] code);
    return code == EV_TX_OK || code == EV_EGRESS_FULL || code == EV_REWRITE_INVALID || code == EV_CLOCK_LOSS
        || code == 5'(TX_DISABLED);
  endfunction

  always @(posedge clk)
    if (order_check)
      for (int p = 0; p < PORTS; p++) begin
        if (ev_valid[p] && ev_ready[p]) accepted[p].push_back(int'(ev_code[p]));
        if (ev_valid[p] && !ev_ready[p]) refused[p]++;
      end

  for (genvar p = 0; p < PORTS; p++) begin : g_order
    always @(posedge clk)
      if (order_check && dut.g_port[p].u_events.op_valid && !dut.g_port[p].u_events.op_read
          && !pulse_code(dut.g_port[p].u_events.op_code)) begin
        if (accepted[p].size() == 0)
          fail($sformatf("port %0d counts event %0d that was never accepted", p, dut.g_port[p].u_events.op_code));
        else begin
          if (int'(dut.g_port[p].u_events.op_code) != accepted[p][0])
            fail($sformatf("port %0d counts event %0d where %0d is next", p, dut.g_port[p].u_events.op_code,
                           accepted[p][0]));
          void'(accepted[p].pop_front());
        end
      end
  end

  task automatic test_event_pressure();
    int          codes[$] = '{0, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 19};
    logic [31:0] value;
    bit          stream_done = 0;
    begin_test("event_pressure");
    for (int p = 0; p < PORTS; p++) begin
      accepted[p] = {};
      refused[p]  = 0;
      for (int i = 0; i < 300; i++) queue_event(p, event_e'(codes[$urandom_range(codes.size() - 1)]));
    end
    order_check = 1;
    fork
      begin
        for (int i = 0; ev_queue_busy(); i++) begin
          @(negedge clk);
          for (int p = 0; p < PORTS; p++) begin
            clock_loss[p] = (i + p) % 8 == 0 && $urandom_range(3) != 0;
            if (clock_loss[p]) event_model[p][EV_CLOCK_LOSS]++;
          end
        end
        @(negedge clk);
        clock_loss = '0;
        stream_done = 1;
      end
      while (!stream_done) read_event($urandom_range(PORTS - 1), codes[$urandom_range(codes.size() - 1)], value);
    join
    wait_all_sent();
    order_check = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (accepted[p].size() != 0) fail($sformatf("port %0d: %0d accepted events never counted", p, accepted[p].size()));
      if (refused[p] == 0) fail($sformatf("port %0d never refused a waiting event", p));
    end
    $display("cycles with an event refused, per port: %0d %0d %0d %0d %0d %0d %0d %0d", refused[0], refused[1],
             refused[2], refused[3], refused[4], refused[5], refused[6], refused[7]);
    check_events();
    end_test();
  endtask

  function automatic bit ev_queue_busy();
    for (int p = 0; p < PORTS; p++) if (ev_queue[p].size() != 0) return 1;
    return 0;
  endfunction

  // ADMISSION
  // Port 3 is held. The reader has taken the first descriptor and loaded the two
  // words its first beat needs (strip 18, no tag), so 1534 words are reserved
  // after eight maximum frames, and 192 minimum frames leave 2 words free.
  task automatic test_admission();
    rewrite_entry_t entry = random_entry(ET_IPV6, 1'b0);
    Frame f;
    begin_test("admission");
    write_rewrite(3, 1, entry);
    end_writes();
    mac_hold[3] = 1;
    for (int i = 0; i < 10; i++) begin
      f = make_frame(1, 3, FRAME_MAX - 4, 18, 1);
      expect_frame(f, i < 8 ? SENT : FULL);
      enter_list.push_back(f);
    end
    for (int i = 0; i < 3; i++) begin
      f = make_frame(1, 3, 60, 18, 1);
      expect_frame(f, FULL);
      enter_list.push_back(f);
    end
    repeat (3000) @(posedge clk);
    mac_hold[3] = 0;
    wait_all_sent();

    // exact fit: 7 maximum frames and a 194-word frame after a 195-word one is refused
    mac_hold[3] = 1;
    for (int i = 0; i < 7; i++) begin
      f = make_frame(1, 3, FRAME_MAX - 4, 18, 1);
      expect_frame(f, SENT);
      enter_list.push_back(f);
    end
    f = make_frame(1, 3, 195 * 8, 18, 1);
    expect_frame(f, FULL);
    enter_list.push_back(f);
    f = make_frame(1, 3, 194 * 8 - 3, 18, 1);
    expect_frame(f, SENT);
    enter_list.push_back(f);
    f = make_frame(1, 3, 60, 18, 1);
    expect_frame(f, FULL);
    enter_list.push_back(f);
    repeat (3000) @(posedge clk);
    mac_hold[3] = 0;
    wait_all_sent();

    // minimum frames until the words run out, twice to wrap the descriptor queue
    for (int round = 0; round < 2; round++) begin
      mac_hold[3] = 1;
      for (int i = 0; i < 200; i++) begin
        f = make_frame(i % PORTS, 3, 60, 18, 1);
        expect_frame(f, i < 192 ? SENT : FULL);
        enter_list.push_back(f);
      end
      repeat (2500) @(posedge clk);
      mac_hold[3] = 0;
      wait_all_sent();
    end
    check_events();
    end_test();
  endtask

  // DRAIN FENCE
  // Old frames wait in the held queue of port 2 while new frames pass on port 4.
  task automatic test_fence();
    rewrite_entry_t entry   = random_entry(ET_MPLS, 1'b1);
    rewrite_entry_t invalid = random_entry(ET_MPLS, 1'b0);
    Frame f, ghost;
    int   left_at = -1;
    int   cleared_at = -1;
    logic old_gen;
    begin_test("fence");
    invalid.valid = 1'b0;
    write_rewrite(2, 3, entry);
    write_rewrite(4, 3, entry);
    write_rewrite(6, 3, invalid);
    end_writes();
    mac_hold[2] = 1;
    for (int i = 0; i < 4; i++) begin
      f = make_frame(i, 2, 200 + 100 * i, 18, 3);
      expect_frame(f, SENT);
      enter_list.push_back(f);
    end
    f = make_frame(5, 6, 100, 18, 3);
    expect_frame(f, SENT);
    enter_list.push_back(f);
    repeat (200) @(posedge clk);

    // one old frame still at ingress, dropped there later
    ghost = make_frame(7, 0, 60, 18, 3);
    ghost.ghost = 1;
    enter_list.push_back(ghost);
    repeat (4) @(posedge clk);
    old_gen = ghost.gen[0];

    if (fence_busy) fail("busy before the request");
    fence_old_gen = old_gen;
    old_gen_left  = 4;
    pulse_fence();
    if (fence_gen == old_gen || !fence_busy) fail("request did not flip the generation");
    pulse_fence();
    if (fence_gen == old_gen) fail("a request while busy was not ignored");

    for (int i = 0; i < 6; i++) begin
      f = make_frame(i, i < 3 ? 2 : 4, 80, 18, 3);
      expect_frame(f, SENT);
      enter_list.push_back(f);
    end
    repeat (2000) @(posedge clk);
    if (!fence_busy) fail("fence completed with old frames queued");

    @(negedge clk);
    frame_drop[7]     = 1'b1;
    frame_drop_gen[7] = old_gen;
    @(negedge clk);
    frame_drop[7] = 1'b0;
    repeat (20) @(posedge clk);
    if (!fence_busy) fail("fence completed with old frames queued after the ingress drop");

    mac_hold[2] = 0;
    while (cleared_at < 0 && cycle < 64'd100000000) begin
      @(posedge clk);
      if (old_gen_left == 0 && left_at < 0) left_at = int'(cycle);
      if (!fence_busy) begin
        cleared_at = int'(cycle);
        if (old_gen_left != 0) fail($sformatf("fence completed with %0d old frames queued", old_gen_left));
      end
    end
    $display("last old frame left at %0d, fence completed at %0d", left_at, cleared_at);
    if (cleared_at - left_at > 4) fail("fence completed late");
    if (expected[2].size() == 0) fail("new frames should still be queued when the fence completes");
    wait_all_sent();
    pulse_fence();
    repeat (10) @(posedge clk);
    if (fence_busy) fail("fence with nothing in flight did not complete");

    // a frame entering in the cycle of the request belongs to the old generation
    mac_hold[2] = 1;
    f = make_frame(0, 2, 100, 18, 3);
    expect_frame(f, SENT);
    @(posedge clk);
    enter_list.push_back(f);
    pulse_fence();
    repeat (300) @(posedge clk);
    if (!fence_busy) fail("fence completed before a frame entered with the request");
    mac_hold[2] = 0;
    wait_all_sent();
    if (fence_busy) fail("fence did not complete");
    check_events();
    end_test();
  endtask

  // CORE RESET
  // A reset in mid-traffic loses queued frames and updates in flight but keeps
  // the counters. No stream is accepted in reset or in the first cycle after it.
  task automatic test_reset();
    rewrite_entry_t entry = random_entry(ET_IPV4, 1'b1);
    logic [31:0] value, packets;
    logic [39:0] bytes;
    int          indices[$] = '{0, 9, 18, 27, 521, 1042, 1563};
    begin_test("reset");
    for (int p = 0; p < 4; p++) write_rewrite(p, 9 * p, entry);
    end_writes();
    for (int i = 0; i < 40; i++) begin
      Frame f = make_frame(i % PORTS, i % 4, 60 + 37 * i, 18, 9 * (i % 4));
      expect_frame(f, SENT);
      enter_list.push_back(f);
      queue_event(i % 4, EV_RX_OK);
      queue_stat(9 * (i % 4), i);
    end
    repeat (700) @(posedge clk);

    @(negedge clk);
    rst_n = 1'b0;
    bus_frame = null;
    bus_queue = {};
    enter_list = {};
    st_queue = {};
    for (int p = 0; p < PORTS; p++) begin
      expected[p] = {};
      ev_queue[p] = {};
      mac_in_frame[p] = 0;
      mac_wait[p] = 0;
    end
    rw_wr_valid = 1'b1;
    rw_wr_port  = 3'd1;
    rw_wr_index = 9'd9;
    rw_wr_data  = entry;
    repeat (4) begin
      @(posedge clk);
      if (rw_wr_ready || ev_ready != '0 || st_ready || tx_valid != '0 || fence_busy)
        fail("a port is active in reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    queue_event(2, EV_FCS_ERROR);
    @(posedge clk);
    if (rw_wr_ready || ev_ready != '0 || st_ready) fail("a stream was accepted in the first cycle after reset");
    @(posedge clk);
    if (!rw_wr_ready || !ev_ready[2] || !st_ready) fail("streams not ready in the second cycle after reset");
    end_writes();
    wait_all_sent();
    if (int'(dut.u_fence.in_flight[0]) + int'(dut.u_fence.in_flight[1]) != 0) fail("fence count survived the reset");

    // counters kept their contents, so the model takes their values and checks new traffic
    for (int p = 0; p < 4; p++)
      for (int code = 0; code < 32; code++) begin
        read_event(p, code, value);
        if (code == EV_FCS_ERROR && p == 2 && value == 0) fail("event after reset lost");
        event_model[p][code] = value;
      end
    foreach (indices[i]) begin
      read_stat(indices[i], packets, bytes);
      packet_model[indices[i]] = packets;
      byte_model[indices[i]] = bytes;
    end
    for (int i = 0; i < 16; i++) begin
      Frame f = make_frame(i % PORTS, i % 4, 80 + 11 * i, 18, 9 * (i % 4));
      f.gap = 200;
      expect_frame(f, SENT);
      enter_list.push_back(f);
      queue_event(i % 4, EV_RX_OK);
      queue_stat(9 * (i % 4), i);
    end
    wait_all_sent();
    check_stats(indices);
    check_events();
    pulse_fence();
    repeat (10) @(posedge clk);
    if (fence_busy) fail("fence after reset did not complete");
    end_test();
  endtask

  // COMMIT THROUGH RESET
  // A commit is accepted and reset falls at a sweep of times from two cycles
  // before the acceptance to three after it. An accepted commit must be in the
  // table after the reset, and one that was not accepted must leave the old entry.
  task automatic test_commit_reset();
    rewrite_entry_t old_entry = random_entry(ET_IPV4, 1'b0);
    rewrite_entry_t new_entry, seen;
    int accepted_at, reset_at, accepted_count = 0;
    begin_test("commit_reset");
    for (int offset = -16; offset <= 24; offset += 2) begin
      new_entry = ~old_entry;
      write_rewrite(3, 40, old_entry);
      end_writes();
      accepted_at = -1;
      reset_at    = -1;
      @(negedge clk);
      fork
        begin
          repeat (2) @(negedge clk);
          rw_wr_valid = 1'b1;
          rw_wr_port  = 3'd3;
          rw_wr_index = 9'd40;
          rw_wr_data  = new_entry;
          do @(posedge clk); while (!rw_wr_ready && rst_n);
          if (rw_wr_ready) accepted_at = int'($time);
          #1 rw_wr_valid = 1'b0;
        end
        begin
          #(20 + offset) rst_n = 1'b0;
          reset_at = int'($time);
          #20 rst_n = 1'b1;
        end
      join
      repeat (4) @(posedge clk);
      seen = dut.g_port[3].u_port.u_rewrites.memory[40];
      if (accepted_at >= 0) begin
        accepted_count++;
        if (seen !== new_entry)
          fail($sformatf("commit accepted at %0d ns, reset at %0d ns: entry %h, expected the new %h",
                         accepted_at, reset_at, seen, new_entry));
      end else if (seen !== old_entry)
        fail($sformatf("commit refused, reset at %0d ns: entry %h, expected the old %h", reset_at, seen, old_entry));
      old_entry = seen;
      $display("reset %0d ns from the acceptance edge: %s", offset, accepted_at >= 0 ? "accepted" : "refused");
    end
    $display("%0d of 21 reset times after the acceptance", accepted_count);
    if (accepted_count == 0 || accepted_count == 21) fail("the sweep must cover both sides of the acceptance");
    end_test();
  endtask

  // DISABLED PORT
  task automatic set_enable(int p, bit enable, output int at);
    @(negedge clk);
    port_cfg[p].enable = enable;
    at = int'(cycle);
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic int words_of(Frame f);
    return (f.data.size() + 7) / 8;
  endfunction

  // Port 2 is disabled while maximum frames, more than its queue holds, minimum
  // frames and a frame with an invalid rewrite entry come to it back to back
  // between frames to port 3. Each is refused at admission, with no tunnel,
  // EGRESS_FULL or REWRITE_INVALID count, and after enabling the next frame is sent.
  task automatic test_tx_admission();
    rewrite_entry_t entry   = random_entry(ET_IPV4, 1'b1);
    rewrite_entry_t invalid = random_entry(ET_MPLS, 1'b0);
    int   indices[$] = '{2 << 9 | 20, 2 << 9 | 21, 3 << 9 | 20};
    int   at;
    Frame f;
    begin_test("tx_admission");
    invalid.valid = 1'b0;
    write_rewrite(2, 20, entry);
    write_rewrite(2, 21, invalid);
    write_rewrite(3, 20, entry);
    end_writes();
    set_enable(2, 1'b0, at);
    settle(4);
    for (int i = 0; i < 40; i++) begin
      f = make_frame(i % PORTS, i % 3 == 2 ? 3 : 2, i < 12 ? BUS_FRAME_MAX : 60 + i, 18, i == 19 ? 21 : 20);
      expect_frame(f, f.port == 2 ? REFUSED : SENT);
      enter_list.push_back(f);
    end
    wait_all_sent();
    settle(200);
    check_stats(indices);
    check_events();

    set_enable(2, 1'b1, at);
    settle(4);
    for (int i = 0; i < 3; i++) begin
      f = make_frame(i, 2, 100 + i, 18, 20);
      expect_frame(f, SENT);
      enter_list.push_back(f);
    end
    wait_all_sent();
    check_stats(indices);
    check_events();
    end_test();
  endtask

  // Frames are queued on port 1 while its MAC is held, a drain fence is
  // requested, and the port is disabled before the MAC is released. The frame at
  // the head may leave, because it reached the head before the write. Every frame
  // behind it is discarded at the head, keeps its tunnel count, counts
  // TX_DISABLED and never REWRITE_INVALID, and the queue must empty at least as
  // fast as the bus fills it, one word a cycle.
  task automatic test_tx_head();
    rewrite_entry_t entry   = random_entry(ET_IPV6, 1'b1);
    rewrite_entry_t invalid = random_entry(ET_IPV4, 1'b0);
    int      indices[$] = '{1 << 9 | 30, 1 << 9 | 31};
    int      words = 0, at, took;
    Frame    f;
    Expected head;
    begin_test("tx_head");
    invalid.valid = 1'b0;
    write_rewrite(1, 30, entry);
    write_rewrite(1, 31, invalid);
    end_writes();
    mac_hold[1] = 1;
    for (int i = 0; i < 17; i++) begin
      f = make_frame(i % PORTS, 1, i >= 1 && i <= 7 ? BUS_FRAME_MAX : 60 + i, 18, i % 5 == 4 ? 31 : 30);
      expect_frame(f, i == 0 ? SENT_OR_DISCARDED : DISCARDED);
      if (i == 0) head = last_expected;
      words += words_of(f);
      enter_list.push_back(f);
    end
    while (!bus_idle_now()) @(posedge clk);
    settle(50);
    pulse_fence();
    if (!fence_busy) fail("fence completed with frames queued");
    set_enable(1, 1'b0, at);
    @(negedge clk);
    mac_hold[1] = 0;
    while (fence_busy && int'(cycle) - at < 20000) @(posedge clk);
    took = int'(cycle) - at;
    wait_all_sent();
    $display("%0d frames of %0d words queued, head frame %0s, fence completed %0d cycles after the write", 17, words,
             head.matched ? "sent" : "discarded", took);
    if (fence_busy) fail("fence did not complete after the port was disabled");
    else if (took > words + 100 + (head.matched ? LINE_OVERHEAD + LINE_MIN : 0))
      fail($sformatf("%0d queued words took %0d cycles to leave", words, took));
    resolve_optional(1);
    settle(100);
    check_stats(indices);
    check_events();

    set_enable(1, 1'b1, at);
    settle(ENABLE_SLACK + 2);
    f = make_frame(0, 1, 100, 18, 30);
    expect_frame(f, SENT);
    enter_list.push_back(f);
    wait_all_sent();
    check_stats(indices);
    check_events();
    end_test();
  endtask

  // The same with a queue of minimum frames, the case in which the bus fills a
  // queue fastest: 150 frames of eight words must leave within the 1200 cycles
  // the bus took to bring them, with 100 cycles of latency and the line time of
  // the head frame if it is sent.
  task automatic test_tx_drain_rate();
    rewrite_entry_t entry = random_entry(ET_MPLS, 1'b0);
    int      indices[$] = '{7 << 9 | 70};
    int      words = 0, at, took;
    Frame    f;
    Expected head;
    begin_test("tx_drain_rate");
    write_rewrite(7, 70, entry);
    end_writes();
    mac_hold[7] = 1;
    for (int i = 0; i < 150; i++) begin
      f = make_frame(i % PORTS, 7, 60, 18, 70);
      expect_frame(f, i == 0 ? SENT_OR_DISCARDED : DISCARDED);
      if (i == 0) head = last_expected;
      words += words_of(f);
      enter_list.push_back(f);
    end
    while (!bus_idle_now()) @(posedge clk);
    settle(50);
    pulse_fence();
    set_enable(7, 1'b0, at);
    @(negedge clk);
    mac_hold[7] = 0;
    while (fence_busy && int'(cycle) - at < 20000) @(posedge clk);
    took = int'(cycle) - at;
    wait_all_sent();
    $display("%0d minimum frames of %0d words queued, head frame %0s, fence completed %0d cycles after the write",
             150, words, head.matched ? "sent" : "discarded", took);
    if (fence_busy) fail("fence did not complete after the port was disabled");
    else if (took > words + 100 + (head.matched ? LINE_OVERHEAD + LINE_MIN : 0))
      fail($sformatf("%0d queued words took %0d cycles to leave", words, took));
    resolve_optional(7);
    settle(100);
    check_stats(indices);
    check_events();
    set_enable(7, 1'b1, at);
    end_test();
  endtask

  // A maximum frame and two short frames behind it go to port 2, which is
  // disabled at a sweep of times from before the first bus beat to the middle
  // of the maximum frame on the line. The maximum frame is refused if the write
  // comes before its first beat, must leave whole once its first beat has gone
  // to the MAC, and in between may leave whole or be discarded. The short frames
  // never leave. Each trial is judged from the counters it moved, with
  // ENABLE_SLACK cycles of doubt around each first bus beat.
  int trial_refused, trial_discarded, trial_sent_after;

  // Waits until every frame entered so far has left or been dropped, which the drain fence shows
  task automatic drain(string where);
    int requested;
    while (!bus_idle_now()) @(posedge clk);
    settle(4);
    pulse_fence();
    requested = int'(cycle);
    while (fence_busy && int'(cycle) - requested < 10000) @(posedge clk);
    if (fence_busy) fail($sformatf("%s: fence still busy %0d cycles after the request", where, 10000));
    wait_all_sent();
  endtask

  task automatic tx_progress_trial(int offset);
    Frame        first, second, third;
    Frame        short_frames [2];
    Expected     e;
    int          at, start, delta, admitted_low = 0, admitted_high = 0;
    logic [31:0] ok_before, stopped_before, ok_after, stopped_after;
    logic [31:0] long_before, short_before, long_after, short_after;
    logic [39:0] long_bytes_before, short_bytes_before, long_bytes_after, short_bytes_after;
    bit          sent, must_send, must_refuse, must_admit;
    string       outcome;

    read_event(2, EV_TX_OK, ok_before);
    read_event(2, TX_DISABLED, stopped_before);
    read_stat(2 << 9 | 40, long_before, long_bytes_before);
    read_stat(2 << 9 | 41, short_before, short_bytes_before);
    first  = make_frame(0, 2, BUS_FRAME_MAX, 18, 40);
    second = make_frame(1, 2, 60, 18, 41);
    third  = make_frame(2, 2, 61, 18, 41);
    expect_frame(first, SENT_OR_DISCARDED);
    e = last_expected;

    // Frames entered after a rising edge go on the bus at the next falling edge, in the same cycle count
    @(posedge clk);
    #1;
    start = int'(cycle) + 16;
    fork
      begin
        while (int'(cycle) < start) begin
          @(posedge clk);
          #1;
        end
        enter_list.push_back(first);
        enter_list.push_back(second);
        enter_list.push_back(third);
      end
      begin
        do @(negedge clk); while (int'(cycle) != start + offset);
        port_cfg[2].enable = 1'b0;
        at = int'(cycle);
      end
    join
    drain($sformatf("offset %0d", offset));
    sent = e.matched;
    if (expected[2].size() > 0 && expected[2][0] == e) void'(expected[2].pop_front());

    read_event(2, EV_TX_OK, ok_after);
    read_event(2, TX_DISABLED, stopped_after);
    read_stat(2 << 9 | 40, long_after, long_bytes_after);
    read_stat(2 << 9 | 41, short_after, short_bytes_after);

    // what the write allows
    delta       = at - first.sof_cycle;
    must_refuse = delta <= -ENABLE_SLACK;
    must_admit  = delta > ENABLE_SLACK;
    must_send   = mac_sof_cycle[2] >= first.sof_cycle && mac_sof_cycle[2] < at;
    short_frames       = '{second, third};
    foreach (short_frames[i]) begin
      if (at - short_frames[i].sof_cycle > ENABLE_SLACK) admitted_low++;
      if (at - short_frames[i].sof_cycle > -ENABLE_SLACK) admitted_high++;
    end

    if (must_send && !sent) fail($sformatf("offset %0d: the frame on the MAC did not finish", offset));
    if (must_refuse && (sent || long_after != long_before))
      fail($sformatf("offset %0d: a frame whose first beat came after the write was admitted", offset));
    if (must_admit && long_after == long_before)
      fail($sformatf("offset %0d: a frame admitted before the write has no tunnel count", offset));
    if (ok_after - ok_before != 32'(sent))
      fail($sformatf("offset %0d: TX_OK moved by %0d", offset, ok_after - ok_before));
    if (stopped_after - stopped_before != 32'(2 + !sent))
      fail($sformatf("offset %0d: TX_DISABLED moved by %0d, expected %0d", offset, stopped_after - stopped_before,
                     2 + !sent));
    if (sent && long_after - long_before != 1) fail($sformatf("offset %0d: a sent frame without its tunnel count", offset));
    if (long_bytes_after - long_bytes_before != 40'(long_after - long_before) * BUS_FRAME_MAX)
      fail($sformatf("offset %0d: tunnel bytes of the maximum frame", offset));
    if (short_after - short_before < 32'(admitted_low) || short_after - short_before > 32'(admitted_high))
      fail($sformatf("offset %0d: %0d short frames counted on their tunnel, expected %0d to %0d", offset,
                     short_after - short_before, admitted_low, admitted_high));
    if (!(short_bytes_after - short_bytes_before inside {40'd0, 40'd60, 40'd61, 40'd121}))
      fail($sformatf("offset %0d: tunnel bytes of the short frames", offset));

    if (sent && mac_sof_cycle[2] < at) begin
      trial_sent_after++;
      outcome = "sent, on the MAC at the write";
    end else if (sent) outcome = "sent";
    else if (long_after == long_before) begin
      trial_refused++;
      outcome = "refused";
    end else begin
      trial_discarded++;
      outcome = "discarded at the head";
    end
    $display("offset %4d: write %0d cycles after the first bus beat, %s", offset, delta, outcome);

    // the model takes what the counters show
    event_model[2][EV_TX_OK]    = ok_after;
    event_model[2][TX_DISABLED] = stopped_after;
    packet_model[2 << 9 | 40] = long_after;
    byte_model[2 << 9 | 40]   = long_bytes_after;
    packet_model[2 << 9 | 41] = short_after;
    byte_model[2 << 9 | 41]   = short_bytes_after;
    set_enable(2, 1'b1, at);
    settle(8);
  endtask

  task automatic test_tx_progress();
    int offsets[$] = '{-8, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 8, 10, 12, 16, 20, 24, 32, 48, 64, 100, 180, 187,
                      190, 192, 193, 194, 195, 196, 197, 199, 202, 210, 400, 900, 1500};
    begin_test("tx_progress");
    write_rewrite(2, 40, random_entry(ET_IPV4, 1'b1));
    write_rewrite(2, 41, random_entry(ET_MPLS, 1'b0));
    end_writes();
    trial_refused = 0;
    trial_discarded = 0;
    trial_sent_after = 0;
    foreach (offsets[i]) tx_progress_trial(offsets[i]);
    $display("%0d trials: %0d refused, %0d discarded at the head, %0d on the MAC at the write and finished",
             offsets.size(), trial_refused, trial_discarded, trial_sent_after);
    if (trial_refused == 0 || trial_sent_after == 0) fail("the sweep must see a refusal and a frame finished");
    check_events();
    end_test();
  endtask

  // A maximum frame holds twelve short frames in the queue of port 4, and the
  // port is disabled while it is on the line. When it ends the short frames are
  // discarded one after another while minimum frames to port 4 come back to
  // back on the bus and are refused, at sixteen bus phases against the
  // discards, so refusals and discards meet on the port's counter. Both must be
  // counted, every one. The meeting is swept, not observed at the ports.
  task automatic test_tx_coincident();
    rewrite_entry_t entry = random_entry(ET_MPLS, 1'b1);
    int   indices[$] = '{4 << 9 | 50, 4 << 9 | 51};
    int   at;
    Frame f, long_frame;
    begin_test("tx_coincident");
    write_rewrite(4, 50, entry);
    write_rewrite(4, 51, entry);
    end_writes();
    for (int phase = 0; phase < 16; phase++) begin
      long_frame = make_frame(0, 4, BUS_FRAME_MAX, 18, 50);
      expect_frame(long_frame, SENT);
      enter_list.push_back(long_frame);
      for (int i = 0; i < 12; i++) begin
        f = make_frame(1 + i % 7, 4, 60 + (i + phase) % 10, 18, 51);
        expect_frame(f, DISCARDED);
        enter_list.push_back(f);
      end
      while (!bus_idle_now()) @(posedge clk);
      settle(ENABLE_SLACK + 2);
      if (!mac_in_frame[4]) fail($sformatf("phase %0d: the maximum frame is not on the line at the write", phase));
      set_enable(4, 1'b0, at);

      // The refused frames run on the bus from 400 byte times before the long frame's last byte to well
      // after it, so they cover the discards wherever the queue's read-ahead puts them.
      for (int wait_cycles = 0; mac_bytes[4].size() < BUS_FRAME_MAX - 400 && wait_cycles < 5000; wait_cycles++)
        @(posedge clk);
      repeat (phase) @(posedge clk);
      for (int i = 0; i < 64; i++) begin
        f = make_frame(i % PORTS, 4, 60, 18, 50);
        expect_frame(f, REFUSED);
        enter_list.push_back(f);
      end
      wait_all_sent();
      settle(300);
      set_enable(4, 1'b1, at);
      settle(8);
    end
    check_stats(indices);
    check_events();
    end_test();
  endtask

  // The bus runs back to back: seven frames of every eight to disabled port 6,
  // the others to ports 0 and 5 at under their line rate, while event and
  // statistics streams run and a drain fence is requested in the middle. Port 6
  // starts with a maximum frame on its line and frames queued behind it, which
  // are discarded when it is disabled. Nothing may be lost or changed on ports 0
  // and 5, none of the frames to port 6 may leave or count EGRESS_FULL, and the
  // fence must complete while the flood goes on.
  task automatic test_tx_flood();
    rewrite_entry_t entry = random_entry(ET_IPV6, 1'b0);
    int   indices[$] = '{6 << 9 | 60, 0 << 9 | 60, 5 << 9 | 60, 700, 701};
    int   at, requested, took = -1, flood_left;
    Frame f, long_frame;
    begin_test("tx_flood");
    write_rewrite(6, 60, entry);
    write_rewrite(0, 60, entry);
    write_rewrite(5, 60, entry);
    end_writes();

    long_frame = make_frame(0, 6, BUS_FRAME_MAX, 18, 60);
    expect_frame(long_frame, SENT);
    enter_list.push_back(long_frame);
    for (int i = 0; i < 6; i++) begin
      f = make_frame(1 + i, 6, 60 + 7 * i, 18, 60);
      expect_frame(f, DISCARDED);
      enter_list.push_back(f);
    end
    while (!bus_idle_now()) @(posedge clk);
    settle(ENABLE_SLACK + 2);
    if (!mac_in_frame[6]) fail("the maximum frame is not on the line at the write");
    set_enable(6, 1'b0, at);
    settle(ENABLE_SLACK + 2);

    for (int i = 0; i < 200; i++) begin
      queue_event(6, EV_RX_OK);
      queue_event(0, i % 3 == 0 ? EV_FCS_ERROR : EV_RX_OK);
      queue_stat(700 + i % 2, 64 + i);
    end

    // Frames enter two ahead of the bus, as from the ingress buffers, so a fence waits only for those.
    // It is requested once the maximum frame has left, with the flood still on the bus.
    flood_left = 448;
    fork
      for (int i = 0; i < 448; i++) begin
        int port = i % 16 == 7 ? 0 : i % 16 == 15 ? 5 : 6;
        while (bus_queue.size() + enter_list.size() >= 2) @(posedge clk);
        f = make_frame(i % PORTS, port, 60 + i % 5, 18, 60);
        expect_frame(f, port == 6 ? REFUSED : SENT);
        enter_list.push_back(f);
        flood_left--;
      end
      begin
        while (mac_in_frame[6] || mac_sof_cycle[6] < long_frame.sof_cycle) @(posedge clk);
        settle(200);
        if (flood_left == 0) fail("the flood ended before the fence");
        pulse_fence();
        requested = int'(cycle);
        while (fence_busy && int'(cycle) - requested < 5000) @(posedge clk);
        took = int'(cycle) - requested;
        $display("fence completed %0d cycles after the request, %0d flood frames still to come", took, flood_left);
        if (fence_busy) fail("fence did not complete during the flood");
        else if (flood_left == 0) fail("fence completed only after the flood");
      end
    join
    wait_all_sent();
    settle(300);
    check_stats(indices);
    check_events();
    set_enable(6, 1'b1, at);
    end_test();
  endtask

  // MAIN
  initial begin
    string only;
    for (int p = 0; p < PORTS; p++) begin
      port_cfg[p] = '{enable: 1'b1, role: ROLE_NETWORK, top_table: 6'd0, mac: {40'h02_00_5E_10_00, 8'(16 * p + 1)}};
      mac_hold[p] = 0;
      mac_wait[p] = 0;
      mac_in_frame[p] = 0;
      mac_sof_cycle[p] = -1;
      frames_out[p] = 0;
    end
    rw_wr_valid = 0; rw_wr_port = 0; rw_wr_index = 0; rw_wr_data = '0;
    clock_loss = '0; fence_req = 0; frame_drop = '0; frame_drop_gen = '0;
    evt_rd_req = 0; evt_rd_addr = '0; stat_rd_req = 0; stat_rd_index = '0;
    if (!$value$plusargs("test=%s", only)) only = "all";
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    if (only == "all" || only == "header")    test_header();
    if (only == "all" || only == "fan_in")    test_fan_in();
    if (only == "all" || only == "commit")    test_commit();
    if (only == "all" || only == "source")    test_source();
    if (only == "all" || only == "counters")  test_counters();
    if (only == "all" || only == "stats_reads") test_stats_reads();
    if (only == "all" || only == "event_pressure") test_event_pressure();
    if (only == "all" || only == "admission") test_admission();
    if (only == "all" || only == "fence")     test_fence();
    if (only == "all" || only == "reset")     test_reset();
    if (only == "all" || only == "commit_reset") test_commit_reset();
    if (only == "all" || only == "tx_admission") test_tx_admission();
    if (only == "all" || only == "tx_head")   test_tx_head();
    if (only == "all" || only == "tx_drain_rate") test_tx_drain_rate();
    if (only == "all" || only == "tx_progress") test_tx_progress();
    if (only == "all" || only == "tx_coincident") test_tx_coincident();
    if (only == "all" || only == "tx_flood")  test_tx_flood();

    if (errors != errors_in_tests) begin
      tests_failed++;
      $display("FAIL egress_outside_tests unit (%0d errors)", errors - errors_in_tests);
    end
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (errors != 0) $fatal(1, "egress_tb: %0d errors", errors);
    $display("egress_tb: all checks passed");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "egress_tb: time limit");
  end

endmodule
