module rgmii_phy #(
  parameter int PORT = 0
) (
  input  logic       reset_n,
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd
);

  import tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  real edge_ns;                  // start of the next byte, where the low nibble is set up
  timed_event stops[$];
  bit  cut;
  longint rising_edges = 0;
  real first_edge_ns, last_edge_ns;

  // Average rate of the rising edges since traffic start, stops included
  function automatic real measured_ppm();
    if (rising_edges < 2) return 0.0;
    return (8.0 * (rising_edges - 1) / (last_edge_ns - first_edge_ns) - 1.0) * 1.0e6;
  endfunction

  task automatic wait_until(real target_ns);
    if (target_ns > $realtime) #(target_ns - $realtime);
  endtask

  function automatic real current_ppm();
    real since_ns, offset;
    if (!traffic_started) return ppm[PORT];
    since_ns = $realtime - traffic_start_ns;
    offset = ppm[PORT] + drift[PORT] * since_ns / 1.0e6;
    foreach (ppm_ramps[i])
      if (ppm_ramps[i].port == PORT && since_ns > ppm_ramps[i].at_ns)
        offset += ppm_ramps[i].change_ppm * (since_ns >= ppm_ramps[i].at_ns + ppm_ramps[i].length_ns ? 1.0
                  : (since_ns - ppm_ramps[i].at_ns) / ppm_ramps[i].length_ns);
    return offset;
  endfunction

  // CLOCK STOP
  // Byte times go on passing while the clock is stopped, so every frame after a stop keeps the
  // timeline of the case. A frame that meets a stop is cut and its remaining bytes are idle.
  function automatic bit stopped();
    if (!traffic_started) return 0;
    while (stops.size() > 0 && edge_ns >= traffic_start_ns + stops[0].at_ns + stops[0].length_ns)
      void'(stops.pop_front());
    return stops.size() > 0 && edge_ns >= traffic_start_ns + stops[0].at_ns;
  endfunction

  // ONE BYTE TIME
  // Data are centre-aligned, so they change a quarter period before each edge. The PHY reset is
  // sampled at byte boundaries and acts as a clock stop, with RXC, RX_CTL and RXD held low.
  task automatic send_byte(bit valid, bit error, byte unsigned value);
    real half_ns = 4.0 / (1.0 + current_ppm() * 1.0e-6);

    if (stopped() || !reset_n) begin
      wait_until(edge_ns);
      rxc = 0;
      rx_ctl = 0;
      rxd = '0;
      if (valid) cut = 1;
      edge_ns = edge_ns + 2.0 * half_ns;
      return;
    end
    if (cut) begin
      valid = 0;
      error = 0;
      value = 8'h00;
    end

    if (rxd != value[3:0] || rx_ctl != valid) begin
      wait_until(edge_ns);
      rxd = value[3:0];
      rx_ctl = valid;
    end
    wait_until(edge_ns + 0.5 * half_ns);
    rxc = 1;
    if (traffic_started) begin
      if (rising_edges == 0) first_edge_ns = $realtime;
      last_edge_ns = $realtime;
      rising_edges++;
    end
    if (rxd != value[7:4] || rx_ctl != (valid ^ error)) begin
      wait_until(edge_ns + half_ns);
      rxd = value[7:4];
      rx_ctl = valid ^ error;
    end
    wait_until(edge_ns + 1.5 * half_ns);
    rxc = 0;
    edge_ns = edge_ns + 2.0 * half_ns;
  endtask

  int down_count_at_start = 0;   // receive side drops seen before the previous frame began

  task automatic send_frame(rx_frame frame);
    cut = 0;
    for (int i = 0; i < frame.gap; i++) send_byte(0, 0, 8'h00);

    // The preamble starts at the first byte boundary after the receive side is up again
    if (frame.wait_up) begin
      real limit_ns = $realtime + timeout_us * 1000.0;
      while ((rx_down_count[PORT] == down_count_at_start || !rx_up[PORT]) && $realtime < limit_ns)
        send_byte(0, 0, 8'h00);
      if ($realtime >= limit_ns)
        fail($sformatf("rx_%0d: the receive side did not go down and come up again within %0.1f us", PORT, timeout_us));
      wait_up_start_ns[PORT] = $realtime;
    end
    down_count_at_start = rx_down_count[PORT];
    for (int i = 0; i < 7; i++) send_byte(1, 0, 8'h55);
    send_byte(1, 0, 8'hD5);
    foreach (frame.data[i]) send_byte(1, i == frame.error_at, frame.data[i]);
    last_rx_byte_ns[PORT] = $realtime;
    rx_frames_ended[PORT]++;
  endtask

  initial begin
    rxc = 0;
    rx_ctl = 0;
    rxd = '0;
    wait (case_loaded);
    foreach (clock_stops[i])
      if (clock_stops[i].target == PORT) stops.push_back(clock_stops[i]);
    stops.sort() with (item.at_ns);
    edge_ns = $realtime;

    while (!traffic_started) send_byte(0, 0, 8'h00);

    foreach (rx_frames[PORT].items[i]) send_frame(rx_frames[PORT].items[i]);
    phy_done[PORT] = 1;

    forever send_byte(0, 0, 8'h00);
  end

endmodule
