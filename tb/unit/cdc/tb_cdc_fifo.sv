// Unit testbench of cdc_fifo under random resets of either side.
`timescale 1ps/1ps
module tb_cdc_fifo;

  parameter int WIDTH      = 72;
  parameter int ADDR_WIDTH = 4;

  // SETTINGS
  string       name;
  int unsigned seed, resets_wanted, wr_period, rd_period, gap_max, errors_shown;
  int unsigned stop_percent, stop_max, drift_ppm, drift_us, late_chance;
  longint      restart_limit, wr_period_max;
  int unsigned read_percent = 100, write_percent = 100;

  initial begin
    if (!$value$plusargs("name=%s", name))          name = "cdc";
    if (!$value$plusargs("seed=%d", seed))          seed = 1;
    if (!$value$plusargs("resets=%d", resets_wanted)) resets_wanted = 10000;
    if (!$value$plusargs("wr_period=%d", wr_period)) wr_period = 8000;
    if (!$value$plusargs("rd_period=%d", rd_period)) rd_period = 10667;
    if (!$value$plusargs("gap_max=%d", gap_max))    gap_max = 4000;     // ns between resets
    if (!$value$plusargs("errors_shown=%d", errors_shown)) errors_shown = 10;
    if (!$value$plusargs("stop_percent=%d", stop_percent)) stop_percent = 0;  // write resets that stop wr_clk
    if (!$value$plusargs("stop_max=%d", stop_max))  stop_max = 5000;    // ns
    if (!$value$plusargs("drift_ppm=%d", drift_ppm)) drift_ppm = 0;
    if (!$value$plusargs("drift_us=%d", drift_us))  drift_us = 200;     // one sweep down and up
    if (!$value$plusargs("metastable=%d", late_chance)) late_chance = 0;
    wr_period_max = longint'(wr_period) * (1000000 + drift_ppm) / 1000000 + 1;
    restart_limit = 320 * wr_period_max + 16 * longint'(rd_period);
  end

  // RANDOM NUMBERS
  logic [63:0] random_state;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return 32'(random_state >> 16) % limit;
  endfunction

  // CLOCKS
  // The write clock can stop low between stop_from and stop_until, and with
  // drift_ppm set its period sweeps a triangle of that amplitude around
  // wr_period. Each half period is rounded to 1 ps.
  logic   wr_clk = 1'b0, rd_clk = 1'b0;
  longint stop_from = 0, stop_until = 0;
  longint last_wr_edge = 0;

  function automatic real write_period_now();
    real phase, sweep;
    if (drift_ppm == 0) return real'(wr_period);
    phase = real'($time % (longint'(drift_us) * 1000000)) / (real'(drift_us) * 1.0e6);
    sweep = phase < 0.5 ? 4.0 * phase - 1.0 : 3.0 - 4.0 * phase;
    return real'(wr_period) * (1.0 + real'(drift_ppm) * 1.0e-6 * sweep);
  endfunction

  initial begin
    real period;
    #1;
    random_state = {seed, 32'h9e37_79b9};
    #(random_below(wr_period));
    forever begin
      while ($time >= stop_from && $time < stop_until) #(stop_until - $time);
      period = write_period_now();
      wr_clk = 1'b1;
      #(period / 2.0);
      wr_clk = 1'b0;
      #(period - period / 2.0);
    end
  end

  initial begin
    #2;
    #(random_below(rd_period));
    forever begin
      rd_clk = 1'b1;
      #(rd_period / 2);
      rd_clk = 1'b0;
      #(rd_period - rd_period / 2);
    end
  end

  // RESETS
  // Assertion is asynchronous at any picosecond, release passes reset_sync.
  logic wr_arst_n = 1'b0, rd_arst_n = 1'b0;
  logic wr_rst_n, rd_rst_n;

  reset_sync wr_reset (.clk(wr_clk), .arst_n(wr_arst_n), .rst_n(wr_rst_n));
  reset_sync rd_reset (.clk(rd_clk), .arst_n(rd_arst_n), .rst_n(rd_rst_n));

  // DEVICE UNDER TEST
  logic             wr_valid, wr_ready, wr_running, rd_valid, rd_ready, rd_running;
  logic [WIDTH-1:0] wr_data, rd_data;

  cdc_fifo #(.WIDTH(WIDTH), .ADDR_WIDTH(ADDR_WIDTH)) dut (
    .wr_clk, .wr_rst_n, .wr_valid, .wr_ready, .wr_data, .wr_running,
    .rd_clk, .rd_rst_n, .rd_valid, .rd_ready, .rd_data, .rd_running
  );

  // Words carry their sequence number and its complement, so a word that was never written is seen.
  function automatic logic [WIDTH-1:0] word_of(int unsigned number);
    return WIDTH'({number[7:0], ~number, number});
  endfunction

  // WRITER
  // Every push is logged with its time and write epoch. An epoch starts each
  // time wr_running rises, and sequence numbers are never reused.
  int unsigned next_number = 0;
  int unsigned write_epoch = 0;
  int unsigned push_epoch [$];
  longint      push_time  [$];
  int unsigned epoch_first [$];
  logic        wr_running_last = 1'b0;
  int unsigned errors = 0, wrong_reads = 0;
  longint      last_wr_reset = -1, last_rd_reset = -1;

  assign wr_data = word_of(next_number);

  initial wr_valid = 1'b1;

  always @(posedge wr_clk) begin
    if (wr_running && !wr_running_last) begin
      write_epoch = write_epoch + 1;
      while (epoch_first.size() <= write_epoch) epoch_first.push_back(0);
      epoch_first[write_epoch] = next_number;
    end
    wr_running_last <= wr_running;
    if (wr_valid && wr_ready) begin
      if (!wr_running) report_error($sformatf("push of %0d while wr_running is low", next_number));
      push_epoch.push_back(write_epoch);
      push_time.push_back($time);
      next_number <= next_number + 1;
    end
    if (!wr_valid || wr_ready) wr_valid <= random_below(100) < write_percent;
  end

  // READER
  // A read run lasts while rd_running is high. Its first word must be the first
  // word of a write epoch that started after the run did, and every later word
  // the next one of that epoch.
  logic        rd_running_last = 1'b0;
  int unsigned run_count = 0, run_epoch = 0, run_pops = 0, pops = 0, last_number = 0, number;
  longint      run_start = 0;
  longint      pops_total = 0;
  longint      shortest_crossing = 64'h7fff_ffff_ffff_ffff;  // push edge to pop edge

  task automatic report_error(string text);
    errors = errors + 1;
    if (errors <= errors_shown)
      $display("ERROR %0d ps: %s (last write reset %0d ps, last read reset %0d ps)",
               $time, text, last_wr_reset, last_rd_reset);
  endtask

  task automatic wrong_read(string text);
    wrong_reads = wrong_reads + 1;
    report_error($sformatf("wrong read in run %0d after %0d pops: %s, with wr_up %b wr_gray %b, wr_up_at_rd %b wr_gray_at_rd %b rd_gray %b",
                           run_count, run_pops, text, dut.wr_up, dut.wr_gray, dut.wr_up_at_rd, dut.wr_gray_at_rd, dut.rd_gray));
  endtask

  always @(posedge rd_clk) begin
    if (!rd_running) run_start = $time;
    else if (!rd_running_last) begin
      run_count = run_count + 1;
      run_pops  = 0;
    end
    rd_running_last <= rd_running;

    if (rd_valid && rd_ready) begin
      number = rd_data[31:0];
      if (rd_data != word_of(number) || number >= push_epoch.size())
        wrong_read($sformatf("word %h was never written (%0d written)", rd_data, push_epoch.size()));
      else if (run_pops == 0 && (number != epoch_first[push_epoch[number]] || push_time[number] <= run_start))
        wrong_read($sformatf("first word %0d of epoch %0d pushed at %0d ps, epoch starts with %0d, run started at %0d ps",
                             number, push_epoch[number], push_time[number], epoch_first[push_epoch[number]], run_start));
      else if (run_pops != 0 && (number != last_number + 1 || push_epoch[number] != run_epoch))
        wrong_read($sformatf("word %0d of epoch %0d pushed at %0d ps after word %0d of epoch %0d",
                             number, push_epoch[number], push_time[number], last_number, run_epoch));
      else begin
        run_epoch   = push_epoch[number];
        last_number = number;
        if ($time - push_time[number] < shortest_crossing) shortest_crossing = $time - push_time[number];
      end
      run_pops   = run_pops + 1;
      pops_total = pops_total + 1;
    end
    rd_ready <= random_below(100) < read_percent;
  end

  // RESTART TIME
  // Once both resets are released, both sides must be running again within one
  // retry (255 write cycles) and the low wait (16), plus 49 write and 16 read
  // cycles for the synchronizers and reset_sync. A write clock that stopped
  // starts the count again on its return. The longest restart is reported.
  longint released_at = 0, longest_restart = 0;
  logic   restarting = 1'b0;

  always @(posedge wr_clk) begin
    if (!wr_rst_n || !rd_rst_n) begin
      released_at = $time;
      restarting  = 1'b1;
    end else if ($time - last_wr_edge > 2 * wr_period_max) begin
      released_at = $time;
    end else if (wr_running && rd_running) begin
      if (restarting && $time - released_at > longest_restart) longest_restart = $time - released_at;
      released_at = $time;
      restarting  = 1'b0;
    end else if ($time - released_at > restart_limit) begin
      report_error($sformatf("no restart within %0d ps of release", restart_limit));
      released_at = $time;
    end
    last_wr_edge = $time;
  end

  // RESET SCHEDULE
  // The read and write rates change at every reset, so the FIFO is found full,
  // empty and in between. In a third of the gaps the writer offers a word on
  // every cycle and the reader takes one on every cycle.
  // A write side reset stops the write clock in stop_percent of cases: before
  // the reset asserts, as a clock monitor would see it, while it is asserted,
  // or just after its release. The clock returns 10 ns to stop_max later.
  int unsigned wr_resets = 0, rd_resets = 0, both_resets = 0;
  int unsigned stops [3] = '{0, 0, 0};
  longint      longest_stop = 0;

  task automatic stop_write_clock(longint length);
    stop_from  = $time;
    if ($time + length > stop_until) stop_until = $time + length;
    if (length > longest_stop) longest_stop = length;
  endtask

  task automatic assert_reset(int unsigned side);
    if (side < 4 || side >= 8) begin wr_arst_n = 1'b0; last_wr_reset = $time; end
    if (side >= 4)             begin rd_arst_n = 1'b0; last_rd_reset = $time; end
  endtask

  initial begin
    int unsigned side, length, mode, part;
    longint      stop_length;
    #5;
    #(20 * wr_period);
    wr_arst_n = 1'b1;
    rd_arst_n = 1'b1;
    for (int unsigned index = 0; index < resets_wanted; index++) begin
      // One gap in eight outlasts a restart, so that restarts are timed to the end
      #(longint'(random_below(random_below(8) == 0 ? 5 * gap_max : gap_max)) * 1000 + random_below(1000));
      read_percent  = random_below(3) == 0 ? 100 : 20 + random_below(80);
      write_percent = random_below(3) == 0 ? 100 : 20 + random_below(80);
      side = random_below(10);
      length = random_below(4) == 0 ? 1 + random_below(999) : 1000 + random_below(40 * rd_period);
      if (side < 4) wr_resets++; else if (side < 8) rd_resets++; else both_resets++;
      mode = 3;
      if ((side < 4 || side >= 8) && random_below(100) < stop_percent) begin
        mode = random_below(3);
        stops[mode]++;
        stop_length = 10000 + longint'(random_below(stop_max)) * 1000 + random_below(1000);
      end
      case (mode)
        0: begin
          part = random_below(2000) * 1000 + random_below(1000);
          stop_write_clock(part + stop_length);
          #(part);
          assert_reset(side);
          #(length);
        end
        1: begin
          part = random_below(length);
          assert_reset(side);
          #(part);
          stop_write_clock(stop_length);
          #(length - part);
        end
        default: begin
          assert_reset(side);
          #(length);
        end
      endcase
      wr_arst_n = 1'b1;
      rd_arst_n = 1'b1;
      if (mode == 2) begin
        #(random_below(500) * 1000 + random_below(1000));
        stop_write_clock(stop_length);
      end
    end

    // Final stretch without resets, in which words must flow again once the write clock runs
    if (stop_until > $time) #(stop_until - $time);
    read_percent  = 100;
    write_percent = 100;
    pops = pops_total;
    #(2 * restart_limit);
    if (!(wr_running && rd_running)) report_error("not running at the end");
    if (pops_total - pops < 100) report_error($sformatf("only %0d pops after the last reset", pops_total - pops));

    $display("%s: wr %0d ps, rd %0d ps, %0d resets (%0d write, %0d read, %0d both), %0d words written, %0d read in %0d runs",
             name, wr_period, rd_period, wr_resets + rd_resets + both_resets, wr_resets, rd_resets, both_resets,
             next_number, pops_total, run_count);
    $display("%s: late first-stage bits wr_up %0d, wr_ptr %0d, rd_up %0d, rd_ptr %0d",
             name, dut.sync_wr_up.late_count, dut.sync_wr_ptr.late_count,
             dut.sync_rd_up.late_count, dut.sync_rd_ptr.late_count);
    $display("%s: longest restart %0d ps after both resets were released, shortest push to pop %0d ps",
             name, longest_restart, shortest_crossing);
    $display("%s: write clock stopped before %0d, during %0d and after %0d write resets, longest stop %0d ps, drift %0d ppm",
             name, stops[0], stops[1], stops[2], longest_stop, drift_ppm);
    if (late_chance != 0 && dut.sync_wr_up.late_count + dut.sync_wr_ptr.late_count
                            + dut.sync_rd_up.late_count + dut.sync_rd_ptr.late_count == 0)
      report_error("the metastability model is on but held back no first-stage bit");
    $display("%s: %0d wrong reads, %0d errors in all", name, wrong_reads, errors);
    if (errors == 0) $display("PASS %s unit", name);
    else             $display("FAIL %s unit: %0d wrong reads, %0d errors", name, wrong_reads, errors);
    $finish;
  end

endmodule
