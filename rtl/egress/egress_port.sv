// Egress queue, rewrite table and header build of one port.
module egress_port
  import mpls_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic [47:0]    source_mac,
  input  logic           enable,

  // admission and queue writes
  input  logic [8:0]     room_words,      // frame on the bus input
  output logic           has_room,
  input  logic           admit,
  input  logic [8:0]     admit_words,
  input  logic           write_valid,
  input  logic [63:0]    write_data,
  input  logic           desc_push,
  /* verilator lint_off UNUSEDSIGNAL */  // port and counter index are used in egress_block
  input  bus_desc_t      desc_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           desc_ipv4,
  input  logic           desc_ipv6,

  // rewrite table
  input  logic           rewrite_write,
  input  logic [8:0]     rewrite_index,
  input  rewrite_entry_t rewrite_data,
  output logic           rewrite_reading,

  // transmit stream
  output logic           tx_valid,
  input  logic           tx_ready,
  output beat_t          tx_beat,

  // frames leaving the queue
  output logic           tx_ok,
  output logic           head_drop,       // REWRITE_INVALID, or TX_DISABLED with drop_disabled
  output logic           drop_disabled,
  output logic           exit_gen
);

  localparam int QUEUE_WORDS = 1536;
  localparam int DESC_DEPTH  = 256;  // half an EBR, above the 192 minimum frames that fit in the queue

  if ($clog2(DESC_DEPTH) != 8) begin : bad_desc_depth
    $error("egress_port: the descriptor pointers are 8 bits wide");
  end

  typedef struct packed {
    logic [10:0] length;
    logic [5:0]  strip;
    logic [8:0]  rewrite_index;
    logic [2:0]  tc;
    logic        fence_gen;
    logic        ipv4;
    logic        ipv6;
  } queued_frame_t;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    ENTRY,
    CHECK,
    FILL,
    WAIT,
    SHIFT,
    BUILD,
    SEND,
    DISCARD
  } state_e;

  state_e state;

  // QUEUE OCCUPANCY
  logic [10:0] free;            // words not reserved by admitted frames
  logic [10:0] write_address, read_address;
  logic [10:0] queued;          // words written and not yet read
  logic        read_word, word_taken, empty, desc_pop;

  function automatic logic [10:0] next_address(input logic [10:0] address);
    return address == 11'(QUEUE_WORDS - 1) ? 11'd0 : address + 11'd1;
  endfunction

  assign has_room = {2'b0, room_words} <= free;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      free          <= 11'(QUEUE_WORDS);
      write_address <= '0;
      read_address  <= '0;
      queued        <= '0;
      empty         <= 1'b1;
      word_taken    <= 1'b0;
    end else begin
      free       <= free + {10'd0, word_taken} - (admit ? {2'b0, admit_words} : 11'd0);
      word_taken <= read_word;
      queued     <= queued + {10'd0, write_valid} - {10'd0, read_word};
      if (write_valid) write_address <= next_address(write_address);
      if (read_word)   read_address  <= next_address(read_address);

      // Both outcomes are prepared, so read_word only selects between them.
      empty <= !write_valid && (read_word ? queued == 11'd1 : queued == '0);
    end

  // QUEUE MEMORY
  // Three banks of 512 words, read in every cycle. The read data comes from
  // the EBR output register (ebr_ram), because the array clock-to-output
  // delay leaves no room for logic or a long route, and the banks are
  // selected after it. Only the word read in a FILL or DISCARD cycle is used,
  // and it is never the word being written.
  logic [63:0] bank_word [3];
  logic [63:0] queue_word;
  logic [1:0]  read_bank, word_bank;

  for (genvar b = 0; b < 3; b++) begin : g_bank
    /* verilator lint_off UNUSEDSIGNAL */  // padding to the EBR width
    logic [71:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    ebr_ram #(.WIDTH(72)) u_words (
      .clk   (clk),
      .we    (write_valid && write_address[10:9] == 2'(b)),
      .waddr (write_address[8:0]),
      .wdata ({8'd0, write_data}),
      .re    (read_word && read_address[10:9] == 2'(b)),
      .raddr (read_address[8:0]),
      .rdata (read_data)
    );

    assign bank_word[b] = read_data[63:0];
  end

  always_ff @(posedge clk) begin
    if (read_word) read_bank <= read_address[10:9];
    word_bank <= read_bank;
  end

  assign queue_word = bank_word[word_bank];

  // DESCRIPTOR QUEUE
  // Admission counts words only. A bus frame is at least 60 bytes (8 words), so
  // no more than 192 descriptors can wait and the queue needs no full check.
  queued_frame_t head_hold;
  logic [7:0]    desc_write, desc_read, desc_read_next, desc_written;
  logic          desc_ready;

  // Only 256 of the 512 words are used. A read of the entry being written
  // returns undefined data, which the ready flag below never lets the reader
  // take, so the read is not marked as used.
  /* verilator lint_off UNUSEDSIGNAL */  // padding to the EBR width
  logic [35:0] desc_word;
  /* verilator lint_on UNUSEDSIGNAL */

  ebr_ram #(.WIDTH(36)) u_descs (
    .clk   (clk),
    .we    (desc_push),
    .waddr ({1'b0, desc_write}),
    .wdata ({4'd0, desc_in.length, desc_in.strip, desc_in.rewrite_index, desc_in.tc,
             desc_in.fence_gen, desc_ipv4, desc_ipv6}),
    .re    (1'b0),
    .raddr ({1'b0, desc_pop ? desc_read_next : desc_read}),
    .rdata (desc_word)
  );

  assign head_hold = queued_frame_t'(desc_word[31:0]);

  // A descriptor is ready two cycles after its write: one because a read of the
  // entry being written returns undefined data, one for the held copy below. The
  // ready flag is a register and is cleared for the cycle after a pop, which never
  // pops.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      desc_write     <= '0;
      desc_read      <= '0;
      desc_read_next <= 8'd1;
      desc_written   <= '0;
      desc_ready     <= 1'b0;
    end else begin
      if (desc_push) desc_write <= desc_write + 8'd1;
      if (desc_pop) begin
        desc_read      <= desc_read_next;
        desc_read_next <= desc_read_next + 8'd1;
      end
      desc_written <= desc_write;
      desc_ready   <= desc_written != desc_read && !desc_pop;
    end

  // The head is read from block RAM a cycle ahead, at the next entry when a pop
  // is taken, and held in the EBR output register. The reader and the rewrite
  // table address take the held copy, because the array clock-to-output leaves
  // no time for a long route. The copy is one cycle behind the array, as the
  // ready flag is, and a pop is at least four cycles after the one before, so
  // the copy has caught up by then.

  assign desc_pop = state == IDLE && desc_ready && !rewrite_write;

  // REWRITE TABLE
  // The table is read in every cycle, but only the read in the cycle that pops
  // a descriptor is used. A commit takes priority and delays the pop by a cycle,
  // so the write enable comes straight from a register. The entry is held in
  // the EBR output register for a cycle (LOAD) before the reader uses it,
  // because the array clock-to-output delay leaves too little time to reach
  // the reader registers.
  /* verilator lint_off UNUSEDSIGNAL */  // spare bits
  rewrite_entry_t entry_hold;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rewrite_reading = desc_pop;

  ebr_ram #(.WIDTH($bits(rewrite_entry_t))) u_rewrites (
    .clk   (clk),
    .we    (rewrite_write),
    .waddr (rewrite_index),
    .wdata (rewrite_data),
    .re    (desc_pop),
    .raddr (head_hold.rewrite_index),
    .rdata (entry_hold)
  );

  // FRAME IN PROGRESS
  /* verilator lint_off UNUSEDSIGNAL */  // rewrite index is taken from the held head
  queued_frame_t     frame;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [47:0]       dst_mac, source;   // port MAC, sampled once per frame
  logic              enabled;           // port enable, sampled once per frame
  logic [11:0]       vid;
  logic              vlan;
  ethertype_sel_e    type_select;
  logic              entry_valid;
  logic [15:0]       ethertype;
  logic [10:0]       payload_length;
  logic [8:0]        remaining, beat, last_beat;   // remaining counts words not yet read
  logic [2:0]        last_bytes;
  logic [7:0]        shift_select;  // one-hot byte shift of the payload
  logic [2:0]        header_beat;   // one-hot, beat 0, 1 or 2
  logic signed [4:0] owed;          // words still to load before the current beat
  logic              more_words, owing;   // remaining != 0 and owed > 0
  logic [63:0]       previous, current;

  logic [15:0] resolved_ethertype;
  logic        resolved, entry_ok;

  always_comb begin
    resolved = 1'b1;
    case (type_select)
      ET_IPV4:  resolved_ethertype = 16'h0800;
      ET_IPV6:  resolved_ethertype = 16'h86DD;
      ET_MPLS:  resolved_ethertype = 16'h8847;
      default: begin
        resolved_ethertype = frame.ipv4 ? 16'h0800 : 16'h86DD;
        resolved           = frame.ipv4 || frame.ipv6;
      end
    endcase
  end

  assign entry_ok = entry_valid && resolved;

  // The offset (strip + 24 - header length) is held less one word, so the word
  // count and the shift come from a single adder.
  logic signed [7:0] offset_less_word;
  logic [10:0]       last_byte;

  assign offset_less_word = $signed({2'b0, frame.strip}) + (vlan ? -8'sd2 : 8'sd2);
  assign last_byte        = payload_length + (vlan ? 11'd17 : 11'd13);

  // OUTPUT BEAT
  // Beat j takes payload from words j + offset/8 - 3 and the next one,
  // shifted by offset mod 8 bytes, and header bytes where 8j + k < header_length.
  // The shift and the beat number are held one-hot, so each byte is an AND-OR
  // of registers. The beat is built in every cycle and registered (beat_next),
  // and BUILD sends the copy made in the cycle before. BUILD is entered only
  // from a FILL cycle that changes none of the inputs, so the copy is the beat
  // of BUILD.
  logic [127:0] pair;
  logic [143:0] header;
  logic [63:0]  header_word, payload_word, beat_data, beat_next;
  logic [7:0]   header_mask;

  assign pair   = {previous, current};
  assign header = vlan ? {dst_mac, source, 16'h8100, frame.tc, 1'b0, vid, ethertype}
                       : {dst_mac, source, ethertype, 32'h0};

  always_comb begin
    header_word = ({64{header_beat[0]}} & header[143:80])
                | ({64{header_beat[1]}} & header[79:16])
                | ({64{header_beat[2]}} & {header[15:0], 48'h0});
    header_mask = ({8{header_beat[0]}} & 8'hFF)
                | ({8{header_beat[1]}} & (vlan ? 8'hFF : 8'hFC))
                | ({8{header_beat[2]}} & (vlan ? 8'hC0 : 8'h00));
    payload_word = '0;
    for (int k = 0; k < 8; k++)
      for (int s = 0; s < 8; s++)
        payload_word[63-8*k -: 8] |= {8{shift_select[s]}} & pair[127-8*(k+s) -: 8];
    for (int k = 0; k < 8; k++)
      beat_data[63-8*k -: 8] = header_mask[7-k] ? header_word[63-8*k -: 8] : payload_word[63-8*k -: 8];
  end

  always_ff @(posedge clk) beat_next <= beat_data;

  // READER
  // Whether words remain and whether words are owed are registers of their own,
  // set with the counts, because the compares fed the enable of the 128 window
  // registers and the queue read through three more logic levels.
  assign read_word = !empty && more_words && ((state == FILL && owing) || state == DISCARD);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= IDLE;
      frame          <= '0;
      dst_mac        <= '0;
      source         <= '0;
      enabled        <= 1'b0;
      vid            <= '0;
      vlan           <= 1'b0;
      type_select    <= ET_IPV4;
      entry_valid    <= 1'b0;
      ethertype      <= '0;
      payload_length <= '0;
      remaining      <= '0;
      beat           <= '0;
      last_beat      <= '0;
      last_bytes     <= '0;
      shift_select   <= 8'd1;
      header_beat    <= 3'b001;
      owed           <= '0;
      more_words     <= 1'b0;
      owing          <= 1'b0;
      previous       <= '0;
      current        <= '0;
      tx_beat        <= '0;
    end else
      case (state)
        IDLE:
          if (desc_pop) begin
            frame <= head_hold;
            state <= LOAD;
          end

        LOAD:
          state <= ENTRY;

        ENTRY: begin
          dst_mac        <= entry_hold.dst_mac;
          source         <= source_mac;
          enabled        <= enable;
          vid            <= entry_hold.vid;
          vlan           <= entry_hold.vlan_enable;
          type_select    <= entry_hold.ethertype;
          entry_valid    <= entry_hold.valid && enable;
          payload_length <= {5'd0, frame.strip} < frame.length ? frame.length - {5'd0, frame.strip} : 11'd0;
          remaining      <= 9'((12'(frame.length) + 12'd7) >> 3);
          more_words     <= frame.length != '0;
          beat           <= '0;
          header_beat    <= 3'b001;
          state          <= CHECK;
        end

        // A disabled port marks the entry unusable, so its frame is discarded
        // here like one with an invalid entry and counted as TX_DISABLED. The
        // enable is not looked at after CHECK, so a frame on its way to the MAC
        // is always finished and no runt leaves.
        CHECK: begin
          last_bytes <= payload_length[2:0] + (vlan ? 3'd2 : 3'd6);
          last_beat  <= 9'(last_byte >> 3);
          shift_select <= 8'd1 << offset_less_word[2:0];
          owed       <= 5'(offset_less_word >>> 3);
          owing      <= offset_less_word > 8'sd7;
          ethertype  <= resolved_ethertype;
          if (entry_ok) state <= FILL;
          else          state <= DISCARD;
        end

        FILL:
          if (!owing)
            state <= BUILD;
          else if (!more_words) begin
            previous <= current;
            current  <= '0;
            owed     <= owed - 5'sd1;
            owing    <= owed > 5'sd1;
          end else if (!empty) begin
            remaining  <= remaining - 9'd1;
            more_words <= remaining != 9'd1;
            state      <= WAIT;
          end

        WAIT:
          state <= SHIFT;

        SHIFT: begin
          previous <= current;
          current  <= queue_word;
          owed     <= owed - 5'sd1;
          owing    <= owed > 5'sd1;
          state    <= FILL;
        end

        BUILD: begin
          tx_beat.sof        <= beat == 9'd0;
          tx_beat.eof        <= beat == last_beat;
          tx_beat.last_bytes <= beat == last_beat ? last_bytes : 3'd0;
          tx_beat.status     <= RX_OK;
          tx_beat.data       <= beat_next;
          state              <= SEND;
        end

        SEND:
          if (tx_ready) begin
            if (tx_beat.eof) begin
              if (more_words) state <= DISCARD;
              else            state <= IDLE;
            end else begin
              beat        <= beat + 9'd1;
              header_beat <= {header_beat[1:0], 1'b0};
              owed        <= owed + 5'sd1;
              owing       <= owed >= 5'sd0;
              state       <= FILL;
            end
          end

        DISCARD:
          if (!more_words)
            state <= IDLE;
          else if (!empty) begin
            remaining  <= remaining - 9'd1;
            more_words <= remaining != 9'd1;
          end

        default: state <= IDLE;
      endcase

  assign tx_valid        = state == SEND;
  assign tx_ok           = state == SEND && tx_ready && tx_beat.eof;
  assign head_drop       = state == CHECK && !entry_ok;
  assign drop_disabled   = !enabled;
  assign exit_gen        = frame.fence_gen;

`ifndef SYNTHESIS
  // CHECKS
  always_ff @(posedge clk)
    if (more_words != (remaining != '0) || owing != (owed > 5'sd0))
      $error("egress_port: word flags disagree with the counts");

  always_ff @(posedge clk)
    if (state == CHECK && !enabled && entry_ok)
      $error("egress_port: a frame of a disabled port passed the head check");

  always_ff @(posedge clk)
    if (desc_push && desc_write + 8'd1 == desc_read)
      $error("egress_port: descriptor queue overflow");

  always_ff @(posedge clk)
    if (state == BUILD && beat_next != beat_data)
      $error("egress_port: beat built a cycle early differs from the beat of BUILD");

  always_ff @(posedge clk)
    if (state == BUILD && (header_beat != {beat == 9'd2, beat == 9'd1, beat == 9'd0} || !$onehot(shift_select)))
      $error("egress_port: one-hot beat number or shift out of step");
`endif

endmodule
