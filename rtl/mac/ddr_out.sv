// Double-rate output cell of one RGMII transmit pin.

`ifdef SYNTHESIS
(* blackbox *)
module ODDRX1F (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
endmodule
`endif

module ddr_out (
  input  logic clk,
  input  logic rise,    // driven while clk is high
  input  logic fall,    // driven while clk is low
  output logic pin
);

`ifdef SYNTHESIS
  ODDRX1F io_cell (.SCLK(clk), .RST(1'b0), .D0(rise), .D1(fall), .Q(pin));
`else
  logic rise_hold, fall_hold;

  always_ff @(posedge clk) begin
    rise_hold <= rise;
    fall_hold <= fall;
  end

  assign pin = clk ? rise_hold : fall_hold;
`endif

endmodule
