// RGMII receive pins to one byte per rx_clk cycle.
module rgmii_rx (
  input  logic       clk,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,
  output logic [7:0] rx_byte,
  output logic       rx_dv,
  output logic       rx_er
);

  logic ctl_rise, ctl_fall;

  ddr_in ctl_cell (.clk(clk), .pin(rx_ctl), .rise(ctl_rise), .fall(ctl_fall));

  for (genvar i = 0; i < 4; i++) begin : data_cell
    ddr_in io (.clk(clk), .pin(rxd[i]), .rise(rx_byte[i]), .fall(rx_byte[i+4]));
  end

  // The falling edge carries RX_DV xor RX_ER
  assign rx_dv = ctl_rise;
  assign rx_er = ctl_rise ^ ctl_fall;

endmodule
