// PLL that derives the core, lookup and register clocks from the 25 MHz reference.
`ifdef SYNTHESIS
(* blackbox *)
module EHXPLLL #(
  parameter CLKI_DIV        = 1,
  parameter CLKFB_DIV       = 1,
  parameter CLKOP_DIV       = 8,
  parameter CLKOS_DIV       = 8,
  parameter CLKOS2_DIV      = 8,
  parameter CLKOP_ENABLE    = "ENABLED",
  parameter CLKOS_ENABLE    = "DISABLED",
  parameter CLKOS2_ENABLE   = "DISABLED",
  parameter CLKOS3_ENABLE   = "DISABLED",
  parameter CLKOP_CPHASE    = 0,
  parameter CLKOS_CPHASE    = 0,
  parameter CLKOS2_CPHASE   = 0,
  parameter CLKOP_FPHASE    = 0,
  parameter CLKOS_FPHASE    = 0,
  parameter CLKOS2_FPHASE   = 0,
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
  input  logic CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
endmodule
`endif

module clock_gen (
  input  logic clk_ref,
  output logic core_clk,     // 125 MHz
  output logic lookup_clk,   // 93.75 MHz
  output logic reg_clk,      // 50 MHz
  output logic locked
);

`ifdef SYNTHESIS

  // VCO 750 MHz = 25 MHz x CLKFB_DIV 5 x CLKOP_DIV 6
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "93.75" *)
  (* FREQUENCY_PIN_CLKOS2 = "50" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (6),
    .CLKOP_CPHASE     (5),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (8),
    .CLKOS_CPHASE     (7),
    .CLKOS_FPHASE     (0),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (15),
    .CLKOS2_CPHASE    (14),
    .CLKOS2_FPHASE    (0),
    .CLKOS3_ENABLE    ("DISABLED")
  ) u_pll (
    .CLKI         (clk_ref),
    .CLKFB        (core_clk),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (core_clk),
    .CLKOS        (lookup_clk),
    .CLKOS2       (reg_clk),
    .CLKOS3       (),
    .CLKINTFB     (),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       ()
  );

`else

  // BEHAVIOURAL CLOCKS
  // Periods are rounded to 1 ps. Lock follows 16 reference edges, so the testbench
  // does not need to model the loop.
  initial begin
    core_clk   = 1'b0;
    lookup_clk = 1'b0;
    reg_clk    = 1'b0;
    locked     = 1'b0;
    repeat (16) @(posedge clk_ref);
    locked = 1'b1;
  end

  always #4000ps  core_clk   = ~core_clk;
  always #5333ps  lookup_clk = ~lookup_clk;
  always #10000ps reg_clk    = ~reg_clk;

`endif

endmodule
