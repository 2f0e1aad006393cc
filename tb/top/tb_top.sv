module tb_top;

  import tb_pkg::*;
  import mpls_pkg::REG_FENCE;
  import mpls_pkg::REG_RESET_SEEN;
  import mpls_pkg::REG_SRAM_ADDR;
  import mpls_pkg::REG_SRAM_WDATA;

  timeunit 1ns;
  timeprecision 1ps;

  parameter bit HASHED = 1'b1;

  localparam real SPI_HALF_NS      = 50.0;    // 10 MHz
  localparam real SPI_MISO_NS      = 80.0;
  localparam real CUT_MARGIN_NS    = 100.0;
  localparam real QUIET_NS         = 20000.0;
  localparam real CLOCK_GOOD_LIMIT_NS = 1.0e6;
  localparam real RESET_LIMIT_NS   = 100.0e3;

  // PINS
  logic        clk_ref = 0;
  logic        reset_n = 0;
  wire  [7:0]  rgmii_rxc;
  wire  [7:0]  rgmii_rx_ctl;
  wire  [31:0] rgmii_rxd;
  wire  [7:0]  rgmii_txc;
  wire  [7:0]  rgmii_tx_ctl;
  wire  [31:0] rgmii_txd;
  wire  [1:0]  mdc;
  wire  [1:0]  mdio;
  wire  [1:0]  phy_reset_n;
  wire         sram_clk;
  wire         sram_ce_n;
  wire         sram_we_n;
  wire         sram_adv_ld_n;
  wire  [19:0] sram_addr;
  wire  [35:0] sram_dq;
  logic        spi_sck = 0;
  logic        spi_cs_n = 1;
  logic        spi_mosi = 0;
  wire         spi_miso;
  wire         irq_n;

  // The PHY management models drive MDIO weakly, as the pull-up does when no PHY drives it
  wire [1:0] mdio_weak;
  assign (weak0, weak1) mdio = mdio_weak;

  always #20.0 clk_ref = ~clk_ref;

  enping_top #(.HASHED(HASHED)) dut (.*);

  // BOARD MODELS
  for (genvar p = 0; p < PORTS; p++) begin : g_board
    rgmii_phy #(.PORT(p)) u_phy (
      .reset_n (phy_reset_n[p / 4]),
      .rxc     (rgmii_rxc[p]),
      .rx_ctl  (rgmii_rx_ctl[p]),
      .rxd     (rgmii_rxd[4*p+:4])
    );

    rgmii_monitor #(.PORT(p)) u_monitor (
      .reset_n (phy_reset_n[p / 4]),
      .txc     (rgmii_txc[p]),
      .tx_ctl  (rgmii_tx_ctl[p]),
      .txd     (rgmii_txd[4*p+:4])
    );
  end

  // Weak drivers work only in the module that declares the net
  wire [35:0] sram_weak;
  assign (weak0, weak1) sram_dq = sram_weak;

  for (genvar s = 0; s < 2; s++) begin : g_management
    mdio_phy #(.SIDE(s)) u_mdio_phy (
      .mdc        (mdc[s]),
      .mdio       (mdio[s]),
      .reset_n    (phy_reset_n[s]),
      .weak_value (mdio_weak[s])
    );
  end

  sram_model u_sram_model (
    .sram_clk      (sram_clk),
    .sram_ce_n     (sram_ce_n),
    .sram_we_n     (sram_we_n),
    .sram_adv_ld_n (sram_adv_ld_n),
    .sram_addr     (sram_addr),
    .sram_dq       (sram_dq),
    .weak_value    (sram_weak)
  );

  // PHY reset edges after traffic start, for the report
  string phy_reset_text [2] = '{"", ""};

  for (genvar s = 0; s < 2; s++) begin : g_phy_reset
    always @(phy_reset_n[s])
      if (traffic_started)
        phy_reset_text[s] = {phy_reset_text[s], $sformatf(" %s at %0.1f ns", phy_reset_n[s] ? "released" : "asserted",
                                                          $realtime - traffic_start_ns)};
  end

  // RESET_SEEN samples, for the report
  // A read transaction also fetches the words after its address for a burst. Only the access
  // made as the dummy byte begins (phase 2 in spi_slave) returns the addressed word.
  string reset_seen_text = "";
  string reset_end_text = "";

`ifndef ENPING_STUB
  always @(posedge dut.u_host.reg_clk)
    if (traffic_started && dut.u_host.local_read && dut.u_host.access_addr == REG_RESET_SEEN
        && int'(dut.u_host.u_spi.phase) == 2)
      reset_seen_text = {reset_seen_text, $sformatf(" %0d at %0.1f ns", dut.u_host.reset_seen,
                                                    $realtime - traffic_start_ns)};
`endif

  // PROBES
  wire core_clk = dut.u_ingress.clk;
  wire [PORTS-1:0] clock_good;

  logic [PORTS-1:0] rx_stall_hold = '0;
  logic [PORTS-1:0] rx_reset_hold = '0;
  logic [PORTS-1:0] rx_rst_n;

  for (genvar p = 0; p < PORTS; p++) begin : g_probe
    assign clock_good[p] = dut.g_port[p].u_mac.clock_good;

