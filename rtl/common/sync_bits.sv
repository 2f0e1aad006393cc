// Two-flop synchronizer for level signals and gray codes.
module sync_bits #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  (* async_reg = "true" *) logic [WIDTH-1:0] meta, stable;

`ifndef SYNTHESIS
`ifdef SYNC_METASTABLE
  // METASTABILITY MODEL
  // Built only with the define SYNC_METASTABLE, and off unless +metastable=<percent>
  // is given. A bit of in that changed within the last +metastable_window=<percent>
  // (default 10) of the sampling period before an edge keeps its old value at that
  // edge with the given chance, and takes the new one an edge later.
  // +metastable_seed=<n> changes the draws. The define is left out elsewhere,
  // because the change tracking slows a top-level run by about a third.
  int unsigned      late_chance, late_window;
  int unsigned      late_count;                 // first-stage bits held back so far
  /* verilator lint_off UNOPTFLAT */
  logic [WIDTH-1:0] in_seen;
  /* verilator lint_on UNOPTFLAT */
  logic [WIDTH-1:0] in_before;                  // each bit before its last change
  realtime          changed_at [WIDTH];
  realtime          last_edge, period;
  logic [31:0]      draw_seed, edge_count;

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value >> 16);
    result = result * 32'h7feb_352d;
    result = result ^ (result >> 15);
    result = result * 32'h846c_a68b;
    return result ^ (result >> 16);
  endfunction

  // Each instance seeds its draws from its own path name, so that two
  // synchronizers on one clock draw independently.
  initial begin
    string       name;
    int unsigned seed;
    late_chance = 0;
    late_window = 10;
    late_count  = 0;
    in_seen     = '0;
    in_before   = '0;
    last_edge   = -1.0;
    period      = 0.0;
    draw_seed   = 32'h2545_f491;
    edge_count  = '0;
    name        = $sformatf("%m");
    for (int index = 0; index < name.len(); index++) draw_seed = mix(draw_seed ^ 32'(name[index]));
    if ($value$plusargs("metastable_seed=%d", seed)) draw_seed = mix(draw_seed ^ seed);
    if ($value$plusargs("metastable=%d", late_chance)) ;
    if ($value$plusargs("metastable_window=%d", late_window)) ;
    for (int index = 0; index < WIDTH; index++) changed_at[index] = -1.0;
  end

  // Change times
  // The block keeps state on purpose, so the latch warning is expected here.
  /* verilator lint_off LATCH */
  always @*
    if (late_chance != 0)
      for (int index = 0; index < WIDTH; index++)
        if (in[index] !== in_seen[index]) begin
          in_before[index]  = in_seen[index];
          in_seen[index]    = in[index];
          changed_at[index] = $realtime;
        end
  /* verilator lint_on LATCH */

  function automatic logic [WIDTH-1:0] late_bits();
    logic [WIDTH-1:0] late;
    late = '0;
    if (late_chance != 0 && period > 0.0)
      for (int index = 0; index < WIDTH; index++)
        if ($realtime - changed_at[index] < period * late_window / 100.0
            && mix(draw_seed ^ mix(edge_count ^ (32'(index) << 24))) % 100 < late_chance)
          late[index] = 1'b1;
    return late;
  endfunction

  function automatic logic [WIDTH-1:0] resolved();
    logic [WIDTH-1:0] late;
    late = late_bits();
    return (in & ~late) | (in_before & late);
  endfunction

  // Sampling period
  // The held bits are counted in a loop, because Icarus miscounts $countones of a function result.
  always @(posedge clk) begin
    if (late_chance != 0) begin
      logic [WIDTH-1:0] late;
      int unsigned      count;
      late  = late_bits();
      count = 0;
      for (int index = 0; index < WIDTH; index++) count += int'(late[index]);
      late_count <= late_count + count;
    end
    if (last_edge >= 0.0) period <= $realtime - last_edge;
    last_edge  <= $realtime;
    edge_count <= edge_count + 1'b1;
  end
`endif
`endif

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      meta   <= RESET_VALUE;
      stable <= RESET_VALUE;
    end else begin
`ifdef SYNTHESIS
      meta   <= in;
`elsif SYNC_METASTABLE
      meta   <= resolved();
`else
      meta   <= in;
`endif
      stable <= meta;
    end

  assign out = stable;

endmodule
