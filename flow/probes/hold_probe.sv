// Register pair whose capture clock runs through a fabric delay line behind its launch clock.
(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A, B, C, D,
  output logic Z
);
endmodule

module hold_probe #(
  parameter int DELAY_LUTS = 12
) (
  input  logic clk,
  input  logic din,
  output logic dout
);

  // CAPTURE CLOCK DELAY LINE
  // Each stage is a kept LUT4 that passes its A input, so synthesis cannot fold the chain.
  (* keep *) logic [DELAY_LUTS:0] clk_tap;

  assign clk_tap[0] = clk;

  for (genvar i = 0; i < DELAY_LUTS; i++) begin : g_delay
    (* keep *) LUT4 #(.INIT(16'hAAAA)) u_lut (.A(clk_tap[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_tap[i+1]));
  end

  logic clk_late, launch, capture;

  assign clk_late = clk_tap[DELAY_LUTS];

  // LAUNCH AND CAPTURE
  always_ff @(posedge clk)      launch  <= din;
  always_ff @(posedge clk_late) capture <= launch;
  always_ff @(posedge clk)      dout    <= capture;

endmodule
