// Lookup request admission after traffic start, counted per lookup_clk cycle and written next to the case report.
module lookup_meter (
  input logic clk,
  input logic run,
  input logic head,          // a lookup request waits at the head of the crossing
  input logic take,
  input logic decoded,       // a result is decoded in this cycle
  input logic looping,       // and its context issues again
  input logic free,          // a context was free in the previous cycle
  input logic after_take     // an allocation was made in the previous cycle
);
  import tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real BIN_NS = 10000.0;
  localparam int  BINS = 1000;

  typedef enum int { CYCLES, HEAD, TAKEN, DECODE, DECODE_RETIRE, NO_CONTEXT, AFTER_TAKE, COUNTS } count_e;

  int counts [COUNTS][BINS];

  // A head that a decoded result alone holds back has a free context and no allocation behind it.
  // When that result retires, the issue slot of the cycle goes unused.
  int bin;
  bit waiting;

  always @(posedge clk)
    if (traffic_started) begin
      bin = int'($floor(($realtime - traffic_start_ns) / BIN_NS));
      if (bin >= BINS) bin = BINS - 1;
      waiting = run && head && !take;
      counts[CYCLES][bin]++;
      if (run && head) counts[HEAD][bin]++;
      if (take) counts[TAKEN][bin]++;
      if (waiting && decoded && free && !after_take) counts[DECODE][bin]++;
      if (waiting && decoded && !looping && free && !after_take) counts[DECODE_RETIRE][bin]++;
      if (waiting && !free) counts[NO_CONTEXT][bin]++;
      if (waiting && free && after_take) counts[AFTER_TAKE][bin]++;
    end

  // REPORT
  final begin
    string path;
    int handle;
    string names [COUNTS] = '{"cycles", "head", "taken", "decode", "decode_retire", "no_context", "after_take"};
    if ($value$plusargs("report=%s", path)) begin
      handle = $fopen({path, ".lookup"}, "w");
      if (handle != 0) begin
        int last = 0;
        for (int i = 0; i < BINS; i++) if (counts[CYCLES][i] != 0) last = i;
        for (int c = 0; c < COUNTS; c++) begin
          string text;
          text = $sformatf("bins %s %0d", names[c], int'(BIN_NS));
          for (int i = 0; i <= last; i++) text = {text, $sformatf(" %0d", counts[c][i])};
          $fdisplay(handle, "%s", text);
        end
        $fclose(handle);
      end
    end
  end

endmodule

`ifndef ENPING_STUB
bind tb_top lookup_meter u_lookup_meter (
  .clk        (dut.u_lookup.engine.clk),
  .run        (dut.u_lookup.engine.run),
  .head       (dut.u_lookup.engine.req_valid && !dut.u_lookup.engine.head_is_desc),
  .take       (dut.u_lookup.engine.take_new),
  .decoded    (dut.u_lookup.engine.r2_valid),
  .looping    (dut.u_lookup.engine.loop_valid),
  .free       (dut.u_lookup.engine.free_valid),
  .after_take (dut.u_lookup.engine.alloc_last)
);
`endif
