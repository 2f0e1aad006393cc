// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync #(
  parameter int STAGES = 3,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              arst_n,
  output logic [COPIES-1:0] rst_n
);

  (* async_reg = "true" *) logic [STAGES-2:0] chain;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) chain <= '0;
    else         chain <= {chain[STAGES-3:0], 1'b1};

  // LAST STAGE
  // The last stage is repeated once per copy, so each part of the die gets a
  // reset flop of its own that releases on the same edge as every other copy.
  // keep stops synthesis from merging the copies back into one flop.
  for (genvar index = 0; index < COPIES; index++) begin : g_copy
    (* keep = "true" *) logic copy;

    (* keep = "true" *)
    always_ff @(posedge clk or negedge arst_n)
      if (!arst_n) copy <= 1'b0;
      else         copy <= chain[STAGES-2];

    assign rst_n[index] = copy;
  end

endmodule
