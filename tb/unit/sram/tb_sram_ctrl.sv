// Unit testbench of the SRAM controller against the behavioural SRAM and a board delay model.
`timescale 1ps / 1ps

module tb_sram_ctrl;
  import mpls_pkg::*;

  // BOARD FIGURES (assumed: FPGA clock to pad 2.5 to 4.0 ns, traces 0.5 ns)
  // The SRAM clock, address and control share one delay and DQ from the FPGA has its
  // own, so a run can put them at opposite corners.
  localparam int BOARD_IN = 500;
  localparam int POOL     = 64;
  int clock_out = 4500;
  int dq_out    = 4500;

  int seed = 1;
  int cycles = 20000;
  int errors = 0;

  logic clk = 1'b0;
  logic rst_n;
  logic reset_seen = 1'b0;

  initial rst_n = 1'b0;
  always #4000 clk = ~clk;

  // DUT
  logic               rd_valid = 1'b0;
  logic               rd_ready;
  sram_rd_req_t       rd_req = '0;
  logic               rsp_valid;
  sram_rd_rsp_t       rsp;
  logic               wr_valid = 1'b0;
  logic               wr_ready;
  logic [SRAM_AW-1:0] wr_addr = '0;
  logic [SRAM_DW-1:0] wr_data = '0;
  logic               wr_done, wr_pending;
  logic [31:0]        reads_issued;
  logic [15:0]        write_wait_max;
  logic               pin_clk, pin_ce_n, pin_we_n, pin_adv_ld_n;
  logic [SRAM_AW-1:0] pin_addr;
  wire  [SRAM_DW-1:0] pin_dq;

  sram_ctrl dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_req         (rd_req),
    .rsp_valid      (rsp_valid),
    .rsp            (rsp),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_done        (wr_done),
    .wr_pending     (wr_pending),
    .reads_issued   (reads_issued),
    .write_wait_max (write_wait_max),
    .sram_clk       (pin_clk),
    .sram_ce_n      (pin_ce_n),
    .sram_we_n      (pin_we_n),
    .sram_adv_ld_n  (pin_adv_ld_n),
    .sram_addr      (pin_addr),
    .sram_dq        (pin_dq)
  );

  // BOARD
  // Transport delays in both directions. The data bus is split at its two drivers, and
  // each side passes on only what it drives itself, so a drive by both shows as contention.
  logic               board_clk, board_ce_n, board_we_n, board_adv_ld_n;
  logic [SRAM_AW-1:0] board_addr;
  wire  [SRAM_DW-1:0] board_dq;
  logic               fpga_drive_at_sram = 1'b0, sram_drive_at_fpga = 1'b0;
  logic [SRAM_DW-1:0] fpga_word_at_sram, sram_word_at_fpga;

  always @(pin_clk)      board_clk      <= #(clock_out) pin_clk;
  always @(pin_ce_n)     board_ce_n     <= #(clock_out) pin_ce_n;
  always @(pin_we_n)     board_we_n     <= #(clock_out) pin_we_n;
  always @(pin_adv_ld_n) board_adv_ld_n <= #(clock_out) pin_adv_ld_n;
  always @(pin_addr)     board_addr     <= #(clock_out) pin_addr;

  logic fpga_drive_at_pad = 1'b0;

  // Output enable and data of the pin cells, as they leave the I/O logic
  logic               dut_dq_drive;
  logic [SRAM_DW-1:0] dut_dq_enable, dut_dq_out;

  for (genvar b = 0; b < SRAM_DW; b++) begin : g_pin
    assign dut_dq_enable[b] = !dut.g_dq[b].u_cell.tristate;
    assign dut_dq_out[b]    = dut.g_dq[b].u_cell.pad_out;
  end
  assign dut_dq_drive = |dut_dq_enable;

  always @(dut_dq_drive) fpga_drive_at_pad  <= #(dq_out - 500) dut_dq_drive;
  always @(dut_dq_drive) fpga_drive_at_sram <= #(dq_out) dut_dq_drive;
  always @(dut_dq_out)   fpga_word_at_sram  <= #(dq_out) dut_dq_out;
  always @(model.drive)       sram_drive_at_fpga <= #(BOARD_IN) model.drive;
  always @(model.output_word) sram_word_at_fpga <= #(BOARD_IN) model.output_word;

  // The SRAM model checks contention at its own pins, this one at the FPGA pads.
  always @(fpga_drive_at_pad or sram_drive_at_fpga)
    if (fpga_drive_at_pad && sram_drive_at_fpga) fail("DQ driven by both sides at the FPGA pads");

  assign board_dq = fpga_drive_at_sram ? fpga_word_at_sram : 'z;
  assign pin_dq   = sram_drive_at_fpga ? sram_word_at_fpga : 'z;

  sram_model model (
    .clk         (board_clk),
    .ce_n        (board_ce_n),
    .we_n        (board_we_n),
    .adv_ld_n    (board_adv_ld_n),
    .addr        (board_addr),
    .dq          (board_dq),
    .other_drive (fpga_drive_at_sram)
  );

  // ADDRESS POOL AND REFERENCE
  logic [SRAM_AW-1:0] pool_addr [POOL];
  logic [SRAM_DW-1:0] reference [POOL];

  function automatic int pool_index(input logic [SRAM_AW-1:0] addr);
    for (int i = 0; i < POOL; i++)
      if (pool_addr[i] == addr) return i;
    return -1;
  endfunction

  // SCOREBOARD QUEUES
  // Reads and writes are checked in their own order at the SRAM pins, because the
  // controller may issue a buffered write after reads accepted later. Read data are
  // expected from the reference as it stands when the read reaches the pins.
  logic [SRAM_TAG_W:0]          expected_rsp [$];     // {pair, tag}
  logic [SRAM_DW-1:0]           expected_data [$];    // one per SRAM read
  logic [SRAM_AW:0]             expected_read [$];    // {follows previous, addr}
  logic [SRAM_AW+SRAM_DW-1:0]   expected_write [$];   // {addr, data}

  int reads_accepted = 0, pairs_accepted = 0, writes_accepted = 0, responses = 0;
  int done_pulses = 0, wait_seen_max = 0, cycle = 0;
  int accept_cycle [$];

  // A write is issued at the earliest one edge after its acceptance, and wr_done is
  // seen here four edges after the issue.
  localparam int DONE_AFTER_ISSUE = 4;

  task automatic fail(input string message);
    errors++;
    $display("%t tb_sram_ctrl: %s", $time, message);
  endtask

  // ACCEPTANCE
  int      i0, i1, write_wait;
  logic    accepted_before = 1'b0;
  realtime last_accept_time = -1;

  always @(posedge clk) begin
    if (rd_valid && rd_ready) begin
      i0 = pool_index(rd_req.addr0);
      i1 = pool_index(rd_req.addr1);
      reads_accepted++;
      if (rd_req.pair) pairs_accepted++;
      if (i0 < 0 || (rd_req.pair && i1 < 0)) fail("read outside the address pool");
      expected_rsp.push_back({rd_req.pair, rd_req.tag});
      expected_read.push_back({1'b0, rd_req.addr0});
      if (rd_req.pair) expected_read.push_back({1'b1, rd_req.addr1});
    end

    cycle++;
    if (accepted_before && wr_ready !== 1'b0) fail("write ready in the cycle after an accept");
    accepted_before = wr_valid && wr_ready;

    if (wr_valid && wr_ready) begin
      writes_accepted++;
      expected_write.push_back({wr_addr, wr_data});
      accept_cycle.push_back(cycle);
      last_accept_time = $time;
    end

    // wait from acceptance to issue, taken from the completion pulse
    if (wr_done === 1'b1) begin
      done_pulses++;
      if (accept_cycle.size() == 0) fail("wr_done without an accepted write");
      else begin
        write_wait = cycle - accept_cycle.pop_front() - 1 - DONE_AFTER_ISSUE;
        if (write_wait > wait_seen_max) wait_seen_max = write_wait;
        if (write_wait < 0 || write_wait > 64) fail($sformatf("write waited %0d cycles after its acceptance", write_wait));
      end
    end
  end

  // REGISTERED READY OUTPUTS
  // Both readies may change only at a clock edge or when reset asserts, so no input of
  // the controller reaches them in the same cycle.
  realtime last_edge_time = 0;

  realtime last_reset_time = 0;

  always @(posedge clk) last_edge_time = $realtime;
  always @(rst_n)       last_reset_time = $realtime;

  always @(wr_ready or rd_ready)
    if (reset_seen && $realtime != last_edge_time && $realtime != last_reset_time)
      fail($sformatf("ready changed %0t ps after the clock edge", $realtime - last_edge_time));

  // RESPONSES
  logic [SRAM_TAG_W:0] expected;
  logic [SRAM_DW-1:0]  data0, data1;

  always @(posedge clk)
    if (rsp_valid === 1'b1) begin
      responses++;
      if (expected_rsp.size() == 0) fail("response without a request");
      else begin
        expected = expected_rsp.pop_front();
        data0 = expected_data.size() > 0 ? expected_data.pop_front() : 'x;
        data1 = !expected[SRAM_TAG_W] ? data0 : expected_data.size() > 0 ? expected_data.pop_front() : 'x;
        if (rsp.tag !== expected[SRAM_TAG_W-1:0] || rsp.data0 !== data0
            || (expected[SRAM_TAG_W] && rsp.data1 !== data1))
          fail($sformatf("response tag %h data %h %h, expected %h %h %h", rsp.tag, rsp.data0, rsp.data1,
                         expected[SRAM_TAG_W-1:0], data0, data1));
      end
    end

  // COMMANDS AT THE SRAM PINS
  // A write must follow the last read by at least three SRAM cycles.
  localparam int READ_TO_WRITE = 3;

  logic                       previous_selected = 1'b0;
  logic [SRAM_AW:0]           read_command;
  logic [SRAM_AW+SRAM_DW-1:0] write_command;
  int                         since_read = 1000, turnaround_min = 1000;

  always @(posedge board_clk) begin
    since_read++;
    if (board_ce_n === 1'b0 && board_we_n === 1'b0) begin
      if (expected_write.size() == 0) fail("SRAM write without an accepted write");
      else begin
        write_command = expected_write.pop_front();
        if (board_addr !== write_command[SRAM_DW +: SRAM_AW])
          fail($sformatf("SRAM write to %h, expected %h", board_addr, write_command[SRAM_DW +: SRAM_AW]));
        reference[pool_index(board_addr)] = write_command[SRAM_DW-1:0];
      end
      if (since_read < turnaround_min) turnaround_min = since_read;
      if (since_read < READ_TO_WRITE) fail($sformatf("write %0d cycles after a read", since_read));
    end else if (board_ce_n === 1'b0) begin
      if (expected_read.size() == 0) fail("SRAM read without an accepted read");
      else begin
        read_command = expected_read.pop_front();
        if (board_we_n !== 1'b1 || board_addr !== read_command[SRAM_AW-1:0])
          fail($sformatf("SRAM read we_n %b addr %h, expected %h", board_we_n, board_addr, read_command[SRAM_AW-1:0]));
        if (read_command[SRAM_AW] && !previous_selected) fail("pair split at the SRAM");
        expected_data.push_back(reference[pool_index(board_addr)]);
      end
      since_read = 0;
    end
    previous_selected = board_ce_n === 1'b0;
  end

  // KNOWN CONTROL OUTPUTS, NO TRANSFER IN RESET
  // sampled clear of the edges, where the sweep may move rst_n
  always @(negedge clk)
    #100 if (rst_n === 1'b0 && (rd_ready !== 1'b0 || wr_ready !== 1'b0)) fail("ready while in reset");

  always @(posedge clk)
    if (reset_seen && (^{rd_ready, wr_ready, rsp_valid, wr_done, wr_pending, pin_ce_n, pin_we_n, pin_adv_ld_n, pin_clk}) === 1'bx)
      fail($sformatf("unknown control output %b", {rd_ready, wr_ready, rsp_valid, wr_done, wr_pending, pin_ce_n, pin_we_n, pin_adv_ld_n, pin_clk}));

  // STIMULUS
  task automatic random_read(input int pair_percent);
    rd_valid       = 1'b1;
    rd_req.pair    = $unsigned($random(seed)) % 100 < pair_percent;
    rd_req.addr0   = pool_addr[$unsigned($random(seed)) % POOL];
    rd_req.addr1   = pool_addr[$unsigned($random(seed)) % POOL];
    rd_req.tag     = $random(seed);
  endtask

  task automatic random_write();
    wr_valid = 1'b1;
    wr_addr  = pool_addr[$unsigned($random(seed)) % POOL];
    wr_data  = {$random(seed), $random(seed)};
  endtask

  // One cycle of traffic: a request is held until accepted, then replaced or dropped.
  task automatic traffic_cycle(input int read_percent, input int pair_percent, input int write_percent);
    logic read_taken, write_taken;
    @(posedge clk);
    read_taken  = rd_valid && rd_ready;
    write_taken = wr_valid && wr_ready;
    @(negedge clk);
    if (!rd_valid || read_taken) begin
      rd_valid = 1'b0;
      if ($unsigned($random(seed)) % 100 < read_percent) random_read(pair_percent);
    end
    if (!wr_valid || write_taken) begin
      wr_valid = 1'b0;
      if ($unsigned($random(seed)) % 100 < write_percent) random_write();
    end
  endtask

  task automatic drain();
    rd_valid = 1'b0;
    wr_valid = 1'b0;
    repeat (20) @(posedge clk);
  endtask

  // RESET SWEEP
  // A write of a word that differs from the old one in every bit is presented, and
  // rst_n falls at a sweep of offsets around its acceptance edge. The word must read
  // whole old or whole new, new exactly when the write was accepted.
  int accepted_last_cycle = 0;

  task automatic reset_sweep_point(input int offset);
    localparam logic [SRAM_DW-1:0] OLD_WORD = 36'h5_A5C3_0F96;
    logic [SRAM_AW-1:0] addr;
    int writes_before;
    realtime reset_time;

    addr = pool_addr[0];
    model.memory[addr] = OLD_WORD;
    reference[0] = OLD_WORD;
    writes_before = writes_accepted;

    // the write is presented one cycle after this edge and accepted 4 ns later
    @(negedge clk);
    fork
      #(12000 + offset) rst_n = 1'b0;
      begin
        @(negedge clk);
        wr_valid = 1'b1;
        wr_addr  = addr;
        wr_data  = ~OLD_WORD;
        do begin
          @(posedge clk);
          #1;
        end while (rst_n && writes_accepted == writes_before);
        wr_valid = 1'b0;
      end
    join

    reset_time = $realtime;
    if (writes_accepted != writes_before && reset_time - last_accept_time < 8000) accepted_last_cycle++;

    repeat (5) @(posedge clk);
    #1000 rst_n = 1'b1;

    // an access in the first cycle after the reset
    random_read(0);
    rd_req.addr0 = addr;
    @(posedge clk);
    while (!rd_ready) @(posedge clk);
    @(negedge clk);
    rd_valid = 1'b0;
    repeat (12) @(posedge clk);

    if (model.memory[addr] !== OLD_WORD && model.memory[addr] !== ~OLD_WORD)
      fail($sformatf("offset %0d ps: word %h is neither old nor new", offset, model.memory[addr]));
    else if ((model.memory[addr] === ~OLD_WORD) !== (writes_accepted != writes_before))
      fail($sformatf("offset %0d ps: word %h but accepted %0d", offset, model.memory[addr],
                     writes_accepted - writes_before));
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("clock_out=%d", clock_out));
    void'($value$plusargs("dq_out=%d", dq_out));
    $display("seed %0d, %0d cycles per phase, board delay %0d ps clock and control, %0d ps DQ out",
             seed, cycles, clock_out, dq_out);

    for (int i = 0; i < POOL; i++) begin
      pool_addr[i] = (i == 0) ? 20'hfffff : (i == 1) ? 20'h00000 : $random(seed);
      for (int j = 0; j < i; j++)
        if (pool_addr[j] == pool_addr[i]) pool_addr[i] = pool_addr[i] ^ 20'h80001;
      reference[i] = {$random(seed), $random(seed)};
      model.memory[pool_addr[i]] = reference[i];
    end

    repeat (4) @(posedge clk);
    #1000 rst_n = 1'b1;
    reset_seen = 1'b1;

    // MIXED TRAFFIC
    repeat (cycles) traffic_cycle(70, 50, 10);
    drain();
    $display("mixed: %0d reads (%0d pairs), %0d writes, write wait max %0d", reads_accepted,
             pairs_accepted, writes_accepted, wait_seen_max);

    // CONTINUOUS READS, NO WRITES
    // Every cycle must issue a read, either a new one or the second of a pair.
    drain();
    begin
      int reads_start;
      repeat (10) traffic_cycle(100, 50, 0);
      reads_start = reads_issued;
      repeat (cycles) traffic_cycle(100, 50, 0);
      $display("reads only: %0d reads issued in %0d cycles", reads_issued - reads_start, cycles);
      if (reads_issued - reads_start != cycles) fail("read issue rate below one per cycle without writes");
    end
    drain();

    // CONTINUOUS READS WITH WAITING WRITES
    wait_seen_max = 0;
    repeat (cycles) traffic_cycle(100, 50, 100);
    drain();
    $display("saturated: write wait max %0d, controller reports %0d", wait_seen_max, write_wait_max);
    if (wait_seen_max < 61) fail("no write reached the urgent wait under continuous reads");
    if (write_wait_max != wait_seen_max) fail("write_wait_max differs from the observed wait");
    if (reads_issued != reads_accepted + pairs_accepted) fail("reads_issued differs from the reads accepted");

    // RESET SWEEP
    for (int step = -16; step <= 80; step++) reset_sweep_point(step * 500);
    drain();
    $display("reset sweep: %0d writes accepted in the cycle before reset asserted", accepted_last_cycle);
    if (accepted_last_cycle == 0) fail("no write was accepted in the cycle before a reset");

    if (expected_rsp.size() != 0) fail($sformatf("%0d responses missing", expected_rsp.size()));
    if (expected_write.size() != 0) fail($sformatf("%0d accepted writes never reached the SRAM", expected_write.size()));
    if (expected_read.size() != 0) fail($sformatf("%0d accepted reads never reached the SRAM", expected_read.size()));
    if (done_pulses != writes_accepted) fail($sformatf("%0d wr_done pulses for %0d writes", done_pulses, writes_accepted));

    errors += model.errors;
    $display("totals: %0d reads, %0d pairs, %0d writes, %0d responses, %0d SRAM model errors",
             reads_accepted, pairs_accepted, writes_accepted, responses, model.errors);
    $display("shortest read to write: %0d cycles", turnaround_min);
    if (turnaround_min > READ_TO_WRITE) fail("no write followed a read as closely as allowed");
    if (errors == 0) $display("PASS tb_sram_ctrl");
    else             $display("FAIL tb_sram_ctrl: %0d errors", errors);
    $finish;
  end

endmodule
