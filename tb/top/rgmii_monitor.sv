module rgmii_monitor #(
  parameter int PORT = 0
) (
  input logic       reset_n,
  input logic       txc,
  input logic       tx_ctl,
  input logic [3:0] txd
);

  import tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SAMPLE_DELAY_NS = 2.0;  // TXC is edge-aligned, the PHY delays it by 2 ns
  localparam int  MIN_GAP = 12;

  byte unsigned frame[$];
  logic [3:0] low_nibble;
  logic       enable;
  logic       in_frame = 0;
  bit         frame_error = 0;
  int         idle_bytes = MIN_GAP;
  bit         seen_frame = 0;
  bit         ignored = 0;       // the PHY was in reset during a byte of the frame
  int         ignored_frames = 0;
  real        start_ns;          // TXC rising edge that launched the first preamble nibble
  real        rx_end_at_start [PORTS];
  int         rx_frame_at_start [PORTS];

  // SAMPLING
  wire txc_delayed;
  assign #(SAMPLE_DELAY_NS) txc_delayed = txc;

  always @(posedge txc_delayed) begin
    low_nibble <= txd;
    enable <= tx_ctl;
    if (tx_ctl && !enable) begin
      start_ns = $realtime - SAMPLE_DELAY_NS;
      for (int p = 0; p < PORTS; p++) begin
        rx_end_at_start[p] = last_rx_byte_ns[p];
        rx_frame_at_start[p] = rx_frames_ended[p] - 1;
      end
    end
  end

  always @(negedge txc_delayed) begin
    automatic logic error = tx_ctl ^ enable;
    automatic byte unsigned value = {txd, low_nibble};

    if (enable) begin
      if (!in_frame) begin
        if (seen_frame && idle_bytes < MIN_GAP)
          fail($sformatf("tx_%0d: gap of %0d bytes before a frame", PORT, idle_bytes));
        in_frame <= 1;
        frame_error = 0;
        ignored = 0;
        frame.delete();
      end
      if (!reset_n) ignored = 1;
      if (error) frame_error = 1;
      frame.push_back(value);
      last_tx_activity_ns = $realtime;
    end else begin
      // A PHY in reset takes nothing, so a frame that meets its reset is lost whole
      if (in_frame) begin
        if (ignored) begin
          ignored_frames++;
          seen_frame = 1;
        end else begin
          finish_frame();
        end
        in_frame <= 0;
        idle_bytes = 0;
      end
      if (error && checks_enabled)
        fail($sformatf("tx_%0d: TX_ER asserted outside a frame", PORT));
      if (idle_bytes < MIN_GAP) idle_bytes++;
    end
  end

  // FRAME CHECKS
  task automatic finish_frame();
    byte unsigned payload[$];
    int preamble = 0;
    int ingress;
    string problem = "";

    seen_frame = 1;
    if (!checks_enabled) return;

    while (preamble < frame.size() && frame[preamble] == 8'h55) preamble++;
    if (preamble != 7 || preamble >= frame.size() || frame[preamble] != 8'hD5)
      problem = $sformatf("bad preamble or start delimiter %s", to_hex(frame, 12));
    else begin
      payload = frame[preamble + 1:$];
      if (frame_error) problem = $sformatf("TX_ER inside a frame of %0d bytes", payload.size());
      else if (!fcs_good(payload))
        problem = $sformatf("bad FCS on a frame of %0d bytes %s", payload.size(), to_hex(payload, 32));
    end

    // A frame cut by a core_clk reset ends wherever the reset finds it
    if (problem != "" && $realtime >= core_reset_from_ns && $realtime <= core_reset_until_ns)
      cut_by_reset[PORT]++;
    else if (problem != "")
      fail($sformatf("tx_%0d: %s", PORT, problem));
    else begin
      ingress = receive_frame(PORT, payload);
      if (ingress >= 0)
        // The frame starts at its destination address, one byte time per preamble byte later
        record_latency(PORT, ingress, start_ns + 8.0 * (preamble + 1), rx_end_at_start[ingress],
                       rx_frame_at_start[ingress]);
    end
  endtask

endmodule
