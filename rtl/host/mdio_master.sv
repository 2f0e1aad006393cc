// Clause 22 management master that drives the PHYs of one side at a time.
module mdio_master (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        side,          // 0 left, 1 right
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  reg_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic        done,          // one-cycle pulse
  output logic [15:0] read_data,

  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio
);

  // MDC is clk / 22, high for the second half of each period. MDIO changes with the
  // falling edge and read data are sampled one cycle before the rising edge. The
  // period is 440 ns at 50 MHz, so a fast reference still leaves it well above
  // the 400 ns minimum of clause 22.
  localparam int PERIOD = 22;
  localparam logic [4:0] RISE_COUNT   = 5'(PERIOD / 2 - 1);
  localparam logic [4:0] SAMPLE_COUNT = 5'(PERIOD / 2 - 2);

  logic [4:0]  divider;
  logic [5:0]  bit_index;             // 0 to 31 preamble, 32 to 63 frame
  logic [31:0] frame;
  logic        active_side, reading, drive, clock_high;
  logic [1:0]  mdio_in;

  sync_bits #(.WIDTH(2), .RESET_VALUE(2'b11)) u_sync (.clk(clk), .rst_n(rst_n), .in(mdio), .out(mdio_in));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy        <= 1'b0;
      done        <= 1'b0;
      divider     <= '0;
      bit_index   <= '0;
      frame       <= '0;
      active_side <= 1'b0;
      reading     <= 1'b0;
      drive       <= 1'b0;
      clock_high  <= 1'b0;
      read_data   <= '0;
    end else begin
      done <= 1'b0;

      if (!busy) begin
        clock_high <= 1'b0;
        if (start) begin
          busy        <= 1'b1;
          divider     <= '0;
          bit_index   <= '0;
          active_side <= side;
          reading     <= read;
          drive       <= 1'b1;
          frame       <= {2'b01, read ? 2'b10 : 2'b01, phy_address, reg_address, 2'b10, write_data};
        end
      end else begin
        divider <= divider == 5'(PERIOD - 1) ? '0 : divider + 1'b1;

        if (divider == RISE_COUNT) clock_high <= 1'b1;

        if (divider == SAMPLE_COUNT && reading && bit_index >= 6'd48)
          read_data <= {read_data[14:0], mdio_in[active_side]};

        // FALLING EDGE
        if (divider == 5'(PERIOD - 1)) begin
          clock_high <= 1'b0;
          bit_index  <= bit_index + 1'b1;
          if (bit_index >= 6'd32) frame <= {frame[30:0], 1'b0};
          if (reading && bit_index == 6'd45) drive <= 1'b0;
          if (bit_index == 6'd63) begin
            busy  <= 1'b0;
            done  <= 1'b1;
            drive <= 1'b0;
          end
        end
      end
    end

  // PINS
  logic mdio_out;

  assign mdio_out = bit_index < 6'd32 || frame[31];

  for (genvar s = 0; s < 2; s++) begin : g_side
    assign mdc[s]  = clock_high && active_side == s;
    assign mdio[s] = drive && active_side == s ? mdio_out : 1'bz;
  end

endmodule
