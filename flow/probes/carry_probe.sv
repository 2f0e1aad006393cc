// Registered adder whose carry chain sets the worst path of its clock.
module carry_probe (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] sum
);

  logic [15:0] a_held;
  logic [15:0] b_held;

  always_ff @(posedge clk) begin
    a_held <= a;
    b_held <= b;
    sum    <= a_held + b_held;
  end

endmodule
