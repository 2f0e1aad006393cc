// Two clock domains joined by a synchronized bit and a gray code, with synchronized pins and levels,
// and, when PLANT is set, a bare register and an unlisted synchronized bus.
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

  // GRAY CODE AND PIN LEVELS
  // The instance names are those of the design's tables in flow/crossings.py.
  logic [1:0] gray, gray_at_b, pins_at_b;

  always_ff @(posedge clk_a)
    if (din[1]) gray <= {gray[0], ~gray[1]};

  sync_bits #(.WIDTH(2)) sync_gray (.clk(clk_b), .rst_n(1'b1), .in(gray), .out(gray_at_b));
  sync_bits #(.WIDTH(2)) u_sync (.clk(clk_b), .rst_n(1'b1), .in(din[3:2]), .out(pins_at_b));

  // LEVELS FROM THE OWN CLOCK
  logic [1:0] levels, levels_at_b;

  always_ff @(posedge clk_b) levels <= din[1:0] ^ din[3:2];

  sync_bits #(.WIDTH(2)) sync_resets_seen (.clk(clk_b), .rst_n(1'b1), .in(levels), .out(levels_at_b));

  // PLANTED CROSSINGS
  // The count is sampled in clk_b without a synchronizer or a holding handshake,
  // and a binary count passes a synchronizer that neither table lists. The
  // clean sample is inverted so that Yosys cannot merge it with u_sync.
  logic [3:0] sampled;
  logic [1:0] binary, binary_at_b;

  always_ff @(posedge clk_b)
    if (PLANT) sampled <= count;
    else       sampled <= ~din;

  if (PLANT) begin : g_plant
    always_ff @(posedge clk_a) binary <= binary + 2'(din[0]);
    sync_bits #(.WIDTH(2)) sync_binary (.clk(clk_b), .rst_n(1'b1), .in(binary), .out(binary_at_b));
  end else begin : g_clean
    assign binary      = 2'b00;
    assign binary_at_b = 2'b00;
  end

  always_ff @(posedge clk_b)
    dout <= sampled ^ {gray_at_b ^ binary_at_b, pins_at_b ^ levels_at_b} ^ {3'd0, flag_at_b};

endmodule
