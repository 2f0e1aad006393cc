// Thirty-six SRAM data pins whose output enables come from the pin cells or from one fabric flop.
module turnaround_probe #(
  parameter bit FABRIC      = 1'b0, // one fabric flop drives every enable
  parameter bit OTHER_CLOCK = 1'b0  // that flop runs on dq_clk instead of core_clk
) (
  input  logic        core_clk,
  input  logic        dq_clk,
  inout  wire  [35:0] sram_dq,
  output logic        seen
);

  logic [7:0]  count;
  logic [35:0] data;
  logic [35:0] captured;
  logic        release_pins;

  // WRITE DATA AND RELEASE
  always_ff @(posedge core_clk) begin
    count        <= count + 8'd1;
    data         <= {data[34:0], count[7] ^ data[35]};
    release_pins <= count[2];
  end

  // PIN CELLS
  if (!FABRIC) begin : g_cells
    for (genvar i = 0; i < 36; i++) begin : g_bit
      sram_dq_cell u_cell (.clk(core_clk), .data(data[i]), .release_pin(release_pins),
                           .capture(captured[i]), .pin(sram_dq[i]));
    end
  end else begin : g_fabric
    logic drive = 1'b0;

    if (OTHER_CLOCK) begin : g_other
      always_ff @(posedge dq_clk) drive <= !drive;
    end else begin : g_core
      always_ff @(posedge core_clk) drive <= !release_pins;
    end

    assign sram_dq  = drive ? data : 'z;
    assign captured = sram_dq;
  end

  // READ DATA
  always_ff @(posedge core_clk) seen <= ^captured;

endmodule
