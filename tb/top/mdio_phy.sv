module mdio_phy #(
  parameter int SIDE = 0
) (
  input  logic mdc,
  input  wire  mdio,
  input  logic reset_n,
  output logic weak_value
);

  import tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Four PHYs share each side's bus. Port p answers at address 1 + p mod 4, and register r
  // of port p resets to {p, r, 8'h5A}. Figures are those of clause 22.
  localparam real T_OUTPUT_NS  = 300.0;    // MDIO valid after the MDC rising edge
  localparam real T_SETUP_NS   = 10.0;
  localparam real T_HOLD_NS    = 10.0;
  localparam real T_HIGH_NS    = 160.0;
  localparam real T_PERIOD_NS  = 400.0;
  localparam real PROBE_NS     = 0.001;
  localparam int  PREAMBLE     = 32;

  logic [15:0] registers [4][32];
  int          frames = 0;

  function automatic logic [15:0] reset_value(int phy, int register);
    return {3'(4 * SIDE + phy), 5'(register), 8'h5A};
  endfunction

  function automatic int phy_of(logic [4:0] address);
    return address >= 5'd1 && address <= 5'd4 ? int'(address) - 1 : -1;
  endfunction

  task automatic reset_registers();
    for (int phy = 0; phy < 4; phy++)
      for (int register = 0; register < 32; register++)
        registers[phy][register] = reset_value(phy, register);
  endtask

  // PIN TIMING
  real last_rise_ns = -1.0e9;
  real last_fall_ns = -1.0e9;
  real data_change_ns = -1.0e9;
  bit  phy_driving = 0;
  bit  phy_turn = 0;             // from the turnaround of a read to its last bit

  always @(mdio) begin
    data_change_ns = $realtime;
    if (checks_enabled && !phy_turn && !phy_driving && $realtime - last_rise_ns < T_HOLD_NS)
      fail($sformatf("mdio side %0d: MDIO changed %0.1f ns after the MDC rising edge", SIDE,
                     $realtime - last_rise_ns));
  end

  always @(negedge mdc) begin
    if (checks_enabled && $realtime - last_rise_ns < T_HIGH_NS)
      fail($sformatf("mdio side %0d: MDC high for %0.1f ns", SIDE, $realtime - last_rise_ns));
    last_fall_ns = $realtime;
  end

  // Bits that the FPGA drives show as the bits that stay when the weak value is flipped
  task automatic probe_fpga(output bit driven);
    logic first = mdio;
    weak_value = ~weak_value;
    #(PROBE_NS);
    driven = first == mdio;
    weak_value = ~weak_value;
  endtask

  task automatic drive_after_rise(logic value);
    fork
      begin
        #(T_OUTPUT_NS);
        phy_driving = 1;
        weak_value = value;
      end
    join_none
  endtask

  task automatic release_after_rise();
    fork
      begin
        #(T_OUTPUT_NS);
        phy_driving = 0;
        weak_value = 1'b1;
      end
    join_none
  endtask

  // FRAME RECEIVER
  // Bits are counted on MDC rising edges: ones of the preamble, then 14 bits of start,
  // operation and addresses, then turnaround and 16 data bits.
  int          ones = 0;
  int          bit_count = -1;         // -1 while looking for the start of a frame
  logic [13:0] header;
  logic [17:0] tail;
  bit          reading;
  int          phy;
  logic [15:0] read_value;

  always @(posedge mdc) begin
    automatic real now_ns = $realtime;
    automatic logic value = mdio;
    bit driven;

    if (checks_enabled && now_ns - last_rise_ns < T_PERIOD_NS - 0.01)
      fail($sformatf("mdio side %0d: MDC period %0.1f ns", SIDE, now_ns - last_rise_ns));
    if (checks_enabled && !phy_turn && !phy_driving && now_ns - data_change_ns < T_SETUP_NS)
      fail($sformatf("mdio side %0d: MDIO set up %0.1f ns before the MDC rising edge", SIDE,
                     now_ns - data_change_ns));
    last_rise_ns = now_ns;

    if (!reset_n) begin
      ones = 0;
      bit_count = -1;
    end else if (bit_count < 0) begin
      if (value === 1'b1) begin
        ones++;
      end else begin
        if (ones < PREAMBLE && checks_enabled)
          fail($sformatf("mdio side %0d: frame after a preamble of %0d bits", SIDE, ones));
        ones = 0;
        bit_count = 1;
        header = {13'h0, value};
      end
    end else if (bit_count < 14) begin
      header = {header[12:0], value};
      bit_count++;
      if (bit_count == 14) begin
        reading = header[11:10] == 2'b10;
        phy = phy_of(header[9:5]);
        if (header[13:12] != 2'b01 || !(header[11:10] inside {2'b01, 2'b10})) begin
          fail($sformatf("mdio side %0d: start or operation bits %b", SIDE, header[13:10]));
          bit_count = -1;
        end else if (reading && phy >= 0) begin
          read_value = registers[phy][header[4:0]];
          phy_turn = 1;
        end
      end
    end else begin
      tail = {tail[16:0], value};
      bit_count++;

      // The FPGA must have let go of MDIO from the first turnaround bit of a read
      if (reading && phy >= 0) begin
        probe_fpga(driven);
        if (driven) fail($sformatf("mdio side %0d: the FPGA drives MDIO during bit %0d of a read", SIDE, bit_count));
        if (bit_count == 15) drive_after_rise(1'b0);
        else if (bit_count < 32) drive_after_rise(read_value[31 - bit_count]);
        else release_after_rise();
      end

      if (bit_count == 32) begin
        frames++;
        if (!reading && tail[17:16] != 2'b10)
          fail($sformatf("mdio side %0d: write turnaround %b", SIDE, tail[17:16]));
        else if (!reading && phy >= 0)
          registers[phy][header[4:0]] = tail[15:0];
        bit_count = -1;
        phy_turn = 0;
      end
    end
  end

  always @(negedge reset_n) reset_registers();

  initial begin
    weak_value = 1'b1;
    reset_registers();
  end

endmodule
