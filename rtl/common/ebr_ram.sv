// Simple dual-port block RAM of 512 words with the read data in the EBR output register.

`ifdef SYNTHESIS
(* blackbox *)
module PDPW16KD #(
  parameter int    DATA_WIDTH_W        = 36,
  parameter int    DATA_WIDTH_R        = 36,
  parameter string GSR                 = "ENABLED",
  parameter string REGMODE             = "NOREG",
  parameter string RESETMODE           = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_W          = "0b000",
  parameter string CSDECODE_R          = "0b000"
) (
  input  logic DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24,
  input  logic DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12,
  input  logic DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
  input  logic ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
  input  logic BE3, BE2, BE1, BE0, CEW, CLKW, CSW2, CSW1, CSW0,
  input  logic ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5,
  input  logic ADR4, ADR3, ADR2, ADR1, ADR0,
  input  logic CER, OCER, CLKR, CSR2, CSR1, CSR0, RST,
  output logic DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24,
  output logic DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12,
  output logic DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);
endmodule
`endif

module ebr_ram #(
  parameter int WIDTH = 72         // a multiple of 36
) (
  input  logic             clk,
  input  logic             we,
  input  logic [8:0]       waddr,
  input  logic [WIDTH-1:0] wdata,
  input  logic             re,      // the read is used; checked in simulation only
  input  logic [8:0]       raddr,
  output logic [WIDTH-1:0] rdata   // two cycles after raddr
);

  localparam int SLICES = WIDTH / 36;

  if (WIDTH != 36 * SLICES) begin : bad_width
    $error("ebr_ram: WIDTH must be a multiple of 36");
  end

`ifdef SYNTHESIS
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_re;
  assign unused_re = re;
  /* verilator lint_on UNUSEDSIGNAL */

  // The output register is placed in the EBR, which keeps the 4.3 ns clock to
  // output of the array latch out of the fabric paths. Every user keeps the
  // reads it uses (re) and its writes on different addresses, so no collision
  // logic is built.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [35:0] di, dout;

    assign di = wdata[36*s +: 36];
    assign rdata[36*s +: 36] = dout;

    PDPW16KD #(
      .DATA_WIDTH_W(36),
      .DATA_WIDTH_R(36),
      .GSR         ("DISABLED"),
      .REGMODE     ("OUTREG"),
      .RESETMODE   ("SYNC")
    ) ram (
      .DI35(di[35]), .DI34(di[34]), .DI33(di[33]), .DI32(di[32]), .DI31(di[31]), .DI30(di[30]),
      .DI29(di[29]), .DI28(di[28]), .DI27(di[27]), .DI26(di[26]), .DI25(di[25]), .DI24(di[24]),
      .DI23(di[23]), .DI22(di[22]), .DI21(di[21]), .DI20(di[20]), .DI19(di[19]), .DI18(di[18]),
      .DI17(di[17]), .DI16(di[16]), .DI15(di[15]), .DI14(di[14]), .DI13(di[13]), .DI12(di[12]),
      .DI11(di[11]), .DI10(di[10]), .DI9(di[9]), .DI8(di[8]), .DI7(di[7]), .DI6(di[6]),
      .DI5(di[5]), .DI4(di[4]), .DI3(di[3]), .DI2(di[2]), .DI1(di[1]), .DI0(di[0]),
      .ADW8(waddr[8]), .ADW7(waddr[7]), .ADW6(waddr[6]), .ADW5(waddr[5]), .ADW4(waddr[4]),
      .ADW3(waddr[3]), .ADW2(waddr[2]), .ADW1(waddr[1]), .ADW0(waddr[0]),
      .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
      .CEW(we), .CLKW(clk), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
      .ADR13(raddr[8]), .ADR12(raddr[7]), .ADR11(raddr[6]), .ADR10(raddr[5]), .ADR9(raddr[4]),
      .ADR8(raddr[3]), .ADR7(raddr[2]), .ADR6(raddr[1]), .ADR5(raddr[0]),
      .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
      .CER(1'b1), .OCER(1'b1), .CLKR(clk), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0), .RST(1'b0),
      .DO35(dout[35]), .DO34(dout[34]), .DO33(dout[33]), .DO32(dout[32]), .DO31(dout[31]),
      .DO30(dout[30]), .DO29(dout[29]), .DO28(dout[28]), .DO27(dout[27]), .DO26(dout[26]),
      .DO25(dout[25]), .DO24(dout[24]), .DO23(dout[23]), .DO22(dout[22]), .DO21(dout[21]),
      .DO20(dout[20]), .DO19(dout[19]), .DO18(dout[18]), .DO17(dout[17]), .DO16(dout[16]),
      .DO15(dout[15]), .DO14(dout[14]), .DO13(dout[13]), .DO12(dout[12]), .DO11(dout[11]),
      .DO10(dout[10]), .DO9(dout[9]), .DO8(dout[8]), .DO7(dout[7]), .DO6(dout[6]),
      .DO5(dout[5]), .DO4(dout[4]), .DO3(dout[3]), .DO2(dout[2]), .DO1(dout[1]), .DO0(dout[0])
    );
  end
`else
  logic [WIDTH-1:0] memory [512];
  logic [WIDTH-1:0] latch;

  // Configured block RAMs start at zero
  initial for (int i = 0; i < 512; i++) memory[i] = '0;

  always_ff @(posedge clk) begin
    if (we) memory[waddr] <= wdata;
    latch <= memory[raddr];
    rdata <= latch;
  end

  // The EBR returns undefined data when one address is written and read in the same cycle
  always_ff @(posedge clk)
    if (we && re && waddr == raddr) $error("ebr_ram: read and write of word %0d in one cycle", waddr);
`endif

endmodule
