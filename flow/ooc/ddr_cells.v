// Fabric stand-ins for the I/O double-rate cells and the clock buffer, used only in the out-of-context timing run.
module IDDRX1F (input D, input SCLK, input RST, output reg Q0, output reg Q1);
  reg rise, fall;
  always @(posedge SCLK) rise <= D;
  always @(negedge SCLK) fall <= D;
  always @(posedge SCLK) begin
    Q0 <= rise;
    Q1 <= fall;
  end
endmodule

module ODDRX1F (input SCLK, input RST, input D0, input D1, output Q);
  reg rise, fall;
  always @(posedge SCLK) begin
    rise <= D0;
    fall <= D1;
  end
  assign Q = rise ^ fall;
endmodule

module DCCA (input CLKI, input CE, output CLKO);
  assign CLKO = CLKI;
endmodule
