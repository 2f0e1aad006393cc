// Host block with its variant input tied by a parameter, as the top level ties it.
module host_tie import mpls_pkg::*; #(parameter bit VARIANT = 1'b0) (
  input logic reg_clk, reg_rst_n, core_clk, core_rst_n, lookup_rst_n, board_arst_n, spi_sck, spi_cs_n, spi_mosi,
  output logic spi_miso, spi_miso_enable, irq_n, output logic [1:0] mdc, inout wire [1:0] mdio, output logic [1:0] phy_reset_n,
  output port_cfg_t port_cfg [PORTS], input logic [PORTS-1:0] clock_good, rx_in_reset, clock_loss,
  output logic sram_wr_valid, input logic sram_wr_ready, output logic [SRAM_AW-1:0] sram_wr_addr, output logic [SRAM_DW-1:0] sram_wr_data,
  input logic sram_wr_done, sram_wr_pending, input logic [31:0] sram_reads_issued, input logic [15:0] sram_write_wait_max,
  output logic desc_wr_valid, input logic desc_wr_ready, output logic [5:0] desc_wr_index, output table_desc_t desc_wr_data,
  output logic rw_wr_valid, input logic rw_wr_ready, output logic [2:0] rw_wr_port, output logic [8:0] rw_wr_index, output rewrite_entry_t rw_wr_data,
  output logic imp_wr_valid, input logic imp_wr_ready, output logic [2:0] imp_wr_port, output logic [6:0] imp_wr_index, output imposition_entry_t imp_wr_data,
  output logic fence_req, input logic fence_busy, output logic evt_rd_req, output logic [7:0] evt_rd_addr, input logic evt_rd_ack, input logic [31:0] evt_rd_data,
  output logic stat_rd_req, output logic [11:0] stat_rd_index, input logic stat_rd_ack, input logic [31:0] stat_rd_packets, input logic [39:0] stat_rd_bytes,
  input logic [5:0] ctx_in_use, input logic [31:0] stale_count);
  host_block u_host (.*, .hashed_variant(VARIANT));
endmodule

