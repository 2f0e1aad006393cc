// Controller and arbiter of the external pipelined SRAM.
module sram_ctrl
  import mpls_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // lookup reads
  input  logic               rd_valid,
  output logic               rd_ready,
  input  sram_rd_req_t       rd_req,
  output logic               rsp_valid,
  output sram_rd_rsp_t       rsp,

  // host writes
  input  logic               wr_valid,
  output logic               wr_ready,
  input  logic [SRAM_AW-1:0] wr_addr,
  input  logic [SRAM_DW-1:0] wr_data,
  output logic               wr_done,          // one pulse per write completed
  output logic               wr_pending,

  // status
  output logic [31:0]        reads_issued,
  output logic [15:0]        write_wait_max,

  // pins
  output logic               sram_clk,
  output logic               sram_ce_n,
  output logic               sram_we_n,
  output logic               sram_adv_ld_n,
  output logic [SRAM_AW-1:0] sram_addr,
  inout  wire  [SRAM_DW-1:0] sram_dq
);

endmodule
