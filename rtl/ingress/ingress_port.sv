// One ingress port with its buffer, queues and imposition table.
module ingress_port
  import mpls_pkg::*;
  import ingress_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  port_cfg_t         cfg,
  input  logic              fence_gen,

  input  logic              rx_valid,
  output logic              rx_ready,
  input  beat_t             rx_beat,
  input  logic              rx_fifo_full,

  // lookup requests and decisions
  output offer_t            req_offer,      // popped request, zero when none
  output logic              req_eligible,   // a request waits with a credit and room
  input  logic              req_pop,
  input  logic              req_taken,
  input  logic              dec_push,
  input  lookup_dec_t       dec_data,

  // imposition table
  input  logic              imp_we,
  input  logic [IMP_AW-1:0] imp_waddr,
  input  logic [35:0]       imp_wdata,
  input  logic              commit_block,
  output logic              imp_read,

  // bus
  output logic              slot_valid,
  output slot_t             slot,
  input  logic              take,
  input  logic              streaming,
  input  logic [PTR_W-1:0]  stream_addr,
  output beat_t             read_data,

  // events, statistics and fence
  output logic              ev_valid,
  input  logic              ev_ready,
  output event_e            ev_code,
  output logic              st_req,
  output logic [11:0]       st_index,
  output logic [10:0]       st_bytes,
  input  logic              st_ack,
  output logic              frame_enter,
  output logic              frame_drop,
  output logic              frame_drop_gen
);

  // PARSER
  logic             buffer_we;
  logic [PTR_W-2:0] buffer_addr;
  beat_t            buffer_data;
  logic [PTR_W-1:0] free_ptr;
  logic             req_push, req_full, rec_push, rec_full;
  request_t         req_data;
  frame_record_t    rec_data, rec_head;
  logic             orphan_push, orphan_drop, orphan_gen, orphan_room;
  orphan_t          orphan_data;

  ingress_parser u_parser (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg         (cfg),
    .fence_gen   (fence_gen),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_beat     (rx_beat),
    .buffer_we   (buffer_we),
    .buffer_addr (buffer_addr),
    .buffer_data (buffer_data),
    .free_ptr    (free_ptr),
    .req_push    (req_push),
    .req_data    (req_data),
    .req_full    (req_full),
    .rec_push    (rec_push),
    .rec_data    (rec_data),
    .rec_full    (rec_full),
    .orphan_push (orphan_push),
    .orphan_data (orphan_data),
    .orphan_drop (orphan_drop),
    .orphan_gen  (orphan_gen),
    .orphan_room (orphan_room),
    .frame_enter (frame_enter)
  );

  // INGRESS BUFFER
  // Writes are registered once before the block RAM, which may sit far from
  // the parser. A beat is read only after its frame is released, several
  // cycles after its write. The beat leaves the block RAM output register and
  // is registered once more, cleared whenever another port streams, so the bus
  // can merge all ports with a plain OR.
  beat_t            buffer_q, write_data;
  logic [1:0]       stream_read;
  logic             write_enable;
  logic [PTR_W-2:0] write_addr;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) write_enable <= 1'b0;
    else        write_enable <= buffer_we;

  always_ff @(posedge clk) begin
    write_addr <= buffer_addr;
    write_data <= buffer_data;
  end

  ebr_ram #(.WIDTH($bits(beat_t))) u_buffer (
    .clk   (clk),
    .we    (write_enable),
    .waddr (write_addr),
    .wdata (write_data),
    .re    (streaming),
    .raddr (stream_addr[PTR_W-2:0]),
    .rdata (buffer_q)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stream_read <= '0;
      read_data   <= '0;
    end else begin
      stream_read <= {stream_read[0], streaming};
      read_data   <= stream_read[1] ? buffer_q : '0;
    end

  // QUEUES
  request_t    req_head;
  logic        req_empty, dec_pop;
  logic        rec_empty, rec_pop, dec_empty, dec_fifo_pop;
  lookup_dec_t dec_head;
  /* verilator lint_off UNUSEDSIGNAL */  // the room count keeps the decision queue from filling
  logic        dec_full;
  /* verilator lint_on UNUSEDSIGNAL */

  ingress_fifo #(.WIDTH($bits(request_t)), .DEPTH(REQUESTS)) u_requests (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (req_push),
    .push_data (req_data),
    .pop       (req_pop),
    .head      (req_head),
    .empty     (req_empty),
    .full      (req_full)
  );

  // CREDITS
  // A credit covers one lookup in flight, from the request leaving to its
  // decision arriving, so a frame that waits for the bus holds none. The room
  // is taken by a request and given back when the release consumes the
  // decision, which keeps the decisions within their queue.
  logic [3:0] credits;
  logic [5:0] room;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      credits      <= 4'(PORT_CREDITS);
      room         <= 6'(DECISIONS);
      req_eligible <= 1'b0;
    end else begin
      credits      <= credits - 4'(req_pop) + 4'(dec_push);
      room         <= room - 6'(req_pop) + 6'(dec_pop);
      req_eligible <= !req_empty && credits != 4'd0 && room != 6'd0 && !req_pop;
    end

  // A popped request waits here until the arbiter takes it. The register is
  // zero otherwise, so the arbiter merges all ports with an OR. The slot
  // sources of the head request are worked out while it waits, from a copy
  // of its ELI flags, so neither step follows the queue read. A request is
  // popped two cycles after it reaches the head at the earliest, because the
  // eligible flag and the grant are registers, and both copies hold it by
  // then.
  logic [LABEL_WINDOW-1:0] head_eli;
  slot_source_t            head_source;
  offer_t                  head_offer;

  always_ff @(posedge clk) begin
    head_eli    <= req_head.eli;
    head_source <= slot_sources(head_eli);
  end

  always_comb begin
    head_offer.table_id = req_head.table_id;
    head_offer.bottom   = req_head.bottom;
    head_offer.source   = head_source;
    head_offer.labels   = req_head.labels;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)         req_offer <= '0;
    else if (req_pop)   req_offer <= head_offer;
    else if (req_taken) req_offer <= '0;

  ingress_fifo #(.WIDTH($bits(frame_record_t)), .DEPTH(RECORDS)) u_records (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rec_push),
    .push_data (rec_data),
    .pop       (rec_pop),
    .head      (rec_head),
    .empty     (rec_empty),
    .full      (rec_full)
  );

  ingress_fifo #(.WIDTH($bits(lookup_dec_t)), .DEPTH(DECISIONS)) u_decisions (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (dec_push),
    .push_data (dec_data),
    .pop       (dec_fifo_pop),
    .head      (dec_head),
    .empty     (dec_empty),
    .full      (dec_full)
  );

  // IMPOSITION TABLE
  logic [IMP_AW-1:0] imp_addr;
  logic [35:0]       imp_data;

  ebr_ram #(.WIDTH(36)) u_imposition (
    .clk   (clk),
    .we    (imp_we),
    .waddr (imp_waddr),
    .wdata (imp_wdata),
    .re    (imp_read),
    .raddr (imp_addr),
    .rdata (imp_data)
  );

  // RELEASE
  logic   release_ev_valid, release_ev_ready;
  event_e release_ev_code;

  ingress_release u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .rec_head       (rec_head),
    .rec_empty      (rec_empty),
    .rec_pop        (rec_pop),
    .dec_head       (dec_head),
    .dec_empty      (dec_empty),
    .dec_pop        (dec_fifo_pop),
    .dec_consume    (dec_pop),
    .commit_block   (commit_block),
    .imp_read       (imp_read),
    .imp_addr       (imp_addr),
    .imp_data       (imp_data),
    .slot_valid     (slot_valid),
    .slot           (slot),
    .take           (take),
    .streaming      (streaming),
    .stream_addr    (stream_addr),
    .free_ptr       (free_ptr),
    .orphan_push    (orphan_push),
    .orphan_data    (orphan_data),
    .orphan_drop    (orphan_drop),
    .orphan_gen     (orphan_gen),
    .orphan_room    (orphan_room),
    .ev_valid       (release_ev_valid),
    .ev_ready       (release_ev_ready),
    .ev_code        (release_ev_code),
    .st_req         (st_req),
    .st_index       (st_index),
    .st_bytes       (st_bytes),
    .st_ack         (st_ack),
    .frame_drop     (frame_drop),
    .frame_drop_gen (frame_drop_gen)
  );

  // EVENTS
  ingress_events u_events (
    .clk           (clk),
    .rst_n         (rst_n),
    .rx_fifo_full  (rx_fifo_full),
    .release_valid (release_ev_valid),
    .release_ready (release_ev_ready),
    .release_code  (release_ev_code),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_code       (ev_code)
  );

`ifndef SYNTHESIS
  // CHECKS
  always_ff @(posedge clk)
    if (req_pop && head_source != slot_sources(req_head.eli))
      $error("ingress_port: a request is popped before its slot sources are registered");
`endif

endmodule
