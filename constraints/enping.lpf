# REFERENCE CLOCK ON THE UPPER-LEFT PLL INPUT
LOCATE COMP "clk_ref" SITE "A4";
IOBUF PORT "clk_ref" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_ref" 25 MHZ;

# PHY 0 (LEFT)
LOCATE COMP "rgmii_rxc[0]" SITE "H2";
LOCATE COMP "rgmii_rx_ctl[0]" SITE "F1";
LOCATE COMP "rgmii_rxd[0]" SITE "G1";
LOCATE COMP "rgmii_rxd[1]" SITE "J4";
LOCATE COMP "rgmii_rxd[2]" SITE "J5";
LOCATE COMP "rgmii_rxd[3]" SITE "J3";
IOBUF PORT "rgmii_rxc[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[0]" SITE "K3";
LOCATE COMP "rgmii_tx_ctl[0]" SITE "K2";
LOCATE COMP "rgmii_txd[0]" SITE "J1";
LOCATE COMP "rgmii_txd[1]" SITE "H1";
LOCATE COMP "rgmii_txd[2]" SITE "K1";
LOCATE COMP "rgmii_txd[3]" SITE "K4";
IOBUF PORT "rgmii_txc[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
FREQUENCY PORT "rgmii_rxc[0]" 125 MHZ;

# PHY 1 (LEFT)
LOCATE COMP "rgmii_rxc[1]" SITE "G2";
LOCATE COMP "rgmii_rx_ctl[1]" SITE "K5";
LOCATE COMP "rgmii_rxd[4]" SITE "L4";
LOCATE COMP "rgmii_rxd[5]" SITE "L5";
LOCATE COMP "rgmii_rxd[6]" SITE "M5";
LOCATE COMP "rgmii_rxd[7]" SITE "M4";
IOBUF PORT "rgmii_rxc[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[1]" SITE "N5";
LOCATE COMP "rgmii_tx_ctl[1]" SITE "N4";
LOCATE COMP "rgmii_txd[4]" SITE "P5";
LOCATE COMP "rgmii_txd[5]" SITE "N3";
LOCATE COMP "rgmii_txd[6]" SITE "M3";
LOCATE COMP "rgmii_txd[7]" SITE "L3";
IOBUF PORT "rgmii_txc[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
FREQUENCY PORT "rgmii_rxc[1]" 125 MHZ;

# PHY 2 (LEFT)
LOCATE COMP "rgmii_rxc[2]" SITE "F2";
LOCATE COMP "rgmii_rx_ctl[2]" SITE "E2";
LOCATE COMP "rgmii_rxd[8]" SITE "F3";
LOCATE COMP "rgmii_rxd[9]" SITE "H3";
LOCATE COMP "rgmii_rxd[10]" SITE "H5";
LOCATE COMP "rgmii_rxd[11]" SITE "G5";
IOBUF PORT "rgmii_rxc[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[8]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[9]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[10]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[2]" SITE "H4";
LOCATE COMP "rgmii_tx_ctl[2]" SITE "E1";
LOCATE COMP "rgmii_txd[8]" SITE "D2";
LOCATE COMP "rgmii_txd[9]" SITE "D1";
LOCATE COMP "rgmii_txd[10]" SITE "C1";
LOCATE COMP "rgmii_txd[11]" SITE "C2";
IOBUF PORT "rgmii_txc[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
FREQUENCY PORT "rgmii_rxc[2]" 125 MHZ;

# PHY 3 (LEFT)
LOCATE COMP "rgmii_rxc[3]" SITE "G3";
LOCATE COMP "rgmii_rx_ctl[3]" SITE "B2";
LOCATE COMP "rgmii_rxd[12]" SITE "B1";
LOCATE COMP "rgmii_rxd[13]" SITE "A2";
LOCATE COMP "rgmii_rxd[14]" SITE "F5";
LOCATE COMP "rgmii_rxd[15]" SITE "E5";
IOBUF PORT "rgmii_rxc[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[12]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[13]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[14]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[3]" SITE "E3";
LOCATE COMP "rgmii_tx_ctl[3]" SITE "F4";
LOCATE COMP "rgmii_txd[12]" SITE "D3";
LOCATE COMP "rgmii_txd[13]" SITE "C3";
LOCATE COMP "rgmii_txd[14]" SITE "D5";
LOCATE COMP "rgmii_txd[15]" SITE "E4";
IOBUF PORT "rgmii_txc[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
FREQUENCY PORT "rgmii_rxc[3]" 125 MHZ;

