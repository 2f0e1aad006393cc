// Double-rate input cell of one RGMII receive pin.

`ifdef SYNTHESIS
(* blackbox *)
module IDDRX1F (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
endmodule
`endif

module ddr_in (
  input  logic clk,
  input  logic pin,
  output logic rise,    // sampled on the rising edge
  output logic fall     // sampled on the following falling edge
);

`ifdef SYNTHESIS
  IDDRX1F io_cell (.D(pin), .SCLK(clk), .RST(1'b0), .Q0(rise), .Q1(fall));
`else
  logic rise_capture, fall_capture;

  always_ff @(posedge clk) rise_capture <= pin;
  always_ff @(negedge clk) fall_capture <= pin;

  always_ff @(posedge clk) begin
    rise <= rise_capture;
    fall <= fall_capture;
  end
`endif

endmodule
