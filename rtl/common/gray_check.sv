// Simulation check that a code read through sync_bits steps by at most one bit per source clock edge.
`ifndef SYNTHESIS
module gray_check #(
  parameter int WIDTH = 2
) (
  input logic             clk,   // source clock of the code
  input logic             live,  // low while the reading side ignores the code
  input logic [WIDTH-1:0] code
);

  // A step is checked only between two live edges, so a code that is zeroed
  // as its side goes down, by a reset or a restart, is not reported.
  logic [WIDTH-1:0] last;
  logic             last_live;

  initial last_live = 1'b0;

  // More than one bit changed when the change has a bit set below its highest
  // one. This form, not $countones, is read the same way by Icarus and Verilator.
  logic [WIDTH-1:0] step;
  assign step = code ^ last;

  always_ff @(posedge clk) begin
    if (live && last_live && (step & (step - 1'b1)) != '0)
      $error("gray_check: %m stepped from %b to %b in one edge", last, code);
    last      <= code;
    last_live <= live;
  end

endmodule
`endif
