// Unit testbench of the host block driven by a behavioural SPI master at 10 MHz.
`timescale 1ps / 1ps

module tb_host_block;
  import mpls_pkg::*;

  localparam int SCK_HALF = 50000;

  int errors = 0;
  int seed = 1;
  mpls_pkg::port_cfg_t checked_port;
  int first_event;

  logic reg_clk = 1'b0, core_clk = 1'b0;
  logic reg_rst_n, core_rst_n, lookup_rst_n, board_arst_n;

  always #10000 reg_clk = ~reg_clk;
  always #4000  core_clk = ~core_clk;

  initial begin
    reg_rst_n    = 1'b0;
    core_rst_n   = 1'b0;
    lookup_rst_n = 1'b0;
    board_arst_n = 1'b0;
  end

  // DUT
  logic spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  wire  spi_miso;
  logic spi_miso_data, spi_miso_enable;
  logic irq_n;
  logic [1:0] mdc, phy_reset_n;
  wire  [1:0] mdio;
  port_cfg_t port_cfg [PORTS];
  logic [PORTS-1:0] clock_good = '1, rx_in_reset = '0, clock_loss = '0;
  logic sram_wr_valid, sram_wr_ready, sram_wr_done = 1'b0, sram_wr_pending = 1'b0;
  logic sram_ready_late = 1'b0, sram_ready_at_once = 1'b0;
  logic [SRAM_AW-1:0] sram_wr_addr;
  logic [SRAM_DW-1:0] sram_wr_data;
  logic desc_wr_valid, desc_wr_ready = 1'b0, rw_wr_valid, rw_wr_ready = 1'b0, imp_wr_valid, imp_wr_ready = 1'b0;
  logic [5:0] desc_wr_index;
  table_desc_t desc_wr_data;
  logic [2:0] rw_wr_port, imp_wr_port;
  logic [8:0] rw_wr_index;
  logic [6:0] imp_wr_index;
  rewrite_entry_t rw_wr_data;
  imposition_entry_t imp_wr_data;
  logic fence_req, fence_busy = 1'b0;
  logic evt_rd_req, evt_rd_ack = 1'b0, stat_rd_req, stat_rd_ack = 1'b0;
  logic [7:0] evt_rd_addr;
  logic [31:0] evt_rd_data = '0, stat_rd_packets = '0;
  logic [11:0] stat_rd_index;
  logic [39:0] stat_rd_bytes = '0;
  logic [5:0] ctx_in_use = 6'd5;

  assign spi_miso = spi_miso_enable ? spi_miso_data : 1'bz;

  host_block dut (
    .reg_clk, .reg_rst_n, .core_clk, .core_rst_n, .lookup_rst_n, .board_arst_n, .hashed_variant(1'b1),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso(spi_miso_data), .spi_miso_enable, .irq_n, .mdc, .mdio, .phy_reset_n,
    .port_cfg, .clock_good, .rx_in_reset, .clock_loss,
    .sram_wr_valid, .sram_wr_ready, .sram_wr_addr, .sram_wr_data, .sram_wr_done, .sram_wr_pending,
    .sram_reads_issued(32'h1234_5678), .sram_write_wait_max(16'd42),
    .desc_wr_valid, .desc_wr_ready, .desc_wr_index, .desc_wr_data,
    .rw_wr_valid, .rw_wr_ready, .rw_wr_port, .rw_wr_index, .rw_wr_data,
    .imp_wr_valid, .imp_wr_ready, .imp_wr_port, .imp_wr_index, .imp_wr_data,
    .fence_req, .fence_busy,
    .evt_rd_req, .evt_rd_addr, .evt_rd_ack, .evt_rd_data,
    .stat_rd_req, .stat_rd_index, .stat_rd_ack, .stat_rd_packets, .stat_rd_bytes,
    .ctx_in_use, .stale_count(32'd77)
  );

  task automatic fail(input string message);
    errors++;
    $display("%t tb_host_block: %s", $time, message);
  endtask

  // TUNNEL COUNTER MODEL
  // Every target read advances the counter it reads, and every counter also
  // advances once per microsecond, so a read that the host never clocked out
  // changes what a later +0 word or the latched bytes show. The bytes are a
  // function of the packets returned with them, so a mixed pair is seen.
  int          tunnel_reads [4096];
  logic [31:0] tunnel_log [$];   // packets of every target read, counter in bits 31:20
  logic [31:0] next_packets;

  function automatic logic [39:0] tunnel_bytes(input logic [31:0] packets);
    return {packets[7:0] ^ 8'hC3, packets[31:20], packets[19:0] ^ 20'h5A5A5};
  endfunction

  // CORE_CLK TARGETS
  // Each target takes its request after a random delay. SRAM words are logged.
  logic [SRAM_AW+SRAM_DW-1:0] sram_log [$];
  int evt_reads = 0, commits = 0;
  bit hold_targets = 1'b0;
  int held_before;

  // The SRAM controller takes a write in its first cycle when no read waits, so
  // the target is sometimes ready at once and otherwise after a random delay.
  assign sram_wr_ready = sram_ready_late || sram_ready_at_once;

  always @(posedge core_clk) begin
    sram_wr_done <= sram_wr_valid && sram_wr_ready;
    if (sram_wr_valid && sram_wr_ready) sram_log.push_back({sram_wr_addr, sram_wr_data});
    sram_ready_late    <= sram_wr_valid && !sram_wr_ready && $urandom(seed) % 4 == 0 && !hold_targets;
    sram_ready_at_once <= $urandom(seed) % 2 == 0 && !hold_targets;
    desc_wr_ready <= desc_wr_valid && !desc_wr_ready && $urandom(seed) % 4 == 0 && !hold_targets;
    rw_wr_ready   <= rw_wr_valid && !rw_wr_ready;
    imp_wr_ready  <= imp_wr_valid && !imp_wr_ready && $urandom(seed) % 2 == 0;
    if (desc_wr_valid && desc_wr_ready || rw_wr_valid && rw_wr_ready || imp_wr_valid && imp_wr_ready) commits++;

    if (evt_rd_req && !evt_rd_ack && $urandom(seed) % 3 == 0) begin
      evt_rd_ack  <= 1'b1;
      evt_rd_data <= {24'hE0E0E0, evt_rd_addr} + evt_reads;
      evt_reads++;
    end else if (!evt_rd_req) evt_rd_ack <= 1'b0;

    if (stat_rd_req && !stat_rd_ack) begin
      tunnel_reads[stat_rd_index] = tunnel_reads[stat_rd_index] + 1;
      next_packets = {stat_rd_index, 20'(tunnel_reads[stat_rd_index] + $time / 1000000)};
      tunnel_log.push_back(next_packets);
      stat_rd_ack     <= 1'b1;
      stat_rd_packets <= next_packets;
      stat_rd_bytes   <= tunnel_bytes(next_packets);
    end else if (!stat_rd_req) stat_rd_ack <= 1'b0;

    if (fence_req) fence_busy <= 1'b1;
  end

  // MISO TIMING
  // MISO may change only within 80 ns after a rising SCK edge.
  longint last_rise = 0;

  always @(posedge spi_sck) last_rise = $time;
  always @(spi_cs_n) last_rise = 0;
  always @(spi_miso)
    if (!spi_cs_n && spi_miso !== 1'bz && $time - last_rise > 80000 && last_rise != 0)
      fail($sformatf("MISO changed %0d ps after the rising edge", $time - last_rise));

  // MISO RELEASE
  // MISO must be high impedance within 80 ns after CS# rises and stay so.
  longint released_late = 0, cs_rise = 0;

  always @(posedge spi_cs_n) cs_rise = $time;

  always @(posedge spi_cs_n) begin
    #80000;
    if (spi_cs_n && spi_miso !== 1'bz && released_late++ == 0)
      fail("MISO still driven 80 ns after CS# rose");
  end

  always @(spi_miso)
    if (spi_cs_n && spi_miso !== 1'bz && $time > 200000 && $time - cs_rise > 80000)
      fail("MISO driven while CS# is high");

  // SPI MASTER
  logic [31:0] words [$];

  task automatic spi_byte(input logic [7:0] value);
    for (int i = 7; i >= 0; i--) begin
      spi_mosi = value[i];
      #(SCK_HALF) spi_sck = 1'b1;
      #(SCK_HALF) spi_sck = 1'b0;
    end
  endtask

  task automatic spi_word(input logic [31:0] value, output logic [31:0] received);
    for (int i = 31; i >= 0; i--) begin
      spi_mosi = value[i];
      #(SCK_HALF) spi_sck = 1'b1;
      received[i] = spi_miso;
      #(SCK_HALF) spi_sck = 1'b0;
    end
  endtask

  task automatic spi_begin(input logic [7:0] command, input logic [15:0] addr);
    spi_cs_n = 1'b0;
    #(SCK_HALF);
    spi_byte(command);
    spi_byte(addr[15:8]);
    spi_byte(addr[7:0]);
    if (command == 8'h0B || command == 8'h1B) spi_byte(8'h00);
  endtask

  task automatic spi_end();
    #(SCK_HALF) spi_cs_n = 1'b1;
    #(4 * SCK_HALF);
  endtask

  task automatic write_words(input logic [7:0] command, input logic [15:0] addr);
    logic [31:0] unused;
    spi_begin(command, addr);
    foreach (words[i]) spi_word(words[i], unused);
    spi_end();
  endtask

  task automatic read_words(input logic [7:0] command, input logic [15:0] addr, input int count);
    logic [31:0] value;
    words.delete();
    spi_begin(command, addr);
    repeat (count) begin
      spi_word(32'h0, value);
      words.push_back(value);
    end
    spi_end();
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] value);
    words.delete();
    words.push_back(value);
    write_words(8'h02, addr);
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask);
    read_words(8'h0B, addr, 1);
    if (((words[0] ^ value) & mask) != 0)
      fail($sformatf("register %h read %h, expected %h", addr, words[0], value));
  endtask

  // REG_CLK RESET SWEEP
  // A MAC write that differs from the old value in every bit is raised towards
  // core_clk, and reg_rst_n falls at a sweep of times across its handshake.
  task automatic reg_reset_point(input int delay);
    logic [31:0] old_value, new_value, seen;
    old_value = 32'h5A5A_0FF0 ^ delay;
    new_value = ~old_value;
    write_reg(REG_PORT_BASE + PORT_MAC_LOW, old_value);

    words.delete();
    words.push_back(new_value);
    fork
      write_words(8'h02, REG_PORT_BASE + PORT_MAC_LOW);
      begin
        @(posedge dut.xfer_req);
        #(delay) reg_rst_n = 1'b0;
        #(60000) reg_rst_n = 1'b1;
      end
    join
    #1000000;

    seen = dut.mac_low[0];
    if (seen !== old_value && seen !== new_value)
      fail($sformatf("reg reset at +%0d ps: MAC %h is neither old %h nor new", delay, seen, old_value));
    expect_reg(REG_PORT_BASE + PORT_MAC_LOW, seen, '1);
  endtask

  // PHY CONTROL THROUGH A REG_CLK RESET
  // While a point runs, the pins may change once and only to the value that the
  // write under test gives. Any other edge would reset a PHY side.
  logic [1:0] pins_before, pins_allowed;
  bit         pins_watched = 1'b0;
  int         pin_changes = 0;
  int         phy_writes_done = 0, phy_writes_lost = 0;

  always @(phy_reset_n)
    if (pins_watched) begin
      pin_changes++;
      if (pin_changes > 1 || phy_reset_n !== pins_allowed)
        fail($sformatf("PHY reset pins went from %b to %b, only %b allowed", pins_before, phy_reset_n, pins_allowed));
    end

  task automatic watch_pins(input logic [1:0] allowed);
    pins_before  = phy_reset_n;
    pins_allowed = allowed;
    pin_changes  = 0;
    pins_watched = 1'b1;
  endtask

  task automatic expect_phy(input logic [1:0] value, input string when);
    if (phy_reset_n !== ~value) fail($sformatf("%s: PHY reset pins %b, expected %b", when, phy_reset_n, ~value));
    expect_reg(REG_PHY_CONTROL, {30'd0, value}, '1);
  endtask

  task automatic phy_keep_point(input logic [1:0] value, input longint width);
    write_reg(REG_PHY_CONTROL, {30'd0, value});
    expect_phy(value, "before the reg_clk reset");
    watch_pins(~value);
    #1370 reg_rst_n = 1'b0;
    #(width) reg_rst_n = 1'b1;
    #1000000;
    pins_watched = 1'b0;
    expect_phy(value, $sformatf("after a %0d ps reg_clk reset", width));
  endtask

  // The new value differs from the old one in both bits, so a write applied in
  // part shows as 0 or 3.
  task automatic phy_write_point(input longint delay, input logic [1:0] old_value);
    logic [1:0]  new_value;
    logic [31:0] seen;
    new_value = ~old_value;
    write_reg(REG_PHY_CONTROL, {30'd0, old_value});
    watch_pins(~new_value);

    words.delete();
    words.push_back({30'd0, new_value});
    fork
      write_words(8'h02, REG_PHY_CONTROL);
      begin
        repeat (55) @(posedge spi_sck);
        #(delay) reg_rst_n = 1'b0;
        #60000 reg_rst_n = 1'b1;
      end
    join
    #1000000;
    pins_watched = 1'b0;

    read_words(8'h0B, REG_PHY_CONTROL, 1);
    seen = words[0];
    if (seen !== {30'd0, old_value} && seen !== {30'd0, new_value})
      fail($sformatf("reg reset %0d ps into the last data bit: PHY_CONTROL %h is neither old %0d nor new %0d",
                     delay, seen, old_value, new_value));
    else if (phy_reset_n !== ~seen[1:0])
      fail($sformatf("reg reset %0d ps into the last data bit: PHY reset pins %b with PHY_CONTROL %0d",
                     delay, phy_reset_n, seen[1:0]));
    phy_writes_done += seen[1:0] == new_value;
    phy_writes_lost += seen[1:0] == old_value;
  endtask

  // RESET SEEN AT THE CLEARING WRITE
  // The bit must survive a clearing write if the reset was still asserted at the
  // reg_clk edge that applies the write, asserted after it, or released at most
  // five reg_clk edges before it (the edge of the write counted).
  longint core_reset_fall = 0, clear_time = 0;
  int     edges_since_release = 0, edges_at_clear = 0;

  always @(negedge core_rst_n) core_reset_fall = $time;
  always @(posedge core_rst_n) edges_since_release = 0;

  always @(posedge reg_clk) begin
    if (core_rst_n) edges_since_release++;
    else            edges_since_release = 0;
    if (dut.local_write && dut.access_addr == REG_RESET_SEEN) begin
      clear_time     = $time;
      edges_at_clear = edges_since_release;
    end
  end

  task automatic pulse_reset(input bit lookup, input longint width);
    if (lookup) lookup_rst_n = 1'b0;
    else        core_rst_n   = 1'b0;
    #(width);
    lookup_rst_n = 1'b1;
    core_rst_n   = 1'b1;
  endtask

  int clears_kept = 0, clears_done = 0;

  task automatic clear_race_point(input longint delay);
    logic        expect_set;
    logic [31:0] seen;
    pulse_reset(1'b0, 5000);
    #1000000;
    expect_reg(REG_RESET_SEEN, 32'h3, 32'h3);

    words.delete();
    words.push_back(32'h1);
    fork
      write_words(8'h02, REG_RESET_SEEN);
      begin
        repeat (55) @(posedge spi_sck);
        #(delay) pulse_reset(1'b0, 5000);
      end
    join
    #1000000;

    expect_set = core_reset_fall > clear_time || edges_at_clear <= 5;
    read_words(8'h0B, REG_RESET_SEEN, 1);
    seen = words[0];
    if (seen[0] !== expect_set || seen[1] !== 1'b1)
      fail($sformatf("reset %0d ps into the last data bit, %0d edges before the clear: RESET_SEEN %h, expected bit 0 = %b",
                     delay, edges_at_clear, seen, expect_set));
    clears_kept += expect_set;
    clears_done += !expect_set;
  endtask

  // SOURCE MAC WATCH
  // Every core_clk cycle stands for a header built from the port's source MAC, which
  // must be the old or the new address whole.
  logic [47:0] mac_old, mac_new;
  port_cfg_t   watched_port;
  bit          watching = 1'b0;
  int          mixed_cycles = 0;

  always @(posedge core_clk)
    if (watching) begin
      watched_port = port_cfg[2];
      if (watched_port.mac !== mac_old && watched_port.mac !== mac_new) begin
        if (mixed_cycles == 0) fail($sformatf("port 2 source MAC %h is neither old %h nor new %h",
                                              watched_port.mac, mac_old, mac_new));
        mixed_cycles++;
      end
    end

  task automatic expect_mac(input int port, input logic [47:0] value, input string when);
    checked_port = port_cfg[port];
    if (checked_port.mac !== value)
      fail($sformatf("%s: port %0d source MAC %h, expected %h", when, port, checked_port.mac, value));
  endtask

  // BOARD RESET
  // Every domain reset and the board reset fall together, as RESET# drives them.
  task automatic board_reset(input longint width);
    board_arst_n = 1'b0;
    reg_rst_n    = 1'b0;
    core_rst_n   = 1'b0;
    lookup_rst_n = 1'b0;
    #(width);
    board_arst_n = 1'b1;
    reg_rst_n    = 1'b1;
    core_rst_n   = 1'b1;
    lookup_rst_n = 1'b1;
    #200000;
  endtask

  task automatic expect_cleared(input string when);
    port_cfg_t cleared;
    for (int p = 0; p < PORTS; p++) begin
      cleared = port_cfg[p];
      if (cleared !== '0) fail($sformatf("%s: port %0d configuration %h, expected 0", when, p, cleared));
      expect_reg(REG_PORT_BASE + 16 * p + PORT_CONFIG, 32'h0, '1);
      expect_reg(REG_PORT_BASE + 16 * p + PORT_MAC_LOW, 32'h0, '1);
      expect_reg(REG_PORT_BASE + 16 * p + PORT_MAC_HIGH, 32'h0, '1);
    end
    if (desc_wr_index !== '0 || desc_wr_data !== '0) fail($sformatf("%s: staged descriptor not cleared", when));
    if (rw_wr_port !== '0 || rw_wr_index !== '0 || rw_wr_data !== '0)
      fail($sformatf("%s: staged rewrite entry not cleared", when));
    if (imp_wr_port !== '0 || imp_wr_index !== '0 || imp_wr_data !== '0)
      fail($sformatf("%s: staged imposition entry not cleared", when));
    if (sram_wr_addr !== '0 || dut.sram_phase !== 1'b0 || dut.sram_high !== '0)
      fail($sformatf("%s: SRAM address or data phase not cleared", when));
    if (phy_reset_n !== 2'b00) fail($sformatf("%s: PHY reset pins %b, expected both held", when, phy_reset_n));
    expect_reg(REG_SRAM_ADDR, 32'h0, '1);
    expect_reg(REG_PHY_CONTROL, 32'h3, '1);
    expect_reg(REG_SCRATCH, 32'h0, '1);
    expect_reg(REG_RESET_SEEN, 32'h3, '1);
  endtask

  // Every staging and configuration register is loaded with a value other than zero.
  task automatic load_everything();
    for (int p = 0; p < PORTS; p++) begin
      words = '{32'h0000_0003 | 32'(p) << 8, 32'hC0DE_0000 | 32'(p), 32'h0000_BEE0 | 32'(p), 32'h0, 32'h0};
      write_words(8'h02, REG_PORT_BASE + 16 * p);
      words = '{32'hFACE_0000 | 32'(p), 32'h0000_0FED};
      write_words(8'h02, REG_PORT_BASE + 16 * p + PORT_MAC_LOW);
    end
    words = '{32'd33, 32'h000F_0F0F, 32'h000A_AAAA, 32'h8005_5555};
    write_words(8'h02, REG_DESC_INDEX);
    words = '{32'h0000_0BCD, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFF};
    write_words(8'h02, REG_RW_SELECT);
    words = '{32'h0000_03FF, 32'h1, 32'h2, 32'h3, 32'h4, 32'h5};
    write_words(8'h02, REG_IMP_SELECT);
    write_reg(REG_SRAM_ADDR, 32'h000A_5A5A);
    words = '{32'hF};
    write_words(8'h12, REG_SRAM_WDATA);
    write_reg(REG_SCRATCH, 32'h5EED_5EED);
    write_reg(REG_PHY_CONTROL, 32'h1);
    write_reg(REG_RESET_SEEN, 32'h3);
  endtask

  // TRANSACTION ENDS
  // CS# rises 30 ns before the SCK edge that would sample the first bit of the
  // next word, and SCK still rises, as it does for another device on the bus.
  task automatic spi_cut_before_first_bit();
    spi_mosi = 1'b0;
    #(SCK_HALF - 30000) spi_cs_n = 1'b1;
    #30000 spi_sck = 1'b1;
    #(SCK_HALF) spi_sck = 1'b0;
    #(4 * SCK_HALF);
  endtask

  // The host samples the first bit of the next word, and CS# rises 30 ns later.
  task automatic spi_cut_after_first_bit();
    spi_mosi = 1'b0;
    #(SCK_HALF) spi_sck = 1'b1;
    #30000 spi_cs_n = 1'b1;
    #(SCK_HALF - 30000) spi_sck = 1'b0;
    #(4 * SCK_HALF);
  endtask

  // READ SIDE EFFECTS
  // The model holds the bytes that the last +0 word the host started has
  // latched. A context pulse early in the address belongs to the first
  // LOOKUP_STATUS word the host starts, or to the next read if it starts none,
  // and a pulse in the middle of the last whole word always to the next read.
  localparam logic [5:0] CONTEXT_LOW = 6'd2;

  logic [39:0] latched_model;
  int          effect_runs = 0, effect_misses = 0;

  task automatic context_pulse(input int edges, input logic [5:0] high);
    repeat (edges) @(posedge spi_sck);
    @(posedge core_clk) ctx_in_use <= high;
    repeat (40) @(posedge core_clk);
    ctx_in_use <= CONTEXT_LOW;
  endtask

  // The target read made for a word is the one after as many reads of its counter as
  // words of that counter came before it in the transaction.
  task automatic find_read(input int from, input logic [11:0] counter, input int earlier,
                           output logic [31:0] packets, output bit found);
    logic [31:0] entry;
    found = 1'b0;
    for (int i = from; i < tunnel_log.size() && !found; i++) begin
      entry = tunnel_log[i];
      if (entry[31:20] == counter) begin
        if (earlier == 0) begin
          packets = entry;
          found   = 1'b1;
        end
        earlier--;
      end
    end
  endtask

  function automatic logic [31:0] status_value(input logic [15:0] addr);
    case (addr)
      REG_LOOKUP_STALE:  return 32'd77;
      REG_SRAM_READS:    return 32'h1234_5678;
      REG_SRAM_WAIT_MAX: return 32'd42;
      default:           return 32'h0;
    endcase
  endfunction

  // pulse: 0 none, 1 early in the address, 2 in the middle of the last whole word
  task automatic effect_point(input logic [7:0] command, input logic [15:0] start, input int count,
                              input bit first_bit, input int pulse);
    string       name;
    int          errors_before, log_start, earlier;
    logic [5:0]  high;
    logic [15:0] addr;
    logic [31:0] value, expected, packets;
    logic [31:0] received [$];
    bit          delivered, found, status_started, check_high;

    name = $sformatf("0x%h at 0x%h, %0d words, CS# ", command, start, count);
    if (first_bit) name = {name, $sformatf("after the first bit of word %0d", count)};
    else           name = {name, $sformatf("before the first bit of word %0d", count)};
    if (pulse == 1)      name = {name, ", peak in the address"};
    else if (pulse == 2) name = {name, ", peak in the last word"};
    errors_before  = errors;
    log_start      = tunnel_log.size();
    high           = CONTEXT_LOW + 6'd7 + 6'(pulse);
    status_started = 1'b0;

    fork
      begin
        spi_begin(command, start);
        repeat (count) begin
          spi_word(32'h0, value);
          received.push_back(value);
        end
        if (first_bit) spi_cut_after_first_bit();
        else           spi_cut_before_first_bit();
      end
      begin
        if (pulse != 0) context_pulse(pulse == 1 ? 10 : 42 + 32 * (count - 1), high);
      end
    join

    for (int k = 0; k < count + first_bit; k++) begin
      addr      = command == 8'h1B ? start : start + 16'(k);
      delivered = k < count;
      if (addr[15:14] == REG_TUNNEL_BASE[15:14] && addr[1:0] == 2'd0) begin
        earlier = command == 8'h1B ? k : 0;
        find_read(log_start, addr[13:2], earlier, packets, found);
        if (!found) fail($sformatf("%s: no target read of counter %h for word %0d", name, addr[13:2], k));
        else if (delivered && received[k] !== packets)
          fail($sformatf("%s: word %0d (TUNNEL +0) read %h, expected %h", name, k, received[k], packets));
        if (found) latched_model = tunnel_bytes(packets);
      end else if (addr[15:14] == REG_TUNNEL_BASE[15:14]) begin
        expected = addr[1:0] == 2'd1 ? latched_model[31:0] : addr[1:0] == 2'd2 ? {24'd0, latched_model[39:32]} : 32'h0;
        if (delivered && received[k] !== expected)
          fail($sformatf("%s: word %0d (TUNNEL +%0d) read %h, expected %h", name, k, addr[1:0], received[k], expected));
      end else if (addr == REG_LOOKUP_STATUS) begin
        expected = {18'd0, pulse == 1 && !status_started ? high : CONTEXT_LOW, 2'd0, CONTEXT_LOW};
        if (delivered && received[k] !== expected)
          fail($sformatf("%s: word %0d (LOOKUP_STATUS) read %h, expected %h", name, k, received[k], expected));
        status_started = 1'b1;
      end else if (delivered && received[k] !== status_value(addr)) begin
        fail($sformatf("%s: word %0d (%h) read %h, expected %h", name, k, addr, received[k], status_value(addr)));
      end
    end

    // The next read shows what the transaction left behind. It reads +1 and +2 of
    // the last counter, whose next words lie outside the counters.
    if (start[15:14] == REG_TUNNEL_BASE[15:14]) begin
      read_words(8'h0B, REG_TUNNEL_BASE + 4 * 12'hFFF + 16'd1, 2);
      if (words[0] !== latched_model[31:0] || words[1] !== {24'd0, latched_model[39:32]})
        fail($sformatf("%s: TUNNEL +1 and +2 read %h %h afterwards, expected %h %h", name, words[0], words[1],
                       latched_model[31:0], {24'd0, latched_model[39:32]}));
      value         = words[1];
      latched_model = {value[7:0], words[0]};
    end else begin
      check_high = pulse == 2 || (pulse == 1 && !status_started);
      expected   = {18'd0, check_high ? high : CONTEXT_LOW, 2'd0, CONTEXT_LOW};
      read_words(8'h0B, REG_LOOKUP_STATUS, 1);
      if (words[0] !== expected)
        fail($sformatf("%s: LOOKUP_STATUS read %h afterwards, expected %h", name, words[0], expected));
    end

    effect_runs++;
    if (errors != errors_before) effect_misses++;
  endtask

  task automatic read_effects();
    logic [11:0] counter;
    logic [15:0] start;
    counter = 12'h100;
    @(posedge core_clk) ctx_in_use <= CONTEXT_LOW;
    #1000000;
    read_words(8'h0B, REG_LOOKUP_STATUS, 1);
    read_words(8'h0B, REG_TUNNEL_BASE + 4 * 12'h0FE, 1);
    latched_model = tunnel_bytes(words[0]);

    for (int command = 0; command < 2; command++)
      for (int offset = 0; offset < 6; offset++)
        for (int count = 1; count <= 4; count++)
          for (int first_bit = 0; first_bit < 2; first_bit++)
            if (offset < 3) begin
              effect_point(command ? 8'h1B : 8'h0B, REG_TUNNEL_BASE + 4 * counter + 16'(offset), count, first_bit[0], 0);
              counter += 12'd2;
            end else begin
              start = REG_LOOKUP_STATUS - 16'd5 + 16'(offset);
              for (int pulse = 1; pulse <= 2; pulse++)
                effect_point(command ? 8'h1B : 8'h0B, start, count, first_bit[0], pulse);
            end
    $display("read side effects: %0d transactions, %0d with errors", effect_runs, effect_misses);
  endtask

  // MDC PERIOD
  // Clause 22 asks for at least 400 ns, and the design keeps 420 ns with reg_clk
  // 100 ppm fast, so at the nominal reg_clk the period must be 420.042 ns or more.
  longint mdc_rise = 0, mdc_fall = 0, mdc_period_min = 0, mdc_high_min = 0, mdc_low_min = 0;

  always @(posedge mdc[1]) begin
    if (mdc_rise != 0 && (mdc_period_min == 0 || $time - mdc_rise < mdc_period_min)) mdc_period_min = $time - mdc_rise;
    if (mdc_fall != 0 && (mdc_low_min == 0 || $time - mdc_fall < mdc_low_min)) mdc_low_min = $time - mdc_fall;
    mdc_rise = $time;
  end

  always @(negedge mdc[1]) begin
    if (mdc_high_min == 0 || $time - mdc_rise < mdc_high_min) mdc_high_min = $time - mdc_rise;
    mdc_fall = $time;
  end

  // MDIO PHY ON THE RIGHT SIDE
  // It answers every read with 0xBEEF and records the last frame it saw.
  logic [63:0] mdio_frame;
  logic        phy_drive = 1'b0, phy_bit = 1'b0;

  assign mdio[1] = phy_drive ? phy_bit : 1'bz;
  assign mdio[0] = 1'bz;

  initial forever begin
    @(posedge mdc[1]);
    mdio_frame = {mdio_frame[62:0], mdio[1]};
    if (mdio_frame[13:0] == 14'b01_10_00011_00010) begin
      // turnaround, then 16 data bits changed after each rising edge
      @(posedge mdc[1]);
      #20000 phy_drive = 1'b1;
      phy_bit = 1'b0;
      for (int i = 15; i >= 0; i--) begin
        @(posedge mdc[1]);
        #100000 phy_bit = 16'hBEEF >> i & 1;
      end
      @(posedge mdc[1]);
      #100000 phy_drive = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));

    #100000;
    reg_rst_n    = 1'b1;
    core_rst_n   = 1'b1;
    lookup_rst_n = 1'b1;
    board_arst_n = 1'b1;
    #200000;

    // PHYS HELD IN RESET UNTIL RELEASED
    if (phy_reset_n !== 2'b00) fail($sformatf("PHY reset pins %b after reset, expected both held", phy_reset_n));
    expect_reg(REG_PHY_CONTROL, 32'h3, '1);
    write_reg(REG_PHY_CONTROL, 32'h2);
    if (phy_reset_n !== 2'b01) fail($sformatf("PHY reset pins %b with the left side released", phy_reset_n));
    write_reg(REG_PHY_CONTROL, 32'h0);
    if (phy_reset_n !== 2'b11) fail($sformatf("PHY reset pins %b with both sides released", phy_reset_n));

    // IDENTITY AND SCRATCH
    expect_reg(REG_ID, ID_VALUE, '1);
    expect_reg(REG_VERSION, 32'h0000_0301, '1);
    write_reg(REG_SCRATCH, 32'hCAFE_F00D);
    expect_reg(REG_SCRATCH, 32'hCAFE_F00D, '1);

    // RESETS SEEN AFTER THE BOARD RESET
    expect_reg(REG_RESET_SEEN, 32'h3, '1);
    write_reg(REG_RESET_SEEN, 32'h3);
    expect_reg(REG_RESET_SEEN, 32'h0, '1);

    // INCREMENTING BURSTS OVER THE PORT REGISTERS
    words = '{32'h0000_0301, 32'h1122_3344, 32'h0000_5566, 32'h0, 32'h1};
    write_words(8'h02, REG_PORT_BASE + 16 * 3);
    read_words(8'h0B, REG_PORT_BASE + 16 * 3, 4);
    if (words[0] !== 32'h0000_0301 || words[1] !== 32'h1122_3344 || words[2] !== 32'h0000_5566 || words[3] !== 32'h1)
      fail($sformatf("port burst read %h %h %h %h", words[0], words[1], words[2], words[3]));
    checked_port = port_cfg[3];
    if (checked_port.enable !== 1'b1 || checked_port.top_table !== 6'd3 || checked_port.mac !== 48'h5566_1122_3344)
      fail("port 3 configuration not applied");

    // SOURCE MAC STAGED AND COMMITTED WHOLE
    mac_old = 48'hA1A2_B1B2_B3B4;
    mac_new = 48'h5E5D_4E4D_4C4B;
    words = '{32'hB1B2_B3B4, 32'h0000_A1A2, 32'h0, 32'h0};
    write_words(8'h02, REG_PORT_BASE + 16 * 2 + PORT_MAC_LOW);
    expect_mac(2, mac_old, "first commit");
    watching = 1'b1;
    write_reg(REG_PORT_BASE + 16 * 2 + PORT_MAC_LOW, mac_new[31:0]);
    #2000000;
    expect_mac(2, mac_old, "low word staged");
    write_reg(REG_PORT_BASE + 16 * 2 + PORT_MAC_HIGH, {16'd0, mac_new[47:32]});
    #2000000;
    expect_mac(2, mac_old, "both words staged");
    expect_reg(REG_PORT_BASE + 16 * 2 + PORT_MAC_LOW, mac_new[31:0], '1);
    expect_reg(REG_PORT_BASE + 16 * 2 + PORT_MAC_HIGH, {16'd0, mac_new[47:32]}, '1);
    write_reg(REG_PORT_BASE + 16 * 2 + PORT_MAC_COMMIT, 32'h0);
    expect_mac(2, mac_new, "after the commit");

    // the order of the host driver, in one burst
    mac_old = mac_new;
    mac_new = 48'h0123_89AB_CDEF;
    words = '{32'h89AB_CDEF, 32'h0000_0123, 32'h0, 32'h0};
    write_words(8'h02, REG_PORT_BASE + 16 * 2 + PORT_MAC_LOW);
    expect_mac(2, mac_new, "after the burst");
    watching = 1'b0;
    expect_mac(3, 48'h5566_1122_3344, "port 3 after the port 2 commits");
    $display("source MAC watch: %0d mixed cycles", mixed_cycles);

    // SRAM WORDS IN ONE FIXED-ADDRESS BURST
    write_reg(REG_SRAM_ADDR, 32'h000F_FFFE);
    words = '{32'h5, 32'h0123_4567, 32'hA, 32'h89AB_CDEF, 32'hF, 32'hFFFF_FFFF};
    write_words(8'h12, REG_SRAM_WDATA);
    #2000000;
    if (sram_log.size() != 3 || sram_log[0] !== {20'hFFFFE, 36'h5_0123_4567} || sram_log[1] !== {20'hFFFFF, 36'hA_89AB_CDEF}
        || sram_log[2] !== {20'h00000, 36'hF_FFFF_FFFF})
      fail($sformatf("SRAM words %0d logged", sram_log.size()));
    expect_reg(REG_SRAM_DONE, 32'd3, '1);
    expect_reg(REG_SRAM_ADDR, 32'h0000_0001, '1);

    // SRAM_DONE PAST THE WRAP OF ITS GRAY COUNT
    words.delete();
    for (int i = 0; i < 14; i++) begin
      words.push_back(32'h0);
      words.push_back(32'(i));
    end
    write_words(8'h12, REG_SRAM_WDATA);
    for (int i = 0; i < 1000 && sram_log.size() < 17; i++) #10000;
    expect_reg(REG_SRAM_DONE, 32'd17, '1);

    // FIXED-ADDRESS READ BURST OF ONE EVENT COUNTER
    begin
      first_event = evt_reads;
      read_words(8'h1B, REG_EVENT_BASE + 32 * 5 + 7, 3);
      for (int i = 0; i < 3; i++)
        if (words[i] !== 32'hE0E0E0A7 + first_event + i) fail($sformatf("event read %0d gave %h", i, words[i]));
    end

    // TUNNEL COUNTER
    read_words(8'h0B, REG_TUNNEL_BASE + 4 * 12'h9A5, 3);
    if (words[0] >> 20 !== 32'h9A5 || {words[2], words[1]} !== {24'd0, tunnel_bytes(words[0])})
      fail($sformatf("tunnel read %h %h %h", words[0], words[1], words[2]));

    // STATUS REGISTERS
    expect_reg(REG_LOOKUP_STATUS, 32'h0000_0505, '1);
    expect_reg(REG_SRAM_READS, 32'h1234_5678, '1);
    expect_reg(REG_SRAM_WAIT_MAX, 32'd42, '1);

    // READS OVER EVERY COMMAND, LENGTH AND END
    read_effects();

    // TUNNEL +1 AND +2 IN SEPARATE FIXED-ADDRESS READS
    begin : separate_reads
      logic [31:0] packets, bytes_low, bytes_high;
      read_words(8'h1B, REG_TUNNEL_BASE + 4 * 12'hA03, 1);
      packets = words[0];
      read_words(8'h1B, REG_TUNNEL_BASE + 4 * 12'hA03 + 1, 1);
      bytes_low = words[0];
      read_words(8'h1B, REG_TUNNEL_BASE + 4 * 12'hA03 + 2, 1);
      bytes_high = words[0];
      if ({bytes_high, bytes_low} !== {24'd0, tunnel_bytes(packets)})
        fail($sformatf("0x1b reads of counter a03: packets %h, bytes %h %h, expected %h", packets, bytes_high,
                       bytes_low, tunnel_bytes(packets)));
    end

    // DESCRIPTOR AND IMPOSITION COMMITS
    words = '{32'd9, 32'h000A_BCDE, 32'h0010_0000, 32'h8001_2345, 32'h1};
    write_words(8'h02, REG_DESC_INDEX);
    if (desc_wr_index !== 6'd9 || desc_wr_data !== {1'b1, 20'h12345, 21'h10_0000, 20'hABCDE} || commits != 1)
      fail("descriptor commit");
    words = '{32'h0000_03FF, 32'h1111_1111, 32'h2222_2222, 32'h3333_3333, 32'h4444_4444, 32'h5555_5555, 32'h1};
    write_words(8'h02, REG_IMP_SELECT);
    if (imp_wr_port !== 3'd7 || imp_wr_index !== 7'h7F || commits != 2
        || imp_wr_data !== 144'h5555_4444_4444_3333_3333_2222_2222_1111_1111)
      fail($sformatf("imposition commit %h", imp_wr_data));

    // CS# CUT SHORT IN THE THIRD WORD
    spi_begin(8'h02, REG_PORT_BASE + 16 * 6);
    spi_word(32'h0000_0001, words[0]);
    spi_word(32'hDDCC_BBAA, words[0]);
    for (int i = 31; i >= 12; i--) begin
      spi_mosi = 1'b1;
      #(SCK_HALF) spi_sck = 1'b1;
      #(SCK_HALF) spi_sck = 1'b0;
    end
    spi_end();
    expect_reg(REG_PORT_BASE + 16 * 6 + PORT_MAC_HIGH, 32'h0, '1);
    expect_reg(REG_PORT_BASE + 16 * 6 + PORT_MAC_LOW, 32'hDDCC_BBAA, '1);

    // FENCE INTERRUPT
    write_reg(REG_IRQ_ENABLE, 32'h1F);
    write_reg(REG_FENCE, 32'h1);
    expect_reg(REG_FENCE, 32'h1, '1);
    if (irq_n !== 1'b1) fail("IRQ# asserted before the fence completed");
    @(posedge core_clk) fence_busy <= 1'b0;
    #200000;
    if (irq_n !== 1'b0) fail("IRQ# not asserted after the fence");
    expect_reg(REG_IRQ_STATUS, 32'h1, '1);
    write_reg(REG_IRQ_STATUS, 32'h1);
    if (irq_n !== 1'b1) fail("IRQ# still asserted after the status was cleared");

    // MDIO READ ON THE RIGHT SIDE
    write_reg(REG_MDIO_COMMAND, {4'd0, 1'b1, 1'b1, 5'd3, 5'd2, 16'd0});
    #30000000;
    expect_reg(REG_MDIO_STATUS, 32'h0000_BEEF, '1);
    $display("MDC period %0d ps, high %0d ps, low %0d ps at least", mdc_period_min, mdc_high_min, mdc_low_min);
    if (mdc_period_min < 420042 || mdc_high_min < 160000 || mdc_low_min < 160000)
      fail("MDC period under 420 ns at reg_clk +100 ppm, or a phase under 160 ns");
    expect_reg(REG_IRQ_STATUS, 32'h8, '1);
    write_reg(REG_IRQ_STATUS, 32'h1F);

    // WORDS DROPPED WHILE CORE_CLK IS IN RESET
    core_rst_n = 1'b0;
    write_reg(REG_SRAM_ADDR, 32'h100);
    words = '{32'h1, 32'h2};
    write_words(8'h12, REG_SRAM_WDATA);
    expect_reg(REG_IRQ_STATUS, 32'h12, '1);
    core_rst_n = 1'b1;
    #1000000;
    expect_reg(REG_SRAM_STATUS, 32'h1, 32'h1);
    write_reg(REG_SRAM_STATUS, 32'h1);
    expect_reg(REG_SRAM_STATUS, 32'h0, 32'h1);

    // FENCE HELD FOR SRAM WORDS ACROSS A CORE_CLK RESET
    // The held request ends at the reset like a busy fence, with the interrupt.
    write_reg(REG_IRQ_STATUS, 32'h1F);
    write_reg(REG_IRQ_ENABLE, 32'h1);
    sram_wr_pending = 1'b1;
    write_reg(REG_FENCE, 32'h1);
    expect_reg(REG_FENCE, 32'h1, '1);
    if (irq_n !== 1'b1) fail("IRQ# asserted while the fence is held for SRAM words");
    @(posedge core_clk) core_rst_n <= 1'b0;
    #100000 sram_wr_pending = 1'b0;
    @(posedge core_clk) core_rst_n <= 1'b1;
    #1000000;
    expect_reg(REG_FENCE, 32'h0, '1);
    expect_reg(REG_IRQ_STATUS, 32'h1, 32'h1);
    if (irq_n !== 1'b0) fail("IRQ# not asserted after a fence held for SRAM words met a core_clk reset");
    write_reg(REG_IRQ_STATUS, 32'h1F);

    // a busy fence, whose busy flag the egress clears in reset
    write_reg(REG_FENCE, 32'h1);
    expect_reg(REG_FENCE, 32'h1, '1);
    if (!fence_busy) fail("fence not busy before the core_clk reset");
    @(posedge core_clk) begin
      core_rst_n <= 1'b0;
      fence_busy <= 1'b0;
    end
    #100000;
    @(posedge core_clk) core_rst_n <= 1'b1;
    #1000000;
    expect_reg(REG_FENCE, 32'h0, '1);
    expect_reg(REG_IRQ_STATUS, 32'h1, 32'h1);
    write_reg(REG_IRQ_STATUS, 32'h1F);
    write_reg(REG_IRQ_ENABLE, 32'h0);

    // RESETS SEEN
    // Pulses of 5 ns are shorter than a reg_clk period and are not aligned to it.
    write_reg(REG_RESET_SEEN, 32'h3);
    expect_reg(REG_RESET_SEEN, 32'h0, '1);
    #1237 pulse_reset(1'b0, 5000);
    #1000000;
    expect_reg(REG_RESET_SEEN, 32'h1, '1);
    #3411 pulse_reset(1'b1, 5000);
    #1000000;
    expect_reg(REG_RESET_SEEN, 32'h3, '1);
    #5000000;
    expect_reg(REG_RESET_SEEN, 32'h3, '1);
    write_reg(REG_RESET_SEEN, 32'h1);
    expect_reg(REG_RESET_SEEN, 32'h2, '1);
    pulse_reset(1'b0, 5000);
    #1000000;
    write_reg(REG_RESET_SEEN, 32'h2);
    expect_reg(REG_RESET_SEEN, 32'h1, '1);
    write_reg(REG_RESET_SEEN, 32'h1);
    expect_reg(REG_RESET_SEEN, 32'h0, '1);

    // a reset held longer than the clearing write is seen again at once
    lookup_rst_n = 1'b0;
    write_reg(REG_RESET_SEEN, 32'h2);
    expect_reg(REG_RESET_SEEN, 32'h2, '1);
    lookup_rst_n = 1'b1;
    #1000000;
    expect_reg(REG_RESET_SEEN, 32'h2, '1);

    // a core_clk reset swept across the clearing write
    for (longint delay = 370; delay <= 700000; delay += 7300) clear_race_point(delay);
    $display("clearing write: %0d resets kept, %0d cleared", clears_kept, clears_done);
    if (clears_kept == 0 || clears_done == 0) fail("the clearing sweep did not reach both outcomes");
    write_reg(REG_RESET_SEEN, 32'h3);
    expect_reg(REG_RESET_SEEN, 32'h0, '1);

    // REG_CLK RESET WITHIN A TRANSACTION
    // Bits clocked after the reset while CS# stays low must be ignored until CS#
    // has been seen high, so a complete write command sent then has no effect.
    write_reg(REG_SCRATCH, 32'h1234_ABCD);
    spi_cs_n = 1'b0;
    #(SCK_HALF);
    spi_byte(8'h02);
    spi_byte(8'h00);
    reg_rst_n = 1'b0;
    #60000 reg_rst_n = 1'b1;
    #200000;
    spi_byte(8'h02);
    spi_byte(8'h00);
    spi_byte(8'h02);
    spi_word(32'hBAD0_BAD0, words[0]);
    spi_end();
    expect_reg(REG_SCRATCH, 32'h0, '1);
    write_reg(REG_SCRATCH, 32'h600D_600D);
    expect_reg(REG_SCRATCH, 32'h600D_600D, '1);

    // a transaction whose CS# falls in the first reg_clk cycle out of reset is served
    @(negedge reg_clk) reg_rst_n = 1'b0;
    #60000;
    @(posedge reg_clk) reg_rst_n <= 1'b1;
    #1000;
    write_reg(REG_SCRATCH, 32'h0F1E_2D3C);
    expect_reg(REG_SCRATCH, 32'h0F1E_2D3C, '1);

    // REG_CLK RESET ACROSS A HANDSHAKE
    for (int delay = 0; delay <= 400000; delay += 5000) reg_reset_point(delay);
    expect_phy(2'b00, "after the handshake sweep");
    expect_reg(REG_RESET_SEEN, 32'h3, '1);

    // PHY CONTROL KEPT THROUGH A REG_CLK RESET
    // Both sides released, then each side held alone, with a pulse shorter than a
    // reg_clk period and one of 3 us.
    for (int value = 0; value < 3; value++) begin
      phy_keep_point(2'(value), 5000);
      phy_keep_point(2'(value), 3000000);
    end

    // REG_CLK RESET ACROSS A PHY_CONTROL WRITE
    for (int i = 0; i < 110; i++) phy_write_point(370 + 3700 * i, i % 2 ? 2'b10 : 2'b01);
    $display("PHY_CONTROL write: %0d applied, %0d lost to the reset", phy_writes_done, phy_writes_lost);
    if (phy_writes_done == 0 || phy_writes_lost == 0) fail("the PHY_CONTROL sweep did not reach both outcomes");

    // DOMAIN RESETS KEEP THE CONFIGURATION
    load_everything();
    reg_rst_n    = 1'b0;
    core_rst_n   = 1'b0;
    lookup_rst_n = 1'b0;
    #100000;
    reg_rst_n    = 1'b1;
    core_rst_n   = 1'b1;
    lookup_rst_n = 1'b1;
    #200000;
    checked_port = port_cfg[5];
    if (checked_port !== {1'b1, ROLE_ATTACHMENT, 6'd5, 48'hBEE5_C0DE_0005})
      fail($sformatf("port 5 configuration %h after the domain resets", checked_port));
    if (desc_wr_index !== 6'd33 || imp_wr_index !== 7'h7F || sram_wr_addr !== 20'hA5A5A || dut.sram_phase !== 1'b1)
      fail("staging registers changed by the domain resets");
    expect_reg(REG_PORT_BASE + 16 * 5 + PORT_MAC_LOW, 32'hFACE_0005, '1);
    expect_phy(2'b01, "after the domain resets");

    // CONTEXT PEAK CLEARED BY THE BOARD RESET
    // The peak is raised and never read, and the contexts are empty before and
    // after the reset, so LOOKUP_STATUS must read zero.
    for (int k = 0; k < 2; k++) begin
      @(posedge core_clk) ctx_in_use <= 6'd2;
      #1000000;
      read_words(8'h0B, REG_LOOKUP_STATUS, 1);
      @(posedge core_clk) ctx_in_use <= 6'd11;
      repeat (40) @(posedge core_clk);
      ctx_in_use <= 6'd0;
      #1000000;
      board_reset(k == 0 ? 100000 : 5000);
      #1000000;
      read_words(8'h0B, REG_LOOKUP_STATUS, 1);
      if (words[0] !== 32'h0)
        fail($sformatf("LOOKUP_STATUS read %h after a %0d ns board reset with no read of the peak, expected 0",
                       words[0], k == 0 ? 100 : 5));
    end
    @(posedge core_clk) ctx_in_use <= 6'd5;

    // BOARD RESET CLEARS THEM
    load_everything();
    board_reset(100000);
    expect_cleared("board reset");

    // a pulse shorter than a core_clk period, with both PHY sides released
    load_everything();
    write_reg(REG_PHY_CONTROL, 32'h0);
    #3333 board_reset(5000);
    expect_cleared("5 ns board reset");
    load_everything();

    // BOARD RESET ACROSS A HELD ACCESS
    // A descriptor commit and an SRAM word wait for targets that never take them. The
    // board reset abandons both, so neither is offered again.
    hold_targets = 1'b1;
    for (int k = 0; k < 2; k++) begin
      held_before = commits + sram_log.size();
      if (k == 0) begin
        words = '{32'd12, 32'h0001_2345, 32'h0000_0100, 32'h8000_0077, 32'h1};
        write_words(8'h02, REG_DESC_INDEX);
      end else begin
        write_reg(REG_SRAM_ADDR, 32'h0000_0777);
        words = '{32'h3, 32'h0BAD_F00D};
        write_words(8'h12, REG_SRAM_WDATA);
      end
      for (int i = 0; i < 250 && !desc_wr_valid && !sram_wr_valid; i++) #8000;
      if (!desc_wr_valid && !sram_wr_valid) fail($sformatf("held access %0d never offered", k));
      board_reset(60000);
      hold_targets = 1'b0;
      #2000000;
      if (desc_wr_valid || sram_wr_valid || commits + sram_log.size() != held_before)
        fail($sformatf("held access %0d offered or taken after the board reset", k));
      expect_cleared($sformatf("board reset across held access %0d", k));
      write_reg(REG_SCRATCH, 32'h1357_9BDF);
      expect_reg(REG_SCRATCH, 32'h1357_9BDF, '1);
      hold_targets = 1'b1;
    end
    hold_targets = 1'b0;

    // first writes after the board reset are applied
    words = '{32'h0000_0A01, 32'h3344_5566, 32'h0000_1122, 32'h0, 32'h0};
    write_words(8'h02, REG_PORT_BASE + 16 * 1);
    write_reg(REG_PORT_BASE + 16 * 1 + PORT_MAC_COMMIT, 32'h0);
    checked_port = port_cfg[1];
    if (checked_port !== {1'b1, ROLE_NETWORK, 6'd10, 48'h1122_3344_5566})
      fail($sformatf("port 1 configuration %h after the board reset", checked_port));

    #1000000;
    $display("%0d SRAM words, %0d commits, %0d event reads", sram_log.size(), commits, evt_reads);
    if (errors == 0) $display("PASS tb_host_block");
    else             $display("FAIL tb_host_block: %0d errors", errors);
    $finish;
  end

endmodule
