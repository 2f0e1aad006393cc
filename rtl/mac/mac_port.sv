// One RGMII port: receive and transmit MAC, receive crossing and clock monitor.

`ifdef SYNTHESIS
(* blackbox *)
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);
endmodule
`endif

module mac_port
  import mpls_pkg::*;
#(
  parameter int CLOCK_WINDOW       = 1024,  // core_clk cycles per clock check
  parameter int CLOCK_TOLERANCE    = 20,
  parameter int CLOCK_GOOD_WINDOWS = 16
) (
  input  logic       arst_n,        // board reset and PLL lock, asynchronous

  // RGMII
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,

  // core_clk side
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       rx_valid,
  input  logic       rx_ready,
  output beat_t      rx_beat,       // always well formed: sof ... eof
  output logic       rx_fifo_full,  // one-cycle pulse per frame skipped at a full receive FIFO
  input  logic       tx_valid,
  output logic       tx_ready,
  input  beat_t      tx_beat,
  output logic       clock_good,
  output logic       rx_in_reset,
  output logic       clock_loss     // one-cycle pulse per loss
);

  // CLOCK MONITOR AND RX_CLK RESET
  logic rx_clk, rx_rst_n_at_core;
  /* verilator lint_off SYNCASYNCNET */  // the rx_clk reset is also sampled in core_clk for status
  logic rx_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  // RECEIVE CLOCK BUFFER
  // The receive clock gets its global buffer here instead of from nextpnr's promotion.
  // nextpnr-ecp5 0.11.1 routes its own promoted clocks first and reaches block RAM clock
  // pins only from globals 0 to 7, so with eight promoted receive clocks and reg_clk
  // ahead of them it left core_clk and lookup_clk unrouted. Buffers from the netlist
  // are routed after the promoted ones.
`ifdef SYNTHESIS
  DCCA rx_clock_buffer (.CLKI(rgmii_rxc), .CE(1'b1), .CLKO(rx_clk));
`else
  assign rx_clk = rgmii_rxc;
`endif

  clock_monitor #(
    .WINDOW_CYCLES(CLOCK_WINDOW),
    .TOLERANCE    (CLOCK_TOLERANCE),
    .GOOD_WINDOWS (CLOCK_GOOD_WINDOWS)
  ) monitor (
    .rx_clk    (rx_clk),
    .core_clk  (core_clk),
    .rst_n     (core_rst_n),
    .clock_good(clock_good),
    .clock_loss(clock_loss)
  );

  reset_sync rx_reset (.clk(rx_clk), .arst_n(arst_n && clock_good), .rst_n(rx_rst_n));

  sync_bits #(.WIDTH(1)) sync_rx_reset (.clk(core_clk), .rst_n(core_rst_n), .in(rx_rst_n), .out(rx_rst_n_at_core));


  assign rx_in_reset = !rx_rst_n_at_core;

  // RECEIVE
  logic [7:0] rx_byte;
  logic       rx_dv, rx_er;
  logic       wr_valid, wr_ready, wr_running;
  beat_t      wr_beat;
  logic [3:0] skipped_gray;

  rgmii_rx rx_pins (
    .clk    (rx_clk),
    .rx_ctl (rgmii_rx_ctl),
    .rxd    (rgmii_rxd),
    .rx_byte(rx_byte),
    .rx_dv  (rx_dv),
    .rx_er  (rx_er)
  );

  mac_rx rx (
    .clk       (rx_clk),
    .rst_n     (rx_rst_n),
    .rx_byte   (rx_byte),
    .rx_dv     (rx_dv),
    .rx_er     (rx_er),
    .wr_valid  (wr_valid),
    .wr_ready  (wr_ready),
    .wr_running(wr_running),
    .wr_beat   (wr_beat),
    .skipped_gray(skipped_gray)
  );

  // RECEIVE CROSSING
  logic  fifo_valid, fifo_ready, fifo_running;
  beat_t fifo_beat;

  cdc_fifo #(.WIDTH($bits(beat_t)), .ADDR_WIDTH(4)) rx_fifo (
    .wr_clk    (rx_clk),
    .wr_rst_n  (rx_rst_n),
    .wr_valid  (wr_valid),
    .wr_ready  (wr_ready),
    .wr_data   (wr_beat),
    .wr_running(wr_running),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_rst_n),
    .rd_valid  (fifo_valid),
    .rd_ready  (fifo_ready),
    .rd_data   (fifo_beat),
    .rd_running(fifo_running)
  );

  mac_rx_stream rx_stream (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .fifo_valid  (fifo_valid),
    .fifo_ready  (fifo_ready),
    .fifo_beat   (fifo_beat),
    .fifo_running(fifo_running),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_beat     (rx_beat)
  );

  // SKIPPED FRAMES
  // The gray count of skipped frames is sampled in core_clk, and every step
  // gives one rx_fifo_full pulse. The count is realigned in the first cycle
  // after a core_clk reset, so frames skipped during the reset are not counted,
  // like every other frame lost to it.
  logic [3:0] skipped_sample, skipped_now, skipped_seen;
  logic       primed;

  sync_bits #(.WIDTH(4)) sync_skipped (.clk(core_clk), .rst_n(1'b1), .in(skipped_gray), .out(skipped_sample));

  always_comb
    for (int i = 0; i < 4; i++) skipped_now[i] = ^(skipped_sample >> i);

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      primed       <= 1'b0;
      rx_fifo_full <= 1'b0;
    end else begin
      primed       <= 1'b1;
      rx_fifo_full <= primed && skipped_seen != skipped_now;
    end

  always_ff @(posedge core_clk)
    if (!primed)                           skipped_seen <= skipped_now;
    else if (skipped_seen != skipped_now) skipped_seen <= skipped_seen + 1'b1;

  // TRANSMIT
  logic [7:0] tx_byte;
  logic       tx_en;

  mac_tx tx (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_beat (tx_beat),
    .tx_byte (tx_byte),
    .tx_en   (tx_en)
  );

  rgmii_tx tx_pins (
    .clk    (core_clk),
    .tx_byte(tx_byte),
    .tx_en  (tx_en),
    .txc    (rgmii_txc),
    .tx_ctl (rgmii_tx_ctl),
    .txd    (rgmii_txd)
  );

`ifndef SYNTHESIS
  // GRAY CHECK
  gray_check #(.WIDTH(4)) check_skipped_gray (.clk(rx_clk), .live(1'b1), .code(skipped_gray));
`endif

endmodule
