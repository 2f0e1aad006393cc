// Pin cell of one SRAM data bit. The output register, the output enable register and the
// input register all sit in the I/O logic beside the pad, so the enable reaches the buffer
// over the I/O cell's own wire, whatever the placement of the fabric around it.

`ifdef SYNTHESIS
(* blackbox *)
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);
endmodule

(* blackbox *)
module OFS1P3BX (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q
);
endmodule
`endif

module sram_dq_cell (
  input  logic clk,
  input  logic data,        // driven on the pin for the next cycle
  input  logic release_pin, // 1 leaves the pin undriven for the next cycle
  output logic capture,     // pin sampled at a rising edge, presented one edge later
  inout  wire  pin
);

  logic pad_out, pad_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic fall_unused;        // the falling-edge sample is not needed
  /* verilator lint_on UNUSEDSIGNAL */

  ddr_out u_out_cell (.clk(clk), .rise(data), .fall(data), .pin(pad_out));
  ddr_in  u_in_cell  (.clk(clk), .pin(pad_in), .rise(capture), .fall(fall_unused));

`ifdef SYNTHESIS
  // nextpnr packs a flip-flop whose output reaches only the T input of a buffer into the
  // I/O logic as its tristate register. The preset form powers up undriven; PD is tied
  // low, so no reset releases the pin in the middle of a write data cycle.
  logic tristate;

  OFS1P3BX u_enable_cell (.D(release_pin), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(tristate));
  BB       u_pad         (.I(pad_out), .T(tristate), .O(pad_in), .B(pin));
`else
  /* verilator lint_off PROCASSINIT */
  logic tristate = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) tristate <= release_pin;

  assign pin    = tristate ? 1'bz : pad_out;
  assign pad_in = pin;
`endif

endmodule
