// SRAM clock and data cells and every RGMII transmit cell on one global clock, on the engine's own pins.
module skew_probe (
  input  logic        clk,
  input  logic [1:0]  sram_dq,
  output logic        sram_clk,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd
);

  logic [1:0]  rise;
  logic [1:0]  fall;
  logic [47:0] state;

  // SRAM CELLS
  ddr_out u_sram_clk (.clk, .rise(1'b0), .fall(1'b1), .pin(sram_clk));

  for (genvar i = 0; i < 2; i++) begin : g_dq
    ddr_in u_dq (.clk, .pin(sram_dq[i]), .rise(rise[i]), .fall(fall[i]));
  end

  always_ff @(posedge clk) state <= {state[46:0], ^rise ^ ^fall};

  // TRANSMIT CELLS
  for (genvar p = 0; p < 8; p++) begin : g_port
    ddr_out u_txc (.clk, .rise(1'b1), .fall(1'b0), .pin(rgmii_txc[p]));
    ddr_out u_tx_ctl (.clk, .rise(state[6*p]), .fall(state[6*p+1]), .pin(rgmii_tx_ctl[p]));
    for (genvar i = 0; i < 4; i++) begin : g_txd
      ddr_out u_txd (.clk, .rise(state[6*p+2+i]), .fall(state[6*p+i]), .pin(rgmii_txd[4*p+i]));
    end
  end

endmodule
