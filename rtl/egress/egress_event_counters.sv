// Event counters of one port and the scheduler that feeds their single update port.
module egress_event_counters
  import mpls_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ingress events of this port
  input  logic        ev_valid,
  output logic        ev_ready,
  input  event_e      ev_code,

  // egress and clock events, one-cycle pulses
  input  logic        tx_ok,
  input  logic        egress_full,
  input  logic        rewrite_invalid,
  input  logic        admit_disabled,
  input  logic        head_disabled,
  input  logic        clock_loss,

  // host read, one-cycle request
  input  logic        host_read,
  input  logic [4:0]  host_code,
  output logic        host_done,
  output logic [31:0] host_value
);

  // PENDING PULSES
  // Pulses cannot wait, so each source keeps a small count that is added in one
  // update. Whether a count is nonzero is a register of its own (waiting), and
  // so are the lowest waiting source (first) and whether any waits, which keeps
  // the compares and the priority off the scheduler. A waiting source is served within seven cycles,
  // and in that time TX_DISABLED gets at most one admission refusal and one
  // head discard and every other source at most one pulse, so no count passes
  // 2. Both TX_DISABLED pulses can come in one cycle.
  localparam int SOURCES = 5;

  logic [SOURCES-1:0]      waiting, waiting_next, first, serve;
  logic                    any_waiting;
  logic [SOURCES-1:0][1:0] arrival;
  logic [2:0]              pending [SOURCES];
  logic [4:0]              serve_code;
  logic [2:0]              serve_count;

  assign arrival = {{1'b0, tx_ok}, {1'b0, admit_disabled} + {1'b0, head_disabled},
                    {1'b0, rewrite_invalid}, {1'b0, egress_full}, {1'b0, clock_loss}};

  function automatic event_e source_code(input int source);
    case (source)
      0:       return EV_CLOCK_LOSS;
      1:       return EV_EGRESS_FULL;
      2:       return EV_REWRITE_INVALID;
      3:       return EV_TX_DISABLED;
      default: return EV_TX_OK;
    endcase
  endfunction

  function automatic logic [SOURCES-1:0] lowest(input logic [SOURCES-1:0] bits);
    logic below;
    below = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      lowest[i] = bits[i] && !below;
      below     = below || bits[i];
    end
  endfunction

  always_comb begin
    serve_code  = '0;
    serve_count = '0;
    for (int i = 0; i < SOURCES; i++) begin
      serve_code  |= {5{first[i]}} & source_code(i);
      serve_count |= {3{first[i]}} & pending[i];
    end
  end

  assign serve = host_read ? '0 : first;

  always_comb
    for (int i = 0; i < SOURCES; i++)
      waiting_next[i] = arrival[i] != '0 || (waiting[i] && !serve[i]);

  // EVENT BUFFER
  // ev_ready comes straight from a register, because the ingress port is placed
  // apart from the scheduler. Two entries keep one event per cycle moving.
  event_e     stream_code [2];
  logic [1:0] stream_count, stream_count_next;
  logic       stream_push, stream_pop;

  assign stream_push       = ev_valid && ev_ready;
  assign stream_pop        = stream_count != 2'd0 && !host_read && !any_waiting;
  assign stream_count_next = stream_count + {1'b0, stream_push} - {1'b0, stream_pop};

  // Input is refused in reset and in the first cycle after it.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stream_count <= '0;
      ev_ready     <= 1'b0;
    end else begin
      stream_count <= stream_count_next;
      ev_ready     <= stream_count_next != 2'd2;
    end

  always_ff @(posedge clk) begin
    if (stream_pop) stream_code[0] <= stream_code[1];
    if (stream_push && (stream_count == 2'd0 || stream_pop)) stream_code[0] <= ev_code;
    else if (stream_push)                                    stream_code[1] <= ev_code;
  end

  // UPDATE STAGE
  logic       op_valid, op_read, op_forward;
  logic [4:0] op_code, next_code;
  logic [2:0] op_count;

  assign next_code = host_read ? host_code : any_waiting ? serve_code : stream_code[0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < SOURCES; i++) pending[i] <= '0;
      waiting    <= '0;
      first      <= '0;
      any_waiting <= 1'b0;
      op_valid   <= 1'b0;
      op_read    <= 1'b0;
      op_code    <= '0;
      op_count   <= '0;
      op_forward <= 1'b0;
    end else begin
      for (int i = 0; i < SOURCES; i++)
        pending[i] <= (serve[i] ? 3'd0 : pending[i]) + {1'b0, arrival[i]};
      waiting    <= waiting_next;
      first      <= lowest(waiting_next);
      any_waiting <= waiting_next != '0;
      op_valid   <= host_read || any_waiting || stream_count != 2'd0;
      op_read    <= host_read;
      op_code    <= next_code;
      op_forward <= op_valid && !op_read && op_code == next_code;
      if (host_read)
        op_count <= 3'd0;
      else if (any_waiting)
        op_count <= serve_count;
      else
        op_count <= 3'd1;
    end

  // COUNTER MEMORY
  // The update is split over two cycles. The counter is read and its low byte is
  // added in the first, and the carry reaches the upper bits and the sum is written
  // in the second. A read of the counter being written takes the sum instead, so
  // updates of one counter in consecutive cycles all count. The adder on the low
  // byte also keeps synthesis from folding the read register back into the memory
  // address, which would put the read, the adder and the write in one cycle again.
  // The match of the two codes is registered with the operation (op_forward),
  // so the compare is off the read and adder path.
  logic [31:0] counters [32];
  logic [31:0] base, sum;
  logic [8:0]  low_sum;
  logic [7:0]  stored_low;
  logic [23:0] stored_high;
  logic        stored_carry;
  logic        add_valid;
  logic [4:0]  add_code;

`ifndef SYNTHESIS
  // Configured memories start at zero, and simulation must match.
  initial for (int i = 0; i < 32; i++) counters[i] = '0;
`endif

  assign sum     = {stored_high + {23'd0, stored_carry}, stored_low};
  assign base    = op_forward ? sum : counters[op_code];
  assign low_sum = {1'b0, base[7:0]} + {6'd0, op_count};

  always_ff @(posedge clk) begin
    stored_low   <= low_sum[7:0];
    stored_carry <= low_sum[8];
    stored_high  <= base[31:8];
    add_code     <= op_code;
    if (add_valid) counters[add_code] <= sum;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      add_valid <= 1'b0;
      host_done <= 1'b0;
    end else begin
      add_valid <= op_valid && !op_read;
      host_done <= op_valid && op_read;
    end

  // A host read adds zero, so the stored words are the counter.
  assign host_value = {stored_high, stored_low};

`ifndef SYNTHESIS
  // CHECKS
  always_ff @(posedge clk)
    for (int i = 0; i < SOURCES; i++) begin
      if (waiting[i] != (pending[i] != 3'd0))
        $error("egress_event_counters: waiting flag disagrees with its count");
      if (pending[i] > 3'd2)
        $error("egress_event_counters: %0d pulses of source %0d wait, more than the bound of 2", pending[i], i);
    end

  always_ff @(posedge clk)
    if (first != lowest(waiting) || any_waiting != (waiting != '0))
      $error("egress_event_counters: registered first source disagrees with the waiting flags");

  always_ff @(posedge clk)
    if (op_forward != (add_valid && add_code == op_code))
      $error("egress_event_counters: forward match registered early disagrees with the codes");
`endif

endmodule
