// Pin wrapper that times host_block on its own with the SPI and PHY management pins in place.
module host_ooc
  import mpls_pkg::*;
(
  input  logic       core_clk,
  input  logic       reg_clk,
  input  logic       arst_n,
  input  logic       serial_in,
  output logic       serial_out,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output wire        spi_miso,
  output logic       irq_n,
  output logic [1:0] mdc,
  inout  wire  [1:0] mdio,
  output logic [1:0] phy_reset_n
);

  logic core_rst_n, reg_rst_n, lookup_rst_n;
  port_cfg_t port_cfg [PORTS];
  logic [PORTS-1:0] clock_good, rx_in_reset, clock_loss;
  logic sram_wr_valid, sram_wr_ready, sram_wr_done, sram_wr_pending;
  logic [SRAM_AW-1:0] sram_wr_addr;
  logic [SRAM_DW-1:0] sram_wr_data;
  logic [31:0] sram_reads_issued;
  logic [15:0] sram_write_wait_max;
  logic desc_wr_valid, desc_wr_ready;
  logic [5:0] desc_wr_index;
  table_desc_t desc_wr_data;
  logic rw_wr_valid, rw_wr_ready;
  logic [2:0] rw_wr_port;
  logic [8:0] rw_wr_index;
  rewrite_entry_t rw_wr_data;
  logic imp_wr_valid, imp_wr_ready;
  logic [2:0] imp_wr_port;
  logic [6:0] imp_wr_index;
  imposition_entry_t imp_wr_data;
  logic fence_req, fence_busy;
  logic evt_rd_req, evt_rd_ack;
  logic [7:0] evt_rd_addr;
  logic [31:0] evt_rd_data;
  logic stat_rd_req, stat_rd_ack;
  logic [11:0] stat_rd_index;
  logic [31:0] stat_rd_packets;
  logic [39:0] stat_rd_bytes;
  logic [5:0] ctx_in_use;
  logic [31:0] stale_count;

  reset_sync u_core_reset (.clk(core_clk), .arst_n(arst_n), .rst_n(core_rst_n));
  reset_sync u_reg_reset (.clk(reg_clk), .arst_n(arst_n), .rst_n(reg_rst_n));
  assign lookup_rst_n = core_rst_n;   // only RESET_SEEN bit 1 reads it

  // INPUT SHIFT REGISTER
  localparam int IN_WIDTH = $bits({clock_good, rx_in_reset, clock_loss, sram_wr_ready, sram_wr_done,
                                   sram_wr_pending, sram_reads_issued, sram_write_wait_max, desc_wr_ready,
                                   rw_wr_ready, imp_wr_ready, fence_busy, evt_rd_ack, stat_rd_ack, evt_rd_data,
                                   stat_rd_packets, stat_rd_bytes, ctx_in_use, stale_count});
  logic [IN_WIDTH-1:0] in_shift;

  always_ff @(posedge core_clk) in_shift <= {in_shift[IN_WIDTH-2:0], serial_in};
  assign {clock_good, rx_in_reset, clock_loss, sram_wr_ready, sram_wr_done, sram_wr_pending, sram_reads_issued,
          sram_write_wait_max, desc_wr_ready, rw_wr_ready, imp_wr_ready, fence_busy, evt_rd_ack, stat_rd_ack,
          evt_rd_data, stat_rd_packets, stat_rd_bytes, ctx_in_use, stale_count} = in_shift;

  // OUTPUT PARITY TREE
  // Every output feeds a registered parity tree, so none is trimmed and none adds a long path.
  localparam int CFG_WIDTH = PORTS * $bits(port_cfg_t);
  logic [CFG_WIDTH-1:0] cfg_flat;

  always_comb
    for (int p = 0; p < PORTS; p++) cfg_flat[p*$bits(port_cfg_t) +: $bits(port_cfg_t)] = port_cfg[p];

  localparam int OUT_WIDTH = $bits({cfg_flat, sram_wr_valid, sram_wr_addr, sram_wr_data, desc_wr_valid,
                                    desc_wr_index, desc_wr_data, rw_wr_valid, rw_wr_port, rw_wr_index, rw_wr_data,
                                    imp_wr_valid, imp_wr_port, imp_wr_index, imp_wr_data, fence_req, evt_rd_req,
                                    evt_rd_addr, stat_rd_req, stat_rd_index});
  localparam int GROUPS = (OUT_WIDTH + 15) / 16;
  logic [16*GROUPS-1:0] out_reg;
  logic [GROUPS-1:0] folded;

  always_ff @(posedge core_clk) begin
    out_reg <= (16*GROUPS)'({cfg_flat, sram_wr_valid, sram_wr_addr, sram_wr_data, desc_wr_valid, desc_wr_index, desc_wr_data,
                rw_wr_valid, rw_wr_port, rw_wr_index, rw_wr_data, imp_wr_valid, imp_wr_port, imp_wr_index,
                imp_wr_data, fence_req, evt_rd_req, evt_rd_addr, stat_rd_req, stat_rd_index});
    for (int g = 0; g < GROUPS; g++) folded[g] <= ^out_reg[16*g +: 16];
    serial_out <= ^folded;
  end

  logic spi_miso_data, spi_miso_enable;

  assign spi_miso = spi_miso_enable ? spi_miso_data : 1'bz;

  host_block u_host (.*, .board_arst_n(arst_n), .spi_miso(spi_miso_data), .hashed_variant(1'b1));

endmodule
