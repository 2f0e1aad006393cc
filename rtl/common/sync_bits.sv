// Two-flop synchronizer for level signals and gray codes.
module sync_bits #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  (* async_reg = "true" *) logic [WIDTH-1:0] meta, stable;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      meta   <= RESET_VALUE;
      stable <= RESET_VALUE;
    end else begin
      meta   <= in;
      stable <= meta;
    end

  assign out = stable;

endmodule
