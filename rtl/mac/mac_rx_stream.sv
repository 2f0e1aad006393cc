// Keeps the core_clk receive stream well formed across receive FIFO restarts.
module mac_rx_stream
  import mpls_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,

  input  logic  fifo_valid,
  output logic  fifo_ready,
  input  beat_t fifo_beat,
  input  logic  fifo_running,

  output logic  rx_valid,
  input  logic  rx_ready,
  output beat_t rx_beat
);

  logic  open;         // sof passed, eof not yet
  logic  close;        // end the open frame with an abort beat
  logic  drop;
  logic  pass;
  logic  produce;
  logic  spare_valid;
  beat_t spare_beat, next_beat;

  // The FIFO side sees only the spare register, never rx_ready, so the ready
  // from the ingress side enables the output register and nothing else.
  assign close = !spare_valid && open && (!fifo_running || (fifo_valid && fifo_beat.sof));

  // Beats outside a frame are dropped, which also discards the words before the first sof after a restart
  assign drop       = !open && !fifo_beat.sof;
  assign pass       = !spare_valid && fifo_valid && !close && !drop;
  assign produce    = close || pass;
  assign fifo_ready = !close && (!spare_valid || drop);

  always_comb
    if (close) begin
      next_beat            = fifo_beat;
      next_beat.sof        = 1'b0;
      next_beat.eof        = 1'b1;
      next_beat.last_bytes = 3'd1;
      next_beat.status     = RX_ABORT;
    end else begin
      next_beat = fifo_beat;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      open <= 1'b0;
    end else begin
      if (close)     open <= 1'b0;
      else if (pass) open <= !fifo_beat.eof;
    end

  // OUTPUT SKID
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_valid    <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!rx_valid || rx_ready) begin
      rx_valid    <= spare_valid || produce;
      spare_valid <= 1'b0;
    end else if (produce) begin
      spare_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (!rx_valid || rx_ready) rx_beat <= spare_valid ? spare_beat : next_beat;
    if (produce) spare_beat <= next_beat;
  end

endmodule
