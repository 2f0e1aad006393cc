// Unit testbench of mac_port with an RGMII PHY model on both sides.
`timescale 1ps/1fs

module tb_mac_port
  import mpls_pkg::*;
#(
  parameter int CLOCK_WINDOW       = 1024,
  parameter int CLOCK_TOLERANCE    = 20,
  parameter int CLOCK_GOOD_WINDOWS = 16
);

  localparam real CORE_HALF_PS = 4000.0;
  localparam real WINDOW_PS    = 2.0 * CORE_HALF_PS * CLOCK_WINDOW;

  // DUT
  logic       arst_n = 1'b1;
  logic       core_clk = 1'b0;
  logic       core_rst_n = 1'b1;
  logic       rgmii_rxc = 1'b0;
  logic       rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_rxd = '0;
  logic       rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  logic       rx_valid, rx_ready, tx_valid, tx_ready;
  beat_t      rx_beat, tx_beat;
  logic       clock_good, rx_in_reset, clock_loss;
  logic       rx_fifo_full;

  mac_port #(
    .CLOCK_WINDOW      (CLOCK_WINDOW),
    .CLOCK_TOLERANCE   (CLOCK_TOLERANCE),
    .CLOCK_GOOD_WINDOWS(CLOCK_GOOD_WINDOWS)
  ) dut (.*);

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL %0t ns: %s", $realtime / 1000.0, message);
  endfunction

  // FRAME CHECK SEQUENCE
  function automatic logic [31:0] crc32(input byte unsigned data[$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i])
      for (int j = 0; j < 8; j++)
        crc = (crc >> 1) ^ (((crc[0] ^ data[i][j]) != 0) ? 32'hEDB8_8320 : 32'h0);
    return ~crc;
  endfunction

  // CLOCKS
  always #(CORE_HALF_PS) core_clk = !core_clk;

  real rx_half_ps = CORE_HALF_PS;
  bit  rx_stopped = 1'b0;

  task automatic set_rx_ppm(input real ppm);
    rx_half_ps = CORE_HALF_PS / (1.0 + ppm * 1e-6);
  endtask

  // RECEIVE PHY MODEL
  // Data change a quarter period after each edge, so the DUT sees them centre-aligned.
  typedef struct packed {
    logic [7:0] data;
    logic       dv;
    logic       er;
  } symbol_t;

  symbol_t rx_line[$];
  symbol_t symbol;

  initial forever begin
    if (rx_stopped) wait (!rx_stopped);
    rgmii_rxc = 1'b1;
    #(rx_half_ps / 2.0);
    rgmii_rxd    = symbol.data[7:4];
    rgmii_rx_ctl = symbol.dv ^ symbol.er;
    #(rx_half_ps / 2.0);
    rgmii_rxc = 1'b0;
    #(rx_half_ps / 2.0);
    symbol       = rx_line.size() > 0 ? rx_line.pop_front() : '0;
    rgmii_rxd    = symbol.data[3:0];
    rgmii_rx_ctl = symbol.dv;
    #(rx_half_ps / 2.0);
  end

  class Frame;
    byte unsigned data[$];      // without FCS
    rx_status_e   status;
    bit           optional;     // may be cut or lost
  endclass

  Frame expected[$];
  int   sequence_number = 0;

  function automatic Frame make_frame(input int length);
    Frame frame = new();
    for (int i = 0; i < length - 4; i++)
      case (i)
        0, 1, 2, 3, 4, 5: frame.data.push_back(8'h02);
        12:               frame.data.push_back(8'(sequence_number >> 8));
        13:               frame.data.push_back(8'(sequence_number));
        default:          frame.data.push_back(8'($urandom));
      endcase
    sequence_number++;
    frame.status = RX_OK;
    return frame;
  endfunction

  // Queues preamble, frame and FCS on the line and the frame on the expected list
  task automatic send(input Frame frame, input bit bad_fcs = 0, input int error_at = -1,
                      input int gap = 12, input bit expect_it = 1);
    byte unsigned line[$];
    logic [31:0]  fcs;
    line = frame.data;
    fcs = crc32(frame.data) ^ (bad_fcs ? 32'h1 : 32'h0);
    for (int i = 0; i < 4; i++) line.push_back(fcs[8*i +: 8]);
    repeat (7) rx_line.push_back({8'h55, 1'b1, 1'b0});
    rx_line.push_back({8'hD5, 1'b1, 1'b0});
    foreach (line[i]) rx_line.push_back({line[i], 1'b1, i == error_at});
    repeat (gap) rx_line.push_back('0);

    if (line.size() < FRAME_MIN)       frame.status = RX_RUNT;
    else if (line.size() > FRAME_MAX) begin
      frame.status = RX_OVERSIZE;
      frame.data = frame.data[0 : BUS_FRAME_MAX - 1];
    end else if (bad_fcs)              frame.status = RX_FCS;
    if (error_at >= 0 && error_at < FRAME_MAX) frame.status = RX_ABORT;
    if (expect_it) expected.push_back(frame);
  endtask

  // RECEIVE MONITOR
  bit           hold_ready = 1'b0;
  int           ready_percent = 75;
  bit           frame_open = 1'b0;
  byte unsigned received[$];
  int           frames_received = 0, aborts_received = 0;

  always @(posedge core_clk) rx_ready <= !hold_ready && $urandom_range(99) < ready_percent;

  always @(posedge core_clk)
    if (!core_rst_n && rx_valid) fail("rx_valid during core reset");

  always @(posedge core_clk)
    if (rx_valid && rx_ready) begin
      if (rx_beat.sof == frame_open) fail($sformatf("sof %0b with frame open %0b", rx_beat.sof, frame_open));
      if (rx_beat.sof) received.delete();
      for (int i = 0; i < (rx_beat.eof && rx_beat.last_bytes != 0 ? int'(rx_beat.last_bytes) : 8); i++)
        received.push_back(rx_beat.data[63 - 8*i -: 8]);
      frame_open = !rx_beat.eof;
      if (rx_beat.eof) check_frame(rx_beat.status);
    end

  function automatic void check_frame(input rx_status_e status);
    Frame head;
    frames_received++;
    if (status == RX_ABORT) aborts_received++;

    // Cut frames may be missing, so skip optional heads that cannot match
    while (expected.size() > 0 && expected[0].optional && status != RX_ABORT) void'(expected.pop_front());
    if (expected.size() == 0) begin
      fail($sformatf("unexpected frame of %0d bytes, status %s", received.size(), status.name()));
      return;
    end

    head = expected.pop_front();
    if (status != head.status) begin
      fail($sformatf("status %s, expected %s (frame of %0d bytes)", status.name(), head.status.name(),
                     head.data.size() + 4));
      return;
    end
    if (status inside {RX_OK, RX_FCS, RX_OVERSIZE} && received != head.data)
      fail($sformatf("%s frame of %0d bytes received with %0d bytes or wrong data", status.name(),
                     head.data.size() + 4, received.size()));
  endfunction

  // Every frame skipped at a full FIFO must give exactly one rx_fifo_full pulse
  int skipped_pulses = 0, skipped_expected = 0;

  always @(posedge core_clk)
    if (rx_fifo_full) begin
      skipped_pulses++;
      if (!core_rst_n) fail("rx_fifo_full during core reset");
    end

  task automatic wait_rx_idle();
    wait (rx_line.size() == 0);
    repeat (400) @(posedge core_clk);
  endtask

  task automatic expect_drained(input string where);
    foreach (expected[i])
      if (!expected[i].optional) fail($sformatf("%s: frame %0d not received", where, i));
    expected.delete();
  endtask

  // TRANSMIT DRIVER
  byte unsigned tx_queue[$][$];
  int           tx_skip_beat = -1;     // beat index withheld once to force an underrun
  int           tx_beat_index = 0;
  int           tx_offset = 0;

  function automatic beat_t beat_at(input byte unsigned frame[$], input int offset);
    beat_t beat = '0;
    int    count = frame.size() - offset;
    beat.sof = offset == 0;
    beat.eof = count <= 8;
    beat.last_bytes = beat.eof ? 3'(count) : 3'd0;
    for (int i = 0; i < 8 && i < count; i++) beat.data[63 - 8*i -: 8] = frame[offset + i];
    return beat;
  endfunction

  always @(posedge core_clk) begin
    if (tx_valid && tx_ready) begin
      tx_offset += 8;
      tx_beat_index++;
      if (tx_offset >= tx_queue[0].size()) begin
        void'(tx_queue.pop_front());
        tx_offset = 0;
        tx_beat_index = 0;
      end
    end
    if (tx_queue.size() > 0 && !(tx_beat_index == tx_skip_beat && tx_offset != 0)) begin
      tx_valid <= 1'b1;
      tx_beat  <= beat_at(tx_queue[0], tx_offset);
    end else begin
      tx_valid <= 1'b0;
    end
  end

  always @(posedge core_clk)
    if (!core_rst_n && tx_ready) fail("tx_ready during core reset");

  // TRANSMIT MONITOR
  // Samples each half of TXC 2 ns after its edge, as the PHY's internal delay does.
  byte unsigned tx_expected[$][$];
  byte unsigned tx_line[$];
  bit           tx_expect_underrun = 1'b0;
  bit           tx_discard = 1'b0;       // drop the frame cut by a core reset
  int           tx_gap = 1000, tx_frames = 0, tx_min_gap = 1000, tx_ready_spacing = 0;
  logic [3:0]   low_nibble;
  logic         tx_en_rise;

  always @(posedge rgmii_txc) begin
    #2000;
    low_nibble = rgmii_txd;
    tx_en_rise = rgmii_tx_ctl;
    @(negedge rgmii_txc);
    #2000;
    if (rgmii_tx_ctl != tx_en_rise) fail("TX_ER asserted");
    if (tx_en_rise) begin
      tx_line.push_back({rgmii_txd, low_nibble});
    end else begin
      if (tx_line.size() > 0) check_tx_frame();
      tx_gap++;
    end
  end

  function automatic void check_tx_frame();
    byte unsigned body[$], want[$];
    logic [31:0]  fcs;
    if (tx_discard) begin
      tx_discard = 1'b0;
      tx_line.delete();
      tx_gap = 0;
      return;
    end
    tx_frames++;
    if (tx_frames > 1 && tx_gap < tx_min_gap) tx_min_gap = tx_gap;
    if (tx_frames > 1 && tx_gap < 12) fail($sformatf("gap of %0d bytes before a frame", tx_gap));
    tx_gap = 0;

    for (int i = 0; i < 8; i++)
      if (tx_line[i] != (i == 7 ? 8'hD5 : 8'h55)) fail($sformatf("preamble byte %0d is %h", i, tx_line[i]));
    body = tx_line[8 : tx_line.size() - 5];
    fcs = {tx_line[tx_line.size() - 1], tx_line[tx_line.size() - 2], tx_line[tx_line.size() - 3],
           tx_line[tx_line.size() - 4]};
    tx_line.delete();

    if (tx_expected.size() == 0) begin
      fail("unexpected transmit frame");
      return;
    end
    want = tx_expected.pop_front();
    while (want.size() < FRAME_MIN - 4) want.push_back(8'h00);
    if (tx_expect_underrun) begin
      // The frame ends where the beat went missing, so compare the part that was sent
      if (body != want[0 : body.size() - 1]) fail("underrun frame data differ");
      if (fcs != ~crc32(body)) fail("underrun frame does not carry the inverted FCS");
    end else begin
      if (body != want) fail($sformatf("transmit frame of %0d bytes differs, %0d sent", want.size(), body.size()));
      if (fcs != crc32(body)) fail("transmit FCS wrong");
    end
  endfunction

  // Inside a frame tx_ready pulses every 8 cycles, and 16 after the first beat because of the preamble
  int cycles_since_ready = 0;
  bit previous_sof = 1'b0;

  always @(posedge core_clk) begin
    cycles_since_ready++;
    if (tx_ready && tx_valid) begin
      if (!tx_beat.sof) begin
        if (cycles_since_ready != (previous_sof ? 16 : 8))
          fail($sformatf("tx_ready after %0d cycles", cycles_since_ready));
        tx_ready_spacing++;
      end
      previous_sof = tx_beat.sof;
    end
    if (tx_ready) cycles_since_ready = 0;
  end

  // CLOCK MONITOR OBSERVATION
  int    losses = 0;
  realtime last_loss = 0;

  always @(posedge core_clk)
    if (clock_loss) begin
      losses++;
      last_loss = $realtime;
    end

  task automatic wait_qualified(input realtime limit_ps, input string where);
    realtime start = $realtime;
    while (!(clock_good && !rx_in_reset && dut.fifo_running) && $realtime - start < limit_ps)
      @(posedge core_clk);
    if (!(clock_good && !rx_in_reset && dut.fifo_running))
      fail($sformatf("%s: port not running %0.1f us after the clock is back", where, limit_ps / 1e6));
  endtask

  // SCENARIOS
  task automatic scenario_frames();
    Frame frame;
    int   lengths[$] = '{64, 65, 66, 67, 68, 69, 70, 71, 72, 100, 1535, 1536, 64};

    foreach (lengths[i]) send(make_frame(lengths[i]));
    send(make_frame(100), 1);
    send(make_frame(63));
    send(make_frame(20));
    send(make_frame(5));
    send(make_frame(1537));
    send(make_frame(2000));
    send(make_frame(200), 0, 30);
    send(make_frame(64), 0, 63);
    send(make_frame(1600), 0, 1560);
    for (int i = 0; i < 20; i++) send(make_frame(64 + i));
    wait_rx_idle();
    expect_drained("frames");

    // A consumer that stops longer than the FIFO lasts cuts the frame, which ends as RX_ABORT
    hold_ready = 1'b1;
    frame = make_frame(400);
    send(frame);
    frame.status = RX_ABORT;
    send(make_frame(300), 0, -1, 12, 0);
    skipped_expected++;
    wait (rx_line.size() == 0);
    hold_ready = 1'b0;
    send(make_frame(80));
    wait_rx_idle();
    expect_drained("overflow");
    if (aborts_received != 3) fail($sformatf("%0d abort frames, expected 3", aborts_received));
  endtask

  // The consumer stops while frames keep arriving. The first frame is cut and
  // ends as RX_ABORT, and every later one that starts before its end beat is
  // written is skipped and counted.
  task automatic scenario_fifo_full();
    Frame frame;
    for (int round = 0; round < 3; round++) begin
      int skips = 2 + 3 * round;
      hold_ready = 1'b1;
      frame = make_frame(400 + 100 * round);
      send(frame);
      frame.status = RX_ABORT;
      for (int i = 0; i < skips; i++) send(make_frame(64 + 40 * i), 0, -1, 12 + i, 0);
      skipped_expected += skips;
      wait (rx_line.size() == 0);
      repeat (50) @(posedge core_clk);
      if (skipped_pulses != skipped_expected)
        fail($sformatf("round %0d: %0d pulses for %0d skipped frames", round, skipped_pulses, skipped_expected));
      hold_ready = 1'b0;
      for (int i = 0; i < 4; i++) send(make_frame(64 + 300 * i));
      wait_rx_idle();
      expect_drained($sformatf("fifo full round %0d", round));
    end
    if (aborts_received != 3) fail($sformatf("%0d abort frames, expected 3", aborts_received));
  endtask

  task automatic scenario_transmit();
    int lengths[$] = '{1, 8, 9, 59, 60, 61, 63, 64, 100, 1532, 60, 1, 1000, 17};
    byte unsigned frame[$];

    foreach (lengths[i]) begin
      frame.delete();
      for (int j = 0; j < lengths[i]; j++) frame.push_back(8'($urandom));
      tx_queue.push_back(frame);
      tx_expected.push_back(frame);
    end
    wait (tx_queue.size() == 0);
    repeat (300) @(posedge core_clk);
    if (tx_expected.size() != 0) fail($sformatf("%0d transmit frames missing", tx_expected.size()));
    if (tx_frames != lengths.size()) fail($sformatf("%0d transmit frames seen", tx_frames));
    if (tx_min_gap != 12) fail($sformatf("smallest gap %0d bytes, expected 12 back to back", tx_min_gap));
    $display("transmit: %0d frames, smallest gap %0d bytes, %0d mid-frame beats", tx_frames, tx_min_gap,
             tx_ready_spacing);
  endtask

  task automatic scenario_underrun();
    byte unsigned frame[$];
    for (int j = 0; j < 200; j++) frame.push_back(8'($urandom));
    tx_skip_beat = 10;
    tx_expect_underrun = 1'b1;
    tx_queue.push_back(frame);
    tx_expected.push_back(frame);
    wait (tx_frames == 1);
    tx_skip_beat = -1;
    tx_expect_underrun = 1'b0;
    // The rest of the frame is still queued, so let it go out as a frame of its own
    tx_queue.delete();
    tx_offset = 0;
    tx_beat_index = 0;
    repeat (100) @(posedge core_clk);
    frame.delete();
    for (int j = 0; j < 70; j++) frame.push_back(8'($urandom));
    tx_queue.push_back(frame);
    tx_expected.push_back(frame);
    wait (tx_queue.size() == 0);
    repeat (300) @(posedge core_clk);
    if (tx_frames != 2 || tx_expected.size() != 0) fail("frame after the underrun not sent");
  endtask

  // Stops rx_clk mid-frame with the receive FIFO holding each count of words from 0 to 15
  task automatic scenario_clock_stop();
    Frame    frame;
    realtime stopped_at, restarted_at;
    int      fill;
    int      loss_before;

    for (int words = 0; words < 16; words++) begin
      send(make_frame(64 + 8 * words));
      wait_rx_idle();

      hold_ready = 1'b1;
      frame = make_frame(1200);
      frame.optional = 1'b1;
      frame.status = RX_ABORT;
      send(frame);
      do begin
        @(posedge rgmii_rxc);
        // wr_bin holds only the address bits, so the full write pointer is one behind wr_bin_ahead
        fill = int'(5'(dut.rx_fifo.wr_bin_ahead - 5'd1 - dut.rx_fifo.rd_bin));
      end while (!(dut.rx.state == 2'd1 && dut.rx.length > 11'd8 && fill == words));
      #($urandom_range(7999));
      rx_stopped = 1'b1;
      stopped_at = $realtime;
      loss_before = losses;
      repeat ($urandom_range(3000)) @(posedge core_clk);
      hold_ready = 1'b0;

      wait (losses != loss_before || $realtime - stopped_at > 3.0 * WINDOW_PS);
      if (losses != loss_before + 1) fail($sformatf("fill %0d: no clock loss", words));
      else if (last_loss - stopped_at > 2.0 * WINDOW_PS + 100000.0)
        fail($sformatf("fill %0d: loss detected %0.2f windows after the stop", words,
                       (last_loss - stopped_at) / WINDOW_PS));
      repeat (20) @(posedge core_clk);
      if (!rx_in_reset || clock_good) fail($sformatf("fill %0d: port not held in reset", words));
      if (dut.fifo_running) fail($sformatf("fill %0d: FIFO still running", words));

      #(2.0 * WINDOW_PS);
      if (frame_open) fail($sformatf("fill %0d: cut frame not closed while the port is in reset", words));
      set_rx_ppm(words % 2 == 0 ? 100.0 : -100.0);
      rx_stopped = 1'b0;
      restarted_at = $realtime;
      wait_qualified((CLOCK_GOOD_WINDOWS + 2) * WINDOW_PS + 100000.0, $sformatf("fill %0d", words));
      $display("fill %2d: loss after %0.2f windows, running %0.2f windows after restart", words,
               (last_loss - stopped_at) / WINDOW_PS, ($realtime - restarted_at) / WINDOW_PS);

      wait (rx_line.size() == 0);
      for (int i = 0; i < 3; i++) send(make_frame(64 + 50 * i));
      wait_rx_idle();
      expect_drained($sformatf("fill %0d", words));
      if (frame_open) fail($sformatf("fill %0d: frame left open", words));
    end
    if (losses != 16) fail($sformatf("%0d clock losses, expected 16", losses));
  endtask

  // Runs traffic at each clock offset and checks for false losses, then out-of-range clocks
  task automatic scenario_clocks(input int windows);
    real     offsets[$] = '{0.0, 100.0, -100.0, 10000.0, -10000.0};
    realtime start;
    int      loss_before;

    foreach (offsets[i]) begin
      set_rx_ppm(offsets[i]);
      start = $realtime;
      loss_before = losses;
      while ($realtime - start < windows * WINDOW_PS) begin
        send(make_frame(64 + $urandom_range(1400)), 0, -1, 12 + $urandom_range(20));
        wait (rx_line.size() < 100);
      end
      wait_rx_idle();
      expect_drained($sformatf("%0.0f ppm", offsets[i]));
      if (losses != loss_before || !clock_good)
        fail($sformatf("%0.0f ppm: false clock loss", offsets[i]));
      $display("%0.0f ppm: %0d windows without loss", offsets[i], windows);
    end

    for (int sign = -1; sign <= 1; sign += 2) begin
      set_rx_ppm(0.0);
      wait_qualified((CLOCK_GOOD_WINDOWS + 2) * WINDOW_PS + 100000.0, "before 5 %");
      loss_before = losses;
      set_rx_ppm(sign * 50000.0);
      start = $realtime;
      wait (losses != loss_before || $realtime - start > 3.0 * WINDOW_PS);
      if (losses != loss_before + 1 || last_loss - start > 2.0 * WINDOW_PS + 100000.0)
        fail($sformatf("%0d %%: not detected within two windows", sign * 5));
      else
        $display("%0d %%: loss after %0.2f windows", sign * 5, (last_loss - start) / WINDOW_PS);
    end
    set_rx_ppm(0.0);
    wait_qualified((CLOCK_GOOD_WINDOWS + 2) * WINDOW_PS + 100000.0, "after 5 %");
  endtask

  // Resets each domain alone in mid-traffic and offers a transfer in the first cycle after
  task automatic scenario_resets();
    Frame        frame;
    byte unsigned tx_frame[$];

    // core_clk reset during a receive frame and a transmit frame
    frame = make_frame(1000);
    frame.optional = 1'b1;
    frame.status = RX_ABORT;
    send(frame);
    for (int j = 0; j < 1500; j++) tx_frame.push_back(8'($urandom));
    tx_queue.push_back(tx_frame);
    repeat (1000) @(posedge core_clk);
    core_rst_n = 1'b0;
    tx_discard = 1'b1;
    tx_queue.delete();
    tx_offset = 0;
    tx_beat_index = 0;
    frame_open = 1'b0;
    tx_frame.delete();
    for (int j = 0; j < 90; j++) tx_frame.push_back(8'($urandom));
    tx_queue.push_back(tx_frame);
    tx_expected.push_back(tx_frame);
    repeat (50) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait (tx_expected.size() == 0);
    wait_qualified((CLOCK_GOOD_WINDOWS + 3) * WINDOW_PS, "core reset");
    wait (rx_line.size() == 0);
    send(make_frame(64));
    send(make_frame(500));
    wait_rx_idle();
    expect_drained("core reset");

    // Board reset pulse reaches the rx_clk domain only, through arst_n
    frame = make_frame(1000);
    frame.optional = 1'b1;
    frame.status = RX_ABORT;
    send(frame);
    repeat (500) @(posedge core_clk);
    arst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    if (!rx_in_reset) fail("arst_n does not reset the rx_clk domain");
    arst_n = 1'b1;
    wait_qualified(100 * 8000.0, "rx reset");
    wait (rx_line.size() == 0);
    send(make_frame(64));
    send(make_frame(65));
    wait_rx_idle();
    expect_drained("rx reset");
    if (frame_open) fail("frame left open after resets");
  endtask

  // SEQUENCE
  initial begin
    string test;
    byte unsigned check[$] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};

    if (!$value$plusargs("test=%s", test)) test = "frames";
    if (crc32(check) != 32'hCBF4_3926) fail("testbench CRC");
    tx_valid = 1'b0;
    tx_beat = '0;

    // Both resets fall after time zero, so the asynchronous resets see an edge
    #1000;
    arst_n = 1'b0;
    core_rst_n = 1'b0;
    #100000;
    arst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    core_rst_n = 1'b1;
    wait_qualified((CLOCK_GOOD_WINDOWS + 3) * WINDOW_PS, "start");
    if (losses != 0) fail("clock loss during start");

    case (test)
      "frames":     scenario_frames();
      "fifo_full":  scenario_fifo_full();
      "transmit":   scenario_transmit();
      "underrun":   scenario_underrun();
      "clock_stop": scenario_clock_stop();
      "clocks":     scenario_clocks(CLOCK_WINDOW == 1024 ? 1250 : 40);
      "resets":     scenario_resets();
      default:      fail({"unknown test ", test});
    endcase

    if (skipped_pulses != skipped_expected)
      fail($sformatf("%0d rx_fifo_full pulses, expected %0d", skipped_pulses, skipped_expected));
    $display("%s: %0d frames received, %0d aborted, %0d skipped, %0d transmitted, %0d clock losses", test,
             frames_received, aborts_received, skipped_pulses, tx_frames, losses);
    if (errors == 0) $display("PASS %s", test);
    else             $display("FAIL %s with %0d errors", test, errors);
    $finish;
  end

  initial begin
    #200ms;
    fail("time-out");
    $display("FAIL time-out");
    $finish;
  end

endmodule
