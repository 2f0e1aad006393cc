// Per-tunnel packet and byte counters with a forwarding read-modify-write pipeline.
module egress_tunnel_stats (
  input  logic        clk,
  input  logic        rst_n,

  // frames admitted to an egress queue, never held
  input  logic        admit_valid,
  input  logic [11:0] admit_index,
  input  logic [10:0] admit_bytes,

  // drop statistics from ingress
  input  logic        st_valid,
  output logic        st_ready,
  input  logic [11:0] st_index,
  input  logic [10:0] st_bytes,

  // host read, held until taken
  input  logic        host_read,
  input  logic [11:0] host_index,
  output logic        host_taken,
  output logic        host_done,
  output logic [31:0] host_packets,
  output logic [39:0] host_bytes
);

  typedef struct packed {
    logic [31:0] packets;
    logic [39:0] bytes;
  } tally_t;

  // SELECT
  logic        select_valid, select_packet;
  logic [11:0] select_index;
  logic [10:0] select_bytes;

  // The stream is refused in reset and in the cycle after it.
  logic running;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;

  assign host_taken    = host_read && !admit_valid;
  assign st_ready      = running && !admit_valid && !host_read;
  assign select_valid  = admit_valid || host_read || (st_valid && st_ready);
  assign select_index  = admit_valid ? admit_index : host_read ? host_index : st_index;
  assign select_packet = !host_taken;
  assign select_bytes  = admit_valid ? admit_bytes : host_read ? 11'd0 : st_bytes;

  // BANKS
  // Each bank output is registered before the bank select, because the block
  // RAM clock-to-output delay leaves no room for a multiplexer at 166 MHz.
  tally_t      bank_tally [4];
  tally_t      next_tally;
  logic        update_valid;
  logic [11:0] update_index;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    // A read that meets a write of its counter is replaced by forwarding.
    (* no_rw_check *) tally_t tallies [1024];
    tally_t read_tally;

`ifndef SYNTHESIS
    // Configured memories start at zero, and simulation must match.
    initial for (int i = 0; i < 1024; i++) tallies[i] = '0;
`endif

    always_ff @(posedge clk) begin
      if (update_valid && update_index[11:10] == 2'(b)) tallies[update_index[9:0]] <= next_tally;
      read_tally    <= tallies[select_index[9:0]];
      bank_tally[b] <= read_tally;
    end
  end

  // PIPELINE
  // An operation reads at the end of its select cycle and writes three cycles
  // later, so the three updates written meanwhile are forwarded from registers.
  typedef struct packed {
    logic        valid;
    logic [11:0] index;
    logic        packet;
    logic [10:0] bytes;
    logic        host;
  } operation_t;

  operation_t read_op, bank_op, update_op;
  tally_t      held_tally, base;
  tally_t      written_tally [3];
  logic [11:0] written_index [3];
  logic [2:0]  written_valid;
  logic [1:0] match;
  logic [2:0] update_match;

  always_comb
    for (int i = 0; i < 2; i++)
      match[i] = written_valid[i] && written_index[i] == bank_op.index;

  always_comb begin
    base = held_tally;
    for (int i = 2; i >= 0; i--)
      if (update_match[i]) base = written_tally[i];
  end

  assign update_valid       = update_op.valid;
  assign update_index       = update_op.index;
  assign next_tally.packets = base.packets + {31'd0, update_op.packet};
  assign next_tally.bytes   = base.bytes + {29'd0, update_op.bytes};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_op       <= '0;
      bank_op       <= '0;
      update_op     <= '0;
      written_valid <= '0;
      host_done     <= 1'b0;
    end else begin
      read_op       <= {select_valid, select_index, select_packet, select_bytes, host_taken};
      bank_op       <= read_op;
      update_op     <= bank_op;
      written_valid <= {written_valid[1:0], update_op.valid};
      host_done     <= update_op.valid && update_op.host;
    end

  // The match against slot i is taken one cycle early, against the slot that
  // moves into i when this operation reaches the update stage.
  always_ff @(posedge clk) begin
    held_tally       <= bank_tally[bank_op.index[11:10]];
    update_match[0]  <= update_op.valid && update_op.index == bank_op.index;
    update_match[1]  <= match[0];
    update_match[2]  <= match[1];
    written_tally[0] <= next_tally;
    written_tally[1] <= written_tally[0];
    written_tally[2] <= written_tally[1];
    written_index[0] <= update_op.index;
    written_index[1] <= written_index[0];
    written_index[2] <= written_index[1];
    if (update_op.valid && update_op.host) begin
      host_packets <= base.packets;
      host_bytes   <= base.bytes;
    end
  end

endmodule
