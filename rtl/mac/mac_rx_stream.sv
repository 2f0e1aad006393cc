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

  logic open;        // sof passed, eof not yet
  logic load_ok;
  logic close;       // end the open frame with an abort beat
  logic drop;
  logic pass;

  assign load_ok = !rx_valid || rx_ready;
  assign close   = open && (!fifo_running || (fifo_valid && fifo_beat.sof));

  // Beats outside a frame are dropped, which also discards the words before the first sof after a restart
  assign drop       = !open && !fifo_beat.sof;
  assign pass       = fifo_valid && !close && !drop;
  assign fifo_ready = !close && (load_ok || drop);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_valid <= 1'b0;
      open     <= 1'b0;
    end else if (load_ok) begin
      rx_valid <= close || pass;
      if (close)     open <= 1'b0;
      else if (pass) open <= !fifo_beat.eof;
    end

  always_ff @(posedge clk)
    if (load_ok) begin
      if (close) begin
        rx_beat.sof        <= 1'b0;
        rx_beat.eof        <= 1'b1;
        rx_beat.last_bytes <= 3'd1;
        rx_beat.status     <= RX_ABORT;
      end else begin
        rx_beat <= fifo_beat;
      end
    end

endmodule
