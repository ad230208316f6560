// Unit testbench of one plane engine with its cuts, on hand-made hit streams.
`timescale 1ns / 1ps

module plane_tb
  import lect_pkg::*;
#(
  parameter int LABELS = 64
);

  // Label 127 marks an empty channel entry and is never given out
  localparam int USABLE = (LABELS > 127) ? 127 : LABELS;

  logic core_clk = 1'b0;
  logic core_reset_n = 1'b1;

  always #3.623 core_clk = !core_clk;

  // DEVICE UNDER TEST
  logic                 entry_valid = 1'b0;
  plane_entry_t         entry = '0;
  logic                 entry_ready;
  logic [TIME_BITS-1:0] stream_time = '0;
  logic [7:0]           tick_gap = 8'd8;
  logic                 sweep_request = 1'b0;
  logic                 sweep_done;
  logic                 tables_ready;
  logic                 cluster_valid;
  cluster_t             cluster;
  logic                 cluster_ready;
  logic [TIME_BITS-1:0] plane_horizon;
  logic                 truncated_event;
  logic                 engine_idle;
  config_t              configuration;
  logic                 survivor_valid;
  logic                 survivor_ready = 1'b1;
  cluster_t             survivor;
  logic [TIME_BITS-1:0] horizon;
  logic                 oversized_event;
  logic                 cuts_idle;

  plane_engine #(
    .PLANE  (0),
    .LABELS (LABELS)
  ) u_plane_engine (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .entry_valid     (entry_valid),
    .entry           (entry),
    .entry_ready     (entry_ready),
    .stream_time     (stream_time),
    .tick_gap        (tick_gap),
    .sweep_request   (sweep_request),
    .sweep_done      (sweep_done),
    .tables_ready    (tables_ready),
    .cluster_valid   (cluster_valid),
    .cluster         (cluster),
    .cluster_ready   (cluster_ready),
    .horizon         (plane_horizon),
    .truncated_event (truncated_event),
    .idle            (engine_idle),
    .scan_en         (1'b0)
  );

  cluster_cuts u_cluster_cuts (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .cluster_valid   (cluster_valid),
    .cluster         (cluster),
    .cluster_ready   (cluster_ready),
    .horizon_in      (plane_horizon),
    .configuration   (configuration),
    .survivor_valid  (survivor_valid),
    .survivor        (survivor),
    .survivor_ready  (survivor_ready),
    .horizon_out     (horizon),
    .oversized_event (oversized_event),
    .idle            (cuts_idle)
  );

  always_comb begin
    configuration = '0;
    configuration.tick_gap = tick_gap;
    configuration.charge_min = 17'd0;
    configuration.charge_max = 17'h1FFFF;
    configuration.hits_min = 5'd1;
    configuration.hits_max = 5'd31;
    configuration.wire_span_min = 4'd0;
    configuration.wire_span_max = 4'd15;
    configuration.tick_span_min = 7'd0;
    configuration.tick_span_max = 7'd127;
  end

  // EXPECTED CLUSTERS
  cluster_t expected [$];
  cluster_t received [$];
  int errors = 0;
  int truncations = 0;
  int oversized = 0;

  task automatic expect_cluster(input logic [TIME_BITS-1:0] corner_tick, input int corner_wire,
                                input int charge, input int wire_moment, input int tick_moment,
                                input int wire_span, input int tick_span, input int hits,
                                input bit truncated);
    cluster_t value;
    value = '0;
    value.corner_tick = corner_tick;
    value.corner_wire = WIRE_BITS'(corner_wire);
    value.charge_sum = 17'(charge);
    value.wire_moment = 21'(wire_moment);
    value.tick_moment = 24'(tick_moment);
    value.wire_span = 4'(wire_span);
    value.tick_span = 7'(tick_span);
    value.hit_count = 5'(hits);
    value.oversized = 1'b0;
    value.truncated = truncated;
    expected.push_back(value);
  endtask

  task automatic expect_single(input logic [TIME_BITS-1:0] tick, input int wire_number, input int charge,
                               input bit truncated);
    expect_cluster(tick, wire_number, charge, 0, 0, 0, 0, 1, truncated);
  endtask

  always @(posedge core_clk) begin
    if (core_reset_n && survivor_valid && survivor_ready) begin
      received.push_back(survivor);
    end
    if (core_reset_n && truncated_event) begin
      truncations++;
    end
    if (core_reset_n && oversized_event) begin
      oversized++;
    end
  end

  // The horizon never passes a record still inside the engine or the cuts
  always @(posedge core_clk) begin
    if (core_reset_n && cluster_valid && (horizon > cluster.corner_tick)) begin
      $display("FAIL horizon %0d passes held corner tick %0d", horizon, cluster.corner_tick);
      errors++;
    end
  end

  // The plane's own horizon never leads. It stays at or below the stream time, and no record leaves
  // the engine with a corner tick below a horizon shown up to that edge.
  logic [TIME_BITS-1:0] horizon_peak = '0;
  logic [TIME_BITS-1:0] horizon_reach;

  assign horizon_reach = (plane_horizon > horizon_peak) ? plane_horizon : horizon_peak;

  always @(posedge core_clk) begin
    if (core_reset_n && (plane_horizon > stream_time)) begin
      $display("FAIL plane horizon %0d passes stream time %0d", plane_horizon, stream_time);
      errors++;
    end
    if (core_reset_n && cluster_valid && cluster_ready && (cluster.corner_tick < horizon_reach)) begin
      $display("FAIL record with corner tick %0d leaves after plane horizon %0d", cluster.corner_tick,
               horizon_reach);
      errors++;
    end
    if (core_reset_n) begin
      horizon_peak <= horizon_reach;
    end
  end

  // STIMULUS
  task automatic send_entry(input bit is_time, input logic [TIME_BITS-1:0] time_value,
                            input int wire_number, input int charge);
    // Inputs change 1 ns after the edge, clear of the gated clock
    #1;
    entry_valid <= 1'b1;
    entry.is_time <= is_time;
    entry.time_value <= time_value;
    entry.wire_index <= WIRE_BITS'(wire_number);
    entry.charge <= CHARGE_BITS'(charge);
    if (time_value > stream_time) begin
      stream_time <= time_value;
    end
    @(negedge core_clk);
    while (!entry_ready) begin
      @(negedge core_clk);
    end
    @(posedge core_clk);
    #1;
    entry_valid <= 1'b0;
  endtask

  task automatic send_hit(input int wire_number, input logic [TIME_BITS-1:0] time_value, input int charge);
    send_entry(1'b0, time_value, wire_number, charge);
  endtask

  task automatic send_time(input logic [TIME_BITS-1:0] time_value);
    send_entry(1'b1, time_value, 0, 0);
  endtask

  task automatic drain(input string name);
    int quiet;
    int limit;
    quiet = 0;
    limit = 0;
    while ((quiet < 40) && (limit < 20000)) begin
      @(posedge core_clk);
      limit++;
      if (engine_idle && cuts_idle && !entry_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (limit >= 20000) begin
      $display("FAIL %s: engine not idle after 20000 cycles", name);
      errors++;
    end
    compare(name);
  endtask

  function automatic bit same(input cluster_t a, input cluster_t b);
    return a == b;
  endfunction

  task automatic compare(input string name);
    bit found;
    foreach (received[r]) begin
      found = 1'b0;
      foreach (expected[e]) begin
        if (!found && same(received[r], expected[e])) begin
          expected.delete(e);
          found = 1'b1;
        end
      end
      if (!found) begin
        $display("FAIL %s: unexpected cluster T=%0d w0=%0d Q=%0d Mw=%0d Mt=%0d sw=%0d st=%0d n=%0d ov=%0d tr=%0d",
                 name, received[r].corner_tick, received[r].corner_wire, received[r].charge_sum,
                 received[r].wire_moment, received[r].tick_moment, received[r].wire_span,
                 received[r].tick_span, received[r].hit_count, received[r].oversized,
                 received[r].truncated);
        errors++;
      end
    end
    foreach (expected[e]) begin
      $display("FAIL %s: missing cluster T=%0d w0=%0d Q=%0d Mw=%0d Mt=%0d sw=%0d st=%0d n=%0d tr=%0d",
               name, expected[e].corner_tick, expected[e].corner_wire, expected[e].charge_sum,
               expected[e].wire_moment, expected[e].tick_moment, expected[e].wire_span,
               expected[e].tick_span, expected[e].hit_count, expected[e].truncated);
      errors++;
    end
    $display("%s: %0d clusters checked", name, received.size());
    received.delete();
    expected.delete();
  endtask

  // CASES
  int start_cycle;
  int cycles;

  int gated_edges;

  always @(posedge core_clk) begin
    cycles++;
  end

  // Coincidence stands still two cycles in three, except in the sustained run
  bit free_flow = 1'b0;
  bit hold_flow = 1'b0;

  always @(negedge core_clk) begin
    survivor_ready <= !hold_flow && (free_flow || (cycles % 3 == 0));
  end

  always @(posedge u_plane_engine.clock) begin
    gated_edges++;
  end

  int handovers;
  // Two clusters a tick stay open for G + 1 ticks, so this gap holds every label, and each new
  // cluster must take the label of a root that only its own tick makes due
  logic [7:0] sustain_gap = 8'((USABLE - 2) / 2);

  initial begin
    void'($value$plusargs("sustain_gap=%d", sustain_gap));
  end

  always @(posedge u_plane_engine.clock) begin
    if (core_reset_n && u_plane_engine.handover) begin
      handovers++;
    end
  end

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("plane_tb.fst");
      $dumpvars(0, plane_tb);
    end
    cycles = 0;
    #1;
    core_reset_n <= 1'b0;
    repeat (5) @(posedge core_clk);
    core_reset_n <= 1'b1;
    while (!tables_ready) begin
      @(posedge core_clk);
    end
    $display("tables ready at cycle %0d", cycles);

    // Isolated hits
    send_hit(10, 1000, 100);
    send_hit(100, 1001, 200);
    send_hit(200, 1002, 300);
    send_hit(11, 1020, 400);
    send_time(1200);
    expect_single(1000, 10, 100, 1'b0);
    expect_single(1001, 100, 200, 1'b0);
    expect_single(1002, 200, 300, 1'b0);
    expect_single(1020, 11, 400, 1'b0);
    drain("isolated");

    // Track of 16 hits at full rate: q = 10 + i on wire 50 + i at tick 2000 + i
    send_time(2000);
    send_hit(50, 2000, 10);
    start_cycle = cycles;
    for (int i = 1; i < 16; i++) begin
      send_hit(50 + i, 2000 + i, 10 + i);
    end
    $display("track: 15 hits after the first took %0d cycles", cycles - start_cycle);
    // The gate self-test closes the clock gate for three cycles while the last hits are in the
    // engine and no word waits, which the gate assertion of the engine must report
    if ($test$plusargs("bad_gate")) begin
      repeat (2) @(posedge core_clk);
      #1;
      force u_plane_engine.gate_enable = 1'b0;
      repeat (3) @(posedge core_clk);
      release u_plane_engine.gate_enable;
    end
    if (cycles - start_cycle > 2 * 15 + 1) begin
      $display("FAIL track: 15 hits took %0d cycles", cycles - start_cycle);
      errors++;
    end
    send_time(2200);
    // The bad-input run expects a wrong charge here and must fail
    expect_cluster(2000, 50, $test$plusargs("bad_expectation") ? 281 : 280, 2440, 2440, 15, 15, 16, 1'b0);
    drain("track");

    // Three clusters joined by two merging hits
    send_hit(300, 3000, 50);
    send_hit(302, 3000, 60);
    send_hit(304, 3000, 70);
    send_hit(301, 3002, 80);
    send_hit(303, 3004, 90);
    send_time(3200);
    expect_cluster(3000, 300, 350, 750, 520, 4, 4, 5, 1'b0);
    drain("merge");

    // Merge in which the loser holds the earlier corner tick and the winner the lower wire
    send_hit(410, 4000, 7);
    send_hit(406, 4002, 9);
    send_hit(411, 4003, 5);
    send_hit(407, 4005, 4);
    send_hit(408, 4007, 3);
    send_hit(410, 4008, 6);
    send_hit(409, 4009, 2);
    send_time(4200);
    expect_cluster(4000, 406, 36, 93, 140, 5, 9, 7, 1'b0);
    drain("corner");

    // Two losers in one decision: three open clusters beside wire 440, kept apart by a gap of 2,
    // are joined by one hit once the gap is 8, and the next hits follow it at full rate. The gap
    // changes before the sweep can clear the older entries, which the configuration write of the
    // interface would not wait for either. No hit reads the words of wires 436 to 443 while the
    // entries at 4300 are more than 2 ticks old under the gap of 2, since a hit's own read also
    // sweeps its word, and the gap changes once the hit at 4303 has been decided.
    #1;
    tick_gap = 8'd2;
    send_hit(439, 4300, 10);
    send_hit(441, 4300, 11);
    send_hit(438, 4302, 12);
    send_hit(442, 4302, 13);
    send_hit(437, 4302, 15);
    send_hit(443, 4302, 16);
    send_hit(440, 4303, 14);
    repeat (8) @(posedge core_clk);
    #1;
    tick_gap = 8'd8;
    send_hit(440, 4305, 18);
    send_hit(436, 4305, 17);
    send_hit(444, 4305, 19);
    send_hit(435, 4306, 20);
    send_time(4600);
    expect_cluster(4300, 435, 165, 739, 544, 9, 6, 11, 1'b0);
    drain("two losers");

    // Label pressure: one hit more than there are labels, with a wide gap, then a hit beside the first
    #1;
    tick_gap = 8'd255;
    for (int i = 0; i <= USABLE; i++) begin
      send_hit(3 * i, 5000 + i, 100 + i);
    end
    send_hit(1, 5000 + USABLE + 1, 999);
    send_time(6000);
    expect_single(5000, 0, 100, 1'b1);
    expect_single(5001, 3, 101, 1'b1);
    for (int i = 2; i <= USABLE; i++) begin
      expect_single(5000 + i, 3 * i, 100 + i, 1'b0);
    end
    expect_single(5000 + USABLE + 1, 1, 999, 1'b0);
    drain("pressure");
    if (truncations != 2) begin
      $display("FAIL pressure: %0d truncations, expected 2", truncations);
      errors++;
    end
    #1;
    tick_gap = 8'd8;

    // Due roots give their labels without truncation
    for (int i = 0; i < USABLE; i++) begin
      send_hit(3 * i, 7000, 1 + i);
    end
    for (int i = 0; i < 4; i++) begin
      send_hit(3 * i + 1, 7100 + i, 500 + i);
    end
    send_time(7400);
    for (int i = 0; i < USABLE; i++) begin
      expect_single(7000, 3 * i, 1 + i, 1'b0);
    end
    for (int i = 0; i < 4; i++) begin
      expect_single(7100 + i, 3 * i + 1, 500 + i, 1'b0);
    end
    drain("due labels");
    $display("due labels: %0d handovers", handovers);
    if (truncations != 2) begin
      $display("FAIL due labels: %0d truncations, expected none more", truncations - 2);
      errors++;
    end

    // Jump of 300 ticks
    send_hit(20, 8000, 5);
    send_hit(21, 8001, 6);
    send_hit(21, 8301, 7);
    send_hit(22, 8302, 8);
    send_time(8600);
    expect_cluster(8000, 20, 11, 6, 6, 1, 1, 2, 1'b0);
    expect_cluster(8301, 21, 15, 8, 8, 1, 1, 2, 1'b0);
    drain("jump 300");

    // Jump of 10,000 ticks, then one across bit 15 of the time
    send_hit(30, 9000, 40);
    send_hit(31, 9005, 41);
    send_hit(30, 19005, 42);
    send_hit(40, 29005, 43);
    send_hit(40, 100_000, 44);
    send_hit(41, 100_002, 45);
    send_time(101_000);
    expect_cluster(9000, 30, 81, 41, 205, 1, 5, 2, 1'b0);
    expect_single(19005, 30, 42, 1'b0);
    expect_single(29005, 40, 43, 1'b0);
    expect_cluster(100_000, 40, 89, 45, 90, 1, 2, 2, 1'b0);
    drain("jump 10000");

    // Jump of 20,000 ticks while coincidence takes nothing, so that the four closed records wait
    // in the closer's queue with every label free. The channel table is cleared, and the jump
    // applied, only after they have their corner ticks.
    #1;
    hold_flow = 1'b1;
    for (int i = 0; i < 4; i++) begin
      send_hit(60 + 3 * i, 110_000 + i, 70 + i);
    end
    send_hit(61, 130_000, 80);
    repeat (300) @(posedge core_clk);
    #1;
    hold_flow = 1'b0;
    send_time(131_000);
    for (int i = 0; i < 4; i++) begin
      expect_single(110_000 + i, 60 + 3 * i, 70 + i, 1'b0);
    end
    expect_single(130_000, 61, 80, 1'b0);
    drain("jump with coincidence held");

    // Oversized: 40 hits on one wire, dropped by the cuts and counted
    for (int i = 0; i < 40; i++) begin
      send_hit(100, 140_000 + i, 1000);
    end
    send_time(141_000);
    drain("oversized");
    if (oversized != 1) begin
      $display("FAIL oversized: %0d oversized clusters, expected 1", oversized);
      errors++;
    end

    // Sustained isolated hits, two a tick at the full rate, three times as many as there are
    // labels, with a gap that fills the labels. Every new cluster then takes a due root's
    // label, and the hits must keep entering every two cycles. Coincidence takes every survivor
    // at once here.
    #1;
    free_flow = 1'b1;
    tick_gap = sustain_gap;
    handovers = 0;
    send_time(150_000);
    send_hit(0, 150_000, 1);
    start_cycle = cycles;
    for (int i = 1; i < 3 * USABLE; i++) begin
      send_hit((37 * i) % 512, 150_000 + i / 2, 1 + i);
    end
    $display("sustained: %0d hits after the first took %0d cycles, %0d handovers", 3 * USABLE - 1,
             cycles - start_cycle, handovers);
    if (cycles - start_cycle > 2 * (3 * USABLE - 1) + 1) begin
      $display("FAIL sustained: %0d hits took %0d cycles", 3 * USABLE - 1, cycles - start_cycle);
      errors++;
    end
    if (handovers == 0) begin
      $display("FAIL sustained: no label was handed over");
      errors++;
    end
    send_time(150_400);
    for (int i = 0; i < 3 * USABLE; i++) begin
      expect_single(150_000 + i / 2, (37 * i) % 512, 1 + i, 1'b0);
    end
    drain("sustained");

    // Every label held, then a hit joins the root with the lowest label at the due tick and the
    // next hit starts a cluster. The join is still on its way to the root table when that hit
    // looks for a label, so it must take the other root at that tick.
    send_time(160_000);
    for (int i = 0; i < USABLE; i++) begin
      send_hit(200 + 3 * i, 160_000 + i / 2, 10 + i);
    end
    send_hit(200, 160_000 + sustain_gap, 90);
    send_hit(100, 160_000 + sustain_gap + 1, 91);
    send_time(160_400);
    expect_cluster(160_000, 200, 100, 0, 90 * sustain_gap, 0, sustain_gap, 2, 1'b0);
    for (int i = 1; i < USABLE; i++) begin
      expect_single(160_000 + i / 2, 200 + 3 * i, 10 + i, 1'b0);
    end
    expect_single(160_000 + sustain_gap + 1, 100, 91, 1'b0);
    drain("join at the due tick");

    // The sustained run again with one cluster a tick, so that the due tick holds a single root
    #1;
    tick_gap = 8'(USABLE - 1);
    handovers = 0;
    send_time(170_000);
    send_hit(0, 170_000, 1);
    start_cycle = cycles;
    for (int i = 1; i < 3 * USABLE; i++) begin
      send_hit((37 * i) % 512, 170_000 + i, 1 + i);
    end
    $display("one a tick: %0d hits after the first took %0d cycles, %0d handovers", 3 * USABLE - 1,
             cycles - start_cycle, handovers);
    if (cycles - start_cycle > 2 * (3 * USABLE - 1) + 1) begin
      $display("FAIL one a tick: %0d hits took %0d cycles", 3 * USABLE - 1, cycles - start_cycle);
      errors++;
    end
    if (handovers == 0) begin
      $display("FAIL one a tick: no label was handed over");
      errors++;
    end
    send_time(170_600);
    for (int i = 0; i < 3 * USABLE; i++) begin
      expect_single(170_000 + i, (37 * i) % 512, 1 + i, 1'b0);
    end
    drain("one a tick");
    if (truncations != 2) begin
      $display("FAIL one a tick: %0d truncations, expected none more", truncations - 2);
      errors++;
    end
    #1;
    free_flow = 1'b0;
    tick_gap = 8'd8;
    if (truncations != 2) begin
      $display("FAIL sustained: %0d truncations, expected none more", truncations - 2);
      errors++;
    end

    // The cuts hold the first of two isolated clusters and the engine's head the second, with no
    // root open and no hit decided. After a scan pass the horizon is the head's corner tick, the
    // least of its terms, and once the head has gone it is the plane time again.
    #1;
    hold_flow = 1'b1;
    send_hit(20, 180_000, 30);
    send_hit(300, 180_010, 31);
    send_time(180_100);
    start_cycle = cycles;
    while (!(cluster_valid && (cluster.corner_tick == 180_010)) && (cycles - start_cycle < 200)) begin
      @(posedge core_clk);
    end
    repeat (40) @(posedge core_clk);
    if (!cluster_valid || (plane_horizon != 180_010)) begin
      $display("FAIL corner alone: plane horizon %0d with the head at 180010 (head %0d)", plane_horizon,
               cluster_valid);
      errors++;
    end
    #1;
    hold_flow = 1'b0;
    expect_single(180_000, 20, 30, 1'b0);
    expect_single(180_010, 300, 31, 1'b0);
    drain("corner alone");
    if (plane_horizon != 180_100) begin
      $display("FAIL corner alone: plane horizon %0d after the head left, not the plane time 180100",
               plane_horizon);
      errors++;
    end

    // Full sweep on request, and the clock gate closes once the engine is idle
    #1;
    sweep_request = 1'b1;
    start_cycle = cycles;
    while (!sweep_done && (cycles - start_cycle < 2000)) begin
      @(posedge core_clk);
    end
    if (!sweep_done) begin
      $display("FAIL sweep: no sweep_done after 2000 cycles");
      errors++;
    end else begin
      $display("sweep: done after %0d cycles", cycles - start_cycle);
    end
    #1;
    sweep_request = 1'b0;
    repeat (4) @(posedge core_clk);
    if (sweep_done) begin
      $display("FAIL sweep: sweep_done held after the request fell");
      errors++;
    end
    repeat (600) @(posedge core_clk);
    gated_edges = 0;
    repeat (100) @(posedge core_clk);
    if (gated_edges != 0) begin
      $display("FAIL clock gate: %0d gated edges in 100 idle cycles", gated_edges);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS plane engine unit test, LABELS=%0d", LABELS);
    end else begin
      $display("FAIL plane engine unit test, %0d errors", errors);
    end
    $finish;
  end

  // Time-out
  initial begin
    #10ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
