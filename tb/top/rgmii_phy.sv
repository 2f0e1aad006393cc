module rgmii_phy #(
  parameter int PORT = 0
) (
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
    if (!traffic_started) return ppm[PORT];
    return ppm[PORT] + drift[PORT] * ($realtime - traffic_start_ns) / 1.0e6;
  endfunction

  // CLOCK STOP
  // The frame on the wire is cut where the clock stops. After the restart the
  // stream goes on with the next frame and its full gap.
  task automatic check_stop();
    real start_ns, end_ns;
    if (!traffic_started || stops.size() == 0) return;
    start_ns = traffic_start_ns + stops[0].at_ns;
    if (edge_ns < start_ns) return;

    end_ns = start_ns + stops[0].length_ns;
    wait_until(start_ns);
    rxc = 0;
    rx_ctl = 0;
    rxd = '0;
    wait_until(end_ns);
    edge_ns = $realtime;
    void'(stops.pop_front());
    cut = 1;
  endtask

  // ONE BYTE TIME
  // Data are centre-aligned, so they change a quarter period before each edge.
  task automatic send_byte(bit valid, bit error, byte unsigned value);
    real half_ns = 4.0 / (1.0 + current_ppm() * 1.0e-6);

    check_stop();
    if (cut) return;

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

  task automatic send_frame(rx_frame frame);
    // A stop inside the gap only delays the frame
    do begin
      cut = 0;
      for (int i = 0; i < frame.gap && !cut; i++) send_byte(0, 0, 8'h00);
    end while (cut);

    for (int i = 0; i < 7 && !cut; i++) send_byte(1, 0, 8'h55);
    if (!cut) send_byte(1, 0, 8'hD5);
    foreach (frame.data[i]) begin
      if (cut) break;
      send_byte(1, i == frame.error_at, frame.data[i]);
    end
    last_rx_byte_ns[PORT] = $realtime;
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

    forever begin
      cut = 0;
      send_byte(0, 0, 8'h00);
    end
  end

endmodule
