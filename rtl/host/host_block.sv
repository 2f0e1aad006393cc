// SPI host port, register bus, table-update path and MDIO masters.

`ifdef SYNTHESIS
(* blackbox *)
module TRELLIS_FF #(
  parameter GSR    = "DISABLED",
  parameter CEMUX  = "1",
  parameter CLKMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter REGSET = "RESET"
) (
  input  logic CLK,
  input  logic LSR,
  input  logic DI,
  output logic Q
);
endmodule
`endif

module host_block
  import mpls_pkg::*;
(
  input  logic               reg_clk,
  input  logic               reg_rst_n,
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               lookup_rst_n,          // sets RESET_SEEN bit 1
  input  logic               board_arst_n,          // RESET# and PLL lock, no domain reset
  input  logic               hashed_variant,   // tied by the top level, read as VERSION bit 0

  // host pins
  input  logic               spi_sck,
  input  logic               spi_cs_n,
  input  logic               spi_mosi,
  output logic               spi_miso,
  output logic               spi_miso_enable,
  output logic               irq_n,
  output logic [1:0]         mdc,
  inout  wire  [1:0]         mdio,
  output logic [1:0]         phy_reset_n,

  // port configuration and status, core_clk
  output port_cfg_t          port_cfg [PORTS],
  input  logic [PORTS-1:0]   clock_good,
  input  logic [PORTS-1:0]   rx_in_reset,
  input  logic [PORTS-1:0]   clock_loss,

  // SRAM writes and status, core_clk
  output logic               sram_wr_valid,
  input  logic               sram_wr_ready,
  output logic [SRAM_AW-1:0] sram_wr_addr,
  output logic [SRAM_DW-1:0] sram_wr_data,
  input  logic               sram_wr_done,
  input  logic               sram_wr_pending,
  input  logic [31:0]        sram_reads_issued,
  input  logic [15:0]        sram_write_wait_max,

  // table commits, core_clk
  output logic               desc_wr_valid,
  input  logic               desc_wr_ready,
  output logic [5:0]         desc_wr_index,
  output table_desc_t        desc_wr_data,
  output logic               rw_wr_valid,
  input  logic               rw_wr_ready,
  output logic [2:0]         rw_wr_port,
  output logic [8:0]         rw_wr_index,
  output rewrite_entry_t     rw_wr_data,
  output logic               imp_wr_valid,
  input  logic               imp_wr_ready,
  output logic [2:0]         imp_wr_port,
  output logic [6:0]         imp_wr_index,
  output imposition_entry_t  imp_wr_data,

  // drain fence, core_clk
  output logic               fence_req,
  input  logic               fence_busy,

  // counter reads, core_clk
  output logic               evt_rd_req,
  output logic [7:0]         evt_rd_addr,
  input  logic               evt_rd_ack,
  input  logic [31:0]        evt_rd_data,
  output logic               stat_rd_req,
  output logic [11:0]        stat_rd_index,
  input  logic               stat_rd_ack,
  input  logic [31:0]        stat_rd_packets,
  input  logic [39:0]        stat_rd_bytes,

  // lookup status, core_clk
  input  logic [5:0]         ctx_in_use,
  input  logic [31:0]        stale_count
);


  localparam logic [7:0] VERSION = 8'd3;

  // VARIANT
  // The tie passes an instantiated flip-flop, which synthesis does not optimize
  // through, so the constant stops here and the register read select below is the
  // same netlist in both variants.
  logic variant_bit;

`ifdef SYNTHESIS
  TRELLIS_FF u_variant (.CLK(reg_clk), .LSR(1'b0), .DI(hashed_variant), .Q(variant_bit));
`else
  always_ff @(posedge reg_clk) variant_bit <= hashed_variant;
