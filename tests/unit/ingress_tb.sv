// Unit testbench of ingress against hand-computed plane entries and register values.
`timescale 1ns / 1ps

module ingress_tb;
  import lect_pkg::*;

  logic                 core_clk = 1'b0;
  logic                 core_reset_n = 1'b0;
  logic                 tp_valid = 1'b0;
  logic [63:0]          tp_data = '0;
  logic                 tp_ready;
  logic                 tables_ready = 1'b0;
  logic [PLANES-1:0]    plane_valid;
  plane_entry_t         plane_entry [PLANES];
  logic [PLANES-1:0]    plane_ready = '1;
  logic [TIME_BITS-1:0] stream_time;
  logic                 time_started;
  config_t              configuration;
  logic                 units_idle = 1'b1;
  logic                 sweep_request;
  logic [PLANES-1:0]    sweep_done = '1;
  logic [PLANES-1:0]    truncated_event = '0;
  logic [PLANES-1:0]    oversized_event = '0;
  logic                 forced_event = 1'b0;
  logic                 dropped_record_event = 1'b0;
  logic                 reply_valid;
  logic [5:0]           reply_address;
  logic [31:0]          reply_value;
  logic                 reply_ready = 1'b1;

  int errors = 0;
  int cycle = 0;

  always #3.623 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  ingress u_ingress (
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .tp_valid             (tp_valid),
    .tp_data              (tp_data),
    .tp_ready             (tp_ready),
    .tables_ready         (tables_ready),
    .plane_valid          (plane_valid),
    .plane_entry          (plane_entry),
    .plane_ready          (plane_ready),
    .stream_time          (stream_time),
    .time_started         (time_started),
    .configuration        (configuration),
    .units_idle           (units_idle),
    .sweep_request        (sweep_request),
    .sweep_done           (sweep_done),
    .truncated_event      (truncated_event),
    .oversized_event      (oversized_event),
    .forced_event         (forced_event),
    .dropped_record_event (dropped_record_event),
    .burst_sum            (24'h00ABCD),
    .bin_start            (32'h1234_5678),
    .reply_valid          (reply_valid),
    .reply_address        (reply_address),
    .reply_value          (reply_value),
    .reply_ready          (reply_ready)
  );

  // WORD BUILDERS
  function automatic logic [63:0] hit(int channel, int tick, int charge);
    return {KIND_HIT, 11'(channel), 15'(tick), 8'd3, 12'd100, 16'(charge)};
  endfunction

  function automatic logic [63:0] timestamp(logic [61:0] value);
    return {KIND_TIME, value};
  endfunction

  function automatic logic [63:0] write_word(logic [5:0] address, logic [31:0] value);
    return {KIND_WRITE, address, 24'd0, value};
  endfunction

  function automatic logic [63:0] read_word(logic [5:0] address);
    return {KIND_READ, address, 56'd0};
  endfunction

  // SOURCE
  logic [63:0] source_queue [$];
  int accepted = 0;
  int first_accept = -1;
  int last_accept = -1;

  always @(posedge core_clk) begin
    if (tp_valid && tp_ready) begin
      void'(source_queue.pop_front());
      accepted <= accepted + 1;
      if (first_accept < 0) begin
        first_accept <= cycle;
      end
      last_accept <= cycle;
    end
  end

  always @(negedge core_clk) begin
    tp_valid <= core_reset_n && source_queue.size() != 0;
    tp_data <= (source_queue.size() != 0) ? source_queue[0] : 64'd0;
  end

  // PLANE SINKS
  typedef struct packed {
    logic [1:0]   plane;
    plane_entry_t entry;
  } tagged_entry_t;

  tagged_entry_t received [$];

  always @(posedge core_clk) begin
    for (int plane = 0; plane < PLANES; plane++) begin
      if (plane_valid[plane] && plane_ready[plane]) begin
        received.push_back({2'(plane), plane_entry[plane]});
      end
    end
  end

  function automatic int waiting(int plane);
    int count = 0;
    foreach (received[index]) begin
      if (received[index].plane == 2'(plane)) begin
        count++;
      end
    end
    return count;
  endfunction

  // REPLIES
  logic [37:0] replies [$];

  always @(posedge core_clk) begin
    if (reply_valid && reply_ready) begin
      replies.push_back({reply_address, reply_value});
    end
  end

  // CHECK HELPERS
  task automatic check(string name, logic [63:0] actual, logic [63:0] expected);
    if (actual !== expected) begin
      $display("FAIL %s: got %0d (0x%0h), expected %0d (0x%0h)", name, actual, actual, expected, expected);
      errors++;
    end
  endtask

  task automatic check_entry(int plane, bit is_time, logic [61:0] time_value, int wire_index, int charge);
    plane_entry_t entry;
    int found = -1;
    foreach (received[index]) begin
      if (found < 0 && received[index].plane == 2'(plane)) begin
        found = index;
      end
    end
    if (found < 0) begin
      $display("FAIL plane %0d: missing entry for time %0d", plane, time_value);
      errors++;
      return;
    end
    entry = received[found].entry;
    received.delete(found);
    check($sformatf("plane %0d is_time", plane), 64'(entry.is_time), 64'(is_time));
    check($sformatf("plane %0d time", plane), 64'(entry.time_value), 64'(time_value));
    if (!is_time) begin
      check($sformatf("plane %0d wire", plane), 64'(entry.wire_index), 64'(wire_index));
      check($sformatf("plane %0d charge", plane), 64'(entry.charge), 64'(charge));
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_drained();
    while (source_queue.size() != 0) @(posedge core_clk);
    wait_cycles(4);
  endtask

  task automatic read_back(logic [5:0] address, logic [31:0] expected, string name);
    logic [37:0] reply;
    source_queue.push_back(read_word(address));
    while (replies.size() == 0) @(posedge core_clk);
    reply = replies.pop_front();
    check({name, " address"}, 64'(reply[37:32]), 64'(address));
    check(name, 64'(reply[31:0]), 64'(expected));
  endtask

  // The bad-input run adds one to the expectation of every bin width check, and each of them must fail
  int bad = 0;
  int width_checks = 0;

  initial begin
    bad = $test$plusargs("bad_expectation") ? 1 : 0;
    if ($test$plusargs("mutant")) begin
      $assertoff(0, u_ingress);
    end
  end

  task automatic write_width(logic [31:0] value, int expected, string name);
    source_queue.push_back(write_word(REG_BIN_WIDTH, value));
    read_back(REG_BIN_WIDTH, 32'(expected + bad), name);
    width_checks++;
    check({name, " in use"}, 64'(configuration.bin_width), 64'(expected + bad));
    width_checks++;
  endtask

  // TESTS
  initial begin
    int rise_cycle;
    int apply_cycle;
    config_t before_write;

    // Reset and table clearing
    wait_cycles(5);
    check("tp_ready in reset", 64'(tp_ready), 64'd0);
    core_reset_n = 1'b1;
    wait_cycles(20);
    check("tp_ready before tables_ready", 64'(tp_ready), 64'd0);
    tables_ready = 1'b1;
    wait_cycles(3);
    check("tp_ready after tables_ready", 64'(tp_ready), 64'd1);

    // Tick extension, wrap, drops and timestamps, back to back
    source_queue.push_back(hit(5, 100, 7));             // t = 100
    source_queue.push_back(hit(600, 50, 8));            // 50 < 100, t = 32768 + 50
    source_queue.push_back(hit(1100, 32767, 9));        // t = 32768 + 32767
    source_queue.push_back(hit(1536, 0, 1));            // dropped
    source_queue.push_back(hit(2047, 0, 1));            // dropped
    source_queue.push_back(timestamp(62'd1000000));
    source_queue.push_back(timestamp(62'd500));         // below S, ignored
    source_queue.push_back(hit(10, 20000, 11));         // S low bits 16960, t = 983040 + 20000
    source_queue.push_back(hit(11, 16000, 12));         // 16000 < 20000, t = 983040 + 32768 + 16000
    wait_drained();
    check("back-to-back words took one cycle each", 64'(last_accept - first_accept), 64'd8);
    check_entry(0, 0, 62'd100, 5, 7);
    check_entry(0, 1, 62'd1000000, 0, 0);
    check_entry(0, 0, 62'd1003040, 10, 11);
    check_entry(0, 0, 62'd1031808, 11, 12);
    check_entry(1, 0, 62'd32818, 88, 8);
    check_entry(1, 1, 62'd1000000, 0, 0);
    check_entry(2, 0, 62'd65535, 76, 9);
    check_entry(2, 1, 62'd1000000, 0, 0);
    check("stream time", 64'(stream_time), 64'd1031808);
    check("time started", 64'(time_started), 64'd1);
    for (int plane = 0; plane < PLANES; plane++) begin
      check($sformatf("plane %0d extra entries", plane), 64'(waiting(plane)), 64'd0);
    end

    // Readback
    read_back(REG_ID, 32'h4C45_4354, "ID");
    read_back(REG_DROPPED_CHANNELS, 32'd2, "DROPPED_CHANNELS");
    read_back(REG_STREAM_TIME_LOW, 32'd1031808, "STREAM_TIME_LOW");
    read_back(REG_STREAM_TIME_HIGH, 32'd0, "STREAM_TIME_HIGH");
    read_back(REG_COINCIDENCE, 32'h0000_1001, "COINCIDENCE reset value");
    read_back(REG_BIN_WIDTH, 32'd7812, "BIN_WIDTH reset value");
    read_back(REG_BURST_SUM, 32'h00AB_CD, "BURST_SUM");
    read_back(REG_BIN_START, 32'h1234_5678, "BIN_START");
    read_back(6'h3F, 32'd0, "unused address");

    // Drain wait: a write waits for eight idle cycles and holds back the words behind it
    units_idle = 1'b0;
    wait_cycles(2);
    before_write = configuration;
    source_queue.push_back(write_word(REG_COINCIDENCE, 32'h0000_0802));
    for (int index = 0; index < 6; index++) begin
      source_queue.push_back(hit(20 + index, 17000 + index, 1));
    end
    wait_cycles(40);
    check("write waits while units are busy", 64'(configuration.window), 64'(before_write.window));
    check("tp_ready falls behind a waiting write", 64'(tp_ready), 64'd0);
    check("words behind the write wait", 64'(waiting(0)), 64'd0);
    units_idle = 1'b1;
    rise_cycle = cycle;
    while (configuration.window != 8'd8) @(posedge core_clk);
    apply_cycle = cycle;
    if (apply_cycle - rise_cycle < 8) begin
      $display("FAIL write applied %0d cycles after units_idle rose, expected 8 or more", apply_cycle - rise_cycle);
      errors++;
    end
    check("planes required after write", 64'(configuration.planes_required), 64'd2);
    wait_drained();
    // With N of 2, five hits of one plane within G + 127 + W hold the next word until the block is idle
    check("five words behind the write arrive", 64'(waiting(0)), 64'd5);
    wait_cycles(16);
    check("the sixth word follows once idle", 64'(waiting(0)), 64'd6);
    for (int index = 0; index < 6; index++) begin
      check_entry(0, 0, 62'd1032808 + 62'(index), 20 + index, 1);
    end
    source_queue.push_back(write_word(REG_COINCIDENCE, 32'h0000_0801));
    wait_drained();

    // A hit just before a write restarts the idle count
    wait_cycles(20);
    source_queue.push_back(hit(30, 17100, 1));
    source_queue.push_back(write_word(REG_BURST_THRESHOLD, 32'd77));
    while (waiting(0) == 0) @(posedge core_clk);
    rise_cycle = cycle;
    while (configuration.burst_threshold != 24'd77 && cycle - rise_cycle < 40) @(posedge core_clk);
    if (cycle - rise_cycle < 8) begin
      $display("FAIL write applied %0d cycles after the hit before it left the FIFO", cycle - rise_cycle);
      errors++;
    end
    check_entry(0, 0, 62'd1032908, 30, 1);

    // A write waits while a plane FIFO holds a word
    source_queue.push_back(hit(31, 17200, 1));
    source_queue.push_back(write_word(REG_BURST_THRESHOLD, 32'd78));
    plane_ready[0] = 1'b0;
    wait_cycles(30);
    check("write waits for the plane FIFO to empty", 64'(configuration.burst_threshold), 64'd77);
    plane_ready[0] = 1'b1;
    wait_drained();
    wait_cycles(12);
    check("write applied after the FIFO emptied", 64'(configuration.burst_threshold), 64'd78);
    check_entry(0, 0, 62'd1033008, 31, 1);

    // Tick gap write waits for the sweeps
    sweep_done = '0;
    source_queue.push_back(write_word(REG_TICK_GAP, 32'd4));
    wait_cycles(30);
    check("sweep requested", 64'(sweep_request), 64'd1);
    check("gap write waits for the sweeps", 64'(configuration.tick_gap), 64'd8);
    sweep_done = 3'b011;
    wait_cycles(10);
    check("gap write waits for every plane", 64'(configuration.tick_gap), 64'd8);
    sweep_done = '1;
    wait_cycles(4);
    check("gap write applied", 64'(configuration.tick_gap), 64'd4);
    check("sweep request dropped", 64'(sweep_request), 64'd0);

    // Bin widths outside 7,812 to 195,312 are ignored and the old value reads back
    write_width(32'd10000, 10000, "BIN_WIDTH in range");
    write_width(32'd0, 10000, "BIN_WIDTH after a write of zero");
    write_width(32'd7811, 10000, "BIN_WIDTH after a write of 7,811");
    write_width(32'd195313, 10000, "BIN_WIDTH after a write of 195,313");
    write_width(32'h0003_FFFF, 10000, "BIN_WIDTH after a write of 262,143");
    write_width(32'd7812, 7812, "BIN_WIDTH at the least width");
    write_width(32'd195312, 195312, "BIN_WIDTH at the greatest width");
    write_width(32'h0004_0000 + 32'd9000, 9000, "BIN_WIDTH with bit 18 set");
    write_width(32'd5000, 9000, "BIN_WIDTH after a second write below the range");

    // Other fields land in their bits
    source_queue.push_back(write_word(REG_HIT_WINDOW, 32'h0000_1402));
    read_back(REG_HIT_WINDOW, 32'h0000_1402, "HIT_WINDOW");

    // Counters take up to three pulses a cycle
    @(negedge core_clk);
    truncated_event = 3'b111;
    oversized_event = 3'b010;
    forced_event = 1'b1;
    @(negedge core_clk);
    truncated_event = 3'b101;
    oversized_event = 3'b000;
    forced_event = 1'b0;
    dropped_record_event = 1'b1;
    @(negedge core_clk);
    truncated_event = 3'b000;
    dropped_record_event = 1'b0;
    read_back(REG_TRUNCATED, 32'd5, "TRUNCATED");
    read_back(REG_OVERSIZED, 32'd1, "OVERSIZED");
    read_back(REG_FORCED, 32'd1, "FORCED");
    read_back(REG_DROPPED_RECORDS, 32'd1, "DROPPED_RECORDS");

    // Backpressure from one plane: nothing lost, tp_ready returns
    plane_ready[1] = 1'b0;
    for (int index = 0; index < 12; index++) begin
      source_queue.push_back(hit(512 + index, 18000 + index, index));
    end
    wait_cycles(40);
    check("plane FIFO holds eight", 64'(waiting(1)), 64'd0);
    check("tp_ready low on a full plane FIFO", 64'(tp_ready), 64'd0);
    plane_ready[1] = 1'b1;
    wait_drained();
    wait_cycles(10);
    check("every hit arrives after backpressure", 64'(waiting(1)), 64'd12);
    for (int index = 0; index < 12; index++) begin
      check_entry(1, 0, 62'd1033808 + 62'(index), index, index);
    end

    // Large steps with full FIFOs: S moves 10,000 ticks a word while plane u holds eight old hits
    plane_ready = '0;
    for (int index = 0; index < 8; index++) begin
      source_queue.push_back(hit(index, 18000 + index, index));              // t = 1066576 + index
      source_queue.push_back(hit(512 + index, 18000 + index, index));
      source_queue.push_back(hit(1024 + index, 18000 + index, index));
    end
    for (int index = 1; index <= 6; index++) begin
      source_queue.push_back(hit(512 + 512 * (index % 2) + 40 + index, (18007 + 10000 * index) % 32768, 50 + index));
    end
    wait_cycles(40);
    check("large step: two words in the skid buffer", 64'(source_queue.size()), 64'd4);
    check("large step: stream time held", 64'(stream_time), 64'd1066583);
    plane_ready = 3'b110;
    wait_cycles(40);
    check("large step: three steps within 2^15 of the oldest u entry", 64'(source_queue.size()), 64'd1);
    check("large step: stream time", 64'(stream_time), 64'd1096583);
    plane_ready = '1;
    wait_drained();
    wait_cycles(10);
    for (int index = 0; index < 8; index++) begin
      check_entry(0, 0, 62'd1066576 + 62'(index), index, index);
      check_entry(1, 0, 62'd1066576 + 62'(index), index, index);
      check_entry(2, 0, 62'd1066576 + 62'(index), index, index);
    end
    for (int index = 1; index <= 6; index++) begin
      check_entry(1 + (index % 2), 0, 62'd1066583 + 62'(10000 * index), 40 + index, 50 + index);
    end
    check("large step: final stream time", 64'(stream_time), 64'd1126583);

    // A span of 2^15 - 1 from the oldest queued entry passes, a span of 2^15 waits
    plane_ready = '0;
    source_queue.push_back(hit(60, 28000, 1));                  // t = 1142112
    source_queue.push_back(hit(61, (28000 + 32767) % 32768, 2)); // t = 1174879
    source_queue.push_back(hit(62, 28000, 3));                   // t = 1174880
    wait_cycles(20);
    check("span limit: stream time", 64'(stream_time), 64'd1174879);
    check("span limit: one FIFO entry", 64'(plane_valid), 64'd1);
    plane_ready = '1;
    wait_drained();
    wait_cycles(4);
    check_entry(0, 0, 62'd1142112, 60, 1);
    check_entry(0, 0, 62'd1174879, 61, 2);
    check_entry(0, 0, 62'd1174880, 62, 3);

    // A jump of 2^40 waits until every FIFO is empty, not only until none is full
    plane_ready = '0;
    for (int index = 0; index < 8; index++) begin
      source_queue.push_back(hit(index, 5000 + index, index));              // t = 1184648 + index
      source_queue.push_back(hit(512 + index, 5000 + index, index));
      if (index < 4) begin
        source_queue.push_back(hit(1024 + index, 5000 + index, index));
      end
    end
    source_queue.push_back(timestamp(62'd1184655 + (62'd1 << 40)));
    source_queue.push_back(hit(100, 7, 9));
    wait_cycles(40);
    check("jump: stream time held", 64'(stream_time), 64'd1184655);
    plane_ready = 3'b011;
    wait_cycles(30);
    check("jump: stream time held while x holds entries", 64'(stream_time), 64'd1184655);
    check("jump: only x holds entries", 64'(plane_valid), 64'd4);
    plane_ready = '1;
    wait_drained();
    wait_cycles(10);
    for (int index = 0; index < 8; index++) begin
      check_entry(0, 0, 62'd1184648 + 62'(index), index, index);
      check_entry(1, 0, 62'd1184648 + 62'(index), index, index);
      if (index < 4) begin
        check_entry(2, 0, 62'd1184648 + 62'(index), index, index);
      end
    end
    for (int plane = 0; plane < PLANES; plane++) begin
      check_entry(plane, 1, 62'd1184655 + (62'd1 << 40), 0, 0);
    end
    check_entry(0, 0, 62'd1184655 + (62'd1 << 40) + 62'd27768, 100, 9);
    for (int plane = 0; plane < PLANES; plane++) begin
      check($sformatf("jump: plane %0d extra entries", plane), 64'(waiting(plane)), 64'd0);
    end

    // Reset in mid-traffic
    for (int index = 0; index < 6; index++) begin
      source_queue.push_back(hit(index, 100 + index, 1));
    end
    wait_cycles(2);
    core_reset_n = 1'b0;
    tables_ready = 1'b0;
    wait_cycles(1);
    check("tp_ready in reset", 64'(tp_ready), 64'd0);
    check("stream time after reset", 64'(stream_time), 64'd0);
    check("plane FIFOs empty after reset", 64'(plane_valid), 64'd0);
    check("tick gap after reset", 64'(configuration.tick_gap), 64'd8);
    source_queue.delete();
    received.delete();
    wait_cycles(3);
    core_reset_n = 1'b1;
    wait_cycles(5);
    tables_ready = 1'b1;
    source_queue.push_back(hit(7, 42, 3));
    wait_drained();
    check_entry(0, 0, 62'd42, 7, 3);
    read_back(REG_DROPPED_CHANNELS, 32'd0, "DROPPED_CHANNELS after reset");
    write_width(32'd200000, 7812, "BIN_WIDTH after reset and a write above the range");

    $display("INFO %0d bin width checks", width_checks);
    if (errors != 0) begin
      $fatal(1, "FAIL ingress_tb: %0d mismatches", errors);
    end
    $display("PASS ingress_tb");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "FAIL ingress_tb: time-out");
  end

endmodule
