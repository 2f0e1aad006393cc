// Egress queues, rewrite, counters and the drain fence of all ports.
module egress_block
  import mpls_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [PORTS-1:0]    port_rst_n,       // the same reset, one copy per port slice
  input  port_cfg_t           port_cfg [PORTS],

  // egress bus
  input  logic                bus_valid,
  /* verilator lint_off UNUSEDSIGNAL */  // end bytes and status follow from the descriptor length
  input  beat_t               bus_beat,
  /* verilator lint_on UNUSEDSIGNAL */
  input  bus_desc_t           bus_desc,

  // transmit streams
  output logic [PORTS-1:0]    tx_valid,
  input  logic [PORTS-1:0]    tx_ready,
  output beat_t               tx_beat [PORTS],

  // rewrite commits
  input  logic                rw_wr_valid,
  output logic                rw_wr_ready,
  input  logic [2:0]          rw_wr_port,
  input  logic [8:0]          rw_wr_index,
  input  rewrite_entry_t      rw_wr_data,

  // events of each ingress port, drop statistics, clock losses from the MACs
  input  logic [PORTS-1:0]    ev_valid,
  output logic [PORTS-1:0]    ev_ready,
  input  event_e              ev_code [PORTS],
  input  logic                st_valid,
  output logic                st_ready,
  input  logic [11:0]         st_index,
  input  logic [10:0]         st_bytes,
  input  logic [PORTS-1:0]    clock_loss,

  // drain fence
  output logic                fence_gen,
  input  logic [PORTS-1:0]    frame_enter,
  input  logic [PORTS-1:0]    frame_drop,
  input  logic [PORTS-1:0]    frame_drop_gen,
  input  logic                fence_req,       // one-cycle pulse
  output logic                fence_busy,

  // host reads; ack rises with the data and the request drops after it
  input  logic                evt_rd_req,
  input  logic [7:0]          evt_rd_addr,     // {port, event code}
  output logic                evt_rd_ack,
  output logic [31:0]         evt_rd_data,
  input  logic                stat_rd_req,
  input  logic [11:0]         stat_rd_index,
  output logic                stat_rd_ack,
  output logic [31:0]         stat_rd_packets,
  output logic [39:0]         stat_rd_bytes
);

  // BUS INPUT REGISTER
  logic             bus_valid_r, bus_sof_r, bus_eof_r;
  logic [63:0]      bus_data_r;
  bus_desc_t        bus_desc_r;
  logic [8:0]       bus_words, bus_words_r;
  logic [PORTS-1:0] has_room, room_r;
  logic [PORTS-1:0] bus_port_r;   // one-hot egress port of the bus input
  logic [PORTS-1:0] admit_port_r; // the same, zero when that port is disabled
  logic [PORTS-1:0] port_enable, enable_r;

  assign bus_words = 9'((12'(bus_desc.length) + 12'd7) >> 3);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) bus_valid_r <= 1'b0;
    else        bus_valid_r <= bus_valid;

  always_ff @(posedge clk) begin
    bus_sof_r    <= bus_beat.sof;
    bus_eof_r    <= bus_beat.eof;
    bus_data_r   <= bus_beat.data;
    bus_desc_r   <= bus_desc;
    bus_words_r  <= bus_words;
    bus_port_r   <= PORTS'(1) << bus_desc.egress_port;
    admit_port_r <= (PORTS'(1) << bus_desc.egress_port) & enable_r;
    enable_r     <= port_enable;
    room_r       <= has_room;
  end

  // ADMISSION
  // A frame is admitted on its first beat if its port is enabled and its whole
  // length in words fits. Room is compared on the bus input and reserved a
  // cycle after the decision, which keeps the adders out of the decision cycle.
  // A frame whose first beat follows an admitted one within two cycles is
  // therefore refused. Frames of at least 60 bytes are eight cycles apart and
  // never meet this.
  // The enable is registered and folded into the one-hot port of the bus input
  // register (admit_port_r), which keeps it off the decision. The refusal
  // reason is taken from that register too, so a frame refused across an
  // enable write never counts EGRESS_FULL.
  logic        sof_in, room, admit_valid, admit_before;
  logic [11:0] admit_index;
  logic [10:0] admit_bytes;

  assign sof_in = bus_valid_r && bus_sof_r;
  assign room   = (room_r & admit_port_r) != '0 && !admit_valid && !admit_before;

  // FRAME BEING WRITTEN
  logic        beat_valid, beat_eof;
  logic [63:0] beat_data;
  bus_desc_t   frame;
  logic        frame_admit, frame_writing, frame_pending, frame_has_payload;
  logic [8:0]  frame_words_left;
  logic [2:0]  frame_strip_beats;
  logic        refuse_valid, refuse_gen, refuse_disabled;
  logic [2:0]  refuse_port;
  logic        desc_push, write_valid, at_payload;
  logic [PORTS-1:0] frame_port;   // one-hot egress port of the frame being written
  logic [2:0]  version_byte;
  logic [3:0]  version;
  logic        beat_ipv4, beat_ipv6;

  // The version nibble is picked from the bus input register, so the per-port
  // descriptor registers see only two flags.
  assign version_byte = bus_sof_r ? bus_desc_r.strip[2:0] : frame.strip[2:0];
  assign version      = 4'(bus_data_r >> (60 - 8 * int'(version_byte)));

  always_ff @(posedge clk) begin
    beat_ipv4 <= version == 4'd4;
    beat_ipv6 <= version == 4'd6;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      beat_valid        <= 1'b0;
      beat_eof          <= 1'b0;
      beat_data         <= '0;
      frame             <= '0;
      frame_port        <= '0;
      frame_admit       <= 1'b0;
      frame_writing     <= 1'b0;
      frame_pending     <= 1'b0;
      frame_has_payload <= 1'b0;
      frame_words_left  <= '0;
      frame_strip_beats <= '0;
      admit_before      <= 1'b0;
      refuse_valid      <= 1'b0;
      refuse_gen        <= 1'b0;
      refuse_disabled   <= 1'b0;
      refuse_port       <= '0;
      admit_valid       <= 1'b0;
      admit_index       <= '0;
      admit_bytes       <= '0;
    end else begin
      beat_valid      <= bus_valid_r;
      beat_eof        <= bus_eof_r;
      beat_data       <= bus_data_r;
      admit_before    <= admit_valid;
      refuse_valid    <= sof_in && !room;
      refuse_gen      <= bus_desc_r.fence_gen;
      refuse_disabled <= admit_port_r == '0;
      refuse_port     <= bus_desc_r.egress_port;
      admit_valid     <= sof_in && room;
      admit_index     <= bus_desc_r.counter_index;
      admit_bytes     <= bus_desc_r.length;

      if (sof_in) begin
        frame             <= bus_desc_r;
        frame_port        <= bus_port_r;
        frame_admit       <= room;
        frame_writing     <= room && bus_words_r != '0;
        frame_pending     <= room;
        frame_has_payload <= {5'd0, bus_desc_r.strip} < bus_desc_r.length;
        frame_words_left  <= bus_words_r;
        frame_strip_beats <= bus_desc_r.strip[5:3];
      end else if (beat_valid) begin
        if (desc_push) frame_pending <= 1'b0;
        if (frame_words_left != '0) frame_words_left <= frame_words_left - 9'd1;
        frame_writing <= frame_admit && frame_words_left > 9'd1;
        if (frame_strip_beats != '0) frame_strip_beats <= frame_strip_beats - 3'd1;
      end
    end

  // QUEUE WRITES
  // The descriptor is queued with the beat that holds the first payload byte,
  // because the EtherType may come from its version nibble. The word count
  // test is kept in a flag of its own (frame_writing), because the write flags
  // of far ports leave no time for it.
  assign at_payload  = frame_strip_beats == '0 && frame_has_payload;
  assign desc_push   = beat_valid && frame_pending && (frame_strip_beats == '0 || beat_eof);
  assign write_valid = beat_valid && frame_writing;

  // PORT REGISTERS
  // Writes, descriptors and admissions are registered per port, because the
  // ports are spread over the device and a shared register does not reach them
  // in a cycle. The data copies load in every cycle of a frame for their own
  // port, whether or not it writes, so their enable is one register and they
  // stay apart in synthesis. Each can then be placed beside its port.
  logic [PORTS-1:0] port_admit, port_write, port_push, push_ipv4, push_ipv6;
  logic [63:0]      write_data [PORTS];
  bus_desc_t        push_desc [PORTS];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      port_admit <= '0;
      port_write <= '0;
      port_push  <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        port_admit[p] <= sof_in && room_r[p] && admit_port_r[p] && !admit_valid && !admit_before;
        port_write[p] <= write_valid && frame_port[p];
        port_push[p]  <= desc_push && frame_port[p];
      end
    end

  always_ff @(posedge clk)
    for (int p = 0; p < PORTS; p++) begin
      if (frame_port[p]) begin
        write_data[p] <= beat_data;
        push_desc[p] <= frame;
        push_ipv4[p] <= at_payload && beat_ipv4;
        push_ipv6[p] <= at_payload && beat_ipv6;
      end
    end

  // PORTS
  // The exit pulses reach the event counters through a register, because the
  // counters need not sit beside their port.
  logic [PORTS-1:0] rewrite_reading, tx_ok, head_drop, drop_disabled, port_exit_gen;
  logic [PORTS-1:0] counted_tx_ok, counted_invalid, counted_disabled;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      counted_tx_ok    <= '0;
      counted_invalid  <= '0;
      counted_disabled <= '0;
    end else begin
      counted_tx_ok    <= tx_ok;
      counted_invalid  <= head_drop & ~drop_disabled;
      counted_disabled <= head_drop & drop_disabled;
    end

  logic [PORTS-1:0] evt_host_done;
  logic [31:0]      evt_host_value [PORTS];
  logic             evt_start, stat_start, stat_taken, stat_done;
  logic [7:0]       evt_address;  // registered host address, see HOST READS
  logic [11:0]      stat_index;   // registered host index, see HOST READS

  // REWRITE COMMITS
  // A commit is staged and written in the next cycle, when the port's reader
  // does not pop. Each port has its own registered write enable, because the
  // tables are spread over the device. The staging registers have no reset, so
  // a commit that was accepted is written even if reset asserts before its
  // write cycle. They start at zero after configuration.
  logic             running;
  /* verilator lint_off PROCASSINIT */
  logic             staged_valid = 1'b0;
  logic [PORTS-1:0] staged_write = '0;
  logic [8:0]       staged_index = '0;
  rewrite_entry_t   staged_entry = '0;
  /* verilator lint_on PROCASSINIT */

  // Commits are refused in reset and in the cycle after it.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;

  assign rw_wr_ready = running && !staged_valid;

  always_ff @(posedge clk) begin
    staged_valid <= rw_wr_valid && rw_wr_ready;
    for (int p = 0; p < PORTS; p++)
      staged_write[p] <= rw_wr_valid && rw_wr_ready && rw_wr_port == 3'(p);
    if (rw_wr_ready) begin
      staged_index <= rw_wr_index;
      staged_entry <= rw_wr_data;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    // A whole element is copied because Icarus cannot select a member of an array element here.
    /* verilator lint_off UNUSEDSIGNAL */  // only the enable and the MAC address are used
    port_cfg_t config_of_port;
    /* verilator lint_on UNUSEDSIGNAL */

    assign config_of_port = port_cfg[p];
    assign port_enable[p] = config_of_port.enable;

    egress_port u_port (
      .clk,
      .rst_n           (port_rst_n[p]),
      .source_mac      (config_of_port.mac),
      .enable          (config_of_port.enable),
      .room_words      (bus_words),
      .has_room        (has_room[p]),
      .admit           (port_admit[p]),
      .admit_words     (frame_words_left),
      .write_valid     (port_write[p]),
      .write_data      (write_data[p]),
      .desc_push       (port_push[p]),
      .desc_in         (push_desc[p]),
      .desc_ipv4       (push_ipv4[p]),
      .desc_ipv6       (push_ipv6[p]),
      .rewrite_write   (staged_write[p]),
      .rewrite_index   (staged_index),
      .rewrite_data    (staged_entry),
      .rewrite_reading (rewrite_reading[p]),
      .tx_valid        (tx_valid[p]),
      .tx_ready        (tx_ready[p]),
      .tx_beat         (tx_beat[p]),
      .tx_ok           (tx_ok[p]),
      .head_drop       (head_drop[p]),
      .drop_disabled   (drop_disabled[p]),
      .exit_gen        (port_exit_gen[p])
    );

    egress_event_counters u_events (
      .clk,
      .rst_n           (port_rst_n[p]),
      .ev_valid        (ev_valid[p]),
      .ev_ready        (ev_ready[p]),
      .ev_code         (ev_code[p]),
      .tx_ok           (counted_tx_ok[p]),
      .egress_full     (refuse_valid && !refuse_disabled && refuse_port == 3'(p)),
      .rewrite_invalid (counted_invalid[p]),
      .admit_disabled  (refuse_valid && refuse_disabled && refuse_port == 3'(p)),
      .head_disabled   (counted_disabled[p]),
      .clock_loss      (clock_loss[p]),
      .host_read       (evt_start && evt_address[7:5] == 3'(p)),
      .host_code       (evt_address[4:0]),
      .host_done       (evt_host_done[p]),
      .host_value      (evt_host_value[p])
    );
  end

  // TUNNEL STATISTICS
  egress_tunnel_stats u_stats (
    .clk,
    .rst_n,
    .admit_valid,
    .admit_index,
    .admit_bytes,
    .st_valid,
    .st_ready,
    .st_index,
    .st_bytes,
    .host_read    (stat_start),
    .host_index   (stat_index),
    .host_taken   (stat_taken),
    .host_done    (stat_done),
    .host_packets (stat_rd_packets),
    .host_bytes   (stat_rd_bytes)
  );

  // DRAIN FENCE
  egress_drain_fence #(.ENTERS(PORTS), .EXITS(2 * PORTS + 1)) u_fence (
    .clk,
    .rst_n,
    .fence_req,
    .fence_gen,
    .fence_busy,
    .frame_enter,
    .exit_valid  ({refuse_valid, tx_ok | head_drop, frame_drop}),
    .exit_gen    ({refuse_gen, port_exit_gen, frame_drop_gen})
  );

  // HOST READS
  // Requests are registered before they reach the schedulers, because the
  // host block is placed apart from the counters. Each read start is a
  // register of its own, loaded with the value the old three-term start would
  // have in the next cycle, and the address and index are registered beside
  // the request: the host holds them from a cycle before the request until the
  // acknowledge. This keeps them off the statistics bank address and the event
  // counter forward match, the unit's longest paths.
  logic        evt_req, evt_issued, stat_req, stat_issued, evt_start_r, stat_start_r;
  logic        evt_issued_next, evt_ack_next, stat_issued_next, stat_ack_next;

  assign evt_issued_next  = evt_req && (evt_issued || evt_start);
  assign evt_ack_next     = evt_req && (evt_rd_ack || evt_host_done != '0);
  assign evt_start        = evt_start_r;
  assign stat_issued_next = stat_req && (stat_issued || stat_taken);
  assign stat_ack_next    = stat_req && (stat_rd_ack || stat_done);
  assign stat_start       = stat_start_r;

  always_ff @(posedge clk) begin
    evt_address <= evt_rd_addr;
    stat_index  <= stat_rd_index;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      evt_req      <= 1'b0;
      evt_issued   <= 1'b0;
      evt_rd_ack   <= 1'b0;
      evt_rd_data  <= '0;
      evt_start_r  <= 1'b0;
      stat_req     <= 1'b0;
      stat_issued  <= 1'b0;
      stat_rd_ack  <= 1'b0;
      stat_start_r <= 1'b0;
    end else begin
      evt_req      <= evt_rd_req;
      evt_issued   <= evt_issued_next;
      evt_rd_ack   <= evt_ack_next;
      if (evt_host_done != '0) evt_rd_data <= evt_host_value[evt_address[7:5]];
      evt_start_r  <= evt_rd_req && !evt_issued_next && !evt_ack_next;
      stat_req     <= stat_rd_req;
      stat_issued  <= stat_issued_next;
      stat_rd_ack  <= stat_ack_next;
      stat_start_r <= stat_rd_req && !stat_issued_next && !stat_ack_next;
    end

`ifndef SYNTHESIS
  // CHECKS
  always_ff @(posedge clk)
    if ((staged_write & rewrite_reading) != '0)
      $error("egress_block: rewrite commit in a cycle that reads the table");

  // The read address and index are registered beside the request, which holds
  // only if the host keeps them while the request stays high.
  always_ff @(posedge clk)
    if (stat_req && stat_rd_req && stat_rd_index != stat_index)
      $error("egress_block: tunnel read index changed during a read");

  always_ff @(posedge clk)
    if (evt_req && evt_rd_req && evt_rd_addr != evt_address)
      $error("egress_block: event read address changed during a read");

  always_ff @(posedge clk)
    if (evt_start != (evt_req && !evt_issued && !evt_rd_ack))
      $error("egress_block: registered event read start disagrees with the handshake");

  always_ff @(posedge clk)
    if (frame_writing != (frame_admit && frame_words_left != '0))
      $error("egress_block: write flag disagrees with the word count");
`endif

endmodule