`endif

  // BOARD RESET
  // Only RESET# and the PLL lock reach this net, so a reset of one domain alone
  // leaves the configuration, the staging registers and the register crossing as
  // they are, while a board reset returns them to zero and abandons a raised access.
  logic board_reg_rst_n, board_core_rst_n;

  reset_sync u_board_reg_reset  (.clk(reg_clk),  .arst_n(board_arst_n), .rst_n(board_reg_rst_n));
  reset_sync u_board_core_reset (.clk(core_clk), .arst_n(board_arst_n), .rst_n(board_core_rst_n));

  // =========================================================================
  // REG_CLK
  // =========================================================================

  // SPI SLAVE
  logic        access_valid, access_dropped, access_write, access_commit, remote_busy, remote_reading;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        read_valid;
  logic [31:0] read_data;

  spi_slave u_spi (
    .clk            (reg_clk),
    .rst_n          (reg_rst_n),
    .spi_sck         (spi_sck),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .spi_miso_enable (spi_miso_enable),
    .access_valid    (access_valid),
    .access_dropped  (access_dropped),
    .access_write    (access_write),
    .access_commit   (access_commit),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .remote_busy     (remote_busy),
    .remote_reading  (remote_reading),
    .read_valid      (read_valid),
    .read_data       (read_data)
  );

  logic local_access, local_write, local_read, remote_start;

  assign local_access = access_addr[15:4] == '0;
  assign local_write  = access_valid && local_access && access_write;
  assign local_read   = access_valid && local_access && !access_write;
  assign remote_start = access_valid && !local_access;

  // REGISTER CROSSING
  // The request, its address and data, the acknowledge and both synchronizers take
  // their power-up value from the configuration, and no domain reset clears them. A
  // reset on either side therefore completes the raised access whole or leaves it
  // undone. The board reset clears the request, the acknowledge and the synchronizers
  // on both sides together, because it also clears the staged data that a served
  // commit would write.
  /* verilator lint_off PROCASSINIT */
  logic        xfer_req   = 1'b0;
  logic        xfer_write = 1'b0;
  logic        xfer_commit = 1'b0;
  logic [15:0] xfer_addr  = '0;
  logic [31:0] xfer_wdata = '0;
  logic        xfer_ack   = 1'b0;
  (* async_reg = "true" *) logic [1:0] req_sync = '0;
  (* async_reg = "true" *) logic [1:0] ack_sync = '0;
  logic [2:0]  req_settled = '0;
  /* verilator lint_on PROCASSINIT */
  logic        req_at_core, ack_at_reg, remote_done;
  logic [31:0] core_rdata;

  assign req_at_core = req_settled[2];
  assign ack_at_reg  = ack_sync[1];
  assign remote_busy    = xfer_req || ack_at_reg;
  assign remote_reading = !xfer_write;
  assign remote_done = xfer_req && ack_at_reg;

  always_ff @(posedge reg_clk or negedge board_reg_rst_n)
    if (!board_reg_rst_n) begin
      ack_sync <= '0;
      xfer_req <= 1'b0;
    end else begin
      ack_sync <= {ack_sync[0], xfer_ack};
      if (remote_start)     xfer_req <= 1'b1;
      else if (remote_done) xfer_req <= 1'b0;
    end

  always_ff @(posedge reg_clk)
    if (remote_start) begin
      xfer_write  <= access_write;
      xfer_commit <= access_commit;
      xfer_addr  <= access_addr;
      xfer_wdata <= access_wdata;
    end

  // The request is seen three core_clk cycles after the synchronizer. The address
  // decode, registered from the held address at the first of them, then has the
  // same two cycles to settle as a decode without a register, and the read select
  // behind it has two more cycles.
  always_ff @(posedge core_clk or negedge board_core_rst_n)
    if (!board_core_rst_n) begin
      req_sync    <= '0;
      req_settled <= '0;
    end else begin
      req_sync    <= {req_sync[0], xfer_req};
      req_settled <= {req_settled[1:0], req_sync[1]};
    end

  // EVENTS FROM CORE_CLK
  // Toggles and the gray count of completed SRAM words survive every reset, so no
  // reset on either side can fake an event.
  /* verilator lint_off PROCASSINIT */
  logic       fence_toggle = 1'b0, clock_toggle = 1'b0;
  logic [3:0] done_binary = '0, done_gray = '0;
  (* async_reg = "true" *) logic [1:0] fence_sync = '0, clock_sync = '0;
  (* async_reg = "true" *) logic [3:0] done_meta = '0, done_stable = '0;
  logic       fence_seen = 1'b0, clock_seen = 1'b0;
  logic [3:0] done_seen = '0;
  /* verilator lint_on PROCASSINIT */
  logic [3:0] done_count;

  always_ff @(posedge core_clk) begin
    clock_toggle    <= clock_toggle ^ (|clock_loss);
    done_binary     <= done_binary + {3'd0, sram_wr_done};
    done_gray       <= done_binary ^ (done_binary >> 1);
  end

  always_comb
    for (int i = 0; i < 4; i++) done_count[i] = ^(done_stable >> i);

  always_ff @(posedge reg_clk) begin
    fence_sync  <= {fence_sync[0], fence_toggle};
    clock_sync  <= {clock_sync[0], clock_toggle};
    done_meta   <= done_gray;
    done_stable <= done_meta;
    fence_seen  <= fence_sync[1];
    clock_seen  <= clock_sync[1];
    done_seen   <= done_count;
  end

`ifndef SYNTHESIS
  // The done count crosses through done_meta, not sync_bits, and is checked here
  // like every other code that crosses.
  gray_check #(.WIDTH(4)) check_done_gray (.clk(core_clk), .live(1'b1), .code(done_gray));
