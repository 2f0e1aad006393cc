// SPI host port, register bus, table-update path and MDIO masters.
module host_block
  import mpls_pkg::*;
#(
  parameter bit HASHED = 1'b1
) (
  input  logic               reg_clk,
  input  logic               reg_rst_n,
  input  logic               core_clk,
  input  logic               core_rst_n,

  // host pins
  input  logic               spi_sck,
  input  logic               spi_cs_n,
  input  logic               spi_mosi,
  output logic               spi_miso,
  output logic               irq_n,
  output logic [1:0]         mdc,
  inout  wire  [1:0]         mdio,
  output logic [1:0]         phy_reset_n,

  // port configuration and status, core_clk
  output port_cfg_t          port_cfg [PORTS],
  input  logic [PORTS-1:0]   clock_good,
  input  logic [PORTS-1:0]   rx_in_reset,
  input  logic [PORTS-1:0]   clock_loss,

  // SRAM writes and status, core_clk
  output logic               sram_wr_valid,
  input  logic               sram_wr_ready,
  output logic [SRAM_AW-1:0] sram_wr_addr,
  output logic [SRAM_DW-1:0] sram_wr_data,
  input  logic               sram_wr_done,
  input  logic               sram_wr_pending,
  input  logic [31:0]        sram_reads_issued,
  input  logic [15:0]        sram_write_wait_max,

  // table commits, core_clk
  output logic               desc_wr_valid,
  input  logic               desc_wr_ready,
  output logic [5:0]         desc_wr_index,
  output table_desc_t        desc_wr_data,
  output logic               rw_wr_valid,
  input  logic               rw_wr_ready,
  output logic [2:0]         rw_wr_port,
  output logic [8:0]         rw_wr_index,
  output rewrite_entry_t     rw_wr_data,
  output logic               imp_wr_valid,
  input  logic               imp_wr_ready,
  output logic [2:0]         imp_wr_port,
  output logic [6:0]         imp_wr_index,
  output imposition_entry_t  imp_wr_data,

  // drain fence, core_clk
  output logic               fence_req,
  input  logic               fence_busy,

  // counter reads, core_clk
  output logic               evt_rd_req,
  output logic [7:0]         evt_rd_addr,
  input  logic               evt_rd_ack,
  input  logic [31:0]        evt_rd_data,
  output logic               stat_rd_req,
  output logic [11:0]        stat_rd_index,
  input  logic               stat_rd_ack,
  input  logic [31:0]        stat_rd_packets,
  input  logic [39:0]        stat_rd_bytes,

  // lookup status, core_clk
  input  logic [5:0]         ctx_in_use,
  input  logic [31:0]        stale_count
);

endmodule
