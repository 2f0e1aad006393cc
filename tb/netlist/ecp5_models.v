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
