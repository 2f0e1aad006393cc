// Behavioural 1M x 36 pipelined no-bus-latency SRAM that flags unknown inputs and bus contention.
`timescale 1ps / 1ps

module sram_model #(
  parameter int T_KQ   = 3000,  // clock to data valid, ps
  parameter int T_KQX  = 1000,  // data hold after the next clock
  parameter int T_KQLZ = 1000,  // clock to output driven
  parameter int T_KQHZ = 3000   // clock to output released
) (
  input  logic        clk,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld_n,
  input  logic [19:0] addr,
  inout  wire  [35:0] dq,
  input  logic        other_drive  // the controller drives dq at these pins
);

  logic [35:0] memory [0:(1 << 20) - 1];
  int          errors = 0;

  // COMMAND PIPELINE
  // Stage 0 is the command sampled at this edge, stage 2 the one whose data cycle starts here.
  logic [2:0]  op_valid = '0;
  logic [2:0]  op_write = '0;
  logic [19:0] op_addr [3];

  logic        drive  = 1'b0;
  logic [35:0] output_word = 'x;

  assign dq = drive ? output_word : 'z;

  initial
    for (int word = 0; word < (1 << 20); word++) memory[word] = '0;

  task automatic report(input string message);
    errors++;
    $display("%t sram_model: %s", $realtime, message);
  endtask

  always @(posedge clk) begin
    if ((^({ce_n, adv_ld_n})) === 1'bx) report($sformatf("unknown CE# or ADV/LD# %b %b", ce_n, adv_ld_n));
    if (adv_ld_n !== 1'b0) report("ADV/LD# not low");
    if (ce_n === 1'b0 && (^({we_n, addr})) === 1'bx) report("unknown WE# or address on a selected cycle");

    op_valid   = {op_valid[1:0], ce_n === 1'b0};
    op_write   = {op_write[1:0], we_n === 1'b0};
    op_addr[2] = op_addr[1];
    op_addr[1] = op_addr[0];
    op_addr[0] = addr;

    // write data are sampled two edges after their address
    if (op_valid[2] && op_write[2]) begin
      if (drive) report("write data cycle while the SRAM drives dq");
      if ((^(dq)) === 1'bx) report($sformatf("unknown write data %h at address %h", dq, op_addr[2]));
      memory[op_addr[2]] = dq;
    end

    // read data follow tKQ after the same edge and hold until tKQX after the next
    if (drive) output_word <= #(T_KQX) 'x;
    if (op_valid[2] && !op_write[2]) begin
      drive       <= #(T_KQLZ) 1'b1;
      output_word <= #(T_KQ) memory[op_addr[2]];
    end else if (drive) begin
      drive <= #(T_KQHZ) 1'b0;
    end
  end

  always @(drive or other_drive)
    if (drive && other_drive === 1'b1) report("dq driven by both sides");

endmodule
