// Lookup engine of either variant with its crossings to core_clk.
module lookup_top
  import mpls_pkg::*;
#(
  parameter bit HASHED = 1'b1
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          lookup_clk,
  input  logic          lookup_rst_n,

  // requests and decisions, core_clk
  input  logic          lk_valid,
  output logic          lk_ready,
  input  lookup_req_t   lk_req,
  output logic          dec_valid,
  input  logic          dec_ready,
  output lookup_dec_t   dec,

  // SRAM reads, core_clk
  output logic          sram_rd_valid,
  input  logic          sram_rd_ready,
  output sram_rd_req_t  sram_rd,
  input  logic          sram_rsp_valid,
  input  sram_rd_rsp_t  sram_rsp,

  // descriptor writes, core_clk
  input  logic          desc_wr_valid,
  output logic          desc_wr_ready,
  input  logic [5:0]    desc_wr_index,
  input  table_desc_t   desc_wr_data,

  // status, core_clk
  output logic [5:0]    ctx_in_use,
  output logic [31:0]   stale_count
);

endmodule
