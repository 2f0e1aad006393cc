// Flip-flop primitive with no set or reset, as the host block instantiates it.
module TRELLIS_FF (input CLK, input LSR, input DI, output reg Q);
  parameter GSR = "DISABLED";
  parameter CEMUX = "1";
  parameter CLKMUX = "CLK";
  parameter LSRMUX = "LSR";
  parameter REGSET = "RESET";

  always @(posedge CLK) Q <= DI;
endmodule
