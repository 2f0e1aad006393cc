// Stand-in for the engine that sends every good frame back out of its own port.
module enping_top
  import mpls_pkg::*;
#(
  parameter bit HASHED = 1'b1
) (
  input  logic        clk_ref,
  input  logic        reset_n,
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,
  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio,
  output logic [1:0]  phy_reset_n,
  output logic        sram_clk,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic [19:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n
);

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS AND RESETS
  logic core_clk = 0;
  logic lookup_clk = 0;
  logic reg_clk = 0;

  initial begin
    @(posedge clk_ref);
    fork
      forever #4.0 core_clk = ~core_clk;
      forever #(16.0 / 3.0) lookup_clk = ~lookup_clk;
      forever #10.0 reg_clk = ~reg_clk;
    join_none
  end

  wire core_arst_n = reset_n;
  wire lookup_arst_n = reset_n;
  wire reg_arst_n = reset_n;
  logic core_rst_n, lookup_rst_n, reg_rst_n;

  reset_sync u_core_reset (.clk(core_clk), .arst_n(core_arst_n), .rst_n(core_rst_n));
  reset_sync u_lookup_reset (.clk(lookup_clk), .arst_n(lookup_arst_n), .rst_n(lookup_rst_n));
  reset_sync u_reg_reset (.clk(reg_clk), .arst_n(reg_arst_n), .rst_n(reg_rst_n));

  assign mdc = '0;
  assign phy_reset_n = {2{reset_n}};
  assign irq_n = 1'b1;

  // PORTS
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    stub_mac #(.PORT(p)) u_mac (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .rgmii_rxc    (rgmii_rxc[p]),
      .rgmii_rx_ctl (rgmii_rx_ctl[p]),
      .rgmii_rxd    (rgmii_rxd[4*p+:4]),
      .rgmii_txc    (rgmii_txc[p]),
      .rgmii_tx_ctl (rgmii_tx_ctl[p]),
      .rgmii_txd    (rgmii_txd[4*p+:4])
    );
  end

  stub_ingress u_ingress (.clk(core_clk), .rst_n(core_rst_n));
  stub_lookup u_lookup (.core_clk(core_clk), .lookup_rst_n(lookup_rst_n));

  stub_sram u_sram (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .sram_clk      (sram_clk),
    .sram_ce_n     (sram_ce_n),
    .sram_we_n     (sram_we_n),
    .sram_adv_ld_n (sram_adv_ld_n),
    .sram_addr     (sram_addr),
    .sram_dq       (sram_dq)
  );

  stub_host #(.HASHED(HASHED)) u_host (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .reads_issued(u_sram.reads_issued)
  );

endmodule