`endif

  // MDIO
  logic        mdio_start, mdio_busy, mdio_done;
  logic [15:0] mdio_read_data;

  assign mdio_start = local_write && access_addr[3:0] == REG_MDIO_COMMAND[3:0] && !mdio_busy;

  mdio_master u_mdio (
    .clk         (reg_clk),
    .rst_n       (reg_rst_n),
    .start       (mdio_start),
    .side        (access_wdata[27]),
    .read        (access_wdata[26]),
    .phy_address (access_wdata[25:21]),
    .reg_address (access_wdata[20:16]),
    .write_data  (access_wdata[15:0]),
    .busy        (mdio_busy),
    .done        (mdio_done),
    .read_data   (mdio_read_data),
    .mdc         (mdc),
    .mdio        (mdio)
  );

  // RESETS SEEN
  // Each core_clk or lookup_clk reset drives a reset synchronizer in reg_clk, so
  // a reset of any length holds its output low until the third reg_clk edge after
  // the release. That output asserts asynchronously and is therefore sampled
  // through two more flops before it sets the sticky bit.
  logic core_reset_stretched_n, lookup_reset_stretched_n;
  logic [1:0] resets_now;

  reset_sync u_core_reset_seen   (.clk(reg_clk), .arst_n(core_rst_n),   .rst_n(core_reset_stretched_n));
  reset_sync u_lookup_reset_seen (.clk(reg_clk), .arst_n(lookup_rst_n), .rst_n(lookup_reset_stretched_n));

  sync_bits #(.WIDTH(2)) sync_resets_seen (
    .clk(reg_clk), .rst_n(reg_rst_n), .in({!lookup_reset_stretched_n, !core_reset_stretched_n}), .out(resets_now)
  );

  // REG_CLK REGISTERS
  logic [31:0] scratch, sram_done;
  logic [4:0]  irq_status, irq_enable, irq_events;
  logic [1:0]  phy_control, reset_seen;
  logic        write_lost;
  logic        sram_word_dropped;
  logic [31:0] local_value;

  assign sram_word_dropped = access_dropped && access_write
                          && (access_addr == REG_SRAM_ADDR || access_addr == REG_SRAM_WDATA);

  always_comb begin
    irq_events = '0;
    irq_events[IRQ_FENCE_DONE]   = fence_sync[1] != fence_seen;
    irq_events[IRQ_SRAM_LOST]    = sram_word_dropped;
    irq_events[IRQ_CLOCK]        = clock_sync[1] != clock_seen;
    irq_events[IRQ_MDIO_DONE]    = mdio_done;
    irq_events[IRQ_HOST_OVERRUN] = access_dropped;
  end

  always_comb
    case (access_addr[3:0])
      REG_ID[3:0]:           local_value = ID_VALUE;
      REG_VERSION[3:0]:      local_value = {16'd0, VERSION, 7'd0, variant_bit};
      REG_SCRATCH[3:0]:      local_value = scratch;
      REG_IRQ_STATUS[3:0]:   local_value = {27'd0, irq_status};
      REG_IRQ_ENABLE[3:0]:   local_value = {27'd0, irq_enable};
      REG_PHY_CONTROL[3:0]:  local_value = {30'd0, phy_control};
      REG_MDIO_STATUS[3:0]:  local_value = {15'd0, mdio_busy, mdio_read_data};
      REG_SRAM_DONE[3:0]:    local_value = sram_done;
      REG_RESET_SEEN[3:0]:   local_value = {30'd0, reset_seen};
      default:               local_value = '0;
    endcase

  always_ff @(posedge reg_clk or negedge reg_rst_n)
    if (!reg_rst_n) begin
      scratch     <= '0;
      irq_status  <= '0;
      irq_enable  <= '0;
      reset_seen  <= 2'b11;   // unknown after a reg_clk reset, so taken as seen
      sram_done   <= '0;
      write_lost  <= 1'b0;
      irq_n       <= 1'b1;
      read_valid  <= 1'b0;
      read_data   <= '0;
    end else begin
      if (local_write)
        case (access_addr[3:0])
          REG_SCRATCH[3:0]:     scratch     <= access_wdata;
          REG_IRQ_ENABLE[3:0]:  irq_enable  <= access_wdata[4:0];
          default: ;
        endcase

      if (local_write && access_addr[3:0] == REG_IRQ_STATUS[3:0])
        irq_status <= (irq_status & ~access_wdata[4:0]) | irq_events;
      else
        irq_status <= irq_status | irq_events;

      // A reset seen in the cycle of the clearing write wins, so it is not lost
      if (local_write && access_addr[3:0] == REG_RESET_SEEN[3:0])
        reset_seen <= (reset_seen & ~access_wdata[1:0]) | resets_now;
      else
        reset_seen <= reset_seen | resets_now;

      if (remote_start && access_write && access_addr == REG_SRAM_STATUS && access_wdata[0])
        write_lost <= 1'b0;
      else if (sram_word_dropped)
        write_lost <= 1'b1;

      // The difference is taken in four bits, because the gray count wraps every 16 words
      sram_done <= sram_done + 32'(4'(done_count - done_seen));
      irq_n     <= !(|(irq_status & irq_enable));

      // READ COMPLETION
      read_valid <= local_read || (remote_done && !xfer_write);
      if (local_read)
        read_data <= local_value;
      else if (xfer_addr == REG_SRAM_STATUS)
        read_data <= core_rdata | {31'd0, write_lost};
      else
        read_data <= core_rdata;
    end

  // PHY CONTROL
  // Only the board reset returns it to 3, so a reg_clk reset alone leaves the
  // PHYs and their receive clocks running, like the port configuration.
  always_ff @(posedge reg_clk or negedge board_reg_rst_n)
    if (!board_reg_rst_n)
      phy_control <= 2'b11;
    else if (local_write && access_addr[3:0] == REG_PHY_CONTROL[3:0])
      phy_control <= access_wdata[1:0];

  assign phy_reset_n = ~phy_control;

  // =========================================================================
  // CORE_CLK
  // =========================================================================

  // DECODE
  // The address and data come from the reg_clk holding registers, which are stable
  // from before the request is raised until the acknowledge is seen.
  logic [PORTS-1:0] port_hit;
  logic [3:0]       port_offset;
  logic             is_port, is_tunnel;
  logic [2:0]       port_index;
  logic [15:0]      decoded_addr;
  logic [6:0]       status_hit;   // FENCE, SRAM_ADDR, SRAM_STATUS and the four lookup and SRAM counts

  typedef enum int {
    HIT_SRAM_ADDR,
    HIT_SRAM_WDATA,
    HIT_DESC_INDEX,
    HIT_DESC_BASE,
    HIT_DESC_SIZE,
    HIT_DESC_SEED,
    HIT_DESC_COMMIT,
    HIT_RW_SELECT,
    HIT_RW_DATA0,
    HIT_RW_DATA1,
    HIT_RW_DATA2,
    HIT_RW_COMMIT,
    HIT_IMP_SELECT,
    HIT_IMP_DATA0,
    HIT_IMP_DATA1,
    HIT_IMP_DATA2,
    HIT_IMP_DATA3,
    HIT_IMP_DATA4,
    HIT_IMP_COMMIT,
    HITS
  } write_hit_e;

  // Target h is bits 16h + 15 to 16h, so the list runs from the last target to the first.
  localparam logic [16*HITS-1:0] HIT_ADDRESSES = {
    REG_IMP_COMMIT, REG_IMP_DATA0 + 16'd4, REG_IMP_DATA0 + 16'd3, REG_IMP_DATA0 + 16'd2,
    REG_IMP_DATA0 + 16'd1, REG_IMP_DATA0, REG_IMP_SELECT, REG_RW_COMMIT, REG_RW_DATA2, REG_RW_DATA1,
    REG_RW_DATA0, REG_RW_SELECT, REG_DESC_COMMIT, REG_DESC_SEED, REG_DESC_SIZE, REG_DESC_BASE,
    REG_DESC_INDEX, REG_SRAM_WDATA, REG_SRAM_ADDR
  };

  // Write targets are decoded one-hot beside the address register, so the enables of
  // the staging registers and the access kind need no 16-bit compare after it.
  logic [HITS-1:0] write_hit;

  always_ff @(posedge core_clk) begin
    decoded_addr  <= xfer_addr;
    status_hit[0] <= xfer_addr == REG_FENCE;
    status_hit[1] <= xfer_addr == REG_SRAM_ADDR;
    status_hit[2] <= xfer_addr == REG_SRAM_STATUS;
    status_hit[3] <= xfer_addr == REG_LOOKUP_STATUS;
    status_hit[4] <= xfer_addr == REG_LOOKUP_STALE;
    status_hit[5] <= xfer_addr == REG_SRAM_READS;
    status_hit[6] <= xfer_addr == REG_SRAM_WAIT_MAX;
    is_port      <= xfer_addr[15:7] == REG_PORT_BASE[15:7];
    is_tunnel    <= xfer_addr[15:14] == REG_TUNNEL_BASE[15:14];
    port_index   <= xfer_addr[6:4];
    port_offset  <= xfer_addr[3:0];
    for (int p = 0; p < PORTS; p++)
      port_hit[p] <= xfer_addr[15:7] == REG_PORT_BASE[15:7] && xfer_addr[6:4] == 3'(p);
    for (int h = 0; h < HITS; h++)
      write_hit[h] <= xfer_addr == HIT_ADDRESSES[16*h +: 16];
  end

  // CONFIGURATION AND STAGING REGISTERS
  // These keep their values through a reset of one domain alone, so traffic and
  // staged entries survive it. Configuration and the board reset set them to zero.
  logic               port_enable [PORTS];
  port_role_e         port_role [PORTS];
  logic [5:0]         port_table [PORTS];
  logic [47:0]        port_mac [PORTS];
  /* verilator lint_off PROCASSINIT */
  logic [31:0]        mac_low [PORTS];
  logic [15:0]        mac_high [PORTS];
  logic [SRAM_AW-1:0] sram_addr = '0;
  logic [3:0]         sram_high = '0;
  logic               sram_phase = 1'b0;   // bits 35:32 received, waiting for 31:0
  /* verilator lint_on PROCASSINIT */
  logic [39:0]        latched_bytes;
  logic [5:0]         context_peak;

  initial
    for (int p = 0; p < PORTS; p++) begin
      port_enable[p] = 1'b0;
      port_role[p]   = ROLE_NETWORK;
      port_table[p]  = '0;
      port_mac[p]    = '0;
      mac_low[p]     = '0;
      mac_high[p]    = '0;
    end

  always_comb
    for (int p = 0; p < PORTS; p++) port_cfg[p] = {port_enable[p], port_role[p], port_table[p], port_mac[p]};

  assign sram_wr_addr = sram_addr;
  assign sram_wr_data = {sram_high, xfer_wdata};

  // ACCESS SEQUENCE
  // An access starts when the settled request is seen and is applied one cycle
  // later. Most accesses finish there. SRAM words, commits and counter reads hold
  // their request until the target takes it.
  typedef enum int {
    KIND_WORD,
    KIND_DESC,
    KIND_REWRITE,
    KIND_IMPOSITION,
    KIND_EVENT,
    KIND_TUNNEL,
    KINDS
  } kind_e;

  logic [KINDS-1:0] access_kind, serving, target_ready;
  logic             start, finish, applying, apply_write, apply_local;

  assign access_kind[KIND_WORD]       = xfer_write && write_hit[HIT_SRAM_WDATA] && sram_phase;
  assign access_kind[KIND_DESC]       = xfer_write && write_hit[HIT_DESC_COMMIT];
  assign access_kind[KIND_REWRITE]    = xfer_write && write_hit[HIT_RW_COMMIT];
  assign access_kind[KIND_IMPOSITION] = xfer_write && write_hit[HIT_IMP_COMMIT];
  assign access_kind[KIND_EVENT]      = !xfer_write && decoded_addr[15:8] == REG_EVENT_BASE[15:8];
  assign access_kind[KIND_TUNNEL]     = !xfer_write && is_tunnel && decoded_addr[1:0] == 2'd0;

  assign target_ready = {stat_rd_ack, evt_rd_ack, imp_wr_ready, rw_wr_ready, desc_wr_ready, sram_wr_ready};

  assign start  = core_rst_n && req_at_core && !xfer_ack && !applying && serving == '0
               && !evt_rd_ack && !stat_rd_ack;
  assign finish = |(serving & target_ready);

  // The apply stage has no reset, so a write that has started is applied whole
  // even if core_clk reset asserts in between.
  /* verilator lint_off PROCASSINIT */
  logic apply_valid = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clk) begin
    apply_valid <= start;
    apply_local <= access_kind == '0;
  end

  assign applying    = apply_valid;
  assign apply_write = apply_valid && xfer_write;

  assign sram_wr_valid = serving[KIND_WORD];
  assign desc_wr_valid = serving[KIND_DESC];
  assign rw_wr_valid   = serving[KIND_REWRITE];
  assign imp_wr_valid  = serving[KIND_IMPOSITION];
  assign evt_rd_req    = serving[KIND_EVENT];
  assign stat_rd_req   = serving[KIND_TUNNEL];
  assign evt_rd_addr   = decoded_addr[7:0];
  assign stat_rd_index = decoded_addr[13:2];

  // A fence request waits until every SRAM word accepted before it is written,
  // because a switch word still queued would let a frame that starts after the
  // generation flip read the old result under the new generation.
  logic fence_waiting;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      serving       <= '0;
      fence_req     <= 1'b0;
      fence_waiting <= 1'b0;
    end else begin
      if (start)       serving <= access_kind;
      else if (finish) serving <= '0;
      fence_req <= fence_waiting && !sram_wr_pending && !sram_wr_valid;
      if (apply_write && status_hit[0])              fence_waiting <= 1'b1;
      else if (!sram_wr_pending && !sram_wr_valid)   fence_waiting <= 1'b0;
    end

  // FENCE DONE EVENT
  // A fence is open from its FENCE write until the egress shows it busy, and
  // active while open or busy. The event is the end of an active stretch. A
  // core_clk reset closes an open fence, because it loses every frame that the
  // fence would wait for, so a request still held for SRAM words also ends with
  // the event. These registers have no reset and see the reset and the busy flag
  // through their own flops, so an assertion at a clock edge cannot close the
  // fence in one of them and miss the event in another.
  /* verilator lint_off PROCASSINIT */
  logic       fence_open = 1'b0, fence_busy_seen = 1'b0, fence_active_last = 1'b0;
  logic [1:0] core_reset_seen = '0;
  /* verilator lint_on PROCASSINIT */
  logic       fence_active;

  assign fence_active = fence_open || fence_busy_seen;

  always_ff @(posedge core_clk) begin
    core_reset_seen   <= {core_reset_seen[0], !core_rst_n};
    fence_busy_seen   <= fence_busy;
    fence_active_last <= fence_active;
    if (apply_write && status_hit[0])                fence_open <= 1'b1;
    else if (core_reset_seen[1] || fence_busy_seen) fence_open <= 1'b0;
    fence_toggle <= fence_toggle ^ (fence_active_last && !fence_active);
  end

  // The acknowledge is raised only by an applied or finished access, so a core_clk
  // reset before that leaves the request to be served again afterwards.
  always_ff @(posedge core_clk or negedge board_core_rst_n)
    if (!board_core_rst_n)                        xfer_ack <= 1'b0;
    else if ((applying && apply_local) || finish) xfer_ack <= 1'b1;
    else if (!req_at_core)                        xfer_ack <= 1'b0;

  // READ VALUES
  // MAC_LOW and MAC_HIGH read back the staged words, not the address in use. The
  // port is selected first and the register of that port next.
  logic        chosen_enable;
  port_role_e  chosen_role;
  logic [5:0]  chosen_table;
  logic [31:0] chosen_mac_low;
  logic [15:0] chosen_mac_high;
  logic [1:0]  chosen_status;

  always_ff @(posedge core_clk) begin
    chosen_enable   <= port_enable[port_index];
    chosen_role     <= port_role[port_index];
    chosen_table    <= port_table[port_index];
    chosen_mac_low  <= mac_low[port_index];
    chosen_mac_high <= mac_high[port_index];
    chosen_status   <= {rx_in_reset[port_index], clock_good[port_index]};
  end

  logic [31:0] port_word, tunnel_word, other_word, core_value_held;
  logic [5:0]  recent_context [2];

  always_ff @(posedge core_clk) begin
    case (port_offset)
      4'(PORT_CONFIG):   port_word <= {18'd0, chosen_table, 6'd0, chosen_role, chosen_enable};
      4'(PORT_MAC_LOW):  port_word <= chosen_mac_low;
      4'(PORT_MAC_HIGH): port_word <= {16'd0, chosen_mac_high};
      4'(PORT_STATUS):   port_word <= {30'd0, chosen_status};
      default:           port_word <= '0;
    endcase

    case (decoded_addr[1:0])
      2'd1:    tunnel_word <= latched_bytes[31:0];
      2'd2:    tunnel_word <= {24'd0, latched_bytes[39:32]};
      default: tunnel_word <= '0;
    endcase

    other_word <= ({32{status_hit[0]}} & {31'd0, fence_busy || fence_waiting || fence_req})
                | ({32{status_hit[1]}} & {12'd0, sram_addr})
                | ({32{status_hit[2]}} & {30'd0, sram_wr_pending || sram_wr_valid, 1'b0})
                | ({32{status_hit[3]}} & {18'd0, context_peak, 2'd0, ctx_in_use})
                | ({32{status_hit[4]}} & stale_count)
                | ({32{status_hit[5]}} & sram_reads_issued)
                | ({32{status_hit[6]}} & {16'd0, sram_write_wait_max});
  end

  // The read value is selected in registered steps from the settled decode, so it
  // is two or three cycles old when the access is applied. The peak kept for the next
  // read starts from the counts of those cycles, so none of them is lost between two reads.
  always_ff @(posedge core_clk) begin
    core_value_held   <= is_port ? port_word : is_tunnel ? tunnel_word : other_word;
    recent_context[0] <= ctx_in_use;
    recent_context[1] <= recent_context[0];

    if (serving[KIND_EVENT] || serving[KIND_TUNNEL])
      core_rdata <= serving[KIND_EVENT] ? evt_rd_data : stat_rd_packets;
    else if (applying)
      core_rdata <= core_value_held;
  end

  // READ EFFECTS
  // A read only records its effect, because the SPI slave fetches one word more than
  // the host shifts out. The next request of the transaction carries the commit flag
  // once the host has started the word, and the effect is applied in the first cycle
  // that request is seen. That is three cycles before its own value is selected, so a
  // +1 word fetched behind a +0 word returns the bytes of that +0 word.
  logic        request_seen, commit_seen, commit;
  logic        tunnel_pending, status_pending;
  logic [39:0] pending_bytes;
  logic [5:0]  restart_peak, pending_peak;

  assign request_seen = req_settled[0] && !req_settled[1];
  assign commit       = request_seen && commit_seen;

  always_comb begin
    restart_peak = ctx_in_use;
    for (int i = 0; i < 2; i++)
      if (recent_context[i] > ctx_in_use && recent_context[i] >= recent_context[1-i])
        restart_peak = recent_context[i];
  end

  always_ff @(posedge core_clk) begin
    commit_seen <= xfer_commit;
    if (serving[KIND_TUNNEL])        pending_bytes <= stat_rd_bytes;
    if (commit && tunnel_pending)    latched_bytes <= pending_bytes;
  end

  // The peak after a read restarts from the counts since the read was fetched, so a
  // fetch that the host never shifts out leaves the peak whole.
  always_ff @(posedge core_clk or negedge board_core_rst_n)
    if (!board_core_rst_n) begin
      tunnel_pending <= 1'b0;
      status_pending <= 1'b0;
      pending_peak   <= '0;
      context_peak   <= '0;
    end else begin
      if (request_seen) begin
        tunnel_pending <= 1'b0;
        status_pending <= 1'b0;
      end
      if (serving[KIND_TUNNEL]) tunnel_pending <= 1'b1;

      if (applying && !xfer_write && status_hit[3]) begin
        status_pending <= 1'b1;
        pending_peak   <= restart_peak;
      end else if (ctx_in_use > pending_peak) begin
        pending_peak <= ctx_in_use;
      end

      if (commit && status_pending)
        context_peak <= ctx_in_use > pending_peak ? ctx_in_use : pending_peak;
      else if (ctx_in_use > context_peak)
        context_peak <= ctx_in_use;
    end

  // PORT REGISTER WRITES
  // Each field has its own enable, so no port register is read back to be written.
  // A MAC commit copies both staged words in one cycle.
  always_ff @(posedge core_clk or negedge board_core_rst_n)
    if (!board_core_rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        port_enable[p] <= 1'b0;
        port_role[p]   <= ROLE_NETWORK;
        port_table[p]  <= '0;
        port_mac[p]    <= '0;
        mac_low[p]     <= '0;
        mac_high[p]    <= '0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++)
        if (apply_write && port_hit[p])
          case (port_offset)
            4'(PORT_CONFIG): begin
              port_enable[p] <= xfer_wdata[0];
              port_role[p]   <= port_role_e'(xfer_wdata[1]);
              port_table[p]  <= xfer_wdata[13:8];
            end
            4'(PORT_MAC_LOW):    mac_low[p]  <= xfer_wdata;
            4'(PORT_MAC_HIGH):   mac_high[p] <= xfer_wdata[15:0];
            4'(PORT_MAC_COMMIT): port_mac[p] <= {mac_high[p], mac_low[p]};
            default: ;
          endcase
    end

  // OTHER REGISTER WRITES
  always_ff @(posedge core_clk or negedge board_core_rst_n)
    if (!board_core_rst_n) begin
      sram_addr     <= '0;
      sram_high     <= '0;
      sram_phase    <= 1'b0;
      desc_wr_index <= '0;
      desc_wr_data  <= '0;
      rw_wr_port    <= '0;
      rw_wr_index   <= '0;
      rw_wr_data    <= '0;
      imp_wr_port   <= '0;
      imp_wr_index  <= '0;
      imp_wr_data   <= '0;
    end else begin
      if (apply_write && write_hit[HIT_SRAM_ADDR]) begin
        sram_addr  <= xfer_wdata[SRAM_AW-1:0];
        sram_phase <= 1'b0;
      end
      if (apply_write && write_hit[HIT_SRAM_WDATA] && !sram_phase) begin
        sram_high  <= xfer_wdata[3:0];
        sram_phase <= 1'b1;
      end

      if (apply_write && write_hit[HIT_DESC_INDEX]) desc_wr_index     <= xfer_wdata[5:0];
      if (apply_write && write_hit[HIT_DESC_BASE])  desc_wr_data.base <= xfer_wdata[19:0];
      if (apply_write && write_hit[HIT_DESC_SIZE])  desc_wr_data.size <= xfer_wdata[20:0];
      if (apply_write && write_hit[HIT_DESC_SEED]) begin
        desc_wr_data.seed  <= xfer_wdata[19:0];
        desc_wr_data.valid <= xfer_wdata[31];
      end

      if (apply_write && write_hit[HIT_RW_SELECT]) begin
        rw_wr_port  <= xfer_wdata[11:9];
        rw_wr_index <= xfer_wdata[8:0];
      end
      if (apply_write && write_hit[HIT_RW_DATA0]) rw_wr_data[31:0]  <= xfer_wdata;
      if (apply_write && write_hit[HIT_RW_DATA1]) rw_wr_data[63:32] <= xfer_wdata;
      if (apply_write && write_hit[HIT_RW_DATA2]) rw_wr_data[71:64] <= xfer_wdata[7:0];

      if (apply_write && write_hit[HIT_IMP_SELECT]) begin
        imp_wr_port  <= xfer_wdata[9:7];
        imp_wr_index <= xfer_wdata[6:0];
      end
      if (apply_write && write_hit[HIT_IMP_DATA0]) imp_wr_data[31:0]    <= xfer_wdata;
      if (apply_write && write_hit[HIT_IMP_DATA1]) imp_wr_data[63:32]   <= xfer_wdata;
      if (apply_write && write_hit[HIT_IMP_DATA2]) imp_wr_data[95:64]   <= xfer_wdata;
      if (apply_write && write_hit[HIT_IMP_DATA3]) imp_wr_data[127:96]  <= xfer_wdata;
      if (apply_write && write_hit[HIT_IMP_DATA4]) imp_wr_data[143:128] <= xfer_wdata[15:0];

      // A word can be taken by the SRAM controller in the cycle it is applied, so
      // the address advance does not wait for the apply stage.
      if (serving[KIND_WORD] && finish) begin
        sram_addr  <= sram_addr + 1'b1;
        sram_phase <= 1'b0;
      end
    end

`ifndef SYNTHESIS
  // DECODE CHECK
  always_ff @(posedge core_clk)
    if (applying)
      for (int h = 0; h < HITS; h++)
        if (write_hit[h] != (decoded_addr == HIT_ADDRESSES[16*h +: 16]))
          $error("host_block: write target decoded beside the address disagrees with it");
`endif

endmodule
