// Parsers, ingress buffers, imposition and the egress bus arbiter of all ports.
module ingress_block
  import mpls_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [PORTS-1:0]    port_rst_n,       // the same reset, one copy per port slice
  input  port_cfg_t           port_cfg [PORTS],

  // receive streams
  input  logic [PORTS-1:0]    rx_valid,
  output logic [PORTS-1:0]    rx_ready,
  input  beat_t               rx_beat [PORTS],
  input  logic [PORTS-1:0]    rx_fifo_full,     // a frame was skipped at the receive FIFO

  // lookup engine
  output logic                lk_valid,
  input  logic                lk_ready,
  output lookup_req_t         lk_req,
  input  logic                dec_valid,
  output logic                dec_ready,
  input  lookup_dec_t         dec,

  // imposition commits
  input  logic                imp_wr_valid,
  output logic                imp_wr_ready,
  input  logic [2:0]          imp_wr_port,
  input  logic [6:0]          imp_wr_index,
  input  imposition_entry_t   imp_wr_data,

  // egress bus
  output logic                bus_valid,
  output beat_t               bus_beat,
  output bus_desc_t           bus_desc,     // valid with bus_beat.sof

  // events of each ingress port and drop statistics
  output logic [PORTS-1:0]    ev_valid,
  input  logic [PORTS-1:0]    ev_ready,
  output event_e              ev_code [PORTS],
  output logic                st_valid,
  input  logic                st_ready,
  output logic [11:0]         st_index,
  output logic [10:0]         st_bytes,

  // drain fence accounting
  input  logic                fence_gen,
  output logic [PORTS-1:0]    frame_enter,      // a frame tagged fence_gen entered
  output logic [PORTS-1:0]    frame_drop,       // a frame left by a drop at ingress
  output logic [PORTS-1:0]    frame_drop_gen
);

  import ingress_pkg::*;

  // PORTS
  offer_t                        req_offer [PORTS];
  logic [PORTS-1:0]              eligible, req_pop;
  logic [PORTS-1:0]              dec_push;
  lookup_dec_t                   dec_held [PORTS];
  logic [PORTS-1:0]              imp_we, commit_block, imp_read;
  logic [IMP_AW-1:0]             imp_waddr;
  logic [35:0]                   imp_wdata;
  logic [PORTS-1:0]              slot_valid, take, streaming;
  slot_t                         slot [PORTS];
  beat_t                         read_data [PORTS];
  logic                          stream_active;
  logic [PORT_W-1:0]             stream_port;
  logic [PTR_W-1:0]              stream_addr;
  logic [PORTS-1:0]              st_req, st_ack;
  logic [PORTS-1:0][11:0]        st_port_index;
  logic [PORTS-1:0][10:0]        st_port_bytes;
  logic                          req_taken, offer_clear;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic dec_here;

    assign streaming[p] = stream_active && stream_port == PORT_W'(p);

    // The decision is registered in every port, so the queue write starts at
    // flops beside the port and not in the lookup engine across the die. A
    // copy loads only decisions for its port, which also keeps synthesis from
    // merging the copies.
    assign dec_here = dec.port == PORT_W'(p);

    always_ff @(posedge clk or negedge port_rst_n[p])
      if (!port_rst_n[p]) dec_push[p] <= 1'b0;
      else        dec_push[p] <= dec_valid && dec_ready && dec_here;

    always_ff @(posedge clk)
      if (dec_here) dec_held[p] <= dec;

    ingress_port u_port (
      .clk            (clk),
      .rst_n          (port_rst_n[p]),
      .cfg            (port_cfg[p]),
      .fence_gen      (fence_gen),
      .rx_valid       (rx_valid[p]),
      .rx_ready       (rx_ready[p]),
      .rx_beat        (rx_beat[p]),
      .rx_fifo_full   (rx_fifo_full[p]),
      .req_offer      (req_offer[p]),
      .req_eligible   (eligible[p]),
      .req_pop        (req_pop[p]),
      .req_taken      (offer_clear),
      .dec_push       (dec_push[p]),
      .dec_data       (dec_held[p]),
      .imp_we         (imp_we[p]),
      .imp_waddr      (imp_waddr),
      .imp_wdata      (imp_wdata),
      .commit_block   (commit_block[p]),
      .imp_read       (imp_read[p]),
      .slot_valid     (slot_valid[p]),
      .slot           (slot[p]),
      .take           (take[p]),
      .streaming      (streaming[p]),
      .stream_addr    (stream_addr),
      .read_data      (read_data[p]),
      .ev_valid       (ev_valid[p]),
      .ev_ready       (ev_ready[p]),
      .ev_code        (ev_code[p]),
      .st_req         (st_req[p]),
      .st_index       (st_port_index[p]),
      .st_bytes       (st_port_bytes[p]),
      .st_ack         (st_ack[p]),
      .frame_enter    (frame_enter[p]),
      .frame_drop     (frame_drop[p]),
      .frame_drop_gen (frame_drop_gen[p])
    );
  end

  // LOOKUP REQUESTS
  // Each port keeps its own credits and room and presents a registered
  // eligible flag. The grant is a registered one-hot pop, so a port pops its
  // request into its own offer register straight from a flip-flop. The offers
  // are merged into a register a cycle later, and a new grant waits until the
  // offer has been taken. A request therefore leaves at most every third
  // cycle, still more than three times the frame rate of all ports. The
  // entropy-label pairs leave the merged request on its way to lk_req.
  logic                  fetched, popping;     // popping: req_pop is not zero, as pick is not when any port is eligible
  logic [PORT_W-1:0]     last_port;
  logic [PORTS-1:0]      after, masked, pick;   // after: ports that follow the last grant
  offer_t                offer_merged, merged;
  logic                  merged_valid, merged_move;
  logic [PORT_W-1:0]     merged_port;
  logic [LABEL_WINDOW-1:0][19:0] compact_labels;

  // lk_ready is a flop in the lookup engine, so req_taken is one LUT from
  // flops. The ports clear their offers a cycle after the take, which keeps
  // lk_ready off the routes to the ports. The next pop loads an offer two
  // edges after the take at the earliest.
  assign merged_move = merged_valid && (!lk_valid || lk_ready);
  assign req_taken   = fetched && (!merged_valid || !lk_valid || lk_ready);

  // The search works on one-hot vectors from registers: the lowest eligible
  // port after the last grant, or else the lowest eligible port.
  always_comb begin
    masked = eligible & after;
    pick   = masked != '0 ? lowest(masked) : lowest(eligible);
    offer_merged = '0;
    for (int p = 0; p < PORTS; p++) offer_merged = offer_merged | req_offer[p];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lk_valid     <= 1'b0;
      merged_valid <= 1'b0;
      fetched      <= 1'b0;
      last_port    <= '0;
      after        <= '0;
      req_pop      <= '0;
      popping      <= 1'b0;
      offer_clear  <= 1'b0;
    end else begin
      req_pop     <= req_pop == '0 && !fetched ? pick : '0;
      popping     <= req_pop == '0 && !fetched && eligible != '0;
      offer_clear <= req_taken;

      // Written without enables, so lk_ready reaches each of them through one LUT
      fetched      <= popping || fetched && !req_taken;
      merged_valid <= req_taken || merged_valid && !merged_move;
      lk_valid     <= merged_move || lk_valid && !lk_ready;

      if (req_pop != '0) begin
        for (int p = 0; p < PORTS; p++) begin
          if (req_pop[p]) last_port <= PORT_W'(p);
          after[p] <= p != 0 && (req_pop & PORTS'((1 << p) - 1)) != '0;
        end
      end
    end

  always_ff @(posedge clk)
    if (req_taken) begin
      merged      <= offer_merged;
      merged_port <= last_port;
    end

  ingress_compact u_compact (
    .entries (merged.labels),
    .source  (merged.source),
    .labels  (compact_labels)
  );

  always_ff @(posedge clk)
    if (merged_move) begin
      lk_req.port     <= merged_port;
      lk_req.table_id <= merged.table_id;
      lk_req.bottom   <= merged.bottom;
      lk_req.labels   <= compact_labels;
    end

  // The room count keeps every decision queue from filling, so decisions are
  // taken in every cycle after reset without looking at dec.port. A decision
  // reaches its queue a cycle after it is taken here. Its credit comes back
  // that cycle later too, and its room is held until the release consumes it.
  logic running;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;

  assign dec_ready = running;

  // DROP STATISTICS
  // The round-robin pick is registered as a one-hot vector before the record
  // is read out, because a statistics record is rare and the pick spans all
  // ports. The search runs against a registered mask of the ports after the
  // last one served.
  logic [PORTS-1:0]  st_pick, st_after, st_masked, st_search;
  logic              st_picked, st_load;
  logic [11:0]       st_index_pick;
  logic [10:0]       st_bytes_pick;

  assign st_load = st_picked && (!st_valid || st_ready);
  assign st_ack  = st_load ? st_pick : '0;

  always_comb begin
    st_masked = st_req & st_after;
    st_search = st_masked != '0 ? lowest(st_masked) : lowest(st_req);
    st_index_pick = '0;
    st_bytes_pick = '0;
    for (int p = 0; p < PORTS; p++)
      if (st_pick[p]) begin
        st_index_pick = st_index_pick | st_port_index[p];
        st_bytes_pick = st_bytes_pick | st_port_bytes[p];
      end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      st_valid  <= 1'b0;
      st_picked <= 1'b0;
      st_pick   <= '0;
      st_after  <= ~PORTS'(1);
    end else begin
      if (!st_picked && |st_req) begin
        st_picked <= 1'b1;
        st_pick   <= st_search;
      end
      if (st_load) begin
        st_picked <= 1'b0;
        st_valid  <= 1'b1;
        for (int p = 0; p < PORTS; p++) st_after[p] <= p != 0 && (st_pick & PORTS'((1 << p) - 1)) != '0;
      end else if (st_ready) begin
        st_valid <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (st_load) begin
      st_index <= st_index_pick;
      st_bytes <= st_bytes_pick;
    end

  // IMPOSITION COMMITS
  // A commit is staged whole and written as one unbroken burst between reads,
  // so a header is always built from one version of the entry.
  logic                        commit_accept;
  logic [PORT_W-1:0]           commit_port;
  logic [6:0]                  commit_index;
  logic [IMP_WORDS-1:0][35:0]  commit_words;

  // The commit state has no reset, so an accepted commit still writes all four
  // words when rst_n asserts during its burst. Reset only holds imp_wr_ready
  // low, which keeps a new commit from starting.
  /* verilator lint_off PROCASSINIT */  // power-up values stand in for the reset
  logic                        commit_pending = 1'b0;
  logic                        commit_active  = 1'b0;
  logic [1:0]                  commit_word    = '0;
  /* verilator lint_on PROCASSINIT */

  assign imp_wr_ready  = running && !commit_pending;
  assign commit_accept = imp_wr_valid && imp_wr_ready;

  always_ff @(posedge clk)
    if (!commit_pending) begin
      commit_pending <= commit_accept;
    end else if (!commit_active) begin
      commit_active <= !imp_read[commit_port];
    end else begin
      commit_word <= commit_word + 2'd1;
      if (commit_word == 2'(IMP_WORDS - 1)) begin
        commit_active  <= 1'b0;
        commit_pending <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (commit_accept) begin
      commit_port  <= imp_wr_port;
      commit_index <= imp_wr_index;
      commit_words <= imp_wr_data;
    end

  always_comb
    for (int p = 0; p < PORTS; p++) begin
      commit_block[p] = commit_pending && commit_port == PORT_W'(p);
      imp_we[p]       = commit_active && commit_port == PORT_W'(p);
    end

  assign imp_waddr = {commit_index, commit_word};
  assign imp_wdata = commit_words[commit_word];

  // EGRESS BUS
  ingress_bus u_bus (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot_valid    (slot_valid),
    .slot          (slot),
    .take          (take),
    .stream_active (stream_active),
    .stream_port   (stream_port),
    .stream_addr   (stream_addr),
    .read_data     (read_data),
    .bus_valid     (bus_valid),
    .bus_beat      (bus_beat),
    .bus_desc      (bus_desc)
  );

`ifndef SYNTHESIS
  // CHECKS
  always_ff @(posedge clk)
    if (offer_clear && req_pop != '0)
      $error("ingress_block: an offer is loaded in the cycle it is cleared");

  always_ff @(posedge clk)
    if (popping != (req_pop != '0))
      $error("ingress_block: popping differs from the pop vector");
`endif

  // Lowest set bit as a prefix OR, which maps to LUTs. The form x & -x
  // becomes a carry chain whose column placement lengthens the routes.
  function automatic logic [PORTS-1:0] lowest(input logic [PORTS-1:0] flags);
    logic below;
    below = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      lowest[p] = flags[p] && !below;
      below     = below || flags[p];
    end
  endfunction

endmodule
