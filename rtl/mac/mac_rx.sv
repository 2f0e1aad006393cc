// Receive framing, length and FCS checks and beat packing in rx_clk.
module mac_rx
  import mpls_pkg::*;
  import mac_crc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] rx_byte,
  input  logic       rx_dv,
  input  logic       rx_er,

  output logic       wr_valid,
  input  logic       wr_ready,
  input  logic       wr_running,
  output beat_t      wr_beat,
  output logic [3:0] skipped_gray   // frames skipped whole, gray coded
);

  typedef enum logic [1:0] {IDLE, FRAME, SKIP} state_e;

  state_e      state;
  logic [10:0] length;       // bytes after the start delimiter, FCS included
  logic        tail_full;    // length >= 4
  logic        long_enough;  // length >= FRAME_MIN
  logic        at_limit;     // length == FRAME_MAX
  logic [31:0] crc;
  logic [31:0] tail;         // newest four bytes, which may be the FCS
  logic        errored;
  logic        first;        // no beat of the frame written yet
  logic [63:0] pack;
  logic [3:0]  pack_count;
  logic        owe_close;    // a cut frame still needs its end beat
  logic        owe_sof;

  // FRAME EVENTS
  // Length thresholds are registered a byte ahead to keep them off the FIFO write enable.
  logic oversize, frame_end, to_pack, emit, cut;

  assign oversize  = state == FRAME && rx_dv && at_limit;
  assign frame_end = state == FRAME && (!rx_dv || at_limit);
  assign to_pack   = state == FRAME && rx_dv && !at_limit && tail_full;
  assign emit      = frame_end || (to_pack && pack_count[3]);
  assign cut       = emit && !wr_ready;

  rx_status_e status;

  always_comb
    if (errored)                 status = RX_ABORT;
    else if (oversize)           status = RX_OVERSIZE;
    else if (!long_enough)       status = RX_RUNT;
    else if (crc != CRC_RESIDUE) status = RX_FCS;
    else                         status = RX_OK;

  // FIFO WRITE
  // Frames start only while owe_close is clear, so a close never meets an emit.
  assign wr_valid = emit || owe_close;

  always_comb begin
    wr_beat.sof        = owe_close ? owe_sof : first;
    wr_beat.eof        = owe_close || frame_end;
    wr_beat.last_bytes = pack_count[2:0];
    wr_beat.status     = owe_close ? RX_ABORT : status;
    wr_beat.data       = pack;
  end

  // FRAME STATE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= SKIP;
      length      <= '0;
      tail_full   <= 1'b0;
      long_enough <= 1'b0;
      at_limit    <= 1'b0;
      crc         <= CRC_INIT;
      tail        <= '0;
      errored     <= 1'b0;
      first       <= 1'b0;
      pack_count  <= '0;
      owe_close   <= 1'b0;
      owe_sof     <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (rx_dv) begin
            if (rx_byte == 8'hD5 && wr_running && !owe_close) state <= FRAME;
            else if (rx_byte != 8'h55)                        state <= SKIP;
          end
        FRAME:
          if (frame_end || cut) state <= rx_dv ? SKIP : IDLE;
        default:
          if (!rx_dv) state <= IDLE;
      endcase

      if (state != FRAME) begin
        length      <= '0;
        tail_full   <= 1'b0;
        long_enough <= 1'b0;
        at_limit    <= 1'b0;
        crc         <= CRC_INIT;
        errored     <= 1'b0;
        first       <= 1'b1;
        pack_count  <= '0;
      end else if (rx_dv) begin
        length  <= length + 1'b1;
        crc     <= crc32_byte(crc, rx_byte);
        tail    <= {tail[23:0], rx_byte};
        errored <= errored || rx_er;

        if (length == 11'd3)              tail_full   <= 1'b1;
        if (length == 11'(FRAME_MIN - 1)) long_enough <= 1'b1;
        if (length == 11'(FRAME_MAX - 1)) at_limit    <= 1'b1;
      end

      if (to_pack) pack_count <= pack_count[3] ? 4'd1 : pack_count + 1'b1;
      if (emit && wr_ready) first <= 1'b0;

      if (cut) begin
        owe_close <= 1'b1;
        owe_sof   <= first;
      end else if (owe_close && wr_ready) begin
        owe_close <= 1'b0;
      end
      if (!wr_running) owe_close <= 1'b0;
    end

  // BEAT PACKING
  always_ff @(posedge clk)
    if (to_pack) pack[63 - 8*pack_count[2:0] -: 8] <= tail[31:24];

  // SKIPPED FRAMES
  // A frame that starts while the end beat of a cut frame still waits for FIFO
  // room is skipped whole and counted here. The counter has no reset, so a
  // reset of either clock domain never shows the core side a jump.
  /* verilator lint_off PROCASSINIT */  // power-up values only, never reset
  logic [3:0] skipped_count = '0;
  logic [3:0] skipped_code  = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (state == IDLE && rx_dv && rx_byte == 8'hD5 && wr_running && owe_close) skipped_count <= skipped_count + 1'b1;
    skipped_code <= skipped_count ^ (skipped_count >> 1);
  end

  assign skipped_gray = skipped_code;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (owe_close && emit) $error("mac_rx: close and emit in one cycle");
`endif

endmodule