`ifndef ENPING_STUB
    assign rx_rst_n[p] = dut.g_port[p].u_mac.rx_rst_n;

    // The receive side is up while its FIFO write side runs
    always @(dut.g_port[p].u_mac.wr_running) begin
      if (traffic_started && !dut.g_port[p].u_mac.wr_running && rx_up[p]) rx_down_count[p]++;
      rx_up[p] = dut.g_port[p].u_mac.wr_running;
    end

    // The parser's ready register is held low, which stalls the consumer of the receive stream
    always @(rx_stall_hold[p])
      if (rx_stall_hold[p]) force dut.u_ingress.g_port[p].u_port.u_parser.rx_ready = 1'b0;
      else release dut.u_ingress.g_port[p].u_port.u_parser.rx_ready;

    always @(rx_reset_hold[p])
      if (rx_reset_hold[p]) force dut.g_port[p].u_mac.rx_reset.arst_n = 1'b0;
      else release dut.g_port[p].u_mac.rx_reset.arst_n;
`else
    assign rx_rst_n[p] = dut.core_rst_n;
`endif
  end

  // RECEIVE FIFO BEATS
  // Every beat read from a port's receive FIFO must be the oldest beat written into it
  // since its write side last started, and a read run may only take beats of a write run
  // that started after it. The FIFO ports inside mac_port are probed for this.
  int fifo_beats_read [PORTS];
  int fifo_write_runs [PORTS];
  int stale_beats [PORTS];

`ifndef ENPING_STUB
  for (genvar p = 0; p < PORTS; p++) begin : g_fifo_check
    mpls_pkg::beat_t written[$];
    bit     write_running = 0;
    real    write_run_ns = -1.0;
    real    read_idle_ns = 0.0;
    int     read_run = -1;           // write run whose beats the current read run takes

    always @(posedge dut.g_port[p].u_mac.rx_clk) begin
      if (dut.g_port[p].u_mac.wr_running && !write_running) begin
        fifo_write_runs[p]++;
        written.delete();
        write_run_ns = $realtime;
      end
      write_running = dut.g_port[p].u_mac.wr_running;
      if (dut.g_port[p].u_mac.wr_valid && dut.g_port[p].u_mac.wr_ready) written.push_back(dut.g_port[p].u_mac.wr_beat);
    end

    always @(posedge core_clk)
      if (!dut.g_port[p].u_mac.fifo_running) begin
        read_idle_ns = $realtime;
        read_run = -1;
      end else if (dut.g_port[p].u_mac.fifo_valid && dut.g_port[p].u_mac.fifo_ready) begin
        string problem;
        problem = "";
        fifo_beats_read[p]++;
        if (read_run < 0 && write_run_ns <= read_idle_ns)
          problem = "the first beat of a read run comes from a write run that started before it";
        else if (read_run >= 0 && read_run != fifo_write_runs[p])
          problem = "a read run goes on into a new write run";
        else if (written.size() == 0)
          problem = "no beat was written since the write side last started";
        else if (dut.g_port[p].u_mac.fifo_beat != written.pop_front())
          problem = "the beat differs from the oldest one written";
        if (read_run < 0) read_run = fifo_write_runs[p];
        if (problem != "") begin
          stale_beats[p]++;
          fail($sformatf("rx_%0d: receive FIFO beat %h read in write run %0d: %s (rd_gray %b, wr_gray_at_rd %b, wr_gray %b, wr_up %b)",
                         p, dut.g_port[p].u_mac.fifo_beat, fifo_write_runs[p], problem,
                         dut.g_port[p].u_mac.rx_fifo.rd_gray, dut.g_port[p].u_mac.rx_fifo.wr_gray_at_rd,
                         dut.g_port[p].u_mac.rx_fifo.wr_gray, dut.g_port[p].u_mac.rx_fifo.wr_up));
        end
      end

`ifdef SYNC_METASTABLE
    // First-stage bits that the model held back at the read side of the receive FIFO
    function automatic int held_back();
      return int'(dut.g_port[p].u_mac.rx_fifo.sync_wr_up.late_count + dut.g_port[p].u_mac.rx_fifo.sync_wr_ptr.late_count);
    endfunction
`endif
  end
`endif

  function automatic string fifo_report();
    string text = "receive FIFO beats read:";
    for (int p = 0; p < PORTS; p++) text = {text, $sformatf(" %0d", fifo_beats_read[p])};
    text = {text, "\nreceive FIFO write runs:"};
    for (int p = 0; p < PORTS; p++) text = {text, $sformatf(" %0d", fifo_write_runs[p])};
    text = {text, "\nreceive FIFO beats not written since the last restart:"};
    for (int p = 0; p < PORTS; p++) text = {text, $sformatf(" %0d", stale_beats[p])};
`ifdef SYNC_METASTABLE
    text = {text, $sformatf("\nmetastability model at %0d %% within %0d %% of the period, bits held back at the receive FIFO reads: %0d %0d %0d %0d %0d %0d %0d %0d",
                            metastable_chance, metastable_window, g_fifo_check[0].held_back(), g_fifo_check[1].held_back(),
                            g_fifo_check[2].held_back(), g_fifo_check[3].held_back(), g_fifo_check[4].held_back(),
                            g_fifo_check[5].held_back(), g_fifo_check[6].held_back(), g_fifo_check[7].held_back())};
