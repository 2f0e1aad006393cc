module sram_model (
  input logic        sram_clk,
  input logic        sram_ce_n,
  input logic        sram_we_n,
  input logic        sram_adv_ld_n,
  input logic [19:0] sram_addr,
  input wire  [35:0] sram_dq,
  output logic [35:0] weak_value
);

  import tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Every FPGA output, sram_clk included, reaches the part BOARD_OUT_NS late,
  // so address, control and write data are sampled at the sram_clk edge seen at
  // the FPGA pins. Only the read data make the round trip. Part figures are
  // assumed values for a 200 MHz part.
  localparam real BOARD_OUT_NS = 4.5;
  localparam real BOARD_IN_NS  = 1.0;
  localparam real T_KQ         = 3.0;
  localparam real T_KQX        = 1.5;
  localparam real T_KQLZ       = 1.0;
  localparam real T_KQHZ       = 3.0;
  localparam real T_SETUP      = 1.4;
  localparam real T_HOLD       = 0.4;
  localparam real PERIOD_NS    = 8.0;
  localparam real PROBE_NS     = 0.001;

  // PIPELINE
  typedef enum logic [1:0] { CYCLE_IDLE, CYCLE_READ, CYCLE_WRITE } cycle_e;

  cycle_e      cycle_kind [4];
  logic [19:0] cycle_address [4];
  int          edge_count = 0;
  real         last_edge_ns = -100.0;
  real         control_change_ns = -100.0;
  real         address_change_ns = -100.0;
  real         data_change_ns = -100.0;
  bit          last_edge_selected = 0;

  function automatic logic [35:0] read_word(logic [19:0] address);
    return sram_image.exists(32'(address)) ? sram_image[32'(address)] : 36'h0;
  endfunction

  // SETUP AND HOLD AT THE PINS
  always @(sram_ce_n or sram_we_n or sram_adv_ld_n) begin
    control_change_ns = $realtime;
    if (checks_enabled && $realtime - last_edge_ns < T_HOLD)
      fail($sformatf("sram: control changed %0.3f ns after the clock", $realtime - last_edge_ns));
  end

  always @(sram_addr) begin
    address_change_ns = $realtime;
    if (checks_enabled && last_edge_selected && $realtime - last_edge_ns < T_HOLD)
      fail($sformatf("sram: address changed %0.3f ns after the clock", $realtime - last_edge_ns));
  end

  always @(sram_dq) data_change_ns = $realtime;

  // Bits driven by the FPGA at this instant. The model drives dq weakly, so a
  // strong FPGA driver always wins and shows as the bits that stay when the
  // weak value is flipped for one step.
  task automatic probe_fpga(output logic [35:0] driven, output logic [35:0] value);
    logic [35:0] first;
    first = sram_dq;
    weak_value = ~weak_value;
    #(PROBE_NS);
    driven = ~(first ^ sram_dq);
    value = first;
    weak_value = ~weak_value;
  endtask

  // CLOCK EDGE
  always @(posedge sram_clk) begin
    automatic cycle_e      kind = CYCLE_IDLE;
    automatic int          slot = edge_count % 4;
    automatic cycle_e      kind_2 = cycle_kind[(edge_count + 2) % 4];  // two edges ago
    automatic cycle_e      kind_3 = cycle_kind[(edge_count + 1) % 4];  // three edges ago
    automatic logic [19:0] address_2 = cycle_address[(edge_count + 2) % 4];
    automatic logic [19:0] address_3 = cycle_address[(edge_count + 1) % 4];
    logic [35:0] driven, value;
    automatic real         now_ns = $realtime;

    if (checks_enabled && edge_count > 0 && (now_ns - last_edge_ns > PERIOD_NS + 0.01
                                             || now_ns - last_edge_ns < PERIOD_NS - 0.01))
      fail($sformatf("sram: clock period %0.3f ns", now_ns - last_edge_ns));

    // Address and control
    if (checks_enabled) begin
      if ($isunknown(sram_ce_n) || $isunknown(sram_adv_ld_n))
        fail("sram: unknown CE# or ADV/LD#");
      else if (sram_adv_ld_n)
        fail("sram: ADV/LD# high, burst continue is not used");
      else if (!sram_ce_n && ($isunknown(sram_we_n) || $isunknown(sram_addr)))
        fail("sram: unknown WE# or address while selected");
      if (now_ns - control_change_ns < T_SETUP)
        fail($sformatf("sram: control set up %0.3f ns before the clock", now_ns - control_change_ns));
      if (!sram_ce_n && now_ns - address_change_ns < T_SETUP)
        fail($sformatf("sram: address set up %0.3f ns before the clock", now_ns - address_change_ns));
      if (!sram_ce_n && !sram_adv_ld_n)
        kind = sram_we_n ? CYCLE_READ : CYCLE_WRITE;
    end

    cycle_kind[slot] = kind;
    cycle_address[slot] = sram_addr;
    last_edge_selected = !sram_ce_n;
    last_edge_ns = now_ns;
    edge_count++;
    if (kind == CYCLE_READ) sram_reads_seen++;

    // Read data at the FPGA pins: the word of the read three edges ago is valid
    // from +0.5 ns to +7.0 ns after this edge.
    if (kind_3 == CYCLE_READ)
      fork
        begin
          automatic logic [35:0] word = read_word(address_3);
          #(BOARD_OUT_NS + T_KQ + BOARD_IN_NS - PERIOD_NS);
          weak_value = word;
          #(T_KQX - T_KQ + PERIOD_NS);
          weak_value = {$urandom, 4'($urandom)};
        end
      join_none

    // Write data, and the turnaround between the two drivers
    if (kind_2 == CYCLE_WRITE) begin
      if (kind_3 == CYCLE_READ)
        fail($sformatf("sram: write to %05x right after a read, both drive dq", address_2));
      if (now_ns - data_change_ns < T_SETUP)
        fail($sformatf("sram: write data set up %0.3f ns before the clock", now_ns - data_change_ns));
      #(T_HOLD);
      if (data_change_ns > now_ns)
        fail("sram: write data changed inside the hold time");
      probe_fpga(driven, value);
      if (driven != '1)
        fail($sformatf("sram: write to %05x with undriven data bits %09x", address_2, ~driven));
      else if ($isunknown(value))
        fail($sformatf("sram: write to %05x with unknown data", address_2));
      else
        sram_image[32'(address_2)] = value;
      sram_writes_seen++;
    end else if (kind_2 == CYCLE_READ || kind_3 == CYCLE_READ) begin
      probe_fpga(driven, value);
      if (driven != '0)
        fail($sformatf("sram: FPGA drives dq bits %09x while the SRAM drives them", driven));
    end
  end

  initial weak_value = '0;

endmodule
