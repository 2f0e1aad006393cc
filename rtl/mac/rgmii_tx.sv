// RGMII transmit pins from one byte per core_clk cycle.
module rgmii_tx (
  input  logic       clk,
  input  logic [7:0] tx_byte,
  input  logic       tx_en,
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd
);

  // TXC leaves edge-aligned with the data, the PHY adds the delay
  ddr_out clock_cell (.clk(clk), .rise(1'b1), .fall(1'b0), .pin(txc));

  // TX_ER is never sent, so both edges carry TX_EN
  ddr_out ctl_cell (.clk(clk), .rise(tx_en), .fall(tx_en), .pin(tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : data_cell
    ddr_out io (.clk(clk), .rise(tx_byte[i]), .fall(tx_byte[i+4]), .pin(txd[i]));
  end

endmodule