`endif
    return text;
  endfunction

  // The model must run with the case's settings and must have held something back
  function automatic string metastable_problem(bit at_end);
`ifdef SYNC_METASTABLE
    int chance, window, held = 0;
    if (!$value$plusargs("metastable=%d", chance)) chance = 0;
    if (!$value$plusargs("metastable_window=%d", window)) window = 10;
    if (chance != metastable_chance || metastable_chance != 0 && window != metastable_window)
      return $sformatf("the metastability model runs at %0d %% within %0d %%, the case asks for %0d %% within %0d %%",
                       chance, window, metastable_chance, metastable_window);
    if (at_end && metastable_chance != 0) begin
      held = g_fifo_check[0].held_back() + g_fifo_check[1].held_back() + g_fifo_check[2].held_back()
           + g_fifo_check[3].held_back() + g_fifo_check[4].held_back() + g_fifo_check[5].held_back()
           + g_fifo_check[6].held_back() + g_fifo_check[7].held_back();
      if (held == 0) return "the metastability model held back no bit at the receive FIFO reads";
    end
`else
    if (metastable_chance != 0) return "the case asks for the metastability model, which this build lacks (SYNC_METASTABLE)";
`endif
    return "";
  endfunction

  longint core_cycles = 0;
  longint bus_beats = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  longint idle_run = 0;
  longint longest_idle_run = 0;
  longint switches = 0;
  longint switches_with_idle = 0;
  int     peak_contexts = 0;
  longint reads_at_start = 0;
  longint reads_at_last_beat = 0;
  real    last_beat_ns = 0.0;
  bit     bus_in_frame = 0;

  // Cycles from a port's frame being offered to the bus arbiter until it is taken
  longint bus_wait [PORTS];
  longint longest_bus_wait [PORTS];

`ifndef ENPING_STUB
  always @(posedge core_clk)
    if (traffic_started)
      for (int p = 0; p < PORTS; p++) begin
        if (dut.u_ingress.u_bus.slot_valid[p] && !dut.u_ingress.u_bus.take[p]) bus_wait[p]++;
        else bus_wait[p] = 0;
        if (bus_wait[p] > longest_bus_wait[p]) longest_bus_wait[p] = bus_wait[p];
      end
`endif

  // Frames whose parser took beats 5, 6 and 7 in consecutive cycles, beat 7 ending the frame
  int burst_frames [PORTS];

