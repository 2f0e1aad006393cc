// Frames in flight per fence generation, and the fence that waits for the old one to drain.
module egress_drain_fence #(
  parameter int ENTERS = 8,
  parameter int EXITS  = 17
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              fence_req,
  output logic              fence_gen,
  output logic              fence_busy,
  input  logic [ENTERS-1:0] frame_enter,     // tagged with fence_gen of the same cycle
  input  logic [EXITS-1:0]  exit_valid,
  input  logic [EXITS-1:0]  exit_gen
);

  localparam int COUNT_W = 12;

  function automatic logic [4:0] ones(input logic [31:0] bits);
    logic [4:0] total = '0;
    for (int i = 0; i < 32; i++) total += {4'd0, bits[i]};
    return total;
  endfunction

  // CYCLE TOTALS
  // Entries and exits are registered before they are counted, to keep the
  // exit pulses of all ports out of the adder tree's cycle. Exits are counted in
  // two halves and added a cycle later. A late exit only holds the count up, so
  // the fence can finish late but never early.
  // Each count is only as wide as its largest value, so that no count bit is a
  // flop that never leaves zero: such a flop is fed from the packer's constant
  // driver, and a placement with that driver locked cannot place it.
  localparam int HALF    = EXITS / 2;
  localparam int ENTER_W = $clog2(ENTERS + 1);
  localparam int PART_W  = $clog2(EXITS - HALF + 1);   // the upper half is the larger

  logic [ENTERS-1:0]  enter_bits;
  logic [EXITS-1:0]   exit_bits, exit_bits_gen, exit_gen_low, exit_old, exit_new;
  logic               enter_bits_gen;
  logic [ENTER_W-1:0] enter_count;
  logic               enter_gen;
  logic [PART_W-1:0]  exit_part [2][2];
  logic [PART_W:0]    exit_count [2];

  assign exit_gen_low = ~exit_bits_gen;
  assign exit_old     = exit_bits & exit_gen_low;
  assign exit_new     = exit_bits & exit_bits_gen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      enter_bits     <= '0;
      enter_bits_gen <= 1'b0;
      exit_bits      <= '0;
      exit_bits_gen  <= '0;
      enter_count    <= '0;
      enter_gen      <= 1'b0;
      for (int g = 0; g < 2; g++) begin
        exit_part[g][0] <= '0;
        exit_part[g][1] <= '0;
      end
      exit_count[0]  <= '0;
      exit_count[1]  <= '0;
    end else begin
      enter_bits     <= frame_enter;
      enter_bits_gen <= fence_gen;
      exit_bits      <= exit_valid;
      exit_bits_gen  <= exit_gen;
      enter_count    <= ENTER_W'(ones(32'(enter_bits)));
      enter_gen      <= enter_bits_gen;
      exit_part[0][0] <= PART_W'(ones(32'(exit_old[HALF-1:0])));
      exit_part[0][1] <= PART_W'(ones(32'(exit_old[EXITS-1:HALF])));
      exit_part[1][0] <= PART_W'(ones(32'(exit_new[HALF-1:0])));
      exit_part[1][1] <= PART_W'(ones(32'(exit_new[EXITS-1:HALF])));
      exit_count[0]   <= {1'b0, exit_part[0][0]} + {1'b0, exit_part[0][1]};
      exit_count[1]   <= {1'b0, exit_part[1][0]} + {1'b0, exit_part[1][1]};
    end

  // IN FLIGHT
  logic [COUNT_W-1:0] in_flight [2];
  logic               old_gen, old_drained;

  assign old_gen     = ~fence_gen;
  assign old_drained = in_flight[old_gen] == '0 &&
                       !(enter_gen == old_gen && enter_count != '0) &&
                       !(enter_bits_gen == old_gen && enter_bits != '0);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_flight[0] <= '0;
      in_flight[1] <= '0;
      fence_gen    <= 1'b0;
      fence_busy   <= 1'b0;
    end else begin
      for (int g = 0; g < 2; g++)
        in_flight[g] <= in_flight[g] + (enter_gen == g[0] ? COUNT_W'(enter_count) : '0)
                                     - COUNT_W'(exit_count[g]);
      if (fence_busy) begin
        if (old_drained) fence_busy <= 1'b0;
      end else if (fence_req) begin
        fence_gen  <= ~fence_gen;
        fence_busy <= 1'b1;
      end
    end

endmodule
