// One RGMII port: receive and transmit MAC, receive crossing and clock monitor.
module mac_port
  import mpls_pkg::*;
(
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
  input  logic       tx_valid,
  output logic       tx_ready,
  input  beat_t      tx_beat,
  output logic       clock_good,
  output logic       rx_in_reset,
  output logic       clock_loss     // one-cycle pulse per loss
);

endmodule
