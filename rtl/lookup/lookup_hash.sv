// Bucket hash of the hashed variant, one register stage from label to hash.
module lookup_hash #(
  parameter bit WHICH = 1'b0
) (
  input  logic        clk,
  input  logic [19:0] label,
  input  logic [19:0] seed,
  output logic [19:0] hash
);

  always_ff @(posedge clk)
    hash <= mpls_hash_pkg::bucket_hash(WHICH, label, seed);

endmodule