# PHY MANAGEMENT (LEFT)
LOCATE COMP "mdc[0]" SITE "B3";
LOCATE COMP "mdio[0]" SITE "A3";
LOCATE COMP "phy_reset_n[0]" SITE "B4";
IOBUF PORT "mdc[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "mdio[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "phy_reset_n[0]" IO_TYPE=LVCMOS25;

# PHY 4 (RIGHT)
LOCATE COMP "rgmii_rxc[4]" SITE "J20";
LOCATE COMP "rgmii_rx_ctl[4]" SITE "K20";
LOCATE COMP "rgmii_rxd[16]" SITE "K19";
LOCATE COMP "rgmii_rxd[17]" SITE "K18";
LOCATE COMP "rgmii_rxd[18]" SITE "J18";
LOCATE COMP "rgmii_rxd[19]" SITE "H20";
IOBUF PORT "rgmii_rxc[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[16]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[17]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[18]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[19]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[4]" SITE "G19";
LOCATE COMP "rgmii_tx_ctl[4]" SITE "G20";
LOCATE COMP "rgmii_txd[16]" SITE "F20";
LOCATE COMP "rgmii_txd[17]" SITE "F19";
LOCATE COMP "rgmii_txd[18]" SITE "E20";
LOCATE COMP "rgmii_txd[19]" SITE "E19";
IOBUF PORT "rgmii_txc[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
FREQUENCY PORT "rgmii_rxc[4]" 125 MHZ;

# PHY 5 (RIGHT)
LOCATE COMP "rgmii_rxc[5]" SITE "J19";
LOCATE COMP "rgmii_rx_ctl[5]" SITE "D20";
LOCATE COMP "rgmii_rxd[20]" SITE "D19";
LOCATE COMP "rgmii_rxd[21]" SITE "C20";
LOCATE COMP "rgmii_rxd[22]" SITE "K17";
LOCATE COMP "rgmii_rxd[23]" SITE "K16";
IOBUF PORT "rgmii_rxc[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[20]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[21]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[22]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[23]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[5]" SITE "J16";
LOCATE COMP "rgmii_tx_ctl[5]" SITE "J17";
LOCATE COMP "rgmii_txd[20]" SITE "H17";
LOCATE COMP "rgmii_txd[21]" SITE "H18";
LOCATE COMP "rgmii_txd[22]" SITE "H16";
LOCATE COMP "rgmii_txd[23]" SITE "G16";
IOBUF PORT "rgmii_txc[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[20]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[21]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[22]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[23]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
FREQUENCY PORT "rgmii_rxc[5]" 125 MHZ;

# PHY MANAGEMENT (RIGHT)
LOCATE COMP "mdc[1]" SITE "G18";
LOCATE COMP "mdio[1]" SITE "F17";
LOCATE COMP "phy_reset_n[1]" SITE "F18";
IOBUF PORT "mdc[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "mdio[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "phy_reset_n[1]" IO_TYPE=LVCMOS25;

# PHY 6 (RIGHT)
LOCATE COMP "rgmii_rxc[6]" SITE "L19";
LOCATE COMP "rgmii_rx_ctl[6]" SITE "M20";
LOCATE COMP "rgmii_rxd[24]" SITE "M19";
LOCATE COMP "rgmii_rxd[25]" SITE "L16";
LOCATE COMP "rgmii_rxd[26]" SITE "L17";
LOCATE COMP "rgmii_rxd[27]" SITE "L18";
IOBUF PORT "rgmii_rxc[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[24]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[25]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[26]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[27]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[6]" SITE "M18";
LOCATE COMP "rgmii_tx_ctl[6]" SITE "N16";
LOCATE COMP "rgmii_txd[24]" SITE "M17";
LOCATE COMP "rgmii_txd[25]" SITE "N18";
LOCATE COMP "rgmii_txd[26]" SITE "P17";
LOCATE COMP "rgmii_txd[27]" SITE "N17";
IOBUF PORT "rgmii_txc[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[24]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[25]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[26]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[27]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
FREQUENCY PORT "rgmii_rxc[6]" 125 MHZ;

# PHY 7 (RIGHT)
LOCATE COMP "rgmii_rxc[7]" SITE "L20";
LOCATE COMP "rgmii_rx_ctl[7]" SITE "P16";
LOCATE COMP "rgmii_rxd[28]" SITE "R16";
LOCATE COMP "rgmii_rxd[29]" SITE "R17";
LOCATE COMP "rgmii_rxd[30]" SITE "T16";
LOCATE COMP "rgmii_rxd[31]" SITE "N19";
IOBUF PORT "rgmii_rxc[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[28]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[29]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[30]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[31]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[7]" SITE "N20";
LOCATE COMP "rgmii_tx_ctl[7]" SITE "P19";
LOCATE COMP "rgmii_txd[28]" SITE "P18";
LOCATE COMP "rgmii_txd[29]" SITE "P20";
LOCATE COMP "rgmii_txd[30]" SITE "R20";
LOCATE COMP "rgmii_txd[31]" SITE "T20";
IOBUF PORT "rgmii_txc[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[28]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[29]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[30]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[31]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
FREQUENCY PORT "rgmii_rxc[7]" 125 MHZ;

# SRAM (TOP)
LOCATE COMP "sram_clk" SITE "A6";
LOCATE COMP "sram_ce_n" SITE "B6";
LOCATE COMP "sram_we_n" SITE "E6";
LOCATE COMP "sram_adv_ld_n" SITE "D6";
LOCATE COMP "sram_addr[0]" SITE "E7";
LOCATE COMP "sram_addr[1]" SITE "D7";
LOCATE COMP "sram_addr[2]" SITE "C6";
LOCATE COMP "sram_addr[3]" SITE "C7";
LOCATE COMP "sram_addr[4]" SITE "E8";
LOCATE COMP "sram_addr[5]" SITE "D8";
LOCATE COMP "sram_addr[6]" SITE "C8";
LOCATE COMP "sram_addr[7]" SITE "B8";
LOCATE COMP "sram_addr[8]" SITE "A7";
LOCATE COMP "sram_addr[9]" SITE "A8";
LOCATE COMP "sram_addr[10]" SITE "D9";
LOCATE COMP "sram_addr[11]" SITE "E9";
LOCATE COMP "sram_addr[12]" SITE "C9";
LOCATE COMP "sram_addr[13]" SITE "D10";
LOCATE COMP "sram_addr[14]" SITE "E10";
LOCATE COMP "sram_addr[15]" SITE "B9";
LOCATE COMP "sram_addr[16]" SITE "C10";
LOCATE COMP "sram_addr[17]" SITE "A9";
LOCATE COMP "sram_addr[18]" SITE "B10";
LOCATE COMP "sram_addr[19]" SITE "A10";
LOCATE COMP "sram_dq[0]" SITE "A11";
LOCATE COMP "sram_dq[1]" SITE "B11";
LOCATE COMP "sram_dq[2]" SITE "C11";
LOCATE COMP "sram_dq[3]" SITE "D11";
LOCATE COMP "sram_dq[4]" SITE "E11";
LOCATE COMP "sram_dq[5]" SITE "B12";
LOCATE COMP "sram_dq[6]" SITE "C12";
LOCATE COMP "sram_dq[7]" SITE "D12";
LOCATE COMP "sram_dq[8]" SITE "E12";
LOCATE COMP "sram_dq[9]" SITE "A12";
LOCATE COMP "sram_dq[10]" SITE "A13";
LOCATE COMP "sram_dq[11]" SITE "B13";
LOCATE COMP "sram_dq[12]" SITE "C13";
LOCATE COMP "sram_dq[13]" SITE "D13";
LOCATE COMP "sram_dq[14]" SITE "E13";
LOCATE COMP "sram_dq[15]" SITE "A14";
LOCATE COMP "sram_dq[16]" SITE "C14";
LOCATE COMP "sram_dq[17]" SITE "D14";
LOCATE COMP "sram_dq[18]" SITE "E14";
LOCATE COMP "sram_dq[19]" SITE "A15";
LOCATE COMP "sram_dq[20]" SITE "B15";
LOCATE COMP "sram_dq[21]" SITE "C15";
LOCATE COMP "sram_dq[22]" SITE "D15";
LOCATE COMP "sram_dq[23]" SITE "E15";
LOCATE COMP "sram_dq[24]" SITE "A16";
LOCATE COMP "sram_dq[25]" SITE "B16";
LOCATE COMP "sram_dq[26]" SITE "C16";
LOCATE COMP "sram_dq[27]" SITE "D16";
LOCATE COMP "sram_dq[28]" SITE "B17";
LOCATE COMP "sram_dq[29]" SITE "C17";
LOCATE COMP "sram_dq[30]" SITE "A17";
LOCATE COMP "sram_dq[31]" SITE "B18";
LOCATE COMP "sram_dq[32]" SITE "A18";
LOCATE COMP "sram_dq[33]" SITE "B19";
LOCATE COMP "sram_dq[34]" SITE "A19";
LOCATE COMP "sram_dq[35]" SITE "B20";
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_ce_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_adv_ld_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_addr[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_addr[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_addr[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_addr[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_addr[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_addr[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_addr[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_addr[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_addr[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_addr[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_addr[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_addr[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_addr[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_addr[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_addr[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_addr[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_addr[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_addr[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_addr[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_addr[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[32]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[33]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[34]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[35]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# HOST PORT AND RESET (BOTTOM)
# The configuration flash keeps CSSPIN, MOSI, MISO, D2 and D3 of bank 8.
LOCATE COMP "spi_sck" SITE "R1";
LOCATE COMP "spi_cs_n" SITE "T1";
LOCATE COMP "spi_mosi" SITE "U1";
LOCATE COMP "spi_miso" SITE "V1";
LOCATE COMP "irq_n" SITE "U2";
LOCATE COMP "reset_n" SITE "T3";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33;
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33;
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33;
