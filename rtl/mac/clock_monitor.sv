// Checks the advance of the receive clock over windows of core_clk cycles.
module clock_monitor #(
  parameter int WINDOW_CYCLES = 1024,  // power of two
  parameter int TOLERANCE     = 20,
  parameter int GOOD_WINDOWS  = 16
) (
  input  logic rx_clk,
  input  logic core_clk,
  input  logic rst_n,                  // core_clk domain
  output logic clock_good,
  output logic clock_loss
);

  localparam int WINDOW_W = $clog2(WINDOW_CYCLES);
  localparam int GOOD_W   = GOOD_WINDOWS > 1 ? $clog2(GOOD_WINDOWS) : 1;

  if (WINDOW_CYCLES != 1 << WINDOW_W || WINDOW_CYCLES + TOLERANCE >= 4096) begin : bad_window
    $error("clock_monitor: WINDOW_CYCLES must be a power of two below 4096 - TOLERANCE");
  end

  // RX_CLK GRAY COUNTER
  // The counter has no reset, so a port held in reset still shows its clock returning.
  /* verilator lint_off PROCASSINIT */  // power-up value only, the counter is never reset
  logic [11:0] rx_count = '0;
  logic [11:0] rx_gray  = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk) begin
    rx_count <= rx_count + 1'b1;
    rx_gray  <= rx_count ^ (rx_count >> 1);
  end

  // SAMPLE IN CORE_CLK
  logic [11:0] gray_sample, count_now;

  sync_bits #(.WIDTH(12)) sync_gray (.clk(core_clk), .rst_n(rst_n), .in(rx_gray), .out(gray_sample));

  always_ff @(posedge core_clk)
    for (int i = 0; i < 12; i++) count_now[i] <= ^(gray_sample >> i);

  // WINDOW CHECK
  logic [WINDOW_W-1:0] window;
  logic [11:0]         count_start, advance;
  logic                primed, measured, in_range;
  logic [GOOD_W-1:0]   good_windows;

  assign in_range = advance >= 12'(WINDOW_CYCLES - TOLERANCE) && advance <= 12'(WINDOW_CYCLES + TOLERANCE);

  always_ff @(posedge core_clk or negedge rst_n)
    if (!rst_n) begin
      window       <= '0;
      count_start  <= '0;
      advance      <= '0;
      primed       <= 1'b0;
      measured     <= 1'b0;
      good_windows <= '0;
      clock_good   <= 1'b0;
      clock_loss   <= 1'b0;
    end else begin
      window     <= window + 1'b1;
      measured   <= primed && &window;
      clock_loss <= 1'b0;

      if (&window) begin
        count_start <= count_now;
        advance     <= count_now - count_start;
        primed      <= 1'b1;
      end

      if (measured) begin
        if (!in_range) begin
          good_windows <= '0;
          clock_good   <= 1'b0;
          clock_loss   <= clock_good;
        end else if (good_windows == GOOD_W'(GOOD_WINDOWS - 1)) begin
          clock_good   <= 1'b1;
        end else begin
          good_windows <= good_windows + 1'b1;
        end
      end
    end

`ifndef SYNTHESIS
  // GRAY CHECK
  gray_check #(.WIDTH(12)) check_rx_gray (.clk(rx_clk), .live(1'b1), .code(rx_gray));
`endif

endmodule
