package tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam int MAX_LISTED_ERRORS = 40;

  // ERRORS
  string errors[$];
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (errors.size() < MAX_LISTED_ERRORS) begin
      errors.push_back(message);
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // SHARED STATE
  bit case_loaded = 0;
  bit traffic_started = 0;
  real traffic_start_ns = 0.0;
  bit checks_enabled = 0;        // set after the board reset is released
  bit [PORTS-1:0] phy_done = '0;
  real last_rx_byte_ns [PORTS];   // RXC falling edge of the last nibble of the latest frame
  int  rx_frames_ended [PORTS];
  real last_tx_activity_ns = 0.0;
  real core_reset_from_ns = -1.0;
  real core_reset_until_ns = -1.0;
  int  cut_by_reset [PORTS];

  // BYTE STRINGS
  class byte_string;
    byte unsigned data[$];
  endclass

  function automatic string to_hex(byte unsigned data[$], int limit = 64);
    string text = "";
    for (int i = 0; i < data.size() && i < limit; i++)
      text = {text, $sformatf("%02x", data[i])};
    if (data.size() > limit) text = {text, "..."};
    return text;
  endfunction

  // FCS
  logic [31:0] crc_table [256];
  bit crc_table_ready = 0;

  function automatic void build_crc_table();
    for (int i = 0; i < 256; i++) begin
      logic [31:0] value = 32'(i);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
      crc_table[i] = value;
    end
    crc_table_ready = 1;
  endfunction

  // Register after running over a frame including its FCS, 0xDEBB20E3 when good
  function automatic logic [31:0] crc_residue(byte unsigned data[$]);
    logic [31:0] crc = 32'hFFFFFFFF;
    if (!crc_table_ready) build_crc_table();
    foreach (data[i]) crc = (crc >> 8) ^ crc_table[(crc[7:0] ^ data[i])];
    return crc;
  endfunction

  function automatic bit fcs_good(byte unsigned data[$]);
    return data.size() >= 4 && crc_residue(data) == 32'hDEBB20E3;
  endfunction

  // TOKENS AND NUMBERS
  function automatic void split(string line, ref string tokens[$]);
    string token = "";
    tokens.delete();
    for (int i = 0; i < line.len(); i++) begin
      byte character = line.getc(i);
      if (character == " " || character == "\t") begin
        if (token.len() > 0) tokens.push_back(token);
        token = "";
      end else begin
        token = {token, string'(character)};
      end
    end
    if (token.len() > 0) tokens.push_back(token);
  endfunction

  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9") return int'(character - "0");
    if (character >= "a" && character <= "f") return int'(character - "a") + 10;
    if (character >= "A" && character <= "F") return int'(character - "A") + 10;
    return -1;
  endfunction

  // Hex number of at most `bits` bits, with an optional 0x prefix
  function automatic bit parse_hex(string text, int bits, output logic [63:0] value);
    int start = 0;
    value = '0;
    if (text.len() > 2 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X"))
      start = 2;
    if (text.len() == start) return 0;
    for (int i = start; i < text.len(); i++) begin
      int digit = hex_digit(text.getc(i));
      if (digit < 0) return 0;
      if ((value >> (bits - 4)) != 0) return 0;
      value = (value << 4) | 64'(digit);
    end
    if (bits < 64 && (value >> bits) != 0) return 0;
    return 1;
  endfunction

  function automatic bit parse_decimal(string text, output real value);
    int i = 0;
    bit negative = 0, digits = 0;
    real scale = 0.1;
    value = 0.0;
    if (text.len() == 0) return 0;
    if (text.getc(0) == "-" || text.getc(0) == "+") begin
      negative = text.getc(0) == "-";
      i = 1;
    end
    for (; i < text.len() && text.getc(i) != "."; i++) begin
      if (text.getc(i) < "0" || text.getc(i) > "9") return 0;
      value = value * 10.0 + real'(text.getc(i) - "0");
      digits = 1;
    end
    if (i < text.len()) begin
      for (i = i + 1; i < text.len(); i++) begin
        if (text.getc(i) < "0" || text.getc(i) > "9") return 0;
        value = value + scale * real'(text.getc(i) - "0");
        scale = scale / 10.0;
        digits = 1;
      end
    end
    if (negative) value = -value;
    return digits;
  endfunction

  function automatic bit parse_count(string text, output int value);
    real number;
    value = 0;
    if (!parse_decimal(text, number)) return 0;
    if (number < 0.0 || number != real'(longint'(number)) || number > 2.0e9) return 0;
    value = int'(number);
    return 1;
  endfunction

  function automatic bit parse_bytes(string text, byte_string result);
    result.data.delete();
    if (text.len() == 0 || text.len() % 2 != 0) return 0;
    for (int i = 0; i < text.len(); i += 2) begin
      int high = hex_digit(text.getc(i));
      int low = hex_digit(text.getc(i + 1));
      if (high < 0 || low < 0) return 0;
      result.data.push_back(byte'(high * 16 + low));
    end
    return 1;
  endfunction

  // CASE FILES
  class case_file;
    string path;
    int handle;
    int line_number;
    bit present;

    function new(string path);
      this.path = path;
      handle = $fopen(path, "r");
      present = handle != 0;
      line_number = 0;
    endfunction

    // Next line with content, comments and blank lines skipped
    function bit next(output string tokens[$], output string line);
      string raw;
      tokens.delete();
      while ($fgets(raw, handle) != 0) begin
        line_number++;
        while (raw.len() > 0 && (raw.getc(raw.len() - 1) == "\n" || raw.getc(raw.len() - 1) == "\r"))
          raw = raw.substr(0, raw.len() - 2);
        line = raw;
        split(raw, tokens);
        if (tokens.size() == 0 || tokens[0].getc(0) == "#") continue;
        return 1;
      end
      $fclose(handle);
      return 0;
    endfunction

    function string where();
      return $sformatf("%s line %0d", path, line_number);
    endfunction
  endclass

  // PARAMETERS
  string variant_line = "";
  real ppm [PORTS];
  real drift [PORTS];
  real timeout_us = 200.0;
  int seed = 1;
  real max_latency_ns = -1.0;    // negative when the case sets no limit
  longint expected_sram_reads = -1;  // negative when the case does not count them
  int  burst_minimum [PORTS] = '{default: -1};

  // Version 5.046 of Verilator miscompiles push_back on an array of queues indexed by a
  // variable, so lists live in single queues or behind class handles.
  class timed_event;
    int  target;                 // reset domain (0 core, 1 lookup, 2 reg) or port
    real at_ns;
    real length_ns;
  endclass

  timed_event reset_events[$];
  timed_event clock_stops[$];
  timed_event rx_stalls[$];

  // A ramp moves a PHY's clock offset by change_ppm over length_ns and keeps it there
  class ppm_ramp;
    int  port;
    real at_ns;
    real length_ns;
    real change_ppm;
  endclass

  ppm_ramp ppm_ramps[$];

  // Metastability model of sync_bits asked for by the case, in percent (0 when not asked for)
  int metastable_chance = 0;
  int metastable_window = 0;

  // Reset domains: 0 core, 1 lookup, 2 reg, 3 the board (reset_n), RX_DOMAIN + p the receive side of port p
  localparam int BOARD_DOMAIN = 3;
  localparam int RX_DOMAIN = 8;

  function automatic int domain_of(string text);
    if (text == "core") return 0;
    if (text == "lookup") return 1;
    if (text == "reg") return 2;
    if (text == "board") return BOARD_DOMAIN;
    if (text.len() == 3 && text.substr(0, 1) == "rx" && text.getc(2) >= "0" && text.getc(2) <= "7")
      return RX_DOMAIN + int'(text.getc(2) - "0");
    return -1;
  endfunction

  function automatic string domain_name(int domain);
    case (domain)
      0: return "core";
      1: return "lookup";
      2: return "reg";
      BOARD_DOMAIN: return "board";
      default: return $sformatf("rx%0d", domain - RX_DOMAIN);
    endcase
  endfunction

  // A reset that fires a fixed time after a transfer seen at a core_clk edge
  typedef enum int { TRIGGER_SRAM_WRITE, TRIGGER_IMP_COMMIT, TRIGGER_LOOKUP_REQUEST, TRIGGER_DESC_WRITE } trigger_e;

  function automatic int trigger_of(string text);
    if (text == "sram_write") return TRIGGER_SRAM_WRITE;
    if (text == "imp_commit") return TRIGGER_IMP_COMMIT;
    if (text == "lookup_request") return TRIGGER_LOOKUP_REQUEST;
    if (text == "desc_write") return TRIGGER_DESC_WRITE;
    return -1;
  endfunction

  class triggered_reset;
    int       domain;
    trigger_e trigger;
    real      armed_ns;            // from traffic start
    real      delay_ns;            // from the core_clk edge of the trigger
    real      length_ns;
    real      fired_ns = -1.0;
  endclass

  triggered_reset triggered_resets[$];

  // SRAM IMAGE
  logic [35:0] sram_image [int unsigned];

  // RECEIVE FRAMES
  class rx_frame;
    int gap;
    int error_at;                // -1 when RX_ER is not used
    bit wait_up;                 // start once the receive side has gone down and come up again
    byte unsigned data[$];
  endclass

  class frame_list;
    rx_frame items[$];
  endclass

  frame_list rx_frames [PORTS];

  // HOST OPERATIONS
  typedef enum int { OP_WRITE, OP_READ, OP_RANGE, OP_WAIT, OP_FENCE, OP_BURST, OP_PHASE, OP_RESET, OP_WAIT_RESET,
                     OP_READ_WORDS, OP_MAX, OP_AT } op_kind_e;
  localparam int READ_WORDS_MAX = 64;

  class host_op;
    op_kind_e kind;
    int phase;                   // 0 setup, 1 live, 2 final
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expect_value;
    logic [31:0] mask;
    longint low;                 // bounds of a RANGE sum
    longint high;
    logic [15:0] addresses[$];
    real wait_ns;
    logic [35:0] words[$];
    int domain;                  // RESET and WAIT_RESET
    string first[$];             // RESET: interfaces whose first ready cycle must carry a transfer
    string later[$];             // RESET: interfaces that must carry a transfer at some later cycle
    logic [7:0] command;         // READ: 0x0B or 0x1B
    logic [31:0] expects[$];     // READ: one expected value and mask per word
    logic [31:0] masks[$];
    string keep;                 // READ and MAX: name under which the words are kept
    string where;
  endclass

  host_op host_ops[$];
  bit kept_names [string];       // names kept by a READ line so far, for the parser

  // RECEIVE SIDE STATE, kept by the testbench top from the probes
  int rx_down_count [PORTS];
  bit rx_up [PORTS];
  real wait_up_start_ns [PORTS];

  // EXPECTED FRAMES
  class expect_entry;
    int ingress;
    bit optional;
    byte_string alternatives[$];
    string where;

    function bit accepts(byte unsigned data[$]);
      foreach (alternatives[i])
        if (alternatives[i].data == data) return 1;
      return 0;
    endfunction
  endclass

  class entry_list;
    expect_entry items[$];
  endclass

  // SCOREBOARD
  entry_list pending [PORTS][PORTS];   // [egress][ingress]
  int expected_count [PORTS];
  int optional_count [PORTS];
  int received_count [PORTS];
  int matched_optional [PORTS];
  int skipped_optional [PORTS];

  function automatic int receive_frame(int port, byte unsigned data[$]);
    int best_ingress = -1;
    int best_index = 0;
    string detail = "";

    received_count[port]++;

    // Earliest match over the ingress heads, optional entries may be skipped
    for (int ingress = 0; ingress < PORTS; ingress++) begin
      entry_list list = pending[port][ingress];
      for (int i = 0; i < list.items.size(); i++) begin
        expect_entry entry = list.items[i];
        if (entry.accepts(data)) begin
          if (best_ingress < 0 || i < best_index) begin
            best_ingress = ingress;
            best_index = i;
          end
          break;
        end
        if (!entry.optional) break;
      end
    end

    if (best_ingress >= 0) begin
      entry_list list = pending[port][best_ingress];
      expect_entry entry = list.items[best_index];
      if (entry.optional) matched_optional[port]++;
      skipped_optional[port] += best_index;
      for (int i = 0; i <= best_index; i++) void'(list.items.pop_front());
      return best_ingress;
    end

    for (int ingress = 0; ingress < PORTS; ingress++) begin
      entry_list list = pending[port][ingress];
      if (list.items.size() > 0) begin
        expect_entry head = list.items[0];
        byte unsigned want[$] = head.alternatives[0].data;
        int first_difference = 0;
        while (first_difference < want.size() && first_difference < data.size()
               && want[first_difference] == data[first_difference])
          first_difference++;
        detail = {detail, $sformatf(" [head of ingress %0d (%s): %0d bytes, differs at byte %0d]",
                                    ingress, head.where, want.size(), first_difference)};
      end
    end
    fail($sformatf("tx_%0d: unexpected frame of %0d bytes %s%s", port, data.size(),
                   to_hex(data, 32), detail));
    return -1;
  endfunction

  // LATENCY
  class latency_sample;
    int  egress;
    int  ingress;
    int  frame;                  // line of rx_<ingress>.txt, counted from 0
    real ns;
  endclass

  latency_sample latency_samples[$];
  bit  latency_frame_used [longint];
  int  latency_ambiguous = 0;
  int  latency_charged [PORTS];

  // A frame is charged to the latest frame that had ended on its ingress port when its preamble
  // started. That is exact only while each ingress frame leaves before the next one ends. A frame
  // charged twice, an output with no earlier input, or an input never charged shows that it was not.
  function automatic void record_latency(int egress, int ingress, real start_ns, real rx_end_ns, int frame);
    latency_sample sample;
    longint key = longint'(ingress) * 64'h1_0000_0000 + longint'(frame);
    string problem = "";

    if (frame < 0 || start_ns <= rx_end_ns)
      problem = $sformatf("tx_%0d: frame from ingress %0d started before any frame there had ended", egress, ingress);
    else if (latency_frame_used.exists(key))
      problem = $sformatf("tx_%0d: frame %0d of rx_%0d is charged a second time", egress, frame, ingress);
    if (problem != "") begin
      latency_ambiguous++;
      if (max_latency_ns >= 0.0) fail({"latency: ", problem, ", so the latency is ambiguous"});
      return;
    end

    latency_frame_used[key] = 1;
    latency_charged[ingress]++;
    sample = new();
    sample.egress = egress;
    sample.ingress = ingress;
    sample.frame = frame;
    sample.ns = start_ns - rx_end_ns;
    latency_samples.push_back(sample);
    if (max_latency_ns >= 0.0 && sample.ns > max_latency_ns)
      fail($sformatf("latency: tx_%0d: frame %0d of rx_%0d took %0.1f ns, above max_latency_ns %0.1f", egress,
                     frame, ingress, sample.ns, max_latency_ns));
  endfunction

  function automatic void latency_final_check();
    if (max_latency_ns < 0.0) return;
    if (latency_samples.size() == 0) fail("latency: max_latency_ns is set but no frame was measured");
    for (int p = 0; p < PORTS; p++)
      if (latency_charged[p] != rx_frames_ended[p])
        fail($sformatf("latency: %0d of the %0d frames of rx_%0d were never charged, so the latency is ambiguous",
                       rx_frames_ended[p] - latency_charged[p], rx_frames_ended[p], p));
  endfunction

  function automatic string latency_summary();
    real total = 0.0;
    latency_sample worst;
    if (latency_samples.size() == 0) return "no frames measured";
    worst = latency_samples[0];
    foreach (latency_samples[i]) begin
      total += latency_samples[i].ns;
      if (latency_samples[i].ns > worst.ns) worst = latency_samples[i];
    end
    return $sformatf("%0d frames, max %0.1f ns (tx_%0d, frame %0d of rx_%0d), mean %0.1f ns",
                     latency_samples.size(), worst.ns, worst.egress, worst.frame, worst.ingress,
                     total / latency_samples.size());
  endfunction

  function automatic int leftover_check();
    int missing = 0;
    for (int port = 0; port < PORTS; port++)
      for (int ingress = 0; ingress < PORTS; ingress++) begin
        entry_list list = pending[port][ingress];
        for (int i = 0; i < list.items.size(); i++) begin
          if (list.items[i].optional) continue;
          missing++;
          if (missing <= 8)
            fail($sformatf("tx_%0d: expected frame from ingress %0d (%s) never arrived", port, ingress,
                           list.items[i].where));
        end
      end
    if (missing > 8) fail($sformatf("%0d expected frames missing in all", missing));
    return missing;
  endfunction

  // STATISTICS
  longint sram_reads_seen = 0;
  longint sram_writes_seen = 0;

  // CASE LOADING
  bit parse_failed = 0;

  function automatic void parse_error(case_file file, string message);
    parse_failed = 1;
    fail($sformatf("parse: %s: %s", file.where(), message));
  endfunction

  function automatic bit missing(case_file file);
    if (file.present) return 0;
    parse_failed = 1;
    fail({"parse: missing ", file.path});
    return 1;
  endfunction

  function automatic bit parse_port(string text, output int port);
    return parse_count(text, port) && port < PORTS;
  endfunction

  function automatic void load_params(string directory, string variant_name, output bit applicable);
    case_file file = new({directory, "/params.txt"});
    string tokens[$];
    string line;
    int port;
    real value;
    real length;

    applicable = 0;
    if (!file.present) begin
      parse_failed = 1;
      fail({"parse: missing ", file.path});
      return;
    end

    while (file.next(tokens, line)) begin
      string key = tokens[0];
      if (key == "variant") begin
        if (tokens.size() != 2 || !(tokens[1] inside {"direct", "hashed", "both"}))
          parse_error(file, line);
        else
          variant_line = tokens[1];
      end else if (key == "ppm" || key == "drift") begin
        if (tokens.size() != 3 || !parse_port(tokens[1], port) || !parse_decimal(tokens[2], value))
          parse_error(file, line);
        else if (key == "ppm")
          ppm[port] = value;
        else
          drift[port] = value;
      end else if (key == "timeout_us") begin
        if (tokens.size() != 2 || !parse_decimal(tokens[1], value) || value <= 0.0)
          parse_error(file, line);
        else
          timeout_us = value;
      end else if (key == "max_latency_ns") begin
        if (tokens.size() != 2 || !parse_decimal(tokens[1], value) || value <= 0.0)
          parse_error(file, line);
        else
          max_latency_ns = value;
      end else if (key == "sram_reads") begin
        if (tokens.size() != 2 || !parse_decimal(tokens[1], value) || value < 0.0 || value != real'(longint'(value)))
          parse_error(file, line);
        else
          expected_sram_reads = longint'(value);
      end else if (key == "burst_frames") begin
        int count;
        if (tokens.size() != 3 || !parse_port(tokens[1], port) || !parse_count(tokens[2], count) || count == 0)
          parse_error(file, line);
        else
          burst_minimum[port] = count;
      end else if (key == "seed") begin
        if (tokens.size() != 2 || !parse_decimal(tokens[1], value) || value < 0.0 || value >= 4294967296.0
            || value != real'(longint'(value)))
          parse_error(file, line);
        else
          seed = int'(longint'(value));
      end else if (key == "core_reset_at_ns" || key == "lookup_reset_at_ns" || key == "reg_reset_at_ns") begin
        timed_event reset = new();
        reset.target = key == "core_reset_at_ns" ? 0 : key == "lookup_reset_at_ns" ? 1 : 2;
        reset.length_ns = 200.0;
        if (tokens.size() < 2 || tokens.size() > 3 || !parse_decimal(tokens[1], reset.at_ns) || reset.at_ns < 0.0
            || tokens.size() == 3 && (!parse_decimal(tokens[2], reset.length_ns) || reset.length_ns <= 0.0))
          parse_error(file, line);
        else
          reset_events.push_back(reset);
      end else if (key == "rx_reset_at_ns") begin
        timed_event reset = new();
        reset.length_ns = 200.0;
        if (tokens.size() < 3 || tokens.size() > 4 || !parse_port(tokens[1], port)
            || !parse_decimal(tokens[2], reset.at_ns) || reset.at_ns < 0.0
            || tokens.size() == 4 && (!parse_decimal(tokens[3], reset.length_ns) || reset.length_ns <= 0.0)) begin
          parse_error(file, line);
        end else begin
          reset.target = RX_DOMAIN + port;
          reset_events.push_back(reset);
        end
      end else if (key == "rx_stall") begin
        if (tokens.size() != 4 || !parse_port(tokens[1], port) || !parse_decimal(tokens[2], value)
            || !parse_decimal(tokens[3], length) || value < 0.0 || length <= 0.0) begin
          parse_error(file, line);
        end else begin
          timed_event stall = new();
          stall.target = port;
          stall.at_ns = value;
          stall.length_ns = length;
          rx_stalls.push_back(stall);
        end
      end else if (key == "reset_on") begin
        triggered_reset reset = new();
        int domain = tokens.size() >= 2 ? domain_of(tokens[1]) : -1;
        int trigger = tokens.size() >= 3 ? trigger_of(tokens[2]) : -1;
        reset.length_ns = 200.0;
        if (tokens.size() < 5 || tokens.size() > 6 || domain < 0 || domain >= RX_DOMAIN || trigger < 0
            || !parse_decimal(tokens[3], reset.armed_ns) || reset.armed_ns < 0.0
            || !parse_decimal(tokens[4], reset.delay_ns) || reset.delay_ns < 0.0
            || tokens.size() == 6 && (!parse_decimal(tokens[5], reset.length_ns) || reset.length_ns <= 0.0)) begin
          parse_error(file, line);
        end else begin
          reset.domain = domain;
          reset.trigger = trigger_e'(trigger);
          triggered_resets.push_back(reset);
        end
      end else if (key == "ppm_ramp") begin
        ppm_ramp ramp = new();
        if (tokens.size() != 5 || !parse_port(tokens[1], ramp.port) || !parse_decimal(tokens[2], ramp.at_ns)
            || !parse_decimal(tokens[3], ramp.length_ns) || !parse_decimal(tokens[4], ramp.change_ppm)
            || ramp.at_ns < 0.0 || ramp.length_ns <= 0.0)
          parse_error(file, line);
        else
          ppm_ramps.push_back(ramp);
      end else if (key == "metastable") begin
        if (tokens.size() != 3 || !parse_count(tokens[1], metastable_chance) || !parse_count(tokens[2], metastable_window)
            || metastable_chance == 0 || metastable_chance > 100 || metastable_window == 0 || metastable_window > 100)
          parse_error(file, line);
      end else if (key == "clock_stop") begin
        if (tokens.size() != 4 || !parse_port(tokens[1], port) || !parse_decimal(tokens[2], value)
            || !parse_decimal(tokens[3], length) || value < 0.0 || length <= 0.0) begin
          parse_error(file, line);
        end else begin
          timed_event stop = new();
          stop.target = port;
          stop.at_ns = value;
          stop.length_ns = length;
          clock_stops.push_back(stop);
        end
      end else begin
        parse_error(file, line);
      end
    end

    if (variant_line == "") begin
      parse_failed = 1;
      fail({"parse: ", file.path, ": no variant line"});
    end
    applicable = variant_line == "both" || variant_line == variant_name;
  endfunction

  function automatic void load_sram(string directory);
    case_file file = new({directory, "/sram.txt"});
    string tokens[$];
    string line;
    logic [63:0] address, word;

    if (!missing(file)) while (file.next(tokens, line)) begin
      if (tokens.size() != 2 || !parse_hex(tokens[0], 20, address) || !parse_hex(tokens[1], 36, word))
        parse_error(file, line);
      else
        sram_image[32'(address)] = word[35:0];
    end
  endfunction

  function automatic void load_host(string directory);
    case_file file = new({directory, "/host.txt"});
    string tokens[$];
    string line;
    int phase = 0;
    logic [63:0] first, second, third;

    if (!missing(file)) while (file.next(tokens, line)) begin
      host_op op = new();
      string key = tokens[0];
      op.where = file.where();

      if (key == "PHASE") begin
        if (tokens.size() != 2 || !(tokens[1] inside {"setup", "live", "final"}))
          parse_error(file, line);
        else
          phase = tokens[1] == "setup" ? 0 : tokens[1] == "live" ? 1 : 2;
        continue;
      end

      if (key == "W" && tokens.size() == 3 && parse_hex(tokens[1], 16, first) && parse_hex(tokens[2], 32, second)) begin
        op.kind = OP_WRITE;
        op.address = first[15:0];
        op.data = second[31:0];
      end else if (key == "R" && tokens.size() == 4 && parse_hex(tokens[1], 16, first)
                   && parse_hex(tokens[2], 32, second) && parse_hex(tokens[3], 32, third)) begin
        op.kind = OP_READ;
        op.address = first[15:0];
        op.expect_value = second[31:0];
        op.mask = third[31:0];
      end else if (key == "RANGE" && tokens.size() >= 4 && parse_hex(tokens[1], 32, first)
                   && parse_hex(tokens[2], 32, second) && first <= second) begin
        op.kind = OP_RANGE;
        op.low = longint'(first);
        op.high = longint'(second);
        for (int i = 3; i < tokens.size(); i++) begin
          if (!parse_hex(tokens[i], 16, third)) begin
            op.addresses.delete();
            break;
          end
          op.addresses.push_back(third[15:0]);
        end
        if (op.addresses.size() != tokens.size() - 3) begin
          parse_error(file, line);
          continue;
        end
      end else if (key == "READ" && tokens.size() >= 5 && parse_hex(tokens[1], 8, first)
                   && (first[7:0] == 8'h0B || first[7:0] == 8'h1B) && parse_hex(tokens[2], 16, second)
                   && parse_hex(tokens[3], 8, third) && third != 0 && third <= READ_WORDS_MAX) begin
        int fields = tokens.size() - 4;
        bit bad = 0;
        string last = tokens[tokens.size() - 1];
        op.kind = OP_READ_WORDS;
        op.command = first[7:0];
        op.address = second[15:0];
        if (last.len() > 5 && last.substr(0, 4) == "keep=") begin
          op.keep = last.substr(5, last.len() - 1);
          fields--;
        end
        if (fields != 2 * int'(third)) bad = 1;
        else for (int k = 0; k < int'(third); k++) begin
          if (!parse_hex(tokens[4 + 2 * k], 32, first) || !parse_hex(tokens[5 + 2 * k], 32, second)) begin
            bad = 1;
          end else begin
            op.expects.push_back(first[31:0]);
            op.masks.push_back(second[31:0]);
          end
        end
        if (bad) begin
          parse_error(file, line);
          continue;
        end
        if (op.keep != "") kept_names[op.keep] = 1;
      end else if (key == "MAX" && tokens.size() == 4 && kept_names.exists(tokens[1])
                   && parse_hex(tokens[2], 32, first) && parse_hex(tokens[3], 32, second) && second != 0) begin
        op.kind = OP_MAX;
        op.keep = tokens[1];
        op.expect_value = first[31:0];
        op.mask = second[31:0];
      end else if (key == "AT_NS" && tokens.size() == 2 && phase != 0 && parse_decimal(tokens[1], op.wait_ns)
                   && op.wait_ns >= 0.0) begin
        op.kind = OP_AT;
      end else if (key == "WAIT_NS" && tokens.size() == 2 && parse_decimal(tokens[1], op.wait_ns) && op.wait_ns >= 0.0) begin
        op.kind = OP_WAIT;
      end else if (key == "FENCE" && tokens.size() == 1) begin
        op.kind = OP_FENCE;
      end else if (key == "RESET" && tokens.size() >= 3 && domain_of(tokens[1]) >= 0
                   && parse_decimal(tokens[2], op.wait_ns) && op.wait_ns > 0.0) begin
        bit bad = 0;
        op.kind = OP_RESET;
        op.domain = domain_of(tokens[1]);
        for (int i = 3; i < tokens.size(); i++) begin
          if (tokens[i].len() > 6 && tokens[i].substr(0, 5) == "first=")
            op.first.push_back(tokens[i].substr(6, tokens[i].len() - 1));
          else if (tokens[i].len() > 6 && tokens[i].substr(0, 5) == "later=")
            op.later.push_back(tokens[i].substr(6, tokens[i].len() - 1));
          else
            bad = 1;
        end
        foreach (op.first[i]) if (trigger_of(op.first[i]) < 0) bad = 1;
        foreach (op.later[i]) if (trigger_of(op.later[i]) < 0) bad = 1;
        if (bad || op.domain >= RX_DOMAIN && (op.first.size() > 0 || op.later.size() > 0)) begin
          parse_error(file, line);
          continue;
        end
      end else if (key == "WAIT_RESET" && tokens.size() == 2 && domain_of(tokens[1]) >= 0) begin
        op.kind = OP_WAIT_RESET;
        op.domain = domain_of(tokens[1]);
      end else if (key == "SRAM_BURST" && tokens.size() == 3 && parse_hex(tokens[1], 20, first)) begin
        int count;
        op.kind = OP_BURST;
        op.address = 16'h0;
        op.data = first[31:0];
        if (!parse_hex(tokens[2], 20, second) || second == 0) begin
          parse_error(file, line);
          continue;
        end
        count = int'(second);
        for (int i = 0; i < count; i++) begin
          if (!file.next(tokens, line)) begin
            parse_error(file, "SRAM_BURST ends early");
            break;
          end
          if (tokens.size() != 1 || !parse_hex(tokens[0], 36, first)) begin
            parse_error(file, line);
            break;
          end
          op.words.push_back(first[35:0]);
        end
      end else begin
        parse_error(file, line);
        continue;
      end
      op.phase = phase;
      host_ops.push_back(op);
    end
  endfunction

  function automatic void load_rx(string directory, int port);
    case_file file = new($sformatf("%s/rx_%0d.txt", directory, port));
    string tokens[$];
    string line;
    int error_at;
    bit bad;

    if (!missing(file)) while (file.next(tokens, line)) begin
      rx_frame frame = new();
      byte_string bytes = new();
      frame.error_at = -1;
      // A fragment with no byte after the start delimiter is written as -
      if (tokens.size() < 2 || tokens.size() > 4 || !parse_count(tokens[0], frame.gap) || frame.gap < 12
          || tokens[1] != "-" && !parse_bytes(tokens[1], bytes)) begin
        parse_error(file, line);
        continue;
      end
      if (tokens[1] != "-") frame.data = bytes.data;
      bad = 0;
      for (int i = 2; i < tokens.size(); i++) begin
        if (tokens[i] == "wait_up" && !frame.wait_up)
          frame.wait_up = 1;
        else if (tokens[i].len() >= 4 && tokens[i].substr(0, 2) == "er=" && frame.error_at < 0
                 && parse_count(tokens[i].substr(3, tokens[i].len() - 1), error_at) && error_at < frame.data.size())
          frame.error_at = error_at;
        else
          bad = 1;
      end
      if (bad) begin
        parse_error(file, line);
        continue;
      end
      rx_frames[port].items.push_back(frame);
    end
  endfunction

  function automatic void load_tx(string directory, int port);
    case_file file = new($sformatf("%s/tx_%0d.txt", directory, port));
    string tokens[$];
    string line;

    if (!missing(file)) while (file.next(tokens, line)) begin
      expect_entry entry = new();
      string joined = "";
      string piece = "";
      bit bad = 0;

      entry.where = file.where();
      if (tokens[0] == "?") begin
        entry.optional = 1;
        void'(tokens.pop_front());
      end else if (tokens[0].getc(0) == "?") begin
        entry.optional = 1;
        tokens[0] = tokens[0].substr(1, tokens[0].len() - 1);
      end
      if (tokens.size() < 2 || !parse_port(tokens[0], entry.ingress)) begin
        parse_error(file, line);
        continue;
      end

      for (int i = 1; i < tokens.size(); i++) joined = {joined, tokens[i]};
      for (int i = 0; i <= joined.len(); i++) begin
        if (i == joined.len() || joined.getc(i) == "|") begin
          byte_string alternative = new();
          if (!parse_bytes(piece, alternative)) bad = 1;
          entry.alternatives.push_back(alternative);
          piece = "";
        end else begin
          piece = {piece, string'(joined.getc(i))};
        end
      end
      if (bad) begin
        parse_error(file, line);
        continue;
      end

      begin
        entry_list list = pending[port][entry.ingress];
        list.items.push_back(entry);
      end
      if (entry.optional) optional_count[port]++;
      else expected_count[port]++;
    end
  endfunction

  function automatic void load_case(string directory, string variant_name, output bit applicable);
    for (int port = 0; port < PORTS; port++) begin
      rx_frames[port] = new();
      for (int ingress = 0; ingress < PORTS; ingress++) pending[port][ingress] = new();
    end
    load_params(directory, variant_name, applicable);
    if (parse_failed || !applicable) return;
    load_sram(directory);
    load_host(directory);
    for (int port = 0; port < PORTS; port++) begin
      load_rx(directory, port);
      load_tx(directory, port);
    end
  endfunction

endpackage
