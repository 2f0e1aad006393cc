// Frame and SRAM read rates seen at the pins after traffic start, written next to the case report.
module rate_meter (
  input logic [7:0]  rxc,
  input logic [7:0]  rx_ctl,
  input logic [7:0]  txc,
  input logic [7:0]  tx_ctl,
  input logic        sram_clk,
  input logic        sram_ce_n,
  input logic        sram_we_n,
  input logic        sram_adv_ld_n
);
  import tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real TX_SAMPLE_DELAY_NS = 2.0;   // TXC is edge-aligned
  localparam int  GAP_BYTES = 12;
  localparam real BIN_NS = 10000.0;
  localparam int  BINS = 1000;

  typedef struct {
    longint frames;
    longint bytes;       // preamble to FCS
    real    first_start_ns;
    real    last_start_ns;
    real    last_end_ns;
  } line_count_t;

  line_count_t rx_count [PORTS];
  line_count_t tx_count [PORTS];
  longint      sram_reads = 0;
  int          rx_bins [BINS];             // frame starts over all ports
  int          tx_bins [BINS];
  int          long_gaps [PORTS];          // transmit gaps above the minimum
  real         last_long_gap_ns [PORTS];   // start of the frame after the latest one
  real         first_read_ns = -1.0;
  real         last_read_ns = -1.0;

  function automatic void count_byte(ref line_count_t count, input bit enable, input bit was_enabled);
    if (enable && !was_enabled) begin
      if (count.frames == 0) count.first_start_ns = $realtime;
      count.last_start_ns = $realtime;
      count.frames++;
    end
    if (enable) begin
      count.bytes++;
      count.last_end_ns = $realtime + 8.0;
    end
  endfunction

  function automatic int bin_of();
    int bin = int'($floor(($realtime - traffic_start_ns) / BIN_NS));
    return bin < BINS ? bin : BINS - 1;
  endfunction

  // LINES
  for (genvar p = 0; p < PORTS; p++) begin : g_line
    logic rx_was = 1'b0;
    logic tx_was = 1'b0;
    int   tx_idle = 0;
    wire  txc_delayed;

    assign #(TX_SAMPLE_DELAY_NS) txc_delayed = txc[p];

    always @(posedge rxc[p]) begin
      if (traffic_started) count_byte(rx_count[p], rx_ctl[p], rx_was);
      if (traffic_started && rx_ctl[p] && !rx_was) rx_bins[bin_of()]++;
      rx_was <= rx_ctl[p];
    end

    always @(posedge txc_delayed) begin
      if (traffic_started && tx_ctl[p] && !tx_was) begin
        tx_bins[bin_of()]++;
        if (tx_count[p].frames > 0 && tx_idle > GAP_BYTES) begin
          long_gaps[p]++;
          last_long_gap_ns[p] = $realtime - traffic_start_ns;
        end
      end
      if (traffic_started) count_byte(tx_count[p], tx_ctl[p], tx_was);
      tx_idle = tx_ctl[p] ? 0 : tx_idle + 1;
      tx_was <= tx_ctl[p];
    end
  end

  // SRAM READS
  always @(posedge sram_clk)
    if (traffic_started && !sram_ce_n && sram_we_n && !sram_adv_ld_n) begin
      if (first_read_ns < 0.0) first_read_ns = $realtime;
      last_read_ns = $realtime;
      sram_reads++;
    end

  // REPORT
  // A line's use counts every frame with its preamble and the minimum gap, so back-to-back frames give 100 %.
  function automatic string line_text(string side, int port, line_count_t count);
    real window_ns = count.last_end_ns - count.first_start_ns + GAP_BYTES * 8.0;
    real mpps = count.frames > 1 ? (count.frames - 1) * 1000.0 / (count.last_start_ns - count.first_start_ns) : 0.0;
    if (count.frames == 0) return $sformatf("%s %0d frames 0", side, port);
    return $sformatf("%s %0d frames %0d bytes %0d from_ns %0.1f to_ns %0.1f mpps %0.6f use %0.4f", side, port,
                     count.frames, count.bytes, count.first_start_ns, count.last_end_ns, mpps,
                     100.0 * (count.bytes + GAP_BYTES * count.frames) * 8.0 / window_ns);
  endfunction

  function automatic string total_text(string side, line_count_t counts [PORTS]);
    longint frames = 0;
    real first = 1.0e30, last = 0.0;
    foreach (counts[p]) if (counts[p].frames > 0) begin
      frames += counts[p].frames;
      if (counts[p].first_start_ns < first) first = counts[p].first_start_ns;
      if (counts[p].last_end_ns > last) last = counts[p].last_end_ns;
    end
    if (frames == 0) return $sformatf("%s total frames 0", side);
    return $sformatf("%s total frames %0d from_ns %0.1f to_ns %0.1f mpps %0.6f", side, frames, first, last,
                     frames * 1000.0 / (last - first + GAP_BYTES * 8.0));
  endfunction

  function automatic string bins_text(string name, int counts [BINS]);
    int last = 0;
    string text = $sformatf("bins %s %0d", name, int'(BIN_NS));
    foreach (counts[i]) if (counts[i] != 0) last = i;
    for (int i = 0; i <= last; i++) text = {text, $sformatf(" %0d", counts[i])};
    return text;
  endfunction

  final begin
    string path;
    int handle;
    if ($value$plusargs("report=%s", path)) begin
      handle = $fopen({path, ".rates"}, "w");
      if (handle != 0) begin
        for (int p = 0; p < PORTS; p++) $fdisplay(handle, "%s", line_text("rx", p, rx_count[p]));
        for (int p = 0; p < PORTS; p++) $fdisplay(handle, "%s", line_text("tx", p, tx_count[p]));
        $fdisplay(handle, "%s", total_text("rx", rx_count));
        $fdisplay(handle, "%s", total_text("tx", tx_count));
        for (int p = 0; p < PORTS; p++)
          $fdisplay(handle, "gaps tx %0d above_minimum %0d last_ns %0.1f", p, long_gaps[p], last_long_gap_ns[p]);
        $fdisplay(handle, "%s", bins_text("rx", rx_bins));
        $fdisplay(handle, "%s", bins_text("tx", tx_bins));
        $fdisplay(handle, "sram reads %0d from_ns %0.1f to_ns %0.1f per_us %0.4f", sram_reads, first_read_ns,
                  last_read_ns, sram_reads > 1 ? (sram_reads - 1) * 1000.0 / (last_read_ns - first_read_ns) : 0.0);
        $fclose(handle);
      end
    end
  end

endmodule

bind tb_top rate_meter u_rate_meter (
  .rxc           (rgmii_rxc),
  .rx_ctl        (rgmii_rx_ctl),
  .txc           (rgmii_txc),
  .tx_ctl        (rgmii_tx_ctl),
  .sram_clk      (sram_clk),
  .sram_ce_n     (sram_ce_n),
  .sram_we_n     (sram_we_n),
  .sram_adv_ld_n (sram_adv_ld_n)
);