`ifndef ENPING_STUB
  for (genvar p = 0; p < PORTS; p++) begin : g_burst
    int     beat_index = 0;
    longint cycle = 0;
    longint beat5_cycle = -10;

    always @(posedge core_clk) begin
      cycle++;
      if (traffic_started && dut.u_ingress.g_port[p].u_port.u_parser.rx_valid
          && dut.u_ingress.g_port[p].u_port.u_parser.rx_ready) begin
        beat_index = dut.u_ingress.g_port[p].u_port.u_parser.rx_beat.sof ? 0 : beat_index + 1;
        if (beat_index == 5) beat5_cycle = cycle;
        if (beat_index == 7 && dut.u_ingress.g_port[p].u_port.u_parser.rx_beat.eof && cycle - beat5_cycle == 2)
          burst_frames[p]++;
      end
    end
  end
`endif

  always @(posedge core_clk) begin
    if (traffic_started) begin
      core_cycles++;
      if (int'(dut.u_lookup.ctx_in_use) > peak_contexts) peak_contexts = int'(dut.u_lookup.ctx_in_use);
      if (dut.u_ingress.bus_valid) begin
        if (dut.u_ingress.bus_beat.sof && first_beat_cycle >= 0) begin
          switches++;
          if (idle_run > 0) switches_with_idle++;
          if (idle_run > longest_idle_run) longest_idle_run = idle_run;
        end
        if (first_beat_cycle < 0) first_beat_cycle = core_cycles;
        last_beat_cycle = core_cycles;
        last_beat_ns = $realtime;
        reads_at_last_beat = longint'(dut.u_sram.reads_issued);
        bus_beats++;
        idle_run = 0;
        bus_in_frame = !dut.u_ingress.bus_beat.eof;
      end else if (!bus_in_frame) begin
        idle_run++;
      end
    end
  end

  // PLACEMENT CHECKS
  class placement;
    string where;
    int    domain;
    string interface_name;
    bit    exact;
    int    offset = -1;              // core_clk cycles from the first ready cycle to the transfer
    real   ready_ns = -1.0;
  endclass

  placement placements[$];

  // SPI MASTER
  real last_sck_rise_ns = -1.0;

  always @(spi_miso)
    if (!spi_cs_n && last_sck_rise_ns >= 0.0 && $realtime - last_sck_rise_ns > SPI_MISO_NS)
      fail($sformatf("spi: MISO changed %0.1f ns after the SCK rising edge", $realtime - last_sck_rise_ns));

  task automatic spi_byte(input logic [7:0] out_value, output logic [7:0] in_value);
    for (int i = 7; i >= 0; i--) begin
      spi_mosi = out_value[i];
      #(SPI_HALF_NS);
      spi_sck = 1;
      last_sck_rise_ns = $realtime;
      in_value[i] = spi_miso;
      #(SPI_HALF_NS);
      spi_sck = 0;
    end
  endtask

  task automatic spi_word(input logic [31:0] out_value, output logic [31:0] in_value);
    for (int i = 3; i >= 0; i--) spi_byte(out_value[8*i+:8], in_value[8*i+:8]);
  endtask

  task automatic spi_begin(logic [7:0] command, logic [15:0] address, bit dummy);
    logic [7:0] ignored;
    spi_cs_n = 0;
    last_sck_rise_ns = -1.0;
    #(SPI_HALF_NS);
    spi_byte(command, ignored);
    spi_byte(address[15:8], ignored);
    spi_byte(address[7:0], ignored);
    if (dummy) spi_byte(8'h00, ignored);
  endtask

  task automatic spi_end();
    #(SPI_HALF_NS);
    spi_cs_n = 1;
    spi_mosi = 0;
    #(4 * SPI_HALF_NS);
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data[$]);
    logic [31:0] ignored;
    spi_begin(8'h02, address, 0);
    foreach (data[i]) spi_word(data[i], ignored);
    spi_end();
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    spi_begin(8'h0B, address, 1);
    spi_word(32'h0, data);
    spi_end();
  endtask

  // Words of a READ line, kept by name for MAX
  class kept_words;
    logic [31:0] words[$];
  endclass

  kept_words kept [string];
  string read_text = "";

  task automatic read_words(host_op op);
    logic [31:0] value;
    string values = "";
    real started_ns = $realtime;
    spi_begin(op.command, op.address, 1);
    foreach (op.expects[k]) begin
      spi_word(32'h0, value);
      values = {values, $sformatf(" %08x", value)};
      if (((value ^ op.expects[k]) & op.masks[k]) != 0)
        fail($sformatf("host: %s: read %02x at %04x word %0d gave %08x, expected %08x under mask %08x", op.where,
                       op.command, op.address, k, value, op.expects[k], op.masks[k]));
      if (op.keep != "") begin
        kept_words list;
        if (!kept.exists(op.keep)) kept[op.keep] = new();
        list = kept[op.keep];
        list.words.push_back(value);
      end
    end
    spi_end();
    if (traffic_started)
      read_text = {read_text, $sformatf("\n  %s: %02x at %04x from %0.1f ns:%s", op.where, op.command, op.address,
                                        started_ns - traffic_start_ns, values)};
  endtask

  function automatic void max_check(host_op op);
    logic [31:0] largest = '0;
    string values = "";
    kept_words list;
    if (!kept.exists(op.keep)) begin
      fail($sformatf("host: %s: no word was kept as %s", op.where, op.keep));
      return;
    end
    list = kept[op.keep];
    foreach (list.words[k]) begin
      logic [31:0] value = list.words[k] & op.mask;
      if (value > largest) largest = value;
      values = {values, $sformatf(" %08x", list.words[k])};
    end
    if (largest != (op.expect_value & op.mask))
      fail($sformatf("host: %s: largest of the words kept as %s under mask %08x is %08x, expected %08x (words%s)",
                     op.where, op.keep, op.mask, largest, op.expect_value & op.mask, values));
  endfunction

  task automatic sram_burst(logic [19:0] address, logic [35:0] words[$]);
    logic [31:0] ignored;
    register_write(REG_SRAM_ADDR, '{32'(address)});
    spi_begin(8'h12, REG_SRAM_WDATA, 0);
    foreach (words[i]) begin
      spi_word({28'h0, words[i][35:32]}, ignored);
      spi_word(words[i][31:0], ignored);
    end
    spi_end();
  endtask

  // Polls with one repeated read at REG_FENCE
  task automatic fence(string where);
    logic [31:0] value;
    real limit_ns = $realtime + timeout_us * 1000.0;
    register_write(REG_FENCE, '{32'h1});
    spi_begin(8'h1B, REG_FENCE, 1);
    do begin
      spi_word(32'h0, value);
      if ($realtime > limit_ns) begin
        fail($sformatf("host: %s: fence still busy after %0.1f us", where, timeout_us));
        break;
      end
    end while (value[0]);
    spi_end();
  endtask

  function automatic void add_placement(host_op op, string name, bit exact);
    placement check = new();
    check.where = op.where;
    check.domain = op.domain;
    check.interface_name = name;
    check.exact = exact;
    placements.push_back(check);
    fork
      watch_first_transfer(check);
    join_none
  endfunction

  task automatic run_phase(int phase);
    for (int i = 0; i < host_ops.size(); i++) begin
      automatic host_op op = host_ops[i];
      logic [31:0] value;
      logic [31:0] words[$];
      if (op.phase != phase) continue;
      case (op.kind)
        OP_WRITE: begin
          // Writes to consecutive addresses share one transaction
          words.push_back(op.data);
          while (i + 1 < host_ops.size() && host_ops[i + 1].phase == phase && host_ops[i + 1].kind == OP_WRITE
                 && host_ops[i + 1].address == op.address + 16'(words.size())) begin
            i++;
            words.push_back(host_ops[i].data);
          end
          register_write(op.address, words);
        end
        OP_READ: begin
          register_read(op.address, value);
          if (((value ^ op.expect_value) & op.mask) != 0)
            fail($sformatf("host: %s: read %04x gave %08x, expected %08x under mask %08x", op.where,
                           op.address, value, op.expect_value, op.mask));
        end
        OP_RANGE: begin
          longint sum = 0;
          string values = "";
          foreach (op.addresses[j]) begin
            register_read(op.addresses[j], value);
            sum += longint'(value);
            values = {values, $sformatf(" %04x=%0d", op.addresses[j], value)};
          end
          if (sum < op.low || sum > op.high)
            fail($sformatf("host: %s: sum %0d of%s outside %0d to %0d", op.where, sum, values, op.low, op.high));
        end
        OP_READ_WORDS: read_words(op);
        OP_MAX: max_check(op);
        OP_AT: begin
          real target_ns = traffic_start_ns + op.wait_ns;
          if ($realtime > target_ns)
            fail($sformatf("host: %s: AT_NS %0.1f reached %0.1f ns late", op.where, op.wait_ns, $realtime - target_ns));
          else
            #(target_ns - $realtime);
        end
        OP_WAIT: #(op.wait_ns);
        OP_FENCE: fence(op.where);
        OP_RESET: begin
          foreach (op.first[j]) add_placement(op, op.first[j], 1);
          foreach (op.later[j]) add_placement(op, op.later[j], 0);
          fork
            reset_now(op.domain, op.wait_ns);
          join_none
          #0;
        end
        OP_WAIT_RESET: wait_domain_released(op.domain);
        OP_BURST: sram_burst(op.data[19:0], op.words);
        default: fail($sformatf("host: %s: unknown operation", op.where));
      endcase
    end
  endtask

  // DOMAIN RESETS
  // The synchronizer input is forced low, so only that domain resets. A board reset
  // drives reset_n low instead, as RESET# does.
  int resets_pulsed [RX_DOMAIN + PORTS];

  task automatic reset_now(int domain, real length_ns);
    if (domain == 0 || domain == BOARD_DOMAIN) begin
      core_reset_from_ns = $realtime;
      core_reset_until_ns = $realtime + length_ns + CUT_MARGIN_NS;
    end
    resets_pulsed[domain]++;
    case (domain)
      0: force dut.core_arst_n = 1'b0;
      1: force dut.lookup_arst_n = 1'b0;
      2: force dut.reg_arst_n = 1'b0;
      BOARD_DOMAIN: reset_n = 1'b0;
      default: rx_reset_hold[domain - RX_DOMAIN] = 1'b1;
    endcase
    #(length_ns);
    if (domain_running(domain))
      fail($sformatf("reset: the %s domain is not in reset at the end of its pulse", domain_name(domain)));
    case (domain)
      0: release dut.core_arst_n;
      1: release dut.lookup_arst_n;
      2: release dut.reg_arst_n;
      BOARD_DOMAIN: reset_n = 1'b1;
      default: rx_reset_hold[domain - RX_DOMAIN] = 1'b0;
    endcase
    if (traffic_started)
      reset_end_text = {reset_end_text, $sformatf(" %s at %0.1f ns", domain_name(domain), $realtime - traffic_start_ns)};
  endtask

  task automatic pulse_reset(int domain, real at_ns, real length_ns);
    #(traffic_start_ns + at_ns - $realtime);
    reset_now(domain, length_ns);
  endtask

  function automatic bit domain_running(int domain);
    case (domain)
      0: return dut.core_rst_n;
      1: return dut.lookup_rst_n;
      2: return dut.reg_rst_n;
`ifndef ENPING_STUB
      BOARD_DOMAIN: return dut.core_rst_n && dut.lookup_rst_n && dut.reg_rst_n
                        && dut.u_host.board_core_rst_n && dut.u_host.board_reg_rst_n;
`else
      BOARD_DOMAIN: return dut.core_rst_n && dut.lookup_rst_n && dut.reg_rst_n;
`endif
      default: return rx_rst_n[domain - RX_DOMAIN];
    endcase
  endfunction

  task automatic wait_domain_released(int domain);
    while (domain_running(domain)) #1.0;
    while (!domain_running(domain)) #1.0;
  endtask

  task automatic stall_port(int port, real at_ns, real length_ns);
    #(traffic_start_ns + at_ns - $realtime);
    rx_stall_hold[port] = 1'b1;
    #(length_ns);
    rx_stall_hold[port] = 1'b0;
  endtask

  // TRANSFERS AT THE CORE_CLK EDGES
  // Sampled at the falling edge, so a transfer seen there happens at the next rising edge.
  real last_core_edge_ns = 0.0;

  always @(posedge core_clk) last_core_edge_ns = $realtime;

  function automatic bit transfer_valid(trigger_e kind);
`ifndef ENPING_STUB
    case (kind)
      TRIGGER_SRAM_WRITE:     return dut.sram_wr_valid;
      TRIGGER_IMP_COMMIT:     return dut.imp_wr_valid;
      TRIGGER_LOOKUP_REQUEST: return dut.lk_valid;
      default:                return dut.desc_wr_valid;
    endcase
`else
    return 0;
`endif
  endfunction

  function automatic bit transfer_ready(trigger_e kind);
`ifndef ENPING_STUB
    case (kind)
      TRIGGER_SRAM_WRITE:     return dut.sram_wr_ready;
      TRIGGER_IMP_COMMIT:     return dut.imp_wr_ready;
      TRIGGER_LOOKUP_REQUEST: return dut.lk_ready;
      default:                return dut.desc_wr_ready;
    endcase
`else
    return 0;
`endif
  endfunction

  // Write triggers fire on the edge that takes the transfer, request triggers on the edge
  // that offers a new one, so a delay below one period lands before it can be taken.
  task automatic triggered(triggered_reset reset);
    bit was_valid = 0, was_taken = 0;
    #(traffic_start_ns + reset.armed_ns - $realtime);
    forever begin
      bit valid, ready;
      @(negedge core_clk);
      valid = transfer_valid(reset.trigger);
      ready = transfer_ready(reset.trigger);
      if (reset.trigger inside {TRIGGER_SRAM_WRITE, TRIGGER_IMP_COMMIT}) begin
        if (valid && ready) begin
          #(last_core_edge_ns + 8.0 + reset.delay_ns - $realtime);
          break;
        end
      end else if (valid && (!was_valid || was_taken)) begin
        if (last_core_edge_ns + reset.delay_ns > $realtime) #(last_core_edge_ns + reset.delay_ns - $realtime);
        break;
      end
      was_valid = valid;
      was_taken = valid && ready;
    end
    reset.fired_ns = $realtime - traffic_start_ns;
    reset_now(reset.domain, reset.length_ns);
  endtask

  // FIRST TRANSFER AFTER A RESET
  task automatic watch_first_transfer(placement check);
    trigger_e kind = trigger_e'(trigger_of(check.interface_name));
    int cycles = 0;
    wait_domain_released(check.domain);
    forever begin
      @(negedge core_clk);
      if (check.ready_ns < 0.0 && transfer_ready(kind)) check.ready_ns = $realtime - traffic_start_ns;
      if (check.ready_ns >= 0.0) begin
        if (transfer_valid(kind) && transfer_ready(kind)) begin
          check.offset = cycles;
          break;
        end
        cycles++;
      end
    end
    if (check.exact && check.offset != 0)
      fail($sformatf("host: %s: the first %s ready cycle after the %s reset carried no transfer, it came %0d cycles later",
                     check.where, check.interface_name, domain_name(check.domain), check.offset));
  endtask

  function automatic void placement_final_check();
    foreach (placements[i])
      if (placements[i].offset < 0)
        fail($sformatf("host: %s: no %s transfer after the %s reset", placements[i].where,
                       placements[i].interface_name, domain_name(placements[i].domain)));
  endfunction

  // REPORT
  function automatic string measured_ppm();
    string text = "";
    real values [PORTS];
    values[0] = g_board[0].u_phy.measured_ppm();
    values[1] = g_board[1].u_phy.measured_ppm();
    values[2] = g_board[2].u_phy.measured_ppm();
    values[3] = g_board[3].u_phy.measured_ppm();
    values[4] = g_board[4].u_phy.measured_ppm();
    values[5] = g_board[5].u_phy.measured_ppm();
    values[6] = g_board[6].u_phy.measured_ppm();
    values[7] = g_board[7].u_phy.measured_ppm();
    foreach (values[p]) text = {text, $sformatf(" %0.1f", values[p])};
    return text;
  endfunction

  task automatic write_report(string path, string case_name, string variant_name, real end_ns);
    int handle = $fopen(path, "w");
    real window_ns = (last_beat_cycle - first_beat_cycle + 1) * 8.0;
    real traffic_ns = (first_beat_cycle < 0 ? end_ns : last_beat_ns) - traffic_start_ns;
    if (handle == 0) begin
      fail({"cannot write ", path});
      return;
    end
    $fdisplay(handle, "case %s variant %s: %s", case_name, variant_name, error_count == 0 ? "PASS" : "FAIL");
    $fdisplay(handle, "traffic from %0.1f ns to %0.1f ns", traffic_start_ns, end_ns);
    $fdisplay(handle, "");
    $fdisplay(handle, "port  expected  optional  received  optional matched  optional skipped  cut by reset");
    for (int p = 0; p < PORTS; p++)
      $fdisplay(handle, "%4d  %8d  %8d  %8d  %16d  %16d  %12d", p, expected_count[p], optional_count[p],
                received_count[p], matched_optional[p], skipped_optional[p], cut_by_reset[p]);
    $fdisplay(handle, "");
    if (first_beat_cycle < 0) begin
      $fdisplay(handle, "bus: no beats");
    end else begin
      $fdisplay(handle, "bus beats %0d in a busy window of %0d cycles: utilization %0.2f %%", bus_beats,
                last_beat_cycle - first_beat_cycle + 1, 100.0 * bus_beats * 8.0 / window_ns);
      $fdisplay(handle, "frame switches %0d, with idle cycles %0d, longest idle run between frames %0d cycles",
                switches, switches_with_idle, longest_idle_run);
    end
    $fdisplay(handle, "peak ctx_in_use %0d", peak_contexts);
    $fdisplay(handle, "longest wait of a released frame for the bus (cycles): %0d %0d %0d %0d %0d %0d %0d %0d",
              longest_bus_wait[0], longest_bus_wait[1], longest_bus_wait[2], longest_bus_wait[3],
              longest_bus_wait[4], longest_bus_wait[5], longest_bus_wait[6], longest_bus_wait[7]);
    $fdisplay(handle, "rx clock offsets measured after traffic start (ppm): %s", measured_ppm());
    if (first_beat_cycle < 0) reads_at_last_beat = longint'(dut.u_sram.reads_issued);
    $fdisplay(handle, "reads_issued %0d from traffic start to last beat: %0.2f per us",
              reads_at_last_beat - reads_at_start, (reads_at_last_beat - reads_at_start) * 1000.0 / traffic_ns);
    $fdisplay(handle, "sram pins: %0d reads, %0d writes%s", sram_reads_seen, sram_writes_seen,
              expected_sram_reads >= 0 ? $sformatf(", %0d reads expected", expected_sram_reads) : "");
    $fdisplay(handle, "frames with parser beats 5 to 7 in consecutive cycles: %0d %0d %0d %0d %0d %0d %0d %0d",
              burst_frames[0], burst_frames[1], burst_frames[2], burst_frames[3], burst_frames[4],
              burst_frames[5], burst_frames[6], burst_frames[7]);
    $fdisplay(handle, "longest sram write wait %0d cycles", dut.u_sram.write_wait_max);
    $fdisplay(handle, "%s", fifo_report());
    $fdisplay(handle, "mdio frames: left %0d, right %0d", g_management[0].u_mdio_phy.frames,
              g_management[1].u_mdio_phy.frames);
    for (int s = 0; s < 2; s++)
      if (phy_reset_text[s] != "")
        $fdisplay(handle, "phy reset %s:%s", s == 0 ? "left" : "right", phy_reset_text[s]);
    $fdisplay(handle, "tx frames lost in a PHY reset: %0d %0d %0d %0d %0d %0d %0d %0d",
              g_board[0].u_monitor.ignored_frames, g_board[1].u_monitor.ignored_frames,
              g_board[2].u_monitor.ignored_frames, g_board[3].u_monitor.ignored_frames,
              g_board[4].u_monitor.ignored_frames, g_board[5].u_monitor.ignored_frames,
              g_board[6].u_monitor.ignored_frames, g_board[7].u_monitor.ignored_frames);
    foreach (triggered_resets[i])
      $fdisplay(handle, "reset_on %s fired at %0.1f ns", domain_name(triggered_resets[i].domain),
                triggered_resets[i].fired_ns);
    if (reset_end_text != "") $fdisplay(handle, "domain resets released:%s", reset_end_text);
    if (reset_seen_text != "") $fdisplay(handle, "RESET_SEEN sampled for a read:%s", reset_seen_text);
    if (read_text != "") $fdisplay(handle, "READ lines after traffic start:%s", read_text);
    foreach (placements[i])
      $fdisplay(handle, "%s: %s after the %s reset, first ready at %0.1f ns, transfer %0d cycles later",
                placements[i].where, placements[i].interface_name, domain_name(placements[i].domain),
                placements[i].ready_ns, placements[i].offset);
    for (int p = 0; p < PORTS; p++)
      if (wait_up_start_ns[p] > 0.0)
        $fdisplay(handle, "rx_%0d: frame started when the receive side came up, at %0.1f ns", p,
                  wait_up_start_ns[p] - traffic_start_ns);
    $fdisplay(handle, "");
    $fdisplay(handle, "latency from the last rx bit to the first tx destination address bit: %s", latency_summary());
    if (max_latency_ns >= 0.0) $fdisplay(handle, "latency limit %0.1f ns", max_latency_ns);
    if (latency_ambiguous > 0) $fdisplay(handle, "frames left out as ambiguous %0d", latency_ambiguous);
    foreach (latency_samples[i])
      $fdisplay(handle, "  tx_%0d  rx_%0d frame %4d  %8.1f ns", latency_samples[i].egress,
                latency_samples[i].ingress, latency_samples[i].frame, latency_samples[i].ns);
    $fdisplay(handle, "");
    $fdisplay(handle, "errors %0d", error_count);
    foreach (errors[i]) $fdisplay(handle, "  %s", errors[i]);
    $fclose(handle);
  endtask

  // SEQUENCE
  string case_directory;
  string variant_name;
  string report_path;
  bit    applicable;
  real   last_stimulus_ns;
  bit    live_done = 0;

  function automatic bit all_quiet();
    real last = last_tx_activity_ns;
    for (int p = 0; p < PORTS; p++) if (last_rx_byte_ns[p] > last) last = last_rx_byte_ns[p];
    return phy_done == '1 && live_done && $realtime - last >= QUIET_NS;
  endfunction

  task automatic finish_case(string result_reason);
    if (result_reason != "") fail(result_reason);
    void'(leftover_check());
    latency_final_check();
    if (expected_sram_reads >= 0 && sram_reads_seen != expected_sram_reads)
      fail($sformatf("sram: %0d reads seen at the pins, the case expects exactly %0d", sram_reads_seen,
                     expected_sram_reads));
    for (int p = 0; p < PORTS; p++)
      if (burst_minimum[p] > 0 && burst_frames[p] < burst_minimum[p])
        fail($sformatf("rx_%0d: %0d frames had parser beats 5 to 7 in consecutive cycles, the case needs %0d", p,
                       burst_frames[p], burst_minimum[p]));
    placement_final_check();
    if (metastable_problem(1) != "") fail(metastable_problem(1));
    foreach (triggered_resets[i])
      if (triggered_resets[i].fired_ns < 0.0)
        fail($sformatf("reset_on %s: no trigger after %0.1f ns", domain_name(triggered_resets[i].domain),
                       triggered_resets[i].armed_ns));
    $display("TB_LATENCY %s", latency_summary());
    if (report_path != "") write_report(report_path, case_directory, variant_name, $realtime);
    if (error_count == 0) $display("TB_RESULT PASS");
    else $display("TB_RESULT FAIL %s%s", errors[0],
                  error_count > 1 ? $sformatf(" (and %0d more)", error_count - 1) : "");
    $finish;
  endtask

  initial begin
    real limit_ns;

    if (!$value$plusargs("case=%s", case_directory)) begin
      $display("TB_RESULT FAIL no +case=<folder>");
      $finish;
    end
    variant_name = HASHED ? "hashed" : "direct";
    if (!$value$plusargs("report=%s", report_path)) report_path = "";
    if ($test$plusargs("trace")) begin
      $dumpfile({report_path, ".fst"});
      $dumpvars;
    end

    load_case(case_directory, variant_name, applicable);
    if (parse_failed) begin
      $display("TB_RESULT FAIL %s", errors[0]);
      $finish;
    end
    if (!applicable) begin
      $display("TB_RESULT NOT_APPLICABLE");
      $finish;
    end
    if ($test$plusargs("parse_only")) begin
      $display("TB_RESULT PASS");
      $finish;
    end
    if (metastable_problem(0) != "") begin
      $display("TB_RESULT FAIL %s", metastable_problem(0));
      $finish;
    end
    void'($urandom(seed));

    // Board reset with the SRAM loaded behind it
    case_loaded = 1;
    #1000.0;
    reset_n = 1;
    limit_ns = $realtime + RESET_LIMIT_NS;
    while (!(dut.u_ingress.rst_n && dut.u_lookup.lookup_rst_n && dut.u_host.reg_rst_n) && $realtime < limit_ns)
      #100.0;
    if (!(dut.u_ingress.rst_n && dut.u_lookup.lookup_rst_n && dut.u_host.reg_rst_n))
      finish_case("core, lookup or reg domain still in reset after the board reset");
    #1000.0;
    checks_enabled = 1;

    run_phase(0);

    limit_ns = $realtime + CLOCK_GOOD_LIMIT_NS;
    while (clock_good != '1 && $realtime < limit_ns) #1000.0;
    if (clock_good != '1) finish_case($sformatf("ports %b never reported clock good", ~clock_good));
    #(1000.0 - $realtime + 1000.0 * $floor($realtime / 1000.0));

    traffic_start_ns = $realtime;
    reads_at_start = longint'(dut.u_sram.reads_issued);
    traffic_started = 1;
    foreach (reset_events[i]) begin
      automatic timed_event reset = reset_events[i];
      fork pulse_reset(reset.target, reset.at_ns, reset.length_ns); join_none
    end
    foreach (triggered_resets[i]) begin
      automatic triggered_reset reset = triggered_resets[i];
      fork triggered(reset); join_none
    end
    foreach (rx_stalls[i]) begin
      automatic timed_event stall = rx_stalls[i];
      fork stall_port(stall.target, stall.at_ns, stall.length_ns); join_none
    end
    fork
      begin
        run_phase(1);
        live_done = 1;
      end
    join_none

    wait (phy_done == '1 && live_done);
    last_stimulus_ns = $realtime;
    for (int p = 0; p < PORTS; p++)
      if (last_rx_byte_ns[p] > last_stimulus_ns) last_stimulus_ns = last_rx_byte_ns[p];
    limit_ns = last_stimulus_ns + timeout_us * 1000.0;
    while (!all_quiet() && $realtime < limit_ns) #1000.0;
    if (!all_quiet()) finish_case($sformatf("time-out: ports still busy %0.1f us after the last stimulus", timeout_us));

    run_phase(2);
    finish_case("");
  end

endmodule
