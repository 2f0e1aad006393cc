// Two clock domains joined by a synchronized bit, a held word and, when PLANT is set, a bare register.
module crossing_probe #(
  parameter bit PLANT = 1'b0
) (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic [3:0] din,
  output logic [3:0] dout
);

  // LAUNCH SIDE
  logic       flag;
  logic [3:0] count;

  always_ff @(posedge clk_a) begin
    flag  <= din[0];
    count <= count + din;
  end

  // SYNCHRONIZED CROSSING
  logic flag_at_b;

  sync_bits #(.WIDTH(1)) sync_flag (.clk(clk_b), .rst_n(1'b1), .in(flag), .out(flag_at_b));

  // PLANTED CROSSING
  // The count is sampled in clk_b without a synchronizer or a holding handshake.
  logic [3:0] sampled;

  always_ff @(posedge clk_b)
    if (PLANT) sampled <= count;
    else       sampled <= din;

  always_ff @(posedge clk_b)
    dout <= sampled ^ {3'd0, flag_at_b};

endmodule
