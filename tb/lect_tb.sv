`timescale 1ns/1ps

module lect_tb;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        tp_valid = 1'b0;
  logic [63:0] tp_data = '0;
  wire         tp_ready;
  logic        link_clk = 1'b0;
  logic        link_rst_n = 1'b1;
  wire         link_valid;
  wire  [31:0] link_data;
  logic        link_ready = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // tb/run.sh builds a bench for another label count with TB_LABELS. The sign-off's bench overrides
  // no parameter, so the plain build keeps the design's own.
`ifdef TB_LABELS
  lect_top #(.LABELS(`TB_LABELS)) dut (
`else
  lect_top dut (
`endif
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tp_valid   (tp_valid),
    .tp_data    (tp_data),
    .tp_ready   (tp_ready),
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n),
    .link_valid (link_valid),
    .link_data  (link_data),
    .link_ready (link_ready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SETTINGS
  real   period_ns = 7.518;
  string test_name = "";
  string case_folder = "tests/cases";
  string pressure_stream = "workload";
  bit    selftest_bad = 1'b0;
  string selftest_case = "";         // further case whose expected records are corrupted
  bit    selftest_throughput = 1'b0;  // allowed cycles of the measured further cases cut by 5%
  bit    selftest_stall = 1'b0;       // core held in reset while the open_bin words are offered
  bit    selftest_watchdog = 1'b0;    // link held low for good during far_survivor
  bit    selftest_reply = 1'b0;       // one more reply expected than the case gives
  longint watchdog_cycles = 200000;
  int     watchdog_word_cycles = 8;    // further cycles a word that run_more allows

  localparam int DRAIN_IDLE_CYCLES = 2000;   // link cycles without a word before the output counts as complete
  localparam int RESET_CYCLES = 8;           // core cycles, longer than the link-side synchronizer
  localparam int LOW_DUTY_GAP = 6;           // idle cycles between words, one word in seven
  localparam int STALL_LIMIT = 50000;
  localparam int PACE_WORDS = 150;
  localparam int REQUIRED_TENTHS = 990;     // isolated hits at the rule's rate, 99.0%
  localparam int LEADING_WAIT_CYCLES = 32;  // a pause per leading write before a measured stream
  localparam int GAP_WAIT_CYCLES = 160;     // more for a leading TICK_GAP write, two sweep passes
  localparam int REPLY_WAIT_CYCLES = 200000;

  // The interface asks for at least 64 cycles. The bench holds this revision to the 68 cycles it
  // shows in simulation, so a release that moves by one cycle is seen.
  localparam int READY_RELEASE_CYCLES = 68;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The 2.7 ns offset and the 10 ns period keep the link edges drifting against every core period.
  localparam real LINK_PERIOD_NS = 10.0;
  realtime link_edge_time = 0.0;

  initial begin
    #2.7;
    forever #(LINK_PERIOD_NS / 2.0) link_clk = ~link_clk;
  end

  always @(posedge link_clk)
    link_edge_time = $realtime;

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR: %s", message);
  endtask

  // A run's check of its own stimulus is printed even after 40 errors of the design
  task automatic fail_shown(input string message);
    errors++;
    $display("ERROR: %s", message);
  endtask

  // LINK MONITOR
  logic             checks_on = 1'b0;
  logic             strict_pace = 1'b0;
  int               phase = 0;
  logic             record_valid;
  logic [4:0][31:0] record_words;
  int               record_length;
  int               record_phase;
  int               words_taken;
  int               open_length;
  int               link_transfers;
  int               link_errors;
  int               cut_records;
  int               link_bubbles;

  link_monitor u_link_monitor (
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .link_valid    (link_valid),
    .link_data     (link_data),
    .link_ready    (link_ready),
    .checks_on     (checks_on),
    .strict_pace   (strict_pace),
    .phase         (phase),
    .record_valid  (record_valid),
    .record_words  (record_words),
    .record_length (record_length),
    .record_phase  (record_phase),
    .words_taken   (words_taken),
    .open_length   (open_length),
    .transfers     (link_transfers),
    .errors        (link_errors),
    .cut_records   (cut_records),
    .bubbles       (link_bubbles)
  );

  // RECEIVED RECORDS
  string received_text[$];
  int    received_phase[$];

  function automatic string record_text(input logic [4:0][31:0] words, input int length);
    string text;
    text = $sformatf("%08h", words[0]);
    for (int i = 1; i <= length; i++)
      text = {text, $sformatf(" %08h", words[i])};
    return text;
  endfunction

  always @(posedge link_clk) begin
    if (record_valid) begin
      received_text.push_back(record_text(record_words, record_length));
      received_phase.push_back(record_phase);
    end
  end

  // INPUT DRIVER
  logic [63:0] send_queue[$];
  bit     driver_on = 1'b0;
  int     send_gap = 0;
  int     gap_count = 0;
  longint core_cycle = 0;
  longint accepted = 0;
  longint first_accept = -1;
  longint first_hit_accept = -1;   // first hit or timestamp, the first word after the leading writes
  longint measure_start_words = 0;
  longint last_accept = -1;
  longint stall_run = 0;
  longint longest_stall = 0;
  bit     link_stalled = 1'b0;

  always @(posedge core_clk) begin
    core_cycle++;

    if (tp_valid && tp_ready) begin
      accepted++;
      if (first_accept < 0)
        first_accept = core_cycle;
      if (first_hit_accept < 0 && !tp_data[63])
        first_hit_accept = core_cycle;
      last_accept = core_cycle;
      if (send_queue.size() > 0)
        void'(send_queue.pop_front());
    end

    if (tp_valid && !tp_ready)
      stall_run++;
    else
      stall_run = 0;
    if (first_accept >= 0 && stall_run > longest_stall)
      longest_stall = stall_run;
    if (stall_run > STALL_LIMIT && !link_stalled) begin
      $display("ERROR: tp_ready low for %0d cycles with a word offered, %0d words accepted", stall_run, accepted);
`ifdef RTL_PROBES
      show_ring();
`endif
      $display("BENCH FAIL");
      $finish;
    end

    if (!driver_on) begin
      tp_valid <= 1'b0;
      gap_count = 0;
    end else if (!tp_valid || tp_ready) begin
      if (send_queue.size() > 0 && gap_count >= send_gap) begin
        tp_valid <= 1'b1;
        tp_data <= send_queue[0];
        gap_count = 0;
      end else begin
        tp_valid <= 1'b0;
        gap_count++;
      end
    end
  end

`ifdef RTL_PROBES
  // Coincidence ring, horizons and the burst counter's limits at a hang
  task automatic show_ring();
    for (int index = 0; index < $size(dut.u_coincidence.ring); index++)
      if (dut.u_coincidence.ring[index].valid)
        $display("NOTE: ring %0d: plane %0d, T %0d, decided %0d, keep %0d, forced %0d, sent %0d, counted %0d",
                 index, dut.u_coincidence.ring[index].plane, dut.u_coincidence.ring[index].corner_tick,
                 dut.u_coincidence.ring[index].decided, dut.u_coincidence.ring[index].keep,
                 dut.u_coincidence.ring[index].forced, dut.u_coincidence.ring[index].sent,
                 dut.u_coincidence.ring[index].counted);
    $display("NOTE: survivors offered %b, horizons %0d %0d %0d, count limit %0d, open bin from %0d",
             dut.u_coincidence.survivor_valid, dut.horizon[0], dut.horizon[1], dut.horizon[2],
             dut.u_burst.count_limit, dut.u_burst.open_start);
  endtask
`endif

  // LINK READY PATTERN
  localparam int READY_ALWAYS = 0;
  localparam int READY_TWO_IN_THREE = 1;
  localparam int READY_HELD_LOW = 2;
  localparam int READY_STALLS = 3;     // runs of ready and stalls of random length
  localparam int READY_SCRIPTED = 4;   // driven by the test itself
  localparam int READY_ONE_IN_17 = 5;
  localparam int READY_RARE_STALLS = 6;   // ready, with a stall starting in one cycle of stall_odds
  localparam int STALL_MOST = 3000;     // link cycles
  localparam int READY_RUN_MOST = 4000;
  localparam int RARE_STALL_ODDS = 2000;
  localparam int RARE_STALL_MOST = 2652;

  int ready_mode = READY_ALWAYS;
  int stall_most = STALL_MOST;
  int stall_odds = RARE_STALL_ODDS;
  int rare_stall_most = RARE_STALL_MOST;
  int ready_run_most = READY_RUN_MOST;
  bit selftest_calm_link = 1'b0;   // stall modes leave the link ready
  longint link_cycle = 0;
  longint stall_state = 64'd20240611;
  int     ready_left = 0;
  bit     scripted_ready = 1'b0;

  // The stalls come from a linear congruential generator, so every simulator gives the same pattern
  function automatic int stall_draw(input int most);
    stall_state = stall_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return 1 + int'((stall_state >> 33) % longint'(most));
  endfunction

  always @(posedge link_clk) begin
    link_cycle++;
    case (selftest_calm_link && ready_mode inside {READY_STALLS, READY_RARE_STALLS} ? READY_ALWAYS : ready_mode)
      READY_TWO_IN_THREE: link_ready <= (link_cycle % 3) != 0;
      READY_ONE_IN_17:    link_ready <= (link_cycle % 17) == 0;
      READY_HELD_LOW:     link_ready <= 1'b0;
      READY_SCRIPTED:     link_ready <= scripted_ready;
      READY_STALLS: begin
        if (ready_left == 0) begin
          link_ready <= !link_ready;
          ready_left = stall_draw(link_ready ? stall_most : ready_run_most);
        end
        ready_left--;
      end
      READY_RARE_STALLS: begin
        if (ready_left > 0) begin
          link_ready <= 1'b0;
          ready_left--;
        end else if (stall_draw(stall_odds) == 1) begin
          link_ready <= 1'b0;
          ready_left = stall_draw(rare_stall_most) - 1;
        end else begin
          link_ready <= 1'b1;
        end
      end
      default:            link_ready <= 1'b1;
    endcase
  end

  // INGRESS HELD BY THE LINK
  // The block's own waits also leave tp_ready low while the link stalls, and a hold that they hide
  // need not delay the input, so the ports alone cannot tell a stall that reached ingress. A cycle
  // counts as held when a word is offered and tp_ready is low while the output FIFO turns a word
  // away, which the RTL probes read. The count judges the stall pattern, never the design.
  longint waited_on_link = 0;   // cycles with a word offered and tp_ready low while the link holds a word
  longint held_ingress = 0;     // cycles with a word offered and tp_ready low while the output FIFO is full
  longint held_run = 0;
  longint longest_held = 0;

  always @(posedge core_clk) begin
    bit waiting;
    waiting = core_rst_n && tp_valid && tp_ready === 1'b0;
    if (waiting && link_valid === 1'b1 && !link_ready)
      waited_on_link++;
`ifdef RTL_PROBES
    if (waiting && dut.u_output_fifo.write_valid && !dut.u_output_fifo.write_ready) begin
      held_ingress++;
      held_run++;
      if (held_run > longest_held)
        longest_held = held_run;
    end else begin
      held_run = 0;
    end
`endif
  end

  // LINK USE WHILE DATA WAITS
  bit pace_on = 1'b0;
  int pace_ready_cycles = 0;
  int pace_words = 0;

  always @(posedge link_clk) begin
    if (pace_on && link_rst_n && link_ready) begin
      pace_ready_cycles++;
      if (link_valid)
        pace_words++;
      if (pace_words >= PACE_WORDS)
        pace_on = 1'b0;
    end
  end

  // RESET AND X CHECKS
  always @(posedge core_clk) begin
    if (checks_on) begin
      if (!core_rst_n && tp_ready !== 1'b0)
        fail($sformatf("tp_ready not low while core_rst_n is low at %0t", $time));
      if ($isunknown(tp_ready))
        fail($sformatf("tp_ready unknown at %0t", $time));
    end
  end

  // tp_ready stays low while the channel tables are cleared after the release
  bit     release_armed = 1'b0;
  longint ready_low_cycles = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      release_armed = 1'b1;
      ready_low_cycles = 0;
    end else if (release_armed) begin
      if (tp_ready === 1'b1) begin
        if (checks_on && ready_low_cycles != READY_RELEASE_CYCLES)
          fail($sformatf("tp_ready rose %0d cycles after the core reset release, expected %0d",
                         ready_low_cycles, READY_RELEASE_CYCLES));
        release_armed = 1'b0;
      end else begin
        ready_low_cycles++;
      end
    end
  end

  always @(negedge core_rst_n) begin
    #1;
    if (checks_on && tp_ready !== 1'b0)
      fail($sformatf("tp_ready not low 1 ns after core_rst_n fell at %0t", $time));
  end

  // WATCHDOG
  always @(posedge core_clk) begin
    if (core_cycle > watchdog_cycles) begin
      $display("ERROR: watchdog after %0d core cycles in %s", core_cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // CASE FILES
  function automatic string trimmed(input string line);
    int first;
    int last;
    first = 0;
    last = line.len() - 1;
    while (first <= last && (line[first] == " " || line[first] == "\t"))
      first++;
    while (last >= first && (line[last] == " " || line[last] == "\t" || line[last] == "\n" || line[last] == "\r"))
      last--;
    if (last < first)
      return "";
    return line.substr(first, last);
  endfunction

  function automatic bit hex_value(input string token, input int digits, output logic [63:0] value);
    value = '0;
    if (token.len() != digits)
      return 1'b0;
    for (int i = 0; i < digits; i++) begin
      byte c;
      c = token[i];
      value = value << 4;
      if (c >= "0" && c <= "9")
        value[3:0] = 4'(c - "0");
      else if (c >= "a" && c <= "f")
        value[3:0] = 4'(c - "a" + 10);
      else if (c >= "A" && c <= "F")
        value[3:0] = 4'(c - "A" + 10);
      else
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int record_words_for(input logic [31:0] header);
    case (header[31:28])
      4'h1: return header[27:24] == 4'd4 ? 5 : 0;
      4'h2: return header[27:24] == 4'd2 ? 3 : 0;
      4'h3: return header[27:24] == 4'd1 ? 2 : 0;
      default: return 0;
    endcase
  endfunction

  task automatic read_words(input string name, output logic [63:0] words[$]);
    string path;
    string line;
    string text;
    int file;
    int number;
    logic [63:0] value;

    words = {};
    path = {case_folder, "/", name, ".in"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    number = 0;
    while ($fgets(line, file) > 0) begin
      number++;
      text = trimmed(line);
      if (text == "" || text[0] == "#")
        continue;
      if (!hex_value(text, 16, value))
        fail($sformatf("%s line %0d is not a 64-bit word: '%s'", path, number, text));
      else
        words.push_back(value);
    end
    $fclose(file);
    if (words.size() == 0)
      fail($sformatf("%s holds no words", path));
    $display("NOTE: %s: %0d words", path, words.size());
  endtask

  task automatic read_records(input string name, output string records[$], output longint cycles);
    string path;
    string line;
    string text;
    string token;
    string normal;
    int file;
    int number;
    int start;
    int count;
    bit good;
    logic [63:0] value;
    logic [31:0] header;

    records = {};
    cycles = -1;
    path = {case_folder, "/", name, ".exp"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    number = 0;
    while ($fgets(line, file) > 0) begin
      number++;
      text = trimmed(line);
      if (text == "" || text[0] == "#")
        continue;
      if (text.len() > 7 && text.substr(0, 6) == "cycles ") begin
        longint parsed;
        if ($sscanf(text.substr(7, text.len() - 1), "%d", parsed) != 1 || parsed <= 0)
          fail($sformatf("%s line %0d: bad cycles line '%s'", path, number, text));
        else
          cycles = parsed;
        continue;
      end

      // tokens of one record
      normal = "";
      count = 0;
      good = 1'b1;
      header = '0;
      start = 0;
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || text[i] == " " || text[i] == "\t") begin
          if (i > start) begin
            token = text.substr(start, i - 1);
            if (!hex_value(token, 8, value)) begin
              good = 1'b0;
            end else begin
              if (count == 0)
                header = value[31:0];
              normal = count == 0 ? $sformatf("%08h", value[31:0]) : {normal, $sformatf(" %08h", value[31:0])};
              count++;
            end
          end
          start = i + 1;
        end
      end
      if (!good || count == 0 || count != record_words_for(header))
        fail($sformatf("%s line %0d is not a record: '%s'", path, number, text));
      else
        records.push_back(normal);
    end
    $fclose(file);
    $display("NOTE: %s: %0d records", path, records.size());
  endtask

  function automatic logic [31:0] header_of(input string text);
    logic [63:0] value;
    void'(hex_value(text.substr(0, 7), 8, value));
    return value[31:0];
  endfunction

  // Flips the last bit of the first record, so the comparison must fail.
  task automatic corrupt(ref string records[$]);
    string text;
    logic [63:0] value;
    if (records.size() == 0) begin
      fail("selftest_bad: no expected record to corrupt");
      return;
    end
    text = records[0];
    void'(hex_value(text.substr(text.len() - 8, text.len() - 1), 8, value));
    value[0] = ~value[0];
    records[0] = {text.substr(0, text.len() - 9), $sformatf("%08h", value[31:0])};
    $display("NOTE: selftest_bad: expected record changed to %s", records[0]);
  endtask

  // COMPARISON
  int compared_missing;      // expected cluster records not received, header-only differences aside
  int compared_unexpected;   // received cluster records not expected, header-only differences aside
  int compared_flagged;      // received cluster records flagged forced

  // Cluster records match as a multiset, which also compares them per plane since the plane is in
  // the header. Candidates and readback replies match in order. With subset set, every received
  // record must be an expected one, and candidates and replies must keep the expected order.
  task automatic compare(input string label, input string expected[$], input int wanted_phase, input bit subset);
    int    expected_count[string];
    int    received_count[string];
    string expected_ordered[$];
    string received_ordered[$];
    string unexpected[$];
    string missing[$];
    int    clusters;
    int    flagged;
    int    expected_flagged;
    int    paired;
    int    errors_before;
    string verdict;
    int    position;
    logic [31:0] header;

    errors_before = errors;
    clusters = 0;
    flagged = 0;
    expected_flagged = 0;
    foreach (expected[i]) begin
      header = header_of(expected[i]);
      if (header[31:28] == 4'h1) begin
        expected_flagged += int'(header[20]);
        if (expected_count.exists(expected[i]))
          expected_count[expected[i]]++;
        else
          expected_count[expected[i]] = 1;
      end else begin
        expected_ordered.push_back(expected[i]);
      end
    end
    foreach (received_text[i]) begin
      if (received_phase[i] != wanted_phase)
        continue;
      header = header_of(received_text[i]);
      if (header[31:28] == 4'h1) begin
        clusters++;
        flagged += int'(header[20]);
        if (received_count.exists(received_text[i]))
          received_count[received_text[i]]++;
        else
          received_count[received_text[i]] = 1;
      end else begin
        received_ordered.push_back(received_text[i]);
      end
    end

    // cluster records
    foreach (received_count[text]) begin
      int allowed;
      allowed = expected_count.exists(text) ? expected_count[text] : 0;
      if (received_count[text] > allowed)
        unexpected.push_back(text);
    end
    if (!subset) begin
      foreach (expected_count[text]) begin
        int seen;
        seen = received_count.exists(text) ? received_count[text] : 0;
        if (seen < expected_count[text])
          missing.push_back(text);
      end
    end

    // A received record whose body equals a missing one is shown beside it with the header bits that differ.
    paired = 0;
    foreach (unexpected[i]) begin
      int partner;
      partner = -1;
      foreach (missing[j]) begin
        if (partner < 0 && missing[j] != "" && missing[j].substr(9, missing[j].len() - 1) == unexpected[i].substr(9, unexpected[i].len() - 1))
          partner = j;
      end
      if (partner >= 0) begin
        fail($sformatf("%s: cluster record %s came as %s (header bits %08h differ)", label, missing[partner], unexpected[i],
                       header_of(missing[partner]) ^ header_of(unexpected[i])));
        missing[partner] = "";
        paired++;
      end else begin
        fail($sformatf("%s: unexpected cluster record %s", label, unexpected[i]));
      end
    end
    foreach (missing[i]) begin
      if (missing[i] != "")
        fail($sformatf("%s: missing cluster record %s", label, missing[i]));
    end
    if (unexpected.size() + missing.size() > 0)
      $display("NOTE: %s: %0d cluster records differ in the header only, %0d others unexpected, %0d others missing",
               label, paired, unexpected.size() - paired, missing.size() - paired);

    // candidates and replies
    for (int kind = 2; kind <= 3; kind++) begin
      string expected_kind[$];
      string received_kind[$];
      string kind_name;
      kind_name = kind == 2 ? "candidate" : "readback reply";
      foreach (expected_ordered[i]) begin
        header = header_of(expected_ordered[i]);
        if (header[31:28] == 4'(kind))
          expected_kind.push_back(expected_ordered[i]);
      end
      foreach (received_ordered[i]) begin
        header = header_of(received_ordered[i]);
        if (header[31:28] == 4'(kind))
          received_kind.push_back(received_ordered[i]);
      end
      if (subset) begin
        position = 0;
        foreach (received_kind[i]) begin
          while (position < expected_kind.size() && expected_kind[position] != received_kind[i])
            position++;
          if (position == expected_kind.size()) begin
            fail($sformatf("%s: %s %0d (%s) is not an expected one in order", label, kind_name, i, received_kind[i]));
            break;
          end
          position++;
        end
      end else begin
        for (int i = 0; i < expected_kind.size() || i < received_kind.size(); i++) begin
          if (i >= received_kind.size()) begin
            fail($sformatf("%s: missing %s %0d: %s", label, kind_name, i, expected_kind[i]));
          end else if (i >= expected_kind.size()) begin
            fail($sformatf("%s: unexpected %s %0d: %s", label, kind_name, i, received_kind[i]));
          end else if (expected_kind[i] != received_kind[i]) begin
            fail($sformatf("%s: %s %0d is %s, expected %s", label, kind_name, i, received_kind[i], expected_kind[i]));
          end
        end
      end
    end

    if (flagged + expected_flagged > 0)
      $display("NOTE: %s: %0d received cluster records flagged forced, %0d expected", label, flagged, expected_flagged);
    compared_missing = missing.size() - paired;
    compared_unexpected = unexpected.size() - paired;
    compared_flagged = flagged;

    verdict = errors == errors_before ? "match" : "MISMATCH";
    if (subset)
      verdict = {"subset check, ", verdict};
    $display("NOTE: %s: received %0d cluster records and %0d other records, expected %0d records, %s",
             label, clusters, received_ordered.size(), expected.size(), verdict);
  endtask

  // SEQUENCES
  task automatic start_words(input logic [63:0] words[$], input int gap);
    send_gap = gap;
    send_queue = words;
    driver_on = 1'b1;
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || tp_valid)
      @(posedge core_clk);
  endtask

  task automatic drain();
    int idle;
    bit ready_seen;
    wait_sent();
    idle = 0;
    while (idle < DRAIN_IDLE_CYCLES) begin
      @(posedge link_clk);
      if (link_valid === 1'b1)
        idle = 0;
      else
        idle++;
    end
    ready_seen = 1'b0;
    repeat (16) begin
      @(posedge core_clk);
      ready_seen |= tp_ready === 1'b1;
    end
    if (!ready_seen)
      fail($sformatf("%s: tp_ready did not come back once the block was idle", test_name));
    if (words_taken != 0)
      fail($sformatf("%s: link stopped inside a record after %0d words", test_name, words_taken));
  endtask

  // Asserts core_rst_n between edges and withdraws the input, which the reset discards.
  task automatic core_reset_assert();
    @(posedge core_clk);
    #(period_ns * 0.35);
    core_rst_n = 1'b0;
    driver_on = 1'b0;
    send_queue.delete();
    repeat (RESET_CYCLES) @(posedge core_clk);
  endtask

  // Releases core_rst_n at an edge with the first word offered from that edge on.
  task automatic core_reset_release(input logic [63:0] words[$], input int gap, input int new_phase);
    #(period_ns * 0.25);
    start_words(words, gap);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    phase <= new_phase;
  endtask

  task automatic link_reset_pulse();
    link_rst_n = 1'b0;
    repeat (4) @(posedge link_clk);
    #1.3;
    link_rst_n = 1'b1;
  endtask

  // The clocks run a few cycles with both resets high before the first assertion. Every variable
  // starts at 0 in a two-state simulator, so a synchronized reset that is already low would give no
  // falling edge, and flops behind a closed clock gate would never see their asynchronous reset.
  task automatic initial_reset(input logic [63:0] words[$], input int gap);
    repeat (6) @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #1;
    checks_on = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(period_ns * 0.4);
    link_rst_n = 1'b1;
    core_reset_release(words, gap, 0);
  endtask

  // A readback that the block has taken must be answered, because its wait at ingress needs no
  // further input. The bench waits a bounded time for every expected reply.
  task automatic await_replies(input string label, input string expected[$], input int wanted_phase);
    int wanted;
    int seen;
    longint waited;
    logic [31:0] header;
    wanted = 0;
    foreach (expected[i]) begin
      header = header_of(expected[i]);
      if (header[31:28] == 4'h3)
        wanted++;
    end
    if (watchdog_cycles < core_cycle + REPLY_WAIT_CYCLES + 10000)
      watchdog_cycles = core_cycle + REPLY_WAIT_CYCLES + 10000;
    waited = 0;
    forever begin
      seen = 0;
      foreach (received_text[i]) begin
        header = header_of(received_text[i]);
        if (received_phase[i] == wanted_phase && header[31:28] == 4'h3)
          seen++;
      end
      if (seen >= wanted)
        break;
      if (waited >= REPLY_WAIT_CYCLES) begin
        fail($sformatf("%s: %0d of %0d readback replies, none more in %0d cycles", label, seen, wanted, waited));
        break;
      end
      repeat (1000) @(posedge core_clk);
      waited += 1000;
    end
  endtask

  task automatic start_measure();
    first_accept = -1;
    first_hit_accept = -1;
    last_accept = -1;
    longest_stall = 0;
    measure_start_words = accepted;
  endtask

  // The count runs from the first word after the leading configuration writes to the last word,
  // as the interface's throughput rule states. With a required figure the run fails below it.
  task automatic throughput(input longint allowed, input string figure, input bit required);
    longint counted;
    longint tenths;
    if (first_hit_accept < 0) begin
      fail($sformatf("throughput of %s: no hit or timestamp was accepted", figure));
      return;
    end
    counted = last_accept - first_hit_accept + 1;
    if (allowed <= 0) begin
      fail($sformatf("throughput of %s: the expected file gives no cycles line", figure));
      return;
    end
    tenths = (1000 * allowed + counted / 2) / counted;
    $display("NOTE: throughput: %0d words in %0d cycles after %0d leading cycles, %0d allowed",
             accepted - measure_start_words, counted, first_hit_accept - first_accept, allowed);
    $display("NOTE: throughput: longest run of tp_ready low with a word offered %0d cycles", longest_stall);
    $display("FIGURE %s %0d.%0d", figure, tenths / 10, tenths % 10);
    if (figure == "throughput_pct")
      $display("FIGURE cycles %0d", counted);
    if (required && tenths < REQUIRED_TENTHS)
      fail($sformatf("throughput of %s: %0d.%0d%% of the rule, below %0d.%0d%%", figure, tenths / 10, tenths % 10,
                     REQUIRED_TENTHS / 10, REQUIRED_TENTHS % 10));
  endtask

  // A plain case at full rate with the link always ready. With a figure name the throughput is
  // measured, and with required set the run fails below 99% of the rule.
  task automatic run_case(input string name, input string figure, input bit required, input string label = "");
    bit measure;
    logic [63:0] words[$];
    string expected[$];
    longint cycles;
    read_words(name, words);
    read_records(name, expected, cycles);
    if (selftest_bad)
      corrupt(expected);
    if (selftest_reply)
      expected.push_back("31000000 4c454354");
    measure = figure != "";
    if (selftest_throughput && measure)
      cycles = cycles * 95 / 100;
    watchdog_cycles = 200000 + 8 * words.size();
    start_measure();
    if (measure) begin
      logic [63:0] leading[$];
      logic [63:0] rest[$];
      split_leading(words, leading, rest);
      initial_reset(leading, 0);
      send_after_leading(leading, rest);
    end else begin
      initial_reset(words, 0);
    end
    drain();
    await_replies(name, expected, 0);
    if (measure)
      throughput(cycles, figure, required);
    compare(label == "" ? name : label, expected, 0, 1'b0);
  endtask

  // A case against a link that stalls at random, with the stall check on tp_ready kept armed
  task automatic run_stalled(input string name);
    logic [63:0] words[$];
    string expected[$];
    longint cycles;
    read_words(name, words);
    read_records(name, expected, cycles);
    if (selftest_bad)
      corrupt(expected);
    watchdog_cycles = 200000 + 40 * words.size();
    ready_mode = READY_STALLS;
    initial_reset(words, 0);
    drain();
    await_replies(name, expected, 0);
    ready_mode = READY_ALWAYS;
    compare({name, " with link stalls"}, expected, 0, 1'b0);
  endtask

  // The rule counts neither the leading configuration writes nor their wait at ingress, which
  // would otherwise hold the first words of a stream at one word a cycle. A measured stream
  // therefore follows its leading writes after a pause of 32 cycles for each. A TICK_GAP write
  // waits for a sweep pass with the old gap, about 65 cycles, so it adds room for two.
  task automatic split_leading(input logic [63:0] words[$], output logic [63:0] leading[$],
                               output logic [63:0] rest[$]);
    leading = {};
    rest = {};
    foreach (words[i]) begin
      if (rest.size() == 0 && words[i][63:62] == 2'd2)
        leading.push_back(words[i]);
      else
        rest.push_back(words[i]);
    end
  endtask

  task automatic send_after_leading(input logic [63:0] leading[$], input logic [63:0] rest[$]);
    int pause;
    pause = 0;
    foreach (leading[i])
      pause += leading[i][61:56] == 6'h01 ? LEADING_WAIT_CYCLES + GAP_WAIT_CYCLES : LEADING_WAIT_CYCLES;
    wait_sent();
    repeat (pause) @(posedge core_clk);
    start_words(rest, 0);
  endtask

  // A further case after a core reset, at full rate with the link always ready. With a figure
  // name the throughput is measured and must reach 99% of the rule.
  task automatic run_more(input string name, input int new_phase, input string figure, input string label = "",
                          input int gap = 0);
    logic [63:0] words[$];
    string expected[$];
    longint cycles;
    read_words(name, words);
    read_records(name, expected, cycles);
    if (selftest_case == name)
      corrupt(expected);
    if (selftest_throughput && figure != "")
      cycles = cycles * 95 / 100;
    watchdog_cycles = core_cycle + 200000 + watchdog_word_cycles * words.size();
    core_reset_assert();
    start_measure();
    if (figure != "") begin
      logic [63:0] leading[$];
      logic [63:0] rest[$];
      split_leading(words, leading, rest);
      core_reset_release(leading, 0, new_phase);
      send_after_leading(leading, rest);
    end else begin
      core_reset_release(words, gap, new_phase);
    end

    if (selftest_stall && name == "open_bin") begin
      while (accepted - measure_start_words < 4)
        @(posedge core_clk);
      #(period_ns * 0.35);
      $display("NOTE: selftest_stall: core reset held from %0t with words offered", $time);
      core_rst_n = 1'b0;
    end
    if (selftest_watchdog && name == "far_survivor") begin
      $display("NOTE: selftest_watchdog: link held low for good");
      ready_mode = READY_HELD_LOW;
      link_stalled = 1'b1;
    end

    drain();
    await_replies(name, expected, new_phase);
    if (figure != "")
      throughput(cycles, figure, 1'b1);
    compare(label == "" ? name : label, expected, new_phase, 1'b0);
  endtask

  // FORCED DECISION PASSES
  // Each pass but the first of a run follows a core reset. The output FIFO fills only when the
  // stalls outlast the records that it holds, so a stalled pass fails unless ingress was held for
  // at least HELD_MINIMUM cycles (see "INGRESS HELD BY THE LINK").
  localparam int HELD_MINIMUM = 1000;

  int     next_phase = 0;
  longint full_rate_cycles[string];   // input time of each case at the full rate

  task automatic forced_pass(input string name, input int odds = 0, input int most = 0, input int gap = 0);
    string label;
    longint held_before;
    longint waited_before;
    longint taken;
    longint held;
    logic [32:0] forced;
    if (most > 0)
      label = $sformatf("%s with stalls of up to %0d link cycles", name, most);
    else if (gap > 0)
      label = {name, " at low duty"};
    else
      label = {name, " at full rate"};
    $display("NOTE: phase %0d: %s", next_phase, label);
    held_before = held_ingress;
    waited_before = waited_on_link;
    longest_held = 0;
    if (most > 0) begin
      stall_odds = odds;
      rare_stall_most = most;
      ready_mode = READY_RARE_STALLS;
      watchdog_word_cycles = 200;
    end
    if (next_phase == 0)
      run_case(name, "", 1'b0, label);
    else
      run_more(name, next_phase, "", label, gap);
    ready_mode = READY_ALWAYS;
    watchdog_word_cycles = 8;

    // pass figures
    taken = last_accept - first_accept + 1;
    held = held_ingress - held_before;
    forced = reply_value(6'h13, next_phase);
    $display("NOTE: %s: %0d cluster records missing, %0d unexpected, %0d received flagged forced, FORCED reads %s, input taken in %0d cycles",
             label, compared_missing, compared_unexpected, compared_flagged,
             forced[32] ? $sformatf("%0d", forced[31:0]) : "nothing", taken);
    if (most == 0 && gap == 0)
      full_rate_cycles[name] = taken;
    if (most > 0) begin
      $display("NOTE: %s: ingress held by the link for %0d cycles, longest %0d, and waited %0d cycles while the link held a word",
               label, held, longest_held, waited_on_link - waited_before);
      if (full_rate_cycles.exists(name))
        $display("NOTE: %s: input time %0d cycles against %0d at the full rate", label, taken, full_rate_cycles[name]);
`ifdef RTL_PROBES
      if (held < HELD_MINIMUM)
        fail_shown($sformatf("%s: ingress held by the link for %0d cycles, fewer than %0d", label, held, HELD_MINIMUM));
`else
      fail_shown($sformatf("%s: the count of held cycles needs the RTL probes of tb/run.sh", label));
`endif
    end
    next_phase++;
  endtask

  // In the trains a stall of up to 6,000 link cycles starts in about one cycle of 1,000, and those
  // over about 2,000 fill the output FIFO with the pairs' records or the pacing rounds' own.
  task automatic run_partner_forced();
    int bases[4] = '{5295, 5298, 6400, 11000};
    foreach (bases[i])
      forced_pass($sformatf("partner_forced_%0d", bases[i]));
    foreach (bases[i])
      forced_pass($sformatf("partner_forced_%0d_readback", bases[i]));
    forced_pass("partner_forced_train");
    forced_pass("partner_forced_train", 1000, 6000);
  endtask

  task automatic run_forced_pacing();
    forced_pass("forced_pacing");
    forced_pass("forced_pacing", 0, 0, LOW_DUTY_GAP);
    forced_pass("forced_pacing_readback");
    forced_pass("forced_pacing_train");
    forced_pass("forced_pacing_train", 1000, 6000);
  endtask

  // Each stream at the full rate, with a readback after each word and against its stall patterns
  task automatic forced_streams(input string names[$], input int odds[$], input int most[$]);
    foreach (names[i]) begin
      if (i == 0 || names[i] != names[i - 1]) begin
        forced_pass(names[i]);
        forced_pass({names[i], "_readback"});
      end
      if (most[i] > 0)
        forced_pass(names[i], odds[i], most[i]);
    end
  endtask

  // The first stream meets stalls of up to 2,652 and then 6,000 link cycles, one in about 2,000
  // cycles. Its records bring about one word in seven to ten link cycles, so only stalls over
  // about 2,000 cycles fill the output FIFO. The other two meet stalls of up to 500 and 1,500
  // cycles with ready runs of about 10 and 30 cycles, which leave the link ready for about 4% of
  // the time, below their record rate, so the output fills over several stalls and then holds
  // ingress for most of the stream.
  task automatic run_forced_backpressure();
    forced_streams('{"forced_backpressure_n2", "forced_backpressure_n2", "forced_backpressure_n2_w20",
                     "forced_backpressure_n2_w80"},
                   '{RARE_STALL_ODDS, 2000, 10, 30}, '{RARE_STALL_MOST, 6000, 500, 1500});
  endtask

  // The N 3, W 53 stream keeps one record in about 34 words, too few to fill the output FIFO unless
  // the link is nearly stopped, so it runs at the full rate and with readbacks only. The other two
  // meet stalls of up to 6,000 and 3,000 cycles with ready runs of about 60 and 30 cycles, which
  // leave the link ready for about 2% of the time.
  task automatic run_forced_backpressure_n3();
    forced_streams('{"forced_backpressure_n3", "forced_backpressure_n3_w70", "forced_backpressure_n3_w40"},
                   '{0, 60, 30}, '{0, 6000, 3000});
  endtask

  // A plain case, then the same case again with a core reset halfway through it, then once more in
  // full. Only the last pass is compared, so state that the reset left behind shows in its records.
  task automatic run_case_reset_inside(input string name);
    logic [63:0] words[$];
    string expected[$];
    longint cycles;
    longint start;
    read_words(name, words);
    read_records(name, expected, cycles);
    if (selftest_bad)
      corrupt(expected);
    watchdog_cycles = 200000 + 24 * words.size();
    initial_reset(words, 0);
    drain();
    compare(name, expected, 0, 1'b0);

    core_reset_assert();
    core_reset_release(words, 0, 1);
    start = accepted;
    while (accepted - start < words.size() / 2 && (send_queue.size() > 0 || tp_valid))
      @(posedge core_clk);
    $display("NOTE: core reset at %0t after %0d of %0d words", $time, accepted - start, words.size());
    core_reset_assert();
    core_reset_release(words, 0, 2);
    drain();
    compare({name, " after a reset inside it"}, expected, 2, 1'b0);
  endtask

  // One case at full rate, a core reset, then the same case at low duty.
  task automatic run_twice(input string name);
    logic [63:0] words[$];
    string expected[$];
    longint cycles;
    read_words(name, words);
    read_records(name, expected, cycles);
    if (selftest_bad)
      corrupt(expected);
    watchdog_cycles = 200000 + 10 * words.size();
    initial_reset(words, 0);
    drain();
    core_reset_assert();
    core_reset_release(words, LOW_DUTY_GAP, 1);
    drain();
    compare({name, " at full rate"}, expected, 0, 1'b0);
    compare({name, " at low duty"}, expected, 1, 1'b0);
  endtask

  task automatic run_core_reset();
    logic [63:0] pre_words[$];
    logic [63:0] post_words[$];
    logic [63:0] hold_words[$];
    string expected[$];
    string hold_expected[$];
    longint cycles;
    longint half;
    bit inside_record;
    read_words("reset_pre", pre_words);
    read_words("reset_post", post_words);
    read_records("reset_post", expected, cycles);
    read_words("ring_hold", hold_words);
    read_records("ring_hold", hold_expected, cycles);
    if (selftest_bad)
      corrupt(expected);
    watchdog_cycles = 200000 + 8 * (pre_words.size() + post_words.size());
    half = pre_words.size() / 2;
    initial_reset(pre_words, 0);

    // reset point: input half sent and the link just past a cluster header, else just before the input ends
    inside_record = 1'b0;
    forever begin
      @(posedge link_clk);
      if (accepted >= half && words_taken == 1 && open_length == 4) begin
        inside_record = 1'b1;
        break;
      end
      if (send_queue.size() <= 4)
        break;
    end
    $display("NOTE: core reset at %0t after %0d of %0d words, link %s", $time, accepted, pre_words.size(),
             inside_record ? $sformatf("inside a record (%0d words taken)", words_taken) : "not inside a record");
    if (!inside_record)
      fail("core_reset: the link never sent a record while reset_pre was sent, so the reset missed its point");
    core_reset_assert();
    core_reset_release(post_words, 0, 1);
    drain();
    compare("reset_post", expected, 1, 1'b0);

    // The short reset finds undecided survivors in the coincidence ring, which it must discard.
    core_reset_assert();
    core_reset_release(hold_words, 0, 2);
    drain();
    compare("ring_hold", hold_expected, 2, 1'b0);
    short_core_reset();
    phase = 3;
    start_words(post_words, 0);
    drain();
    compare("reset_post after a short core reset with undecided survivors", expected, 3, 1'b0);
  endtask

  // The pulse ends just before a core edge, so the synchronized core reset rises two core edges
  // later, and it is placed so that no link edge falls while that reset is low. The output FIFO
  // must still see the reset through its own synchronizer, drain and reopen (specification,
  // "Output FIFO").
  task automatic short_core_reset();
    realtime next_core;
    realtime since_link;
    int tries;
    tries = 0;
    forever begin
      @(posedge core_clk);
      next_core = $realtime + period_ns;
      since_link = next_core - link_edge_time;
      while (since_link >= LINK_PERIOD_NS)
        since_link -= LINK_PERIOD_NS;
      if (since_link >= 1.3 && since_link + period_ns <= LINK_PERIOD_NS - 0.3)
        break;
      tries++;
      if (tries > 2000) begin
        fail("core_reset: no core edge found for a reset pulse between two link edges");
        return;
      end
    end
    #(period_ns - 1.0);
    $display("NOTE: core reset pulse of 0.7 ns at %0t, %0.2f ns after a link edge", $time, since_link - 1.0);
    core_rst_n = 1'b0;
    #0.7;
    core_rst_n = 1'b1;
  endtask

  // Replies wait behind a held link. The link takes the first reply and the header of the second,
  // and the core resets while it waits for the second reply's body. After the reset the link must
  // finish that reply and then send only the reply to the first request after the reset.
  task automatic run_reset_drain();
    logic [63:0] words[$];
    logic [63:0] post_words[$];
    string expected[$];
    string post_expected[$];
    longint cycles;
    int taken_before;
    read_words("reset_drain", words);
    read_records("reset_drain", expected, cycles);
    read_words("reset_drain_post", post_words);
    read_records("reset_drain_post", post_expected, cycles);
    if (selftest_bad)
      corrupt(post_expected);
    watchdog_cycles = 200000;
    scripted_ready = 1'b0;
    ready_mode = READY_SCRIPTED;
    initial_reset(words, 0);
    wait_sent();
    repeat (300) @(posedge core_clk);

    // ready from the second of these edges to the fourth, three edges in all
    @(posedge link_clk);
    #1;
    taken_before = link_transfers;
    scripted_ready = 1'b1;
    repeat (3) @(posedge link_clk);
    #1;
    scripted_ready = 1'b0;
    @(posedge link_clk);
    #1;
    if (link_transfers - taken_before != 3 || words_taken != 1)
      fail($sformatf("reset_drain: %0d words in three ready edges, %0d of an open record, expected a reply and one header",
                     link_transfers - taken_before, words_taken));

    $display("NOTE: core reset at %0t with the second reply's header taken", $time);
    core_rst_n = 1'b0;
    driver_on = 1'b0;
    repeat (3) @(posedge core_clk);
    #(period_ns * 0.25);
    core_rst_n = 1'b1;
    phase = 1;
    repeat (10) @(posedge core_clk);
    ready_mode = READY_ALWAYS;
    repeat (300) @(posedge core_clk);
    start_words(post_words, 0);
    drain();
    await_replies("reset_drain_post", post_expected, 1);
    compare("reset_drain before the reset", expected, 0, 1'b0);
    compare("reset_drain_post", post_expected, 1, 1'b0);
  endtask

  task automatic run_link_reset();
    logic [63:0] words[$];
    logic [63:0] post_words[$];
    string expected[$];
    string post_expected[$];
    longint cycles;
    bit hit_point;
    read_words("link", words);
    read_words("link_post", post_words);
    read_records("link", expected, cycles);
    read_records("link_post", post_expected, cycles);
    if (selftest_bad)
      corrupt(post_expected);
    watchdog_cycles = 200000 + 8 * (words.size() + post_words.size());
    initial_reset(words, 0);

    // header and one body word taken at this edge
    hit_point = 1'b0;
    forever begin
      @(posedge link_clk);
      if (link_valid === 1'b1 && link_ready && words_taken == 1 && open_length >= 2) begin
        hit_point = 1'b1;
        break;
      end
      if (send_queue.size() == 0 && !tp_valid && link_cycle > 100000)
        break;
    end
    if (!hit_point) begin
      fail("link_reset: no record of two or more body words reached the link");
    end else begin
      #1;
      $display("NOTE: link reset at %0t after a header and one body word", $time);
      link_reset_pulse();
    end
    drain();

    $display("NOTE: link reset at %0t with the link idle", $time);
    link_reset_pulse();
    drain();
    if (cut_records != 1)
      fail($sformatf("link_reset: %0d records cut on the link, expected the one at the first reset", cut_records));

    phase = 1;
    start_words(post_words, 0);
    drain();
    compare("link", expected, 0, 1'b1);
    compare("link_post", post_expected, 1, 1'b0);
    link_reset_at_full_fifo();
  endtask

  // Value of the last readback reply for an address among the records of one phase
  function automatic logic [32:0] reply_value(input logic [5:0] address, input int wanted_phase);
    logic [63:0] value;
    logic [32:0] found;
    logic [31:0] header;
    found = '0;
    foreach (received_text[i]) begin
      header = header_of(received_text[i]);
      if (received_phase[i] == wanted_phase && header[31:28] == 4'h3 && header[5:0] == address) begin
        void'(hex_value(received_text[i].substr(9, 16), 8, value));
        found = {1'b1, value[31:0]};
      end
    end
    return found;
  endfunction

  // The link resets while it is held and the FIFO is full, with the core side inside a record, which
  // is dropped and counted. The records after the release are whole expected ones.
  task automatic link_reset_at_full_fifo();
    logic [63:0] drop_words[$];
    logic [63:0] count_words[$];
    string drop_expected[$];
    longint cycles;
    logic [32:0] count_before;
    logic [32:0] count_after;
    read_words("link_drop", drop_words);
    read_records("link_drop", drop_expected, cycles);
    read_words("link_count", count_words);
    watchdog_cycles += 20 * drop_words.size();

    phase = 2;
    start_words(count_words, 0);
    drain();
    count_before = reply_value(6'h14, 2);

    phase = 3;
    ready_mode = READY_HELD_LOW;
    link_stalled = 1'b1;
    start_words(drop_words, 0);
    wait_sent();
    repeat (2000) @(posedge core_clk);
    @(posedge link_clk);
    #1;
    $display("NOTE: link reset at %0t with the link held and the output full", $time);
    link_reset_pulse();
    ready_mode = READY_ALWAYS;
    link_stalled = 1'b0;
    drain();

    phase = 4;
    start_words(count_words, 0);
    drain();
    count_after = reply_value(6'h14, 4);
    $display("NOTE: DROPPED_RECORDS read %0d before and %0d after the reset at the full FIFO", count_before[31:0], count_after[31:0]);
    if (!count_before[32] || !count_after[32])
      fail("link_reset: no DROPPED_RECORDS reply around the reset at the full FIFO");
    else if (count_after[31:0] != count_before[31:0] + 1)
      fail($sformatf("link_reset: DROPPED_RECORDS went from %0d to %0d at the reset at the full FIFO, expected one more",
                     count_before[31:0], count_after[31:0]));
    compare("link_drop after a link reset at a full FIFO", drop_expected, 3, 1'b1);
  endtask

  // Holds the link until the output has backed up to tp_ready, then releases it at two ready
  // cycles in three and checks that every ready cycle moves a word while data waits.
  task automatic hold_link(input string name);
    longint held;
    bit filled;
    held = 0;
    filled = 1'b0;
    while (held < 20000) begin
      @(posedge core_clk);
      held++;
      if (stall_run >= 500) begin
        filled = 1'b1;
        break;
      end
      if (send_queue.size() == 0 && !tp_valid && held > 5000)
        break;
    end
    $display("NOTE: link held for %0d cycles, output %s", held, filled ? "backed up to tp_ready" : "never backed up");
    if (!filled)
      fail($sformatf("backpressure: %s did not fill the output with the link held", name));

    @(posedge link_clk);
    pace_words = 0;
    pace_ready_cycles = 0;
    pace_on = filled;
    ready_mode = READY_TWO_IN_THREE;
    link_stalled = 1'b0;
    drain();
    if (filled) begin
      $display("NOTE: link use after the hold: %0d words in %0d ready cycles", pace_words, pace_ready_cycles);
      if (pace_words != pace_ready_cycles)
        fail($sformatf("backpressure: %0d ready cycles moved only %0d words while data waited", pace_ready_cycles, pace_words));
    end
  endtask

  // The workload with the link held, then after a core reset a stream whose time runs on while
  // the records of one plane wait, which the root-age limit must stop.
  task automatic run_backpressure();
    logic [63:0] words[$];
    logic [63:0] stall_words[$];
    string expected[$];
    string stall_expected[$];
    longint cycles;
    read_words(pressure_stream, words);
    read_records(pressure_stream, expected, cycles);
    read_words("stall", stall_words);
    read_records("stall", stall_expected, cycles);
    if (selftest_bad)
      corrupt(expected);
    watchdog_cycles = 200000 + 12 * words.size() + 40 * stall_words.size();
    ready_mode = READY_HELD_LOW;
    link_stalled = 1'b1;
    strict_pace = 1'b1;
    initial_reset(words, 0);
    hold_link(pressure_stream);
    compare({pressure_stream, " with backpressure"}, expected, 0, 1'b0);

    core_reset_assert();
    ready_mode = READY_HELD_LOW;
    link_stalled = 1'b1;
    core_reset_release(stall_words, 0, 1);
    hold_link("stall");
    compare("stall with backpressure", stall_expected, 1, 1'b0);
  endtask

`ifdef RTL_PROBES
  // QUEUED HIT WINDOW
  // While a hit is on its way to its plane engine, the interface's horizon for that plane was at
  // most the stream time before the hit, and is at most the tick minus 127 after it, so a horizon
  // above both leads the interface. The probe counts the cycles of such a lead, and any of them
  // fails the run. It also counts the burst counter's checks whose reach lies above both bounds and
  // at or below the tick, the passes taken in them and the closes that rest on one. It reads signals
  // inside the RTL, so it is built only by tb/run.sh and never on a netlist.
  //
  // The hit queues are rings of plain arrays, because Verilator 5.046 loses a push_back to one
  // queue of an array of queues. A decided hit stays queued for three cycles, until the horizon
  // that the burst counter sees has fallen.
  localparam int PROBE_SLOTS = 64;
  localparam int DECISION_REACH_CYCLES = 3;

  longint queued_time [3][PROBE_SLOTS];
  longint queued_bound [3][PROBE_SLOTS];  // the larger of the stream time before the hit and its tick minus 127
  longint decided_cycle [3][PROBE_SLOTS];
  int     queue_head [3] = '{0, 0, 0};
  int     queue_decided [3] = '{0, 0, 0};   // first entry not yet decided
  int     queue_tail [3] = '{0, 0, 0};
  longint lead_cycles = 0;
  int     lead_run [3] = '{0, 0, 0};
  int     longest_lead = 0;
  longint window_checks = 0;
  longint window_passes = 0;
  longint window_closes = 0;
  longint probe_misses = 0;
  bit [2:0] leading_pass = '0;
  longint leading_time [3];
  bit [2:0] decided_seen = '0;

  always @(posedge core_clk) begin
    int       plane;
    longint   reach;
    bit       in_window;
    bit [2:0] decided_now;
    longint   decision_time [3];
    if (!dut.core_reset_n) begin
      queue_head = '{0, 0, 0};
      queue_decided = '{0, 0, 0};
      queue_tail = '{0, 0, 0};
      leading_pass = '0;
      decided_seen = '0;
    end else begin
      for (int index = 0; index < 3; index++) begin
        if (dut.u_ingress.is_hit && dut.u_ingress.push[index]) begin
          if (queue_tail[index] - queue_head[index] == PROBE_SLOTS) begin
            probe_misses++;
          end else begin
            queued_time[index][queue_tail[index] % PROBE_SLOTS] = longint'(dut.u_ingress.new_time);
            queued_bound[index][queue_tail[index] % PROBE_SLOTS] =
              longint'(dut.u_ingress.stream_time) > longint'(dut.u_ingress.new_time) - 127
              ? longint'(dut.u_ingress.stream_time) : longint'(dut.u_ingress.new_time) - 127;
            queue_tail[index]++;
          end
        end
      end

      // Two decisions are never in adjacent cycles of a plane's clock, so each rise is one hit
      decided_now = {dut.u_plane_2.decided, dut.u_plane_1.decided, dut.u_plane_0.decided};
      decision_time[0] = longint'(dut.u_plane_0.decision_time);
      decision_time[1] = longint'(dut.u_plane_1.decision_time);
      decision_time[2] = longint'(dut.u_plane_2.decision_time);
      for (int index = 0; index < 3; index++) begin
        if (decided_now[index] && !decided_seen[index]) begin
          if (queue_decided[index] < queue_tail[index]
              && queued_time[index][queue_decided[index] % PROBE_SLOTS] == decision_time[index]) begin
            decided_cycle[index][queue_decided[index] % PROBE_SLOTS] = core_cycle;
            queue_decided[index]++;
          end else begin
            probe_misses++;
            if (probe_misses <= 5)
              $display("NOTE: probe: plane %0d decided a hit at %0d with none such queued", index, decision_time[index]);
          end
        end
        while (queue_head[index] < queue_decided[index]
               && core_cycle - decided_cycle[index][queue_head[index] % PROBE_SLOTS] >= DECISION_REACH_CYCLES)
          queue_head[index]++;
      end
      decided_seen = decided_now;

      // Horizon above both bounds of a hit on its way
      for (int index = 0; index < 3; index++) begin
        if (queue_head[index] < queue_tail[index]
            && longint'(dut.horizon[index]) > queued_bound[index][queue_head[index] % PROBE_SLOTS]) begin
          lead_cycles++;
          lead_run[index]++;
          if (lead_run[index] > longest_lead)
            longest_lead = lead_run[index];
        end else begin
          lead_run[index] = 0;
        end
      end

      // Close on earlier passes
      if (dut.u_burst.close_go && leading_pass != '0) begin
        plane = leading_pass[0] ? 0 : leading_pass[1] ? 1 : 2;
        window_closes++;
        if (window_closes <= 40)
          $display("NOTE: probe: cycle %0d, the bin at %0d closes on a pass of plane %0d, whose hit at %0d is still on its way (reach %0d)",
                   core_cycle, dut.u_burst.open_start, plane, leading_time[plane], longint'(dut.u_burst.reach));
      end

      plane = int'(dut.u_burst.check_plane);
      reach = longint'(dut.u_burst.reach);
      if (dut.u_burst.state != 2'd3 || dut.u_burst.close_go) begin
        leading_pass = '0;
      end else if (plane < 3) begin
        in_window = dut.u_burst.reach_settled && queue_head[plane] < queue_tail[plane]
                    && queued_time[plane][queue_head[plane] % PROBE_SLOTS] >= reach
                    && queued_bound[plane][queue_head[plane] % PROBE_SLOTS] < reach;
        if (in_window)
          window_checks++;
        leading_pass[plane] = in_window && dut.u_burst.horizon_passes;
        if (leading_pass[plane]) begin
          window_passes++;
          leading_time[plane] = queued_time[plane][queue_head[plane] % PROBE_SLOTS];
        end
      end
    end
  end
`endif

  // MAIN
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("stream=%s", pressure_stream));
    selftest_bad = $test$plusargs("selftest_bad");
    void'($value$plusargs("selftest_case=%s", selftest_case));
    selftest_throughput = $test$plusargs("selftest_throughput");
    selftest_stall = $test$plusargs("selftest_stall");
    selftest_watchdog = $test$plusargs("selftest_watchdog");
    selftest_reply = $test$plusargs("selftest_reply");
    selftest_calm_link = $test$plusargs("selftest_calm_link");
    $display("NOTE: test %s, core period %0.3f ns, cases from %s", test_name, period_ns, case_folder);

    case (test_name)
      "workload":     run_case("workload", "throughput_pct", 1'b0);
      "merges":       run_case_reset_inside("merges");
      "labels": begin
        run_case_reset_inside("labels");
        run_more("isolated_u", 3, "isolated_u_throughput_pct");
        run_more("isolated_all", 4, "isolated_all_throughput_pct");
        run_more("isolated_v", 5, "isolated_v_throughput_pct");
        run_more("isolated_x", 6, "isolated_x_throughput_pct");
        run_more("labels_full", 7, "labels_full_throughput_pct");
        run_more("rate_one_tick", 8, "rate_one_tick_throughput_pct");
      end
      "jump": begin
        run_case_reset_inside("jump");
        run_more("far_survivor", 3, "");
        run_more("far_bin_end", 4, "");
      end
      "channels": begin
        run_case_reset_inside("channels");
        run_more("forced_sweep", 3, "");
        run_more("time_steps", 4, "time_steps_throughput_pct");
      end
      "coincidence": begin
        run_case_reset_inside("coincidence");
        run_more("full_buffer", 3, "");
        run_more("straddle_pairs", 4, "");
        run_more("pending_publish", 5, "");
        run_more("late_partner", 6, "");
        run_more("forced_spans", 7, "");
      end
      "gap_change":   run_case_reset_inside("gap_change");
      "bin_hold":     run_case("bin_hold", "", 1'b0);
      "queued_hit":   run_case("queued_hit", "", 1'b0);
      "one_bank":     run_case("one_bank", "one_bank_throughput_pct", 1'b1);
      "double_step":  run_case("double_step", "double_step_throughput_pct", 1'b1);
      "carry_pair_early": run_case("carry_pair_early", "", 1'b0);
      "partner_kept": begin
        run_case("partner_kept", "", 1'b0);
        run_more("partner_kept_readback", 3, "");
      end
      "ring_admission": run_stalled("ring_admission");
      "forced_pacing": run_forced_pacing();
      "partner_forced": run_partner_forced();
      "forced_backpressure": run_forced_backpressure();
      "forced_backpressure_n3": run_forced_backpressure_n3();
      "horizon_lag":  run_case("horizon_lag", "", 1'b0);
      "read_order_jump": begin
        run_case("read_order_jump", "", 1'b0);
        ready_mode = READY_ONE_IN_17;
        run_more("read_order_backlog", 3, "");
      end
      "sweep_coverage": begin
        run_case("sweep_coverage", "", 1'b0);
        run_more("sweep_coverage_826", 3, "");
        run_more("sweep_coverage_827", 4, "");
      end
      "top_of_time":  run_case("top_of_time", "", 1'b0);
      "reset_drain":  run_reset_drain();
      "bin_close_point": begin
        run_case("bin_close_point", "", 1'b0);
        run_more("bin_close_point_far", 3, "");
      end
      "rate_one_tick": begin
        run_case("rate_one_tick", "rate_one_tick_throughput_pct", 1'b1);
        run_more("rate_three_quarter_tick", 3, "rate_three_quarter_tick_throughput_pct");
      end
      "rate_label_pressure": run_case("rate_label_pressure", "rate_label_pressure_throughput_pct", 1'b1);
      "config":       run_twice("config");
      "burst": begin
        run_twice("burst");
        run_more("open_bin", 2, "");
        run_more("carry_pair", 3, "");
      end
      "core_reset":   run_core_reset();
      "link_reset":   run_link_reset();
      "backpressure": run_backpressure();
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase

`ifdef RTL_PROBES
    $display("NOTE: queued hits: %0d cycles with a horizon that leads the interface's, longest run %0d cycles",
             lead_cycles, longest_lead);
    $display("NOTE: queued hits: %0d checks whose reach a queued hit could pass ahead of the interface, %0d passes taken in them, %0d closes on such a pass",
             window_checks, window_passes, window_closes);
    if (probe_misses > 0)
      fail($sformatf("probe: %0d decisions matched no queued hit", probe_misses));
    if (lead_cycles > 0)
      fail($sformatf("probe: %0d cycles with a horizon above both bounds of a queued hit", lead_cycles));
    if (test_name == "queued_hit" && window_checks == 0)
      fail("queued_hit: no burst counter check fell inside a queued hit's lead");
`else
    if (test_name == "queued_hit")
      fail("queued_hit: the run needs the RTL probes of tb/run.sh");
`endif
    $display("NOTE: %0d core cycles, %0d link words, %0d ready cycles without a word inside records",
             core_cycle, link_transfers, link_bubbles);
    if (errors + link_errors > 0) begin
      $display("NOTE: %0d bench errors, %0d link errors", errors, link_errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