module stub_mac #(
  parameter int PORT = 0
) (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  import stub_pkg::*;

  logic clock_good = 0;
  int   rx_edges = 0;

  // RECEIVE
  logic [3:0] low_nibble;
  logic       valid;
  bit         in_frame = 0;
  bit         errored;
  byte unsigned collected[$];

  always @(posedge rgmii_rxc) begin
    low_nibble <= rgmii_rxd;
    valid <= rgmii_rx_ctl;
    if (rx_edges < 64) rx_edges <= rx_edges + 1;
    else clock_good <= 1;
  end

  always @(negedge rgmii_rxc) begin
    if (valid) begin
      if (!in_frame) begin
        collected.delete();
        errored = 0;
      end
      in_frame = 1;
      if (rgmii_rx_ctl == 0) errored = 1;
      collected.push_back({rgmii_rxd, low_nibble});
    end else if (in_frame) begin
      in_frame = 0;
      while (collected.size() > 0 && collected[0] == 8'h55) void'(collected.pop_front());
      if (!errored && collected.size() > 1 && collected[0] == 8'hD5) begin
        automatic frame_bytes frame = new();
        void'(collected.pop_front());
        frame.data = collected;
        if (tb_pkg::fcs_good(frame.data)) begin
          automatic frame_queue queue = received_queue(PORT);
`ifdef STUB_FAULT_FCS
          if (rx_ok_count[PORT] == 1) frame.data[20] ^= 8'h01;
`endif
          queue.items.push_back(frame);
          rx_ok_count[PORT]++;
        end
      end
    end
  end

  // TRANSMIT
  // TXC follows core_clk, so data change on both of its edges.
  byte unsigned sending[$];
  int gap = 12;
  byte unsigned current;
`ifdef STUB_FAULT_GAP
  localparam int GAP = 11;
`else
  localparam int GAP = 12;
`endif
`ifdef STUB_FAULT_PREAMBLE
  localparam int PREAMBLE = 6;
`else
  localparam int PREAMBLE = 7;
`endif

  logic [3:0] low_out, high_out;

  assign rgmii_txc = core_clk;
  assign rgmii_txd = core_clk ? low_out : high_out;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      sending.delete();
      rgmii_tx_ctl <= 0;
      low_out <= '0;
      high_out <= '0;
    end else begin
      if (sending.size() == 0 && gap >= GAP && send_queue(PORT).items.size() > 0) begin
        automatic frame_queue queue = send_queue(PORT);
        automatic frame_bytes frame = queue.items.pop_front();
        for (int i = 0; i < PREAMBLE; i++) sending.push_back(8'h55);
        sending.push_back(8'hD5);
        foreach (frame.data[i]) sending.push_back(frame.data[i]);
        tx_ok_count[PORT]++;
      end
      if (sending.size() > 0) begin
        current = sending.pop_front();
        rgmii_tx_ctl <= 1;
        gap = 0;
      end else begin
        current = 8'h00;
        rgmii_tx_ctl <= 0;
        if (gap < GAP) gap++;
      end
      low_out <= current[3:0];
      high_out <= current[7:4];
    end
  end

endmodule

module stub_ingress
  import mpls_pkg::*;
(
  input logic clk,
  input logic rst_n
);

  import stub_pkg::*;

  logic  bus_valid = 0;
  beat_t bus_beat;
  int    next_port = 0;
  int    beats_left = 0;
  int    owner;
  frame_bytes moving;

  always @(posedge clk) begin
    bus_valid <= 0;
    bus_beat <= '0;
    if (rst_n) begin
      if (beats_left == 0) begin
        for (int i = 0; i < 8; i++) begin
          automatic int port = (next_port + i) % 8;
          automatic frame_queue queue = received_queue(port);
          if (queue.items.size() > 0) begin
            moving = queue.items.pop_front();
            owner = port;
            beats_left = (moving.data.size() - 4 + 7) / 8;
            next_port = (port + 1) % 8;
            bus_beat.sof <= 1;
            break;
          end
        end
      end
      if (beats_left > 0) begin
        bus_valid <= 1;
        beats_left--;
        bus_beat.eof <= beats_left == 0;
        // Destination MAC 0e:0p:.. is sent out of port p, any other stays on its port
        if (beats_left == 0) begin
          automatic frame_queue queue = send_queue(moving.data[0] == 8'h0E ? int'(moving.data[1][2:0]) : owner);
          queue.items.push_back(moving);
        end
      end
    end
  end

endmodule

module stub_lookup (
  input logic core_clk,
  input logic lookup_rst_n
);

  import stub_pkg::*;

  logic [5:0] ctx_in_use = 0;

  always @(posedge core_clk) begin
    automatic int waiting = 0;
    for (int p = 0; p < 8; p++) waiting += received_queue(p).items.size();
    ctx_in_use <= waiting > 63 ? 6'd63 : 6'(waiting);
  end

endmodule

module stub_sram (
  input  logic        clk,
  input  logic        rst_n,
  output logic        sram_clk,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic [19:0] sram_addr,
  inout  wire  [35:0] sram_dq
);

  import stub_pkg::*;
  import mpls_pkg::SRAM_READ_LATENCY;

`ifdef STUB_FAULT_EARLY_CAPTURE
  localparam int LATENCY = SRAM_READ_LATENCY - 1;
`else
  localparam int LATENCY = SRAM_READ_LATENCY;
`endif

  logic [31:0] reads_issued = 0;
  logic [15:0] write_wait_max = '0;  // writes never wait in the stub
  logic [3:0]  read_pipe = '0;
  logic [1:0]  write_pipe = '0;
  logic [35:0] data_pipe [2];
  logic        drive = 0;
  logic [35:0] drive_data;
  int          write_number = 0;

  assign sram_clk = ~clk;
  assign sram_dq = drive ? drive_data : 'z;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_ce_n <= 1;
      sram_we_n <= 1;
      sram_adv_ld_n <= 0;
      sram_addr <= '0;
      read_pipe <= '0;
      write_pipe <= '0;
      drive <= 0;
    end else begin
      read_pipe <= {read_pipe[2:0], 1'b0};
      write_pipe <= {write_pipe[0], 1'b0};
      data_pipe[1] <= data_pipe[0];

      // Write data two cycles after the address
      drive <= write_pipe[1];
      drive_data <= data_pipe[1];
`ifdef STUB_FAULT_WRITE_Z
      if (write_pipe[1] && write_number == 2) drive <= 0;
`endif

      if (read_pipe[LATENCY-1]) begin
        probe_data = sram_dq;
        probe_request = 0;
      end

      sram_ce_n <= 1;
      sram_we_n <= 1;
`ifdef STUB_FAULT_TURNAROUND
      if (write_queue.size() > 0) begin
`else
      if (write_queue.size() > 0 && !read_pipe[0]) begin
`endif
        automatic logic [55:0] request = write_queue.pop_front();
        sram_ce_n <= 0;
        sram_we_n <= 0;
        sram_addr <= request[55:36];
        data_pipe[0] <= request[35:0];
        write_pipe[0] <= 1;
        write_number++;
        writes_done++;
      end else if (probe_request && read_pipe == '0) begin
        sram_ce_n <= 0;
        sram_addr <= probe_address;
        read_pipe[0] <= 1;
        reads_issued <= reads_issued + 1;
`ifdef STUB_FAULT_TURNAROUND
        write_queue.push_back({probe_address, 36'h0});
`endif
      end
    end
  end

endmodule

module stub_host #(
  parameter bit HASHED = 1'b1
) (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic [31:0] reads_issued
);

  import mpls_pkg::*;
  import stub_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic [31:0] scratch = 0;
  logic [3:0]  upper_bits;
  bit          upper_seen = 0;
  logic [19:0] sram_address;
  real         fence_until = 0.0;

  function automatic logic [31:0] read_register(logic [15:0] address);
    int port = (address - REG_EVENT_BASE) / 32;
    int code = (address - REG_EVENT_BASE) % 32;
    if (address == REG_ID) return ID_VALUE;
    if (address == REG_VERSION) return {16'h0, 8'h01, 7'h0, HASHED};
    if (address == REG_SCRATCH) return scratch;
    if (address == REG_SRAM_DONE) return 32'(writes_done);
    if (address == REG_FENCE) return {31'h0, $realtime < fence_until};
    if (address == REG_SRAM_STATUS) return {30'h0, write_queue.size() > 0, 1'b0};
    if (address == REG_SRAM_READS) return reads_issued;
    if (address == 16'h00F1) return probe_request ? 32'hDEAD_BEEF : probe_data[31:0];
    if (address == 16'h00F2) return {28'h0, probe_data[35:32]};
    if (address >= REG_EVENT_BASE && address < REG_EVENT_BASE + 256) begin
      if (code == EV_RX_OK) return 32'(rx_ok_count[port]);
      if (code == EV_TX_OK) return 32'(tx_ok_count[port]);
    end
    return 32'h0;
  endfunction

  function automatic void write_register(logic [15:0] address, logic [31:0] data);
    if (address == REG_SCRATCH) scratch = data;
    if (address == REG_FENCE) fence_until = $realtime + 2000.0;
    if (address == REG_SRAM_ADDR) begin
      sram_address = data[19:0];
      upper_seen = 0;
    end
    if (address == REG_SRAM_WDATA) begin
      if (!upper_seen) begin
        upper_bits = data[3:0];
        upper_seen = 1;
      end else begin
        write_queue.push_back({sram_address, upper_bits, data});
        sram_address++;
        upper_seen = 0;
      end
    end
    if (address == 16'h00F0) begin
      probe_address = data[19:0];
      probe_request = 1;
    end
  endfunction

  // SPI, sampled directly on SCK
  int          bit_count;
  logic [7:0]  command;
  logic [15:0] address;
  logic [31:0] shift_in;
  logic [31:0] word_out;

  always @(negedge spi_cs_n) begin
    bit_count = 0;
    spi_miso = 0;
  end

  always @(posedge spi_sck) begin
    if (!spi_cs_n && reg_rst_n) begin
      shift_in = {shift_in[30:0], spi_mosi};
      bit_count++;
      if (bit_count == 8) command = shift_in[7:0];
      if (bit_count == 24) address = shift_in[15:0];
      if ((command == 8'h02 || command == 8'h12) && bit_count >= 56 && bit_count % 32 == 24) begin
        write_register(address, shift_in);
        if (command == 8'h02) address++;
      end
    end
  end

  always @(negedge spi_sck) begin
    if (!spi_cs_n && (command == 8'h0B || command == 8'h1B) && bit_count >= 32) begin
      automatic int index = (bit_count - 32) % 32;
      if (index == 0) begin
        word_out = read_register(address);
        if (command == 8'h0B) address++;
      end
`ifdef STUB_FAULT_MISO
      spi_miso <= #40 word_out[31 - index];
`else
      spi_miso = word_out[31 - index];
`endif
    end
  end

endmodule
