// Simple dual-port block RAM of 512 or 1024 words with the read data in the EBR output register.
// 512 words take PDPW16KD slices of 36 bits, 1024 words DP16KD slices of 18 bits.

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

(* blackbox *)
module DP16KD #(
  parameter int    DATA_WIDTH_A        = 18,
  parameter int    DATA_WIDTH_B        = 18,
  parameter string REGMODE_A           = "NOREG",
  parameter string REGMODE_B           = "NOREG",
  parameter string RESETMODE           = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A          = "0b000",
  parameter string CSDECODE_B          = "0b000",
  parameter string WRITEMODE_A         = "NORMAL",
  parameter string WRITEMODE_B         = "NORMAL",
  parameter string GSR                 = "ENABLED"
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule
`endif

module ebr_ram #(
  parameter int WIDTH = 72,        // a multiple of 36 for 512 words, of 18 for 1024
  parameter int DEPTH = 512,       // 512 or 1024
  localparam int AW   = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             we,
  input  logic [AW-1:0]    waddr,
  input  logic [WIDTH-1:0] wdata,
  input  logic             re,      // the read is used; checked in simulation only
  input  logic [AW-1:0]    raddr,
  output logic [WIDTH-1:0] rdata   // two cycles after raddr
);

  localparam int SLICE_WIDTH = DEPTH == 512 ? 36 : 18;
  localparam int SLICES      = WIDTH / SLICE_WIDTH;

  if (DEPTH != 512 && DEPTH != 1024) begin : bad_depth
    $error("ebr_ram: DEPTH must be 512 or 1024");
  end
  if (WIDTH != SLICE_WIDTH * SLICES) begin : bad_width
    $error("ebr_ram: WIDTH must be a multiple of 36 for 512 words and of 18 for 1024");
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
  // The slice loops are not nested in a generate block, so the 512-word
  // instance names stay g_slice[n].ram.
  for (genvar s = 0; s < (DEPTH == 512 ? SLICES : 0); s++) begin : g_slice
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

  // 1024 x 18 per slice: port A writes both bytes (ADA1 and ADA0 are the byte
  // enables), port B reads into its output register.
  for (genvar s = 0; s < (DEPTH == 1024 ? SLICES : 0); s++) begin : g_deep_slice
    logic [17:0] di, dout;
    logic [9:0]  wa, ra;

    assign di = wdata[18*s +: 18];
    assign wa = 10'(waddr);
    assign ra = 10'(raddr);
    assign rdata[18*s +: 18] = dout;

    DP16KD #(
      .DATA_WIDTH_A(18),
      .DATA_WIDTH_B(18),
      .REGMODE_A   ("NOREG"),
      .REGMODE_B   ("OUTREG"),
      .RESETMODE   ("SYNC"),
      .WRITEMODE_A ("READBEFOREWRITE"),
      .WRITEMODE_B ("READBEFOREWRITE"),
      .GSR         ("DISABLED")
    ) ram (
      .DIA17(di[17]), .DIA16(di[16]), .DIA15(di[15]), .DIA14(di[14]), .DIA13(di[13]), .DIA12(di[12]),
      .DIA11(di[11]), .DIA10(di[10]), .DIA9(di[9]), .DIA8(di[8]), .DIA7(di[7]), .DIA6(di[6]),
      .DIA5(di[5]), .DIA4(di[4]), .DIA3(di[3]), .DIA2(di[2]), .DIA1(di[1]), .DIA0(di[0]),
      .ADA13(wa[9]), .ADA12(wa[8]), .ADA11(wa[7]), .ADA10(wa[6]), .ADA9(wa[5]), .ADA8(wa[4]),
      .ADA7(wa[3]), .ADA6(wa[2]), .ADA5(wa[1]), .ADA4(wa[0]),
      .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
      .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(we), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
      .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
      .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
      .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
      .ADB13(ra[9]), .ADB12(ra[8]), .ADB11(ra[7]), .ADB10(ra[6]), .ADB9(ra[5]), .ADB8(ra[4]),
      .ADB7(ra[3]), .ADB6(ra[2]), .ADB5(ra[1]), .ADB4(ra[0]),
      .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
      .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .DOB17(dout[17]), .DOB16(dout[16]), .DOB15(dout[15]), .DOB14(dout[14]), .DOB13(dout[13]),
      .DOB12(dout[12]), .DOB11(dout[11]), .DOB10(dout[10]), .DOB9(dout[9]), .DOB8(dout[8]),
      .DOB7(dout[7]), .DOB6(dout[6]), .DOB5(dout[5]), .DOB4(dout[4]), .DOB3(dout[3]),
      .DOB2(dout[2]), .DOB1(dout[1]), .DOB0(dout[0])
    );
  end
`else
  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] latch;

  // Configured block RAMs start at zero
  initial for (int i = 0; i < DEPTH; i++) memory[i] = '0;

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
