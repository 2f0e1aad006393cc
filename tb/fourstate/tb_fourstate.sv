// Four-state check that no control output of the engine is unknown once reset has ended.
`timescale 1ns / 1ps

module tb_fourstate;

  localparam real RUN_NS     = 60000.0;
  localparam real SPI_HALF_NS = 50.0;

  // PINS
  reg          clk_ref = 1'b0;
  reg          reset_n;             // unknown until 2 ns, so its fall is an event
  reg  [7:0]   rgmii_rxc = 8'h00;
  reg  [7:0]   rgmii_rx_ctl = 8'h00;
  reg  [31:0]  rgmii_rxd = 32'h0;
  wire [7:0]   rgmii_txc;
  wire [7:0]   rgmii_tx_ctl;
  wire [31:0]  rgmii_txd;
  wire [1:0]   mdc;
  tri1 [1:0]   mdio;
  wire [1:0]   phy_reset_n;
  wire         sram_clk;
  wire         sram_ce_n;
  wire         sram_we_n;
  wire         sram_adv_ld_n;
  wire [19:0]  sram_addr;
  tri1 [35:0]  sram_dq;
  reg          spi_sck = 1'b0;
  reg          spi_cs_n = 1'b1;
  reg          spi_mosi = 1'b0;
  wire         spi_miso;
  wire         irq_n;

  enping_top dut (.*);

  always #20.0 clk_ref = ~clk_ref;

  // Receive clocks idle at line rate with staggered phases
  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_rx
      initial begin
        #(0.5 * p);
        forever #4.0 rgmii_rxc[p] = ~rgmii_rxc[p];
      end
    end
  endgenerate

  // CHECKS
  integer errors = 0;
  integer notes = 0;
  integer samples = 0;
  reg     checking = 1'b0;
  reg     miso_valid = 1'b0;
  real    released_ns = -1.0;

  task unknown(input [8*24-1:0] name, input [63:0] value, input integer width);
    begin
      if (errors < 20)
        $display("FOURSTATE X %0s = %b at %0.1f ns", name, value & ((64'd1 << width) - 1), $realtime);
      errors = errors + 1;
    end
  endtask

  // The MISO enable follows CS# through a reg_clk synchronizer, so the pin is released
  // within the interface document's 80 ns after CS# rises, not at once.
  localparam real MISO_RELEASE_NS = 80.0;
  real cs_high_ns = 0.0;

  always @(posedge spi_cs_n) cs_high_ns = $realtime;

  // Control outputs and enables are sampled on both edges of every clock that drives them
  always @(dut.core_clk or dut.reg_clk) if (checking) begin
    samples = samples + 1;
    if (^rgmii_tx_ctl === 1'bx)     unknown("rgmii_tx_ctl", rgmii_tx_ctl, 8);
    if (^rgmii_txc === 1'bx)        unknown("rgmii_txc", rgmii_txc, 8);
    if (^sram_ce_n === 1'bx)        unknown("sram_ce_n", sram_ce_n, 1);
    if (^sram_we_n === 1'bx)        unknown("sram_we_n", sram_we_n, 1);
    if (^sram_adv_ld_n === 1'bx)    unknown("sram_adv_ld_n", sram_adv_ld_n, 1);
    if (^sram_clk === 1'bx)         unknown("sram_clk", sram_clk, 1);
    if (^dut.u_sram.dq_drive === 1'bx) unknown("sram dq_drive", dut.u_sram.dq_drive, 1);
    if (^sram_dq === 1'bx)          unknown("sram_dq", sram_dq, 36);
    if (^mdc === 1'bx)              unknown("mdc", mdc, 2);
    if (^dut.u_host.u_mdio.drive === 1'bx) unknown("mdio drive", dut.u_host.u_mdio.drive, 1);
    if (^mdio === 1'bx)             unknown("mdio", mdio, 2);
    if (^irq_n === 1'bx)            unknown("irq_n", irq_n, 1);
    if (^phy_reset_n === 1'bx)      unknown("phy_reset_n", phy_reset_n, 2);
    if (spi_cs_n && $realtime - cs_high_ns > MISO_RELEASE_NS && spi_miso !== 1'bz)
      unknown("spi_miso enable", spi_miso, 1);
  end


  // Read data are not a control output. Counter memories start at zero from the configuration,
  // which the RTL does not model, so an unwritten counter reads unknown here and is only noted.
  always @(posedge spi_sck)
    if (checking && !spi_cs_n && miso_valid && spi_miso !== 1'b0 && spi_miso !== 1'b1) begin
      if (notes == 0) $display("FOURSTATE NOTE spi_miso data unknown at %0.1f ns", $realtime);
      notes = notes + 1;
    end

  // SPI MASTER
  reg [7:0] ignored_byte;

  task spi_byte(input [7:0] out_value, output [7:0] in_value);
    integer i;
    begin
      for (i = 7; i >= 0; i = i - 1) begin
        spi_mosi = out_value[i];
        #(SPI_HALF_NS);
        spi_sck = 1'b1;
        in_value[i] = spi_miso;
        #(SPI_HALF_NS);
        spi_sck = 1'b0;
      end
    end
  endtask

  task spi_access(input [7:0] command, input [15:0] address, input [31:0] data, output [31:0] read_data);
    integer i;
    begin
      spi_cs_n = 1'b0;
      #(SPI_HALF_NS);
      spi_byte(command, ignored_byte);
      spi_byte(address[15:8], ignored_byte);
      spi_byte(address[7:0], ignored_byte);
      if (command == 8'h0B) spi_byte(8'h00, ignored_byte);
      miso_valid = command == 8'h0B;
      for (i = 3; i >= 0; i = i - 1) spi_byte(data[8*i+:8], read_data[8*i+:8]);
      miso_valid = 1'b0;
      #(SPI_HALF_NS);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #(4 * SPI_HALF_NS);
    end
  endtask

  // SEQUENCE
  reg [31:0] value;

  initial begin
    #2.0 reset_n = 1'b0;
    #998.0 reset_n = 1'b1;
    wait (dut.core_rst_n === 1'b1 && dut.lookup_rst_n === 1'b1 && dut.reg_rst_n === 1'b1);
    released_ns = $realtime;
    $display("FOURSTATE every domain out of reset at %0.1f ns", released_ns);
    checking = 1'b1;

    // Register traffic in both register domains, an interrupt and an MDIO frame on each side
    spi_access(8'h0B, 16'h0000, 32'h0, value);
    if (value !== 32'h4D504C53) begin
      $display("FOURSTATE ID read %h", value);
      errors = errors + 1;
    end
    spi_access(8'h02, 16'h0004, 32'h0000_0008, value);
    spi_access(8'h02, 16'h0005, 32'h0000_0003, value);
    spi_access(8'h02, 16'h0006, 32'h0442_1234, value);
    spi_access(8'h0B, 16'h0052, 32'h0, value);
    spi_access(8'h0B, 16'h0200, 32'h0, value);
    #30000.0;
    spi_access(8'h02, 16'h0006, 32'h0C42_0000, value);
    spi_access(8'h02, 16'h0005, 32'h0000_0000, value);
    if ($realtime - released_ns < RUN_NS) #(RUN_NS - ($realtime - released_ns));

    if (samples == 0) begin
      $display("FOURSTATE no sample was taken");
      errors = errors + 1;
    end
    $display("FOURSTATE %0d samples from %0.1f ns to %0.1f ns, %0d MISO data bits unknown", samples,
             released_ns, $realtime, notes);
    if (errors == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL %0d unknown samples", errors);
    $finish;
  end

  initial begin
    #(RUN_NS + 200000.0);
    $display("FOURSTATE FAIL time-out, reset never ended");
    $finish;
  end

endmodule
