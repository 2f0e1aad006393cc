// Synthesized netlist under the top-level name, with the few internal signals the testbench probes.
module enping_top
  import mpls_pkg::*;
#(
  parameter bit HASHED = 1'b1   // fixed by the netlist, kept for the testbench
) (
  input  logic        clk_ref,
  input  logic        reset_n,
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,
  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio,
  output logic [1:0]  phy_reset_n,
  output logic        sram_clk,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic [19:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n
);

  timeunit 1ns;
  timeprecision 1ps;

  enping_netlist u_net (.*);

  // PROBES
  // Each unit keeps its own module in the netlist, so a probe names the escaped instance and
  // then the escaped net inside it. Synthesis renames most registers and leaves some old names on dead wires, so only
  // core_clk, the PLL lock and the receive resets are taken from the netlist. A port counts
  // as clock good once its receive domain leaves reset, a few rx_clk cycles after
  // clock_good. The domain resets are taken as released 1 us after the board reset and the
  // lock, against three cycles of the slowest clock. The report figures that need other
  // signals read zero.
  wire core_arst_n   = 1'b1;   // forced by domain reset cases, which cannot run here
  wire lookup_arst_n = 1'b1;
  wire reg_arst_n    = 1'b1;
  logic released = 1'b0;
  wire  core_rst_n   = released;
  wire  lookup_rst_n = released;
  wire  reg_rst_n    = released;

  initial begin
    wait (reset_n && u_net.\u_clocks.locked );
    #1000.0 released = 1'b1;
  end

  wire [PORTS-1:0] port_good = {
    u_net.\g_port[7].u_mac .\rx.rst_n , u_net.\g_port[6].u_mac .\rx.rst_n ,
    u_net.\g_port[5].u_mac .\rx.rst_n , u_net.\g_port[4].u_mac .\rx.rst_n ,
    u_net.\g_port[3].u_mac .\rx.rst_n , u_net.\g_port[2].u_mac .\rx.rst_n ,
    u_net.\g_port[1].u_mac .\rx.rst_n , u_net.\g_port[0].u_mac .\rx.rst_n };

  if (1) begin : u_ingress
    wire   clk       = u_net.core_clk;
    wire   rst_n     = released;
    wire   bus_valid = 1'b0;
    beat_t bus_beat;
    assign bus_beat = '0;
  end

  if (1) begin : u_lookup
    wire       lookup_rst_n = released;
    wire [5:0] ctx_in_use   = '0;
  end

  if (1) begin : u_host
    wire reg_rst_n = released;
  end

  if (1) begin : u_sram
    wire [31:0] reads_issued   = '0;
    wire [15:0] write_wait_max = '0;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    if (1) begin : u_mac
      wire clock_good = port_good[p];
    end
  end

endmodule
