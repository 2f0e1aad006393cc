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
  output logic        spi_miso,
  output logic        irq_n
);

endmodule
