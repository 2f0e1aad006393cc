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

  // DROP STATISTICS BUFFER
  // st_ready comes straight from a register, because the ingress block is
  // placed apart from the scheduler. Two entries keep one update per cycle.
  logic [11:0] stream_index [2];
  logic [10:0] stream_bytes [2];
  logic [1:0]  stream_count, stream_count_next;
  logic        stream_push, stream_pop;

  assign stream_push       = st_valid && st_ready;
  assign stream_pop        = stream_count != 2'd0 && !admit_valid && !host_read;
  assign stream_count_next = stream_count + {1'b0, stream_push} - {1'b0, stream_pop};

  // Input is refused in reset and in the first cycle after it.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stream_count <= '0;
      st_ready     <= 1'b0;
    end else begin
      stream_count <= stream_count_next;
      st_ready     <= stream_count_next != 2'd2;
    end

  always_ff @(posedge clk) begin
    if (stream_pop) begin
      stream_index[0] <= stream_index[1];
      stream_bytes[0] <= stream_bytes[1];
    end
    if (stream_push && (stream_count == 2'd0 || stream_pop)) begin
      stream_index[0] <= st_index;
      stream_bytes[0] <= st_bytes;
    end else if (stream_push) begin
      stream_index[1] <= st_index;
      stream_bytes[1] <= st_bytes;
    end
  end

  // SELECT
  logic        select_valid, select_packet;
  logic [11:0] select_index;
  logic [10:0] select_bytes;

  assign host_taken    = host_read && !admit_valid;
  assign select_valid  = admit_valid || host_read || stream_count != 2'd0;
  assign select_index  = admit_valid ? admit_index : host_read ? host_index : stream_index[0];
  assign select_packet = !host_taken;
  assign select_bytes  = admit_valid ? admit_bytes : host_read ? 11'd0 : stream_bytes[0];

  // READ ADDRESS
  // The selection is registered before it addresses the banks, and each bank
  // has its own address copy so that each can sit beside its block RAMs. The
  // copies load in every cycle, with no enable: a bank's read is used only for
  // an operation of its own bank, so the address it holds in other cycles does
  // not matter. keep stops synthesis from merging the copies into one.
  typedef struct packed {
    logic        valid;
    logic [11:0] index;
    logic        packet;
    logic [10:0] bytes;
    logic        host;
  } operation_t;

  operation_t select_op;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) select_op <= '0;
    else        select_op <= {select_valid, select_index, select_packet, select_bytes, host_taken};

  // BANKS
  // Four banks of 1024 counters, each an ebr_ram whose read data comes from the
  // EBR output register two cycles after the address, so the array
  // clock-to-output delay is kept off the bank select. A read that meets a
  // write of its counter is replaced by forwarding below, so no read is marked
  // as used for the collision check.
  tally_t      bank_tally [4];
  tally_t      write_tally;
  logic        write_valid;
  logic [11:0] write_index;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    (* keep = "true" *) logic [9:0] address;

    (* keep = "true" *)
    always_ff @(posedge clk) address <= select_index[9:0];

    ebr_ram #(.WIDTH($bits(tally_t)), .DEPTH(1024)) u_tallies (
      .clk   (clk),
      .we    (write_valid && write_index[11:10] == 2'(b)),
      .waddr (write_index[9:0]),
      .wdata (write_tally),
      .re    (1'b0),
      .raddr (address),
      .rdata (bank_tally[b])
    );
  end

  // PIPELINE
  // An operation reads at the end of its address cycle, adds three cycles later
  // and is written in the cycle after that, so four sums are not yet in the
  // bank when it reads. The newest is forwarded into the adder and the other
  // three into the held value a cycle earlier, from the slots they occupy then.
  operation_t  read_op, bank_op, update_op;
  tally_t      held_tally, held_next, base, sum;
  tally_t      sum_tally [3];         // newest first
  logic [11:0] sum_index [2];
  logic [1:0]  sum_valid;
  logic [2:0]  early_match;
  logic [6:0]  held_select;           // one-hot: sum slot 0 to 2, then bank 0 to 3
  logic        newest_match;

  assign base        = newest_match ? sum_tally[0] : held_tally;
  assign sum.packets = base.packets + {31'd0, update_op.packet};
  assign sum.bytes   = base.bytes + {29'd0, update_op.bytes};
  assign write_valid = sum_valid[0];
  assign write_index = sum_index[0];
  assign write_tally = sum_tally[0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_op   <= '0;
      bank_op   <= '0;
      update_op <= '0;
      sum_valid <= '0;
      host_done <= 1'b0;
    end else begin
      read_op   <= select_op;
      bank_op   <= read_op;
      update_op <= bank_op;
      sum_valid <= {sum_valid[0], update_op.valid};
      host_done <= update_op.valid && update_op.host;
    end

  // The matches for the held value are compared two cycles early, against the
  // slots that hold the sums two stages later, and their priority and the bank
  // number are registered one-hot a cycle early. The held value is then an
  // AND-OR of registers, because the bank data comes from the EBR output
  // register with little time left.
  always_comb begin
    held_next = '0;
    for (int i = 0; i < 3; i++)
      held_next |= {$bits(tally_t){held_select[i]}} & sum_tally[i];
    for (int b = 0; b < 4; b++)
      held_next |= {$bits(tally_t){held_select[3+b]}} & bank_tally[b];
  end

  always_ff @(posedge clk) begin
    early_match[0] <= bank_op.valid && bank_op.index == select_op.index;
    early_match[1] <= update_op.valid && update_op.index == select_op.index;
    early_match[2] <= sum_valid[0] && sum_index[0] == select_op.index;
    newest_match   <= update_op.valid && update_op.index == bank_op.index;

    held_select[0] <= early_match[0];
    held_select[1] <= !early_match[0] && early_match[1];
    held_select[2] <= early_match[2:0] == 3'b100;
    for (int b = 0; b < 4; b++)
      held_select[3+b] <= early_match == 3'b000 && read_op.index[11:10] == 2'(b);

    held_tally <= held_next;

    sum_tally[0] <= sum;
    sum_tally[1] <= sum_tally[0];
    sum_tally[2] <= sum_tally[1];
    sum_index[0] <= update_op.index;
    sum_index[1] <= sum_index[0];

    if (update_op.valid && update_op.host) begin
      host_packets <= base.packets;
      host_bytes   <= base.bytes;
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  // The held value is rebuilt with the matches compared a cycle before use and
  // must equal the one built from the one-hot select.
  logic [2:0] held_match;
  tally_t     held_reference;

  always_ff @(posedge clk) begin
    held_match[0] <= update_op.valid && update_op.index == read_op.index;
    held_match[1] <= sum_valid[0] && sum_index[0] == read_op.index;
    held_match[2] <= sum_valid[1] && sum_index[1] == read_op.index;

    if      (held_match[0]) held_reference <= sum_tally[0];
    else if (held_match[1]) held_reference <= sum_tally[1];
    else if (held_match[2]) held_reference <= sum_tally[2];
    else                    held_reference <= bank_tally[bank_op.index[11:10]];

    if (update_op.valid && held_reference != held_tally)
      $error("egress_tunnel_stats: held value differs from the reference select");
  end
`endif

endmodule
