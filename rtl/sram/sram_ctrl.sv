// Controller and arbiter of the external pipelined SRAM.
module sram_ctrl
  import mpls_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // lookup reads
  input  logic               rd_valid,
  output logic               rd_ready,
  input  sram_rd_req_t       rd_req,
  output logic               rsp_valid,
  output sram_rd_rsp_t       rsp,

  // host writes
  input  logic               wr_valid,
  output logic               wr_ready,
  input  logic [SRAM_AW-1:0] wr_addr,
  input  logic [SRAM_DW-1:0] wr_data,
  output logic               wr_done,          // one pulse per write completed
  output logic               wr_pending,

  // status
  output logic [31:0]        reads_issued,
  output logic [15:0]        write_wait_max,

  // pins
  output logic               sram_clk,
  output logic               sram_ce_n,
  output logic               sram_we_n,
  output logic               sram_adv_ld_n,
  output logic [SRAM_AW-1:0] sram_addr,
  inout  wire  [SRAM_DW-1:0] sram_dq
);

  // Read stage 1 sits beside the issue registers, the address output register loads one
  // edge later, the input register captures SRAM_READ_LATENCY edges after that, and the
  // input cell presents its capture one edge later still.
  localparam int RESPONSE_STAGE = SRAM_READ_LATENCY + 3;
  localparam int WRITE_DATA_STAGE = 3;
  localparam int WRITE_WAIT_LIMIT = 64;

  // A pair's second read and the two turnaround cycles can each delay an urgent
  // write by one cycle, so reads are held back from three cycles before the limit.
  localparam logic [6:0] URGENT_WAIT = 7'(WRITE_WAIT_LIMIT - 3);

  // ARBITER
  logic               second_pending;           // second read of a pair goes next
  logic [SRAM_AW-1:0] second_addr;
  logic [6:0]         write_wait;           // never passes WRITE_WAIT_LIMIT
  logic               write_urgent;
  logic               issue_read, issue_write;

  // WRITE BUFFER
  // The host write lands here first, so the host sees a registered ready and no
  // lookup or arbiter term reaches it in the same cycle. The buffer has no reset,
  // so a word taken just before a reset is still issued, during the reset if need be.
  /* verilator lint_off PROCASSINIT */
  logic                        buffer_full  = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [SRAM_AW-1:0]          buffer_addr;
  logic [SRAM_DW-1:0]          buffer_data;
  logic                        write_ready;
  logic                        accept;

  // ISSUE AND WRITE DATA REGISTERS
  // These take their power-up value from the configuration and have no reset, so a
  // write issued just before a reset still completes its data cycle.
  /* verilator lint_off PROCASSINIT */
  logic                        issued_read  = 1'b0;
  logic                        read_before  = 1'b0;     // a read left the address register a cycle ago
  logic                        issued_write = 1'b0;
  logic [SRAM_AW-1:0]          issued_addr  = '0;
  logic [WRITE_DATA_STAGE-1:1] write_stage  = '0;
  logic                        dq_drive     = 1'b0;
  logic                        dq_release   = 1'b1;     // the complement of write_stage[WRITE_DATA_STAGE-1]
  /* verilator lint_on PROCASSINIT */
  logic [SRAM_DW-1:0]          issued_data;
  logic [SRAM_DW-1:0]          write_delay [WRITE_DATA_STAGE-1:1];

  assign wr_ready = write_ready;
  assign accept   = wr_valid && write_ready;

  always_ff @(posedge clk) begin
    buffer_full <= accept || (buffer_full && !issue_write);
    if (accept) begin
      buffer_addr <= wr_addr;
      buffer_data <= wr_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) write_ready <= 1'b0;
    else        write_ready <= !accept && !(buffer_full && !issue_write);

  // A write is never issued in the two cycles after a read. The SRAM can hold DQ
  // until tKQHZ after the edge that follows its data cycle, and with one idle cycle
  // the write data could reach DQ before that at opposite delay corners.
  // A buffered word takes the first cycle that this allows, decided from registers
  // only, so the read request reaches no address or enable through the arbiter.
  assign issue_write = buffer_full && !issued_read && !read_before;
  assign rd_ready    = rst_n && !second_pending && !write_urgent && !issue_write;
  assign issue_read  = rd_valid && rd_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      second_pending <= 1'b0;
      second_addr    <= '0;
      write_wait     <= '0;
      write_urgent   <= 1'b0;
      write_wait_max <= '0;
      reads_issued   <= '0;
    end else begin
      second_pending <= issue_read && rd_req.pair;
      if (!second_pending) second_addr <= rd_req.addr1;

      // the wait of a buffered word counts from the edge that took it
      if (issue_write || !buffer_full) begin
        write_wait   <= '0;
        write_urgent <= 1'b0;
      end else begin
        write_wait   <= write_wait + 1'b1;
        write_urgent <= write_urgent || write_wait == URGENT_WAIT - 1'b1;
      end

      if (issue_write && 16'(write_wait) > write_wait_max) write_wait_max <= 16'(write_wait);

      if (issued_read) reads_issued <= reads_issued + 1'b1;
    end

  always_ff @(posedge clk) begin
    issued_read  <= issue_read || second_pending;
    read_before  <= issued_read;
    issued_write <= issue_write;
    if (second_pending)   issued_addr <= second_addr;
    else if (issue_write) issued_addr <= buffer_addr;
    else                  issued_addr <= rd_req.addr0;
    if (issue_write) issued_data <= buffer_data;
  end

  // WRITE DATA STAGES
  // Data reach their output register two edges after the address, which centres them
  // on SRAM edge k+2.
  always_ff @(posedge clk) begin
    write_stage    <= {write_stage[WRITE_DATA_STAGE-2:1], issued_write};
    write_delay[1] <= issued_data;
    for (int stage = 2; stage < WRITE_DATA_STAGE; stage++)
      write_delay[stage] <= write_delay[stage-1];
    dq_drive <= write_stage[WRITE_DATA_STAGE-1];
    // The DQ enable registers of the pin cells load this in step with dq_drive, from a
    // flop of its own so that no LUT sits before them.
    dq_release <= !write_stage[WRITE_DATA_STAGE-2];
  end

  assign wr_done    = dq_drive;
  assign wr_pending = buffer_full || issued_write || |write_stage || dq_drive;

  // READ RESPONSE STAGES
  // One stage per SRAM read: valid, last read of its request, second read of a pair, tag.
  localparam int LAST = RESPONSE_STAGE;

  logic [LAST:1]                 read_valid, read_last, read_second;
  logic [LAST:1][SRAM_TAG_W-1:0] read_tag;
  logic [SRAM_TAG_W-1:0]         pair_tag;
  logic [SRAM_DW-1:0]            dq_in, first_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid  <= '0;
      read_last   <= '0;
      read_second <= '0;
      read_tag    <= '0;
      pair_tag    <= '0;
      rsp_valid   <= 1'b0;
    end else begin
      read_valid  <= {read_valid[LAST-1:1], issue_read || second_pending};
      read_last   <= {read_last[LAST-1:1], second_pending || !rd_req.pair};
      read_second <= {read_second[LAST-1:1], second_pending};
      read_tag    <= {read_tag[LAST-1:1], second_pending ? pair_tag : rd_req.tag};
      if (!second_pending) pair_tag <= rd_req.tag;
      rsp_valid <= read_valid[LAST] && read_last[LAST];
    end

  always_ff @(posedge clk)
    if (read_valid[LAST])
      if (!read_last[LAST]) first_word <= dq_in;
      else begin
        rsp.data0 <= read_second[LAST] ? first_word : dq_in;
        rsp.data1 <= dq_in;
        rsp.tag   <= read_tag[LAST];
      end

  // PIN CELLS
  // The clock leaves inverted, so the SRAM samples in the middle of the address eye.
  assign sram_adv_ld_n = 1'b0;

  ddr_out u_clk_cell (.clk(clk), .rise(1'b0), .fall(1'b1), .pin(sram_clk));
  ddr_out u_ce_cell  (.clk(clk), .rise(!(issued_read || issued_write)), .fall(!(issued_read || issued_write)), .pin(sram_ce_n));
  ddr_out u_we_cell  (.clk(clk), .rise(!issued_write), .fall(!issued_write), .pin(sram_we_n));

  for (genvar bit_index = 0; bit_index < SRAM_AW; bit_index++) begin : g_addr
    ddr_out u_cell (.clk(clk), .rise(issued_addr[bit_index]), .fall(issued_addr[bit_index]), .pin(sram_addr[bit_index]));
  end

  // Each data bit drives its pin while dq_drive is set. The enable is a register in the pin's
  // I/O logic that loads in step with dq_drive (interface document, Data bus turnaround).
  for (genvar bit_index = 0; bit_index < SRAM_DW; bit_index++) begin : g_dq
    sram_dq_cell u_cell (
      .clk         (clk),
      .data        (write_delay[WRITE_DATA_STAGE-1][bit_index]),
      .release_pin (dq_release),
      .capture     (dq_in[bit_index]),
      .pin         (sram_dq[bit_index])
    );
  end

endmodule
