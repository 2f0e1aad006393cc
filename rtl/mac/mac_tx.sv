// Transmit framing, padding and FCS in core_clk.
module mac_tx
  import mpls_pkg::*;
  import mac_crc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tx_valid,
  output logic       tx_ready,
  /* verilator lint_off UNUSEDSIGNAL */  // status is a receive field
  input  beat_t      tx_beat,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] tx_byte,
  output logic       tx_en
);

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} state_e;

  localparam logic [5:0] MIN_BYTES = 6'(FRAME_MIN - 4);

  state_e      state;
  logic [3:0]  step;
  logic [63:0] shift;
  logic        eof;
  logic [7:0]  last_mark;    // one-hot, reaches bit 0 on the beat's last byte
  logic [5:0]  sent;         // data and pad bytes, saturating at MIN_BYTES
  logic [31:0] crc;
  logic        corrupt;      // underrun, send the FCS inverted

  // BEAT REQUEST
  logic beat_done, take, frame_done;

  assign beat_done  = state == DATA && last_mark[0];
  assign tx_ready   = state == IDLE || (beat_done && !eof);
  assign take       = tx_valid && tx_ready;
  assign frame_done = beat_done && !take;

  // NEXT BYTE
  logic [7:0] next_byte;

  always_comb
    case (state)
      PREAMBLE: next_byte = step[2:0] == 3'd7 ? 8'hD5 : 8'h55;
      DATA:     next_byte = shift[63:56];
      FCS:      next_byte = ~crc[7:0] ^ {8{corrupt}};
      default:  next_byte = 8'h00;
    endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tx_byte <= '0;
      tx_en   <= 1'b0;
    end else begin
      tx_byte <= next_byte;
      tx_en   <= state inside {PREAMBLE, DATA, PAD, FCS};
    end

  // FRAME STATE
  // Reset enters GAP, so tx_ready stays low until a full gap has passed.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state   <= GAP;
      step    <= '0;
      sent    <= '0;
      crc     <= CRC_INIT;
      corrupt <= 1'b0;
    end else begin
      step <= step + 1'b1;

      if (state inside {DATA, PAD}) begin
        crc <= crc32_byte(crc, next_byte);
        if (sent != MIN_BYTES) sent <= sent + 1'b1;
      end

      case (state)
        IDLE: begin
          step    <= '0;
          sent    <= '0;
          crc     <= CRC_INIT;
          corrupt <= 1'b0;
          if (tx_valid) state <= PREAMBLE;
        end
        PREAMBLE:
          if (step == 4'd7) begin
            state <= DATA;
            step  <= '0;
          end
        DATA:
          if (frame_done) begin
            state   <= sent < MIN_BYTES - 1'b1 ? PAD : FCS;
            step    <= '0;
            corrupt <= !eof;
          end
        PAD:
          if (sent == MIN_BYTES - 1'b1) begin
            state <= FCS;
            step  <= '0;
          end
        FCS: begin
          crc <= crc >> 8;
          if (step == 4'd3) begin
            state <= GAP;
            step  <= '0;
          end
        end
        default:
          // Eleven cycles here and one in IDLE give the 12-byte gap
          if (step == 4'd10) state <= IDLE;
      endcase
    end

  // BEAT REGISTER
  // Loads on tx_ready alone to keep tx_valid off the wide enables. A beat
  // loaded without tx_valid is never sent.
  always_ff @(posedge clk)
    if (tx_ready) begin
      shift      <= tx_beat.data;
      eof        <= tx_beat.eof;
      last_mark  <= tx_beat.eof ? 8'b1 << 3'(tx_beat.last_bytes - 1'b1) : 8'h80;
    end else if (state == DATA) begin
      shift      <= shift << 8;
      last_mark  <= last_mark >> 1;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (state == IDLE && take && !tx_beat.sof) $error("mac_tx: frame starts without sof");
    if (frame_done && !eof) $error("mac_tx: underrun, frame ends with an inverted FCS");
  end
`endif

endmodule
