// Top level of the label termination engine with every pin of the board.
module enping_top
  import mpls_pkg::*;
#(
  parameter bit HASHED = 1'b1
) (
  input  logic        clk_ref,        // 25 MHz
  input  logic        reset_n,
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,      // port p on bits 4p+3:4p
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,
  output logic [1:0]  mdc,            // [0] left side, [1] right side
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
  output wire         spi_miso,
  output logic        irq_n
);

  // CLOCKS
  logic core_clk, lookup_clk, reg_clk, pll_locked;

  clock_gen u_clocks (
    .clk_ref    (clk_ref),
    .core_clk   (core_clk),
    .lookup_clk (lookup_clk),
    .reg_clk    (reg_clk),
    .locked     (pll_locked)
  );

  // RESETS
  // The testbench forces one of the first three wires to reset its domain alone. The
  // MACs and the host block's board reset share port_arst_n, which is never forced.
  wire core_arst_n   = reset_n && pll_locked;
  wire lookup_arst_n = reset_n && pll_locked;
  wire reg_arst_n    = reset_n && pll_locked;
  wire port_arst_n   = reset_n && pll_locked;

  logic core_rst_n, lookup_rst_n, reg_rst_n;

  // core_clk has one reset copy per MAC, per ingress and egress port slice and
  // per shared unit, so no reset net spans the die.
  localparam int CORE_MAC     = 0;
  localparam int CORE_INGRESS = PORTS;
  localparam int CORE_EGRESS  = 2 * PORTS;
  localparam int CORE_SHARED  = 3 * PORTS;     // ingress, egress, lookup, SRAM, host
  localparam int CORE_COPIES  = 3 * PORTS + 5;

  logic [CORE_COPIES-1:0] core_rst_copy;

  reset_sync #(.COPIES(CORE_COPIES)) u_core_reset (.clk(core_clk), .arst_n(core_arst_n), .rst_n(core_rst_copy));
  assign core_rst_n = core_rst_copy[CORE_SHARED];
  reset_sync u_lookup_reset (.clk(lookup_clk), .arst_n(lookup_arst_n), .rst_n(lookup_rst_n));
  reset_sync u_reg_reset    (.clk(reg_clk),    .arst_n(reg_arst_n),    .rst_n(reg_rst_n));

  // PORT CONFIGURATION AND STATUS
  port_cfg_t        port_cfg [PORTS];
  logic [PORTS-1:0] clock_good, rx_in_reset, clock_loss;

  // RECEIVE AND TRANSMIT STREAMS
  logic [PORTS-1:0] rx_valid, rx_ready, tx_valid, tx_ready, rx_fifo_full;
  beat_t            rx_beat [PORTS];
  beat_t            tx_beat [PORTS];

  // MACS
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    mac_port u_mac (
      .arst_n       (port_arst_n),
      .rgmii_rxc    (rgmii_rxc[p]),
      .rgmii_rx_ctl (rgmii_rx_ctl[p]),
      .rgmii_rxd    (rgmii_rxd[4*p +: 4]),
      .rgmii_txc    (rgmii_txc[p]),
      .rgmii_tx_ctl (rgmii_tx_ctl[p]),
      .rgmii_txd    (rgmii_txd[4*p +: 4]),
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_copy[CORE_MAC + p]),
      .rx_valid     (rx_valid[p]),
      .rx_ready     (rx_ready[p]),
      .rx_beat      (rx_beat[p]),
      .rx_fifo_full (rx_fifo_full[p]),
      .tx_valid     (tx_valid[p]),
      .tx_ready     (tx_ready[p]),
      .tx_beat      (tx_beat[p]),
      .clock_good   (clock_good[p]),
      .rx_in_reset  (rx_in_reset[p]),
      .clock_loss   (clock_loss[p])
    );
  end

  // INGRESS TO LOOKUP
  logic        lk_valid, lk_ready, dec_valid, dec_ready;
  lookup_req_t lk_req;
  lookup_dec_t dec;

  // EGRESS BUS
  logic      bus_valid;
  beat_t     bus_beat;
  bus_desc_t bus_desc;

  // EVENTS AND STATISTICS
  logic [PORTS-1:0] ev_valid, ev_ready;
  event_e           ev_code [PORTS];
  logic             st_valid, st_ready;
  logic [11:0]      st_index;
  logic [10:0]      st_bytes;

  // DRAIN FENCE
  logic             fence_gen, fence_req, fence_busy;
  logic [PORTS-1:0] frame_enter, frame_drop, frame_drop_gen;

  // TABLE COMMITS
  logic              desc_wr_valid, desc_wr_ready;
  logic [5:0]        desc_wr_index;
  table_desc_t       desc_wr_data;
  logic              rw_wr_valid, rw_wr_ready;
  logic [2:0]        rw_wr_port;
  logic [8:0]        rw_wr_index;
  rewrite_entry_t    rw_wr_data;
  logic              imp_wr_valid, imp_wr_ready;
  logic [2:0]        imp_wr_port;
  logic [6:0]        imp_wr_index;
  imposition_entry_t imp_wr_data;

  // COUNTER READS
  logic        evt_rd_req, evt_rd_ack, stat_rd_req, stat_rd_ack;
  logic [7:0]  evt_rd_addr;
  logic [31:0] evt_rd_data, stat_rd_packets;
  logic [11:0] stat_rd_index;
  logic [39:0] stat_rd_bytes;

  // SRAM
  logic               sram_rd_valid, sram_rd_ready, sram_rsp_valid;
  sram_rd_req_t       sram_rd;
  sram_rd_rsp_t       sram_rsp;
  logic               sram_wr_valid, sram_wr_ready, sram_wr_done, sram_wr_pending;
  logic [SRAM_AW-1:0] sram_wr_addr;
  logic [SRAM_DW-1:0] sram_wr_data;
  logic [31:0]        sram_reads_issued;
  logic [15:0]        sram_write_wait_max;

  // LOOKUP STATUS
  logic [5:0]  ctx_in_use;
  logic [31:0] stale_count;

  ingress_block u_ingress (
    .clk            (core_clk),
    .rst_n          (core_rst_copy[CORE_SHARED]),
    .port_rst_n     (core_rst_copy[CORE_INGRESS +: PORTS]),
    .port_cfg       (port_cfg),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_beat        (rx_beat),
    .rx_fifo_full   (rx_fifo_full),
    .lk_valid       (lk_valid),
    .lk_ready       (lk_ready),
    .lk_req         (lk_req),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec            (dec),
    .imp_wr_valid   (imp_wr_valid),
    .imp_wr_ready   (imp_wr_ready),
    .imp_wr_port    (imp_wr_port),
    .imp_wr_index   (imp_wr_index),
    .imp_wr_data    (imp_wr_data),
    .bus_valid      (bus_valid),
    .bus_beat       (bus_beat),
    .bus_desc       (bus_desc),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_code        (ev_code),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_index       (st_index),
    .st_bytes       (st_bytes),
    .fence_gen      (fence_gen),
    .frame_enter    (frame_enter),
    .frame_drop     (frame_drop),
    .frame_drop_gen (frame_drop_gen)
  );

  lookup_top #(.HASHED(HASHED)) u_lookup (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_copy[CORE_SHARED + 2]),
    .lookup_clk     (lookup_clk),
    .lookup_rst_n   (lookup_rst_n),
    .lk_valid       (lk_valid),
    .lk_ready       (lk_ready),
    .lk_req         (lk_req),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec            (dec),
    .sram_rd_valid  (sram_rd_valid),
    .sram_rd_ready  (sram_rd_ready),
    .sram_rd        (sram_rd),
    .sram_rsp_valid (sram_rsp_valid),
    .sram_rsp       (sram_rsp),
    .desc_wr_valid  (desc_wr_valid),
    .desc_wr_ready  (desc_wr_ready),
    .desc_wr_index  (desc_wr_index),
    .desc_wr_data   (desc_wr_data),
    .ctx_in_use     (ctx_in_use),
    .stale_count    (stale_count)
  );

  egress_block u_egress (
    .clk             (core_clk),
    .rst_n           (core_rst_copy[CORE_SHARED + 1]),
    .port_rst_n      (core_rst_copy[CORE_EGRESS +: PORTS]),
    .port_cfg        (port_cfg),
    .bus_valid       (bus_valid),
    .bus_beat        (bus_beat),
    .bus_desc        (bus_desc),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_beat         (tx_beat),
    .rw_wr_valid     (rw_wr_valid),
    .rw_wr_ready     (rw_wr_ready),
    .rw_wr_port      (rw_wr_port),
    .rw_wr_index     (rw_wr_index),
    .rw_wr_data      (rw_wr_data),
    .ev_valid        (ev_valid),
    .ev_ready        (ev_ready),
    .ev_code         (ev_code),
    .st_valid        (st_valid),
    .st_ready        (st_ready),
    .st_index        (st_index),
    .st_bytes        (st_bytes),
    .clock_loss      (clock_loss),
    .fence_gen       (fence_gen),
    .frame_enter     (frame_enter),
    .frame_drop      (frame_drop),
    .frame_drop_gen  (frame_drop_gen),
    .fence_req       (fence_req),
    .fence_busy      (fence_busy),
    .evt_rd_req      (evt_rd_req),
    .evt_rd_addr     (evt_rd_addr),
    .evt_rd_ack      (evt_rd_ack),
    .evt_rd_data     (evt_rd_data),
    .stat_rd_req     (stat_rd_req),
    .stat_rd_index   (stat_rd_index),
    .stat_rd_ack     (stat_rd_ack),
    .stat_rd_packets (stat_rd_packets),
    .stat_rd_bytes   (stat_rd_bytes)
  );

  sram_ctrl u_sram (
    .clk            (core_clk),
    .rst_n          (core_rst_copy[CORE_SHARED + 3]),
    .rd_valid       (sram_rd_valid),
    .rd_ready       (sram_rd_ready),
    .rd_req         (sram_rd),
    .rsp_valid      (sram_rsp_valid),
    .rsp            (sram_rsp),
    .wr_valid       (sram_wr_valid),
    .wr_ready       (sram_wr_ready),
    .wr_addr        (sram_wr_addr),
    .wr_data        (sram_wr_data),
    .wr_done        (sram_wr_done),
    .wr_pending     (sram_wr_pending),
    .reads_issued   (sram_reads_issued),
    .write_wait_max (sram_write_wait_max),
    .sram_clk       (sram_clk),
    .sram_ce_n      (sram_ce_n),
    .sram_we_n      (sram_we_n),
    .sram_adv_ld_n  (sram_adv_ld_n),
    .sram_addr      (sram_addr),
    .sram_dq        (sram_dq)
  );

  // MISO is high impedance while CS# is high. The buffer sits in the top level,
  // because synthesis keeps a high-impedance state only at a top-level port.
  logic spi_miso_data, spi_miso_enable;

  assign spi_miso = spi_miso_enable ? spi_miso_data : 1'bz;

  host_block u_host (
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_copy[CORE_SHARED + 4]),
    .lookup_rst_n        (lookup_rst_n),
    .board_arst_n        (port_arst_n),
    .hashed_variant      (HASHED),
    .spi_sck             (spi_sck),
    .spi_cs_n            (spi_cs_n),
    .spi_mosi            (spi_mosi),
    .spi_miso            (spi_miso_data),
    .spi_miso_enable     (spi_miso_enable),
    .irq_n               (irq_n),
    .mdc                 (mdc),
    .mdio                (mdio),
    .phy_reset_n         (phy_reset_n),
    .port_cfg            (port_cfg),
    .clock_good          (clock_good),
    .rx_in_reset         (rx_in_reset),
    .clock_loss          (clock_loss),
    .sram_wr_valid       (sram_wr_valid),
    .sram_wr_ready       (sram_wr_ready),
    .sram_wr_addr        (sram_wr_addr),
    .sram_wr_data        (sram_wr_data),
    .sram_wr_done        (sram_wr_done),
    .sram_wr_pending     (sram_wr_pending),
    .sram_reads_issued   (sram_reads_issued),
    .sram_write_wait_max (sram_write_wait_max),
    .desc_wr_valid       (desc_wr_valid),
    .desc_wr_ready       (desc_wr_ready),
    .desc_wr_index       (desc_wr_index),
    .desc_wr_data        (desc_wr_data),
    .rw_wr_valid         (rw_wr_valid),
    .rw_wr_ready         (rw_wr_ready),
    .rw_wr_port          (rw_wr_port),
    .rw_wr_index         (rw_wr_index),
    .rw_wr_data          (rw_wr_data),
    .imp_wr_valid        (imp_wr_valid),
    .imp_wr_ready        (imp_wr_ready),
    .imp_wr_port         (imp_wr_port),
    .imp_wr_index        (imp_wr_index),
    .imp_wr_data         (imp_wr_data),
    .fence_req           (fence_req),
    .fence_busy          (fence_busy),
    .evt_rd_req          (evt_rd_req),
    .evt_rd_addr         (evt_rd_addr),
    .evt_rd_ack          (evt_rd_ack),
    .evt_rd_data         (evt_rd_data),
    .stat_rd_req         (stat_rd_req),
    .stat_rd_index       (stat_rd_index),
    .stat_rd_ack         (stat_rd_ack),
    .stat_rd_packets     (stat_rd_packets),
    .stat_rd_bytes       (stat_rd_bytes),
    .ctx_in_use          (ctx_in_use),
    .stale_count         (stale_count)
  );

endmodule
