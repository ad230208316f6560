`timescale 1ps/1ps
// Unit testbench of a core reset in the output FIFO against link edges, with a skewed reset path.
module output_reset_tb;
  import lect_pkg::*;

  localparam int CORE_PERIOD = 7246;
  localparam int LINK_PERIOD = 10000;
  localparam int WATCH_CYCLES = 300;          // link cycles watched after each reset

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic core_reset_n;
  logic link_reset_n;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(LINK_PERIOD / 2) link_clk = !link_clk;

  reset_synchronizer u_core_reset_sync (
    .clock (core_clk), .reset_n_in (core_rst_n), .test_mode (1'b0), .reset_n_out (core_reset_n)
  );

  reset_synchronizer u_link_reset_sync (
    .clock (link_clk), .reset_n_in (link_rst_n), .test_mode (1'b0), .reset_n_out (link_reset_n)
  );

  // DEVICE UNDER TEST
  logic        kept_valid;
  cluster_t    kept;
  logic [1:0]  kept_plane;
  logic        kept_forced;
  logic        kept_ready;
  logic        candidate_valid;
  logic [31:0] candidate_start;
  logic [23:0] candidate_sum;
  logic        candidate_ready;
  logic        reply_valid;
  logic [5:0]  reply_address;
  logic [31:0] reply_value;
  logic        reply_ready;
  logic        write_valid;
  logic [31:0] write_data;
  logic        write_last;
  logic        write_ready;
  logic        drop_record;
  logic        dropped_record_event;
  logic        link_valid;
  logic [31:0] link_data;
  logic        link_ready = 1'b1;
  logic        link_slow = 1'b0;            // ready one link cycle in three
  int          link_cycle = 0;

  always @(posedge link_clk) begin
    link_cycle <= link_cycle + 1;
    link_ready <= !link_slow || ((link_cycle + 1) % 3 == 0);
  end

  output_arbiter u_arbiter (.*);

  output_fifo u_output_fifo (.test_mode (1'b0), .*);

  // RESET PATH SKEW
  // The core reset reaches the link side's core_active synchronizer skew_ps later than the record
  // count synchronizer. Both paths are bounded only by the crossing's max delay, so either may
  // arrive first.
  int   skew_ps = 0;
  logic core_reset_late;

  always @(u_output_fifo.core_reset_link_n) begin
    core_reset_late <= #(skew_ps) u_output_fifo.core_reset_link_n;
  end

  // The force is repeated at every change, because the simulator samples its right side only when
  // the force statement runs
  always @(core_reset_late) begin
    force u_output_fifo.u_core_active_sync.data_in = core_reset_late;
  end

  // SOURCES
  // One record is offered at a time, and none while the core reset is asserted.
  int record_sequence = 0;
  logic cluster_offered = 1'b0;
  logic candidate_offered = 1'b0;
  logic reply_offered = 1'b0;

  function automatic cluster_t cluster_of(int number);
    cluster_t value;
    value = '0;
    value.corner_tick = 62'(number) * 62'd977 + 62'h3_0000_0000;
    value.corner_wire = 9'(number * 7);
    value.charge_sum = 17'(number * 131 + 1);
    value.wire_moment = 21'(number * 4099);
    value.tick_moment = 24'(number * 65537 + 3);
    value.wire_span = 4'(number);
    value.tick_span = 7'(number * 3);
    value.hit_count = 5'(number + 1);
    return value;
  endfunction

  assign kept_valid = cluster_offered && core_reset_n;
  assign kept = cluster_of(record_sequence);
  assign kept_plane = 2'(record_sequence % 3);
  assign kept_forced = 1'b0;
  assign candidate_valid = candidate_offered && core_reset_n;
  assign candidate_start = 32'(record_sequence * 7812) ^ 32'hA000_0000;
  assign candidate_sum = 24'(record_sequence * 3 + 256);
  assign reply_valid = reply_offered && core_reset_n;
  assign reply_address = 6'(record_sequence);
  assign reply_value = 32'(record_sequence * 32'h0101_0101) ^ 32'h5A5A_0000;

  // Words of each record as the arbiter frames them, in FIFO order
  typedef struct {
    logic [31:0] words [5];
    int          length;
  } record_t;

  record_t expected [$];

  function automatic record_t record_of(int kind, int number);
    record_t entry;
    cluster_t value;
    foreach (entry.words[index]) begin
      entry.words[index] = '0;
    end
    case (kind)
      0: begin
        value = cluster_of(number);
        entry.length = 5;
        entry.words[0] = {TYPE_CLUSTER, 4'd4, 2'(number % 3), 1'b0, 1'b0, value.hit_count, value.wire_span,
                          value.tick_span, 4'd0};
        entry.words[1] = value.corner_tick[31:0];
        entry.words[2] = {6'd0, value.corner_wire, value.charge_sum};
        entry.words[3] = {11'd0, value.wire_moment};
        entry.words[4] = {8'd0, value.tick_moment};
      end
      1: begin
        entry.length = 3;
        entry.words[0] = {TYPE_CANDIDATE, 4'd2, 24'd0};
        entry.words[1] = 32'(number * 7812) ^ 32'hA000_0000;
        entry.words[2] = {8'd0, 24'(number * 3 + 256)};
      end
      default: begin
        entry.length = 2;
        entry.words[0] = {TYPE_READBACK, 4'd1, 18'd0, 6'(number)};
        entry.words[1] = 32'(number * 32'h0101_0101) ^ 32'h5A5A_0000;
      end
    endcase
    return entry;
  endfunction

  always @(posedge core_clk) begin
    if ((kept_valid && kept_ready) || (candidate_valid && candidate_ready) || (reply_valid && reply_ready)) begin
      cluster_offered <= 1'b0;
      candidate_offered <= 1'b0;
      reply_offered <= 1'b0;
      record_sequence <= record_sequence + 1;
    end
  end

  // Errors by class: the link's framing, the macro's write pins, and the bench itself
  localparam int FRAMING = 0;
  localparam int PINS = 1;
  localparam int BENCH = 2;

  int errors [3] = '{0, 0, 0};

  task automatic fail(int kind, string message);
    errors[kind]++;
    $display("%0t ERROR %s", $time, message);
  endtask

  // LINK RECEIVER
  // After a core reset only the rest of the record on the link may follow: its header has been
  // taken, or it is held on link_valid and must be taken under the handshake.
  record_t current;
  int      received_words = 0;         // words of the current record taken so far
  logic    after_reset = 1'b0;
  int      allowed_words = 0;
  logic [31:0] strays [$];

  always @(posedge link_clk) begin
    if (link_valid && link_ready) begin
      if (after_reset && allowed_words == 0) begin
        strays.push_back(link_data);
        fail(FRAMING, $sformatf("link word %h after the record in progress at the core reset", link_data));
      end else begin
        if (after_reset) begin
          allowed_words--;
        end
        if (received_words == 0) begin
          if (expected.size() == 0) begin
            fail(FRAMING, $sformatf("link header %h with no record written", link_data));
            current.length = 1;
          end else begin
            current = expected.pop_front();
          end
        end
        if (link_data !== current.words[received_words]) begin
          fail(FRAMING, $sformatf("link word %0d of a record: %h, expected %h", received_words, link_data,
                         current.words[received_words]));
        end
        received_words++;
        if (received_words >= current.length) begin
          received_words = 0;
        end
      end
    end
  end

  // MACRO WRITE PINS
  // The write port's enables, address and data must move only at a core_clk edge, so that a reset
  // between edges never disturbs the macro inside its setup and hold window. The clock toggles
  // every half period from time 0, so the edge test needs no event order. A move at the falling
  // edge is accepted, because timing analysis covers it.
  int    pin_moves [4] = '{0, 0, 0, 0};
  string pin_names [4] = '{"A_MEN", "A_WEN", "A_ADDR", "A_DIN"};
  logic  watch_pins = 1'b0;

  task automatic pin_moved(int pin);
    if (watch_pins && ($time % (CORE_PERIOD / 2)) != 0) begin
      pin_moves[pin]++;
      fail(PINS, $sformatf("%s changed %0d ps after a core_clk edge", pin_names[pin], $time % (CORE_PERIOD / 2)));
    end
  endtask

  always @(u_output_fifo.u_ram.u_macro.A_MEN) pin_moved(0);
  always @(u_output_fifo.u_ram.u_macro.A_WEN) pin_moved(1);
  always @(u_output_fifo.u_ram.u_macro.A_ADDR) pin_moved(2);
  always @(u_output_fifo.u_ram.u_macro.A_DIN) pin_moved(3);

  // HELPERS
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic link_cycles(int count);
    repeat (count) @(posedge link_clk);
  endtask

  task automatic offer(int kind);
    expected.push_back(record_of(kind, record_sequence));
    @(negedge core_clk);
    cluster_offered = (kind == 0);
    candidate_offered = (kind == 1);
    reply_offered = (kind == 2);
    while (cluster_offered || candidate_offered || reply_offered) begin
      @(negedge core_clk);
    end
  endtask

  // TRIAL
  // Four records go out, then a cluster record is offered and the core reset asserts phase_ps
  // before the link edge that follows offset link edges after its header reached the arbiter's
  // output register. With an idle link the four records are spaced so that the link has sent them
  // all, and with a busy link they follow each other and the link takes a word in three. Stray
  // words that repeat whole records written before the reset are told apart from words that form
  // no such record.
  int trials = 0;
  int trials_writing = 0;
  // Skews swept: none, 1 ns, and 1 ns plus a link period, which stands for a first synchronizer
  // stage that captures the reset late and resolves to the old value
  int skews [3] = '{1000, 11000, 0};
  int old_record_trials [3] = '{0, 0, 0};
  int unframed_trials [3] = '{0, 0, 0};
  int stray_total [3] = '{0, 0, 0};

  function automatic logic strays_are_records(record_t complete [$]);
    int position;
    position = 0;
    foreach (complete[index]) begin
      for (int word = 0; word < complete[index].length; word++) begin
        if (position == strays.size()) begin
          return 1'b0;
        end
        if (strays[position] !== complete[index].words[word]) begin
          return 1'b0;
        end
        position++;
      end
      if (position == strays.size()) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic trial(logic busy, int side, int offset, int phase_ps);
    int      words_left;
    logic    held;
    record_t on_link;
    record_t complete [$];
    string   kind;
    int      skew;
    skew = skews[side];
    skew_ps = skew;
    link_slow = busy;
    for (int record = 0; record < 4; record++) begin
      offer(record % 3);
      if (!busy) begin
        link_cycles(12);
      end
    end

    expected.push_back(record_of(0, record_sequence));
    @(negedge core_clk);
    cluster_offered = 1'b1;
    while (!(write_valid && write_data[31:28] == TYPE_CLUSTER)) begin
      @(posedge core_clk);
    end
    link_cycles(offset + 1);
    #(LINK_PERIOD - phase_ps);

    // Remainder of the record on the link, and the records complete in the FIFO behind it
    words_left = 0;
    held = 1'b0;
    if (received_words != 0) begin
      words_left = current.length - received_words;
    end else if (link_valid) begin
      words_left = int'(link_data[27:24]) + 1;
      held = 1'b1;
      on_link = expected.pop_front();
    end
    complete = expected;
    if (cluster_offered) begin
      void'(complete.pop_back());
    end
    expected.delete();
    if (held) begin
      expected.push_back(on_link);
    end
    trials_writing += int'(u_output_fifo.u_ram.u_macro.A_MEN === 1'b1);
    strays.delete();
    after_reset = 1'b1;
    allowed_words = words_left;
    core_rst_n = 1'b0;
    cluster_offered = 1'b0;

    // The skew must reach the synchronizer, or the trial proves nothing
    if (skew > 0) begin
      #(skew - 100);
      if (u_output_fifo.u_core_active_sync.data_in !== 1'b1) begin
        fail(BENCH, "core_active synchronizer input fell before the skew");
      end
      #100;
    end
    #1;
    if (u_output_fifo.u_core_active_sync.data_in !== 1'b0) begin
      fail(BENCH, "core_active synchronizer input still high after the skew");
    end
    core_cycles(4);
    #700;
    core_rst_n = 1'b1;
    @(posedge core_reset_n);
    link_cycles(WATCH_CYCLES);
    link_slow = 1'b0;

    if (allowed_words != 0) begin
      fail(FRAMING, $sformatf("record in progress at the core reset cut short by %0d words", allowed_words));
    end
    if (strays.size() > 0) begin
      stray_total[side] += strays.size();
      if (strays_are_records(complete)) begin
        old_record_trials[side]++;
      end else begin
        unframed_trials[side]++;
      end
    end
    kind = "";
    if (strays.size() > 0) begin
      kind = strays_are_records(complete) ? " (whole records written before the reset)"
                                          : " (no whole record written before the reset)";
    end
    $display("%0t INFO trial %s link, skew %0d ps, reset %0d ps before link edge %0d: %0d stray words%s, %0d allowed",
             $time, busy ? "busy" : "idle", skew, phase_ps, offset + 1, strays.size(), kind, words_left);
    after_reset = 1'b0;
    received_words = 0;
    expected.delete();
    trials++;
  endtask

  // TEST SEQUENCE
  string check_name;
  int    verdict;

  initial begin
    if (!$value$plusargs("check=%s", check_name) || !(check_name == "framing" || check_name == "macro")) begin
      $fatal(1, "FAIL output_reset_tb: +check=framing or +check=macro is required");
    end

    #(3 * LINK_PERIOD + 1300);
    link_rst_n = 1'b1;
    #(5 * CORE_PERIOD + 700);
    core_rst_n = 1'b1;
    watch_pins = 1'b1;
    link_cycles(20);

    foreach (skews[side]) begin
      for (int phase = 300; phase <= 500; phase += 200) begin
        for (int offset = 0; offset < 6; offset++) begin
          trial(1'b0, side, offset, phase);
        end
      end
      for (int offset = 0; offset < 6; offset++) begin
        trial(1'b1, side, offset, 300);
      end
    end

    // Traffic still flows after the last reset
    for (int record = 0; record < 6; record++) begin
      offer(record % 3);
    end
    link_cycles(100);
    if (expected.size() != 0 || received_words != 0) begin
      fail(BENCH, $sformatf("%0d records not received after the last reset", expected.size()));
    end
    if (trials_writing == 0) begin
      fail(BENCH, "no reset met a macro write");
    end

    foreach (skews[side]) begin
      $display("INFO skew %0d ps: %0d stray words, %0d trials with strays of no whole record, %0d with whole records written before the reset",
               skews[side], stray_total[side], unframed_trials[side], old_record_trials[side]);
    end
    $display("INFO macro pins moved between core_clk edges: A_MEN %0d, A_WEN %0d, A_ADDR %0d, A_DIN %0d; %0d resets met a write",
             pin_moves[0], pin_moves[1], pin_moves[2], pin_moves[3], trials_writing);

    verdict = errors[BENCH] + ((check_name == "framing") ? errors[FRAMING] : errors[PINS]);
    if (verdict == 0) begin
      $display("PASS output_reset_tb %s", check_name);
      $finish;
    end else begin
      $display("FAIL output_reset_tb %s: %0d errors", check_name, verdict);
      $fatal(1, "output_reset_tb failed");
    end
  end

  initial begin
    #(500_000_000);
    $display("FAIL output_reset_tb: time-out");
    $fatal(1, "time-out");
  end

endmodule
