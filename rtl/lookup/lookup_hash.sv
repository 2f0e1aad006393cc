// Bucket hash of the hashed variant, two register stages from label to hash.
module lookup_hash #(
  parameter bit WHICH = 1'b0
) (
  input  logic        clk,
  input  logic [19:0] label,
  input  logic [19:0] seed,
  output logic [19:0] hash
);

  logic [19:0] seeded;

  // Each S-box output bit is one LUT4 of its nibble, so the substitution
  // shares the second stage with the fixed XOR network.
  always_ff @(posedge clk) begin
    seeded <= mpls_hash_pkg::seeded_stage(WHICH, label, seed);
    hash   <= mpls_hash_pkg::mix_stage(WHICH, mpls_hash_pkg::substitute(seeded));
  end

endmodule
