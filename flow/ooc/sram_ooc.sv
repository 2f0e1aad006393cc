// Pin wrapper that times sram_ctrl on its own with the SRAM bus on its real pins.
module sram_ooc
  import mpls_pkg::*;
(
  input  logic               clk,
  input  logic               arst_n,
  input  logic               serial_in,
  output logic               serial_out,
  output logic               sram_clk,
  output logic               sram_ce_n,
  output logic               sram_we_n,
  output logic               sram_adv_ld_n,
  output logic [SRAM_AW-1:0] sram_addr,
  inout  wire  [SRAM_DW-1:0] sram_dq
);

  logic rst_n;
  logic rd_valid, rd_ready, rsp_valid;
  sram_rd_req_t rd_req;
  sram_rd_rsp_t rsp;
  logic wr_valid, wr_ready, wr_done, wr_pending;
  logic [SRAM_AW-1:0] wr_addr;
  logic [SRAM_DW-1:0] wr_data;
  logic [31:0] reads_issued;
  logic [15:0] write_wait_max;

  reset_sync u_reset (.clk(clk), .arst_n(arst_n), .rst_n(rst_n));

  // INPUT SHIFT REGISTER
  localparam int IN_WIDTH = $bits({rd_valid, rd_req, wr_valid, wr_addr, wr_data});
  logic [IN_WIDTH-1:0] in_shift;

  always_ff @(posedge clk) in_shift <= {in_shift[IN_WIDTH-2:0], serial_in};
  assign {rd_valid, rd_req, wr_valid, wr_addr, wr_data} = in_shift;

  // OUTPUT PARITY TREE
  // Every output feeds a registered parity tree, so none is trimmed and none adds a long path.
  localparam int OUT_WIDTH = $bits({rd_ready, rsp_valid, rsp, wr_ready, wr_done, wr_pending, reads_issued, write_wait_max});
  localparam int GROUPS = (OUT_WIDTH + 15) / 16;
  logic [16*GROUPS-1:0] out_reg;
  logic [GROUPS-1:0] folded;

  always_ff @(posedge clk) begin
    out_reg <= (16*GROUPS)'({rd_ready, rsp_valid, rsp, wr_ready, wr_done, wr_pending, reads_issued, write_wait_max});
    for (int g = 0; g < GROUPS; g++) folded[g] <= ^out_reg[16*g +: 16];
    serial_out <= ^folded;
  end

  sram_ctrl u_sram (.*);

endmodule
