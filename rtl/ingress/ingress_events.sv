// Event output of one port: frames lost at the receive FIFO and a registered hand-off to the counters.
module ingress_events
  import mpls_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n,

  input  logic   rx_fifo_full,     // one pulse per frame the MAC skipped
  input  logic   release_valid,
  output logic   release_ready,
  input  event_e release_code,

  output logic   ev_valid,
  input  logic   ev_ready,
  output event_e ev_code
);

  // SKIPPED FRAMES
  // The pulse is registered at the MAC boundary and counted until the event
  // leaves. Skipped frames go first, so the count drains whenever the output
  // moves and never comes near its limit.
  logic       skipped, none_skipped;
  logic [5:0] skipped_count, skipped_next;
  logic       spare_valid, produce, take_skipped;
  event_e     spare_code, next_code;

  assign take_skipped  = !spare_valid && !none_skipped;
  assign release_ready = !spare_valid && none_skipped;
  assign skipped_next  = skipped_count + 6'(skipped) - 6'(take_skipped);
  assign produce       = take_skipped || (release_valid && release_ready);
  assign next_code     = take_skipped ? EV_RX_FIFO_FULL : release_code;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      skipped       <= 1'b0;
      skipped_count <= '0;
      none_skipped  <= 1'b1;
    end else begin
      skipped       <= rx_fifo_full;
      skipped_count <= skipped_next;
      none_skipped  <= skipped_next == 6'd0;
    end

  // OUTPUT SKID
  // ev_ready only enables the output register. The sources see the spare
  // register, so the event path from the counters ends here.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ev_valid    <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!ev_valid || ev_ready) begin
      ev_valid    <= spare_valid || produce;
      spare_valid <= 1'b0;
    end else if (produce) begin
      spare_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (!ev_valid || ev_ready) ev_code <= spare_valid ? spare_code : next_code;
    if (produce) spare_code <= next_code;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (skipped && skipped_count == 6'h3F) $error("ingress_events: skipped frame count overflows");
`endif

endmodule
