// Simulation models of the ECP5 cells that Yosys ships only as black boxes.
`timescale 1ns / 1ps

// DOUBLE-RATE I/O
// Same pairing as the RTL's own stand-in: Q0 is the rising-edge sample, Q1 the following falling-edge sample.
module IDDRX1F (input D, input SCLK, input RST, output reg Q0, output reg Q1);
  reg rise_capture, fall_capture;

  always @(posedge SCLK) rise_capture <= D;
  always @(negedge SCLK) fall_capture <= D;

  always @(posedge SCLK) begin
    Q0 <= rise_capture;
    Q1 <= fall_capture;
  end
endmodule

module ODDRX1F (input SCLK, input RST, input D0, input D1, output Q);
  reg rise_hold, fall_hold;

  always @(posedge SCLK) begin
    rise_hold <= D0;
    fall_hold <= D1;
  end

  assign Q = SCLK ? rise_hold : fall_hold;
endmodule

// DQ PIN CELL
// The preset register powers up set, as the configuration loads it, so the pin starts undriven.
module OFS1P3BX (input D, input SP, input SCLK, input PD, output reg Q);
  initial Q = 1'b1;

  always @(posedge SCLK or posedge PD)
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

module BB (input I, input T, output O, inout B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

// Yosys's own model compares T with z, which Verilator takes for a tristate port and rejects.
module TRELLIS_IO (inout B, input I, input T, output O);
  parameter DIR = "INPUT";

  generate
    if (DIR == "INPUT") begin : g_input
      assign B = 1'bz;
      assign O = B;
    end else if (DIR == "OUTPUT") begin : g_output
      assign B = T ? 1'bz : I;
      assign O = 1'bx;
    end else begin : g_bidir
      assign B = T ? 1'bz : I;
      assign O = B;
    end
  endgenerate
endmodule

// PLL
// The loop is not modelled. The reference period is measured, the outputs start together at lock
// and run at the frequencies the dividers give, with the phase settings ignored.
module EHXPLLL #(
  parameter CLKI_DIV        = 1,
  parameter CLKFB_DIV       = 1,
  parameter CLKOP_DIV       = 8,
  parameter CLKOS_DIV       = 8,
  parameter CLKOS2_DIV      = 8,
  parameter CLKOS3_DIV      = 8,
  parameter CLKOP_ENABLE    = "ENABLED",
  parameter CLKOS_ENABLE    = "DISABLED",
  parameter CLKOS2_ENABLE   = "DISABLED",
  parameter CLKOS3_ENABLE   = "DISABLED",
  parameter CLKOP_CPHASE    = 0,
  parameter CLKOS_CPHASE    = 0,
  parameter CLKOS2_CPHASE   = 0,
  parameter CLKOS3_CPHASE   = 0,
  parameter CLKOP_FPHASE    = 0,
  parameter CLKOS_FPHASE    = 0,
  parameter CLKOS2_FPHASE   = 0,
  parameter CLKOS3_FPHASE   = 0,
  parameter FEEDBK_PATH     = "CLKOP",
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter STDBY_ENABLE    = "DISABLED",
  parameter DPHASE_SOURCE   = "DISABLED",
  parameter PLLRST_ENA      = "DISABLED",
  parameter INTFB_WAKE      = "DISABLED"
) (
  input CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output reg CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK,
  output INTLOCK, REFCLK, CLKINTFB
);
  real reference_ns = 0.0;
  real last_edge_ns = -1.0;
  real vco_ns = 0.0;

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  always @(posedge CLKI) begin
    if (last_edge_ns >= 0.0) reference_ns = $realtime - last_edge_ns;
    last_edge_ns = $realtime;
  end

  // Only CLKOP feedback is modelled. LOCK falls after time 0, so that an asynchronous reset
  // it drives is seen by every process.
  initial begin
    CLKOP  = 1'b0;
    CLKOS  = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    #1.0 LOCK = 1'b0;
    if (FEEDBK_PATH != "CLKOP") begin
      $display("EHXPLLL model: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
      $finish;
    end
    repeat (16) @(posedge CLKI);
    vco_ns = reference_ns * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
    LOCK = 1'b1;
  end

  initial begin
    wait (LOCK);
    if (CLKOP_ENABLE == "ENABLED") forever #(vco_ns * CLKOP_DIV / 2.0) CLKOP = ~CLKOP;
  end

  initial begin
    wait (LOCK);
    if (CLKOS_ENABLE == "ENABLED") forever #(vco_ns * CLKOS_DIV / 2.0) CLKOS = ~CLKOS;
  end

  initial begin
    wait (LOCK);
    if (CLKOS2_ENABLE == "ENABLED") forever #(vco_ns * CLKOS2_DIV / 2.0) CLKOS2 = ~CLKOS2;
  end

  initial begin
    wait (LOCK);
    if (CLKOS3_ENABLE == "ENABLED") forever #(vco_ns * CLKOS3_DIV / 2.0) CLKOS3 = ~CLKOS3;
  end
endmodule

// BLOCK RAM
// Only the two shapes that Yosys maps memories to are modelled: 512 x 36 written on port A
// and read on port B, and 1024 x 18 on two read-write ports that read before they write,
// the latter also with the port B output register (ebr_ram).
// Any other setting, or an initial value, stops the simulation rather than run wrong.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INITVAL_00 = 320'h0;
  parameter INITVAL_01 = 320'h0;
  parameter INITVAL_02 = 320'h0;
  parameter INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0;
  parameter INITVAL_05 = 320'h0;
  parameter INITVAL_06 = 320'h0;
  parameter INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0;
  parameter INITVAL_09 = 320'h0;
  parameter INITVAL_0A = 320'h0;
  parameter INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0;
  parameter INITVAL_0D = 320'h0;
  parameter INITVAL_0E = 320'h0;
  parameter INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0;
  parameter INITVAL_11 = 320'h0;
  parameter INITVAL_12 = 320'h0;
  parameter INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0;
  parameter INITVAL_15 = 320'h0;
  parameter INITVAL_16 = 320'h0;
  parameter INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0;
  parameter INITVAL_19 = 320'h0;
  parameter INITVAL_1A = 320'h0;
  parameter INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0;
  parameter INITVAL_1D = 320'h0;
  parameter INITVAL_1E = 320'h0;
  parameter INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0;
  parameter INITVAL_21 = 320'h0;
  parameter INITVAL_22 = 320'h0;
  parameter INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0;
  parameter INITVAL_25 = 320'h0;
  parameter INITVAL_26 = 320'h0;
  parameter INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0;
  parameter INITVAL_29 = 320'h0;
  parameter INITVAL_2A = 320'h0;
  parameter INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0;
  parameter INITVAL_2D = 320'h0;
  parameter INITVAL_2E = 320'h0;
  parameter INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0;
  parameter INITVAL_31 = 320'h0;
  parameter INITVAL_32 = 320'h0;
  parameter INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0;
  parameter INITVAL_35 = 320'h0;
  parameter INITVAL_36 = 320'h0;
  parameter INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0;
  parameter INITVAL_39 = 320'h0;
  parameter INITVAL_3A = 320'h0;
  parameter INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0;
  parameter INITVAL_3D = 320'h0;
  parameter INITVAL_3E = 320'h0;
  parameter INITVAL_3F = 320'h0;

  localparam WIDE = DATA_WIDTH_A == 36;

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [35:0] wide_in = {dib, dia};

  reg  [8:0]  mem [0:2047];   // 9-bit bytes
  reg  [17:0] read_a, read_b, out_b;
  reg  [35:0] read_wide;
  integer     k;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? read_wide[17:0] : read_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
    WIDE ? read_wide[35:18] : REGMODE_B == "OUTREG" ? out_b : read_b;

  // Port B output register (1024 x 18 only): loads the array read on every
  // CLKB edge with OCEB, and RSTB clears it.
  initial out_b = 18'd0;
  always @(posedge CLKB or posedge RSTB)
    if (RSTB) out_b <= 18'd0;
    else if (OCEB) out_b <= read_b;

  initial begin
    if (!((DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) ||
          (DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18 && WRITEMODE_A == "READBEFOREWRITE"
           && WRITEMODE_B == "READBEFOREWRITE")) ||
        REGMODE_A != "NOREG" || (REGMODE_B != "NOREG" && !(REGMODE_B == "OUTREG" && !WIDE)) ||
        CLKAMUX != "CLKA" || CLKBMUX != "CLKB" ||
        CSDECODE_A != "0b000" || CSDECODE_B != "0b000") begin
      $display("DP16KD model: %m uses a setting that is not modelled");
      $finish;
    end
    if (|INITVAL_00 | |INITVAL_01 | |INITVAL_02 | |INITVAL_03 | |INITVAL_04 | |INITVAL_05 | |INITVAL_06 | |INITVAL_07 |
      |INITVAL_08 | |INITVAL_09 | |INITVAL_0A | |INITVAL_0B | |INITVAL_0C | |INITVAL_0D | |INITVAL_0E | |INITVAL_0F |
      |INITVAL_10 | |INITVAL_11 | |INITVAL_12 | |INITVAL_13 | |INITVAL_14 | |INITVAL_15 | |INITVAL_16 | |INITVAL_17 |
      |INITVAL_18 | |INITVAL_19 | |INITVAL_1A | |INITVAL_1B | |INITVAL_1C | |INITVAL_1D | |INITVAL_1E | |INITVAL_1F |
      |INITVAL_20 | |INITVAL_21 | |INITVAL_22 | |INITVAL_23 | |INITVAL_24 | |INITVAL_25 | |INITVAL_26 | |INITVAL_27 |
      |INITVAL_28 | |INITVAL_29 | |INITVAL_2A | |INITVAL_2B | |INITVAL_2C | |INITVAL_2D | |INITVAL_2E | |INITVAL_2F |
      |INITVAL_30 | |INITVAL_31 | |INITVAL_32 | |INITVAL_33 | |INITVAL_34 | |INITVAL_35 | |INITVAL_36 | |INITVAL_37 |
      |INITVAL_38 | |INITVAL_39 | |INITVAL_3A | |INITVAL_3B | |INITVAL_3C | |INITVAL_3D | |INITVAL_3E | |INITVAL_3F) begin
      $display("DP16KD model: %m has an initial value, which is not modelled");
      $finish;
    end
    for (k = 0; k < 2048; k = k + 1) mem[k] = 9'd0;
    read_a = 18'd0;
    read_b = 18'd0;
    read_wide = 36'd0;
  end

  // PORT A
  always @(posedge CLKA or posedge RSTA)
    if (RSTA) read_a <= 18'd0;
    else if (CEA) begin
      if (WIDE) begin
        if (WEA)
          for (k = 0; k < 4; k = k + 1)
            if (ada[k]) mem[{ada[13:5], 2'd0} + k] <= wide_in[9*k +: 9];
      end else begin
        read_a <= {mem[{ada[13:4], 1'b1}], mem[{ada[13:4], 1'b0}]};
        if (WEA)
          for (k = 0; k < 2; k = k + 1)
            if (ada[k]) mem[{ada[13:4], 1'b0} + k] <= dia[9*k +: 9];
      end
    end

  // PORT B
  always @(posedge CLKB or posedge RSTB)
    if (RSTB) begin
      read_b    <= 18'd0;
      read_wide <= 36'd0;
    end else if (CEB) begin
      if (WIDE) begin
        read_wide <= {mem[{adb[13:5], 2'd3}], mem[{adb[13:5], 2'd2}], mem[{adb[13:5], 2'd1}], mem[{adb[13:5], 2'd0}]};
      end else begin
        read_b <= {mem[{adb[13:4], 1'b1}], mem[{adb[13:4], 1'b0}]};
        if (WEB)
          for (k = 0; k < 2; k = k + 1)
            if (adb[k]) mem[{adb[13:4], 1'b0} + k] <= dib[9*k +: 9];
      end
    end
endmodule

// PSEUDO DUAL-PORT BLOCK RAM
// Only the 512 x 36 shape with the output register, as the ingress buffers use it. Configured
// block RAMs start at zero. Any other setting stops the simulation rather than run wrong.
module PDPW16KD (
  input  DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24,
  input  DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12,
  input  DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
  input  ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
  input  BE3, BE2, BE1, BE0, CEW, CLKW, CSW2, CSW1, CSW0,
  input  ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5,
  input  ADR4, ADR3, ADR2, ADR1, ADR0,
  input  CER, OCER, CLKR, CSR2, CSR1, CSR0, RST,
  output DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24,
  output DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12,
  output DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);
  parameter DATA_WIDTH_W = 36;
  parameter DATA_WIDTH_R = 36;
  parameter GSR = "ENABLED";
  parameter REGMODE = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_W = "0b000";
  parameter CSDECODE_R = "0b000";

  reg [35:0] memory [0:511];
  reg [35:0] latch, out_reg;
  integer i;

  wire [35:0] di = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24,
                    DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12,
                    DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
  wire [8:0] write_address = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
  wire [8:0] read_address  = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5};
  wire [35:0] dout = REGMODE == "OUTREG" ? out_reg : latch;

  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24,
          DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12,
          DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = dout;

  initial begin
    if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36 || (REGMODE != "OUTREG" && REGMODE != "NOREG")) begin
      $display("PDPW16KD model: unsupported setting DATA_WIDTH_W=%0d DATA_WIDTH_R=%0d REGMODE=%s",
               DATA_WIDTH_W, DATA_WIDTH_R, REGMODE);
      $finish;
    end
    for (i = 0; i < 512; i = i + 1) memory[i] = 36'd0;
    latch = 36'd0;
    out_reg = 36'd0;
  end

  always @(posedge CLKW)
    if (CEW && {CSW2, CSW1, CSW0} == 3'b000) begin
      if (BE0) memory[write_address][8:0]   <= di[8:0];
      if (BE1) memory[write_address][17:9]  <= di[17:9];
      if (BE2) memory[write_address][26:18] <= di[26:18];
      if (BE3) memory[write_address][35:27] <= di[35:27];
    end

  always @(posedge CLKR) begin
    if (CER && {CSR2, CSR1, CSR0} == 3'b000) latch <= memory[read_address];
    if (OCER) out_reg <= RST ? 36'd0 : latch;
  end
endmodule

// CLOCK BUFFER
module DCCA (input CLKI, input CE, output CLKO);
  assign CLKO = CE & CLKI;
endmodule
