// Unit testbench of coincidence and the burst counter with hand-driven survivors and horizons.
`timescale 1ns / 1ps

module coincidence_burst_tb;
  import lect_pkg::*;

  logic                 core_clk = 1'b0;
  logic                 core_reset_n = 1'b0;
  logic [PLANES-1:0]    survivor_valid = '0;
  cluster_t             survivor [PLANES];
  logic [PLANES-1:0]    survivor_ready;
  logic [TIME_BITS-1:0] horizon [PLANES];
  logic [1:0]           planes_required = 2'd1;
  logic [7:0]           window = 8'd16;
  logic [17:0]          bin_width = 18'd7812;
  logic [23:0]          burst_threshold = 24'd256;
  logic [TIME_BITS-1:0] stream_time = '0;
  logic                 time_started = 1'b0;

  logic                 kept_valid;
  cluster_t             kept;
  logic [1:0]           kept_plane;
  logic                 kept_forced;
  logic                 kept_ready = 1'b1;
  logic                 count_valid;
  logic [TIME_BITS-1:0] count_time;
  logic                 count_ready;
  logic [TIME_BITS-1:0] count_limit;
  logic [TIME_BITS-1:0] pending_time;
  logic                 forced_event;
  logic                 coincidence_idle;
  logic                 candidate_valid;
  logic [31:0]          candidate_start;
  logic [23:0]          candidate_sum;
  logic                 candidate_ready = 1'b1;
  logic [23:0]          burst_sum;
  logic [31:0]          bin_start;
  logic                 burst_idle;

  int errors = 0;
  int cycle = 0;

  always #3.623 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  coincidence u_coincidence (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .survivor_valid  (survivor_valid),
    .survivor        (survivor),
    .survivor_ready  (survivor_ready),
    .horizon         (horizon),
    .planes_required (planes_required),
    .window          (window),
    .kept_valid      (kept_valid),
    .kept            (kept),
    .kept_plane      (kept_plane),
    .kept_forced     (kept_forced),
    .kept_ready      (kept_ready),
    .count_valid     (count_valid),
    .count_time      (count_time),
    .count_ready     (count_ready),
    .count_limit     (count_limit),
    .pending_time    (pending_time),
    .force_allowed   (1'b1),
    .forced_event    (forced_event),
    .idle            (coincidence_idle)
  );

  burst_counter u_burst (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .count_valid     (count_valid),
    .count_time      (count_time),
    .count_ready     (count_ready),
    .pending_time    (pending_time),
    .horizon         (horizon),
    .window          (window),
    .bin_width       (bin_width),
    .burst_threshold (burst_threshold),
    .stream_time     (stream_time),
    .time_started    (time_started),
    .candidate_valid (candidate_valid),
    .candidate_start (candidate_start),
    .candidate_sum   (candidate_sum),
    .candidate_ready (candidate_ready),
    .burst_sum       (burst_sum),
    .bin_start       (bin_start),
    .count_limit     (count_limit),
    .idle            (burst_idle)
  );

  // MUTANTS
  // run_ingress.sh --selftest builds the bench on mutated RTL and runs it with +mutant, which
  // switches off the units' own assertions, so that the bench's checks must catch the fault.
  initial begin
    if ($test$plusargs("mutant")) begin
      $assertoff(0, u_burst);
      $assertoff(0, u_coincidence);
    end
  end

  // SURVIVOR SOURCES
  // Each survivor carries the horizon its plane reports once the cuts have handed it over.
  typedef struct packed {
    logic [1:0]           plane;
    logic [TIME_BITS-1:0] corner_tick;
    logic [TIME_BITS-1:0] horizon_after;
  } source_t;

  source_t sources [$];
  logic [TIME_BITS-1:0] horizon_set [PLANES];

  function automatic int queued(int plane);
    int count = 0;
    foreach (sources[index]) begin
      if (sources[index].plane == 2'(plane)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int first_of(int plane);
    foreach (sources[index]) begin
      if (sources[index].plane == 2'(plane)) begin
        return index;
      end
    end
    return -1;
  endfunction

  always @(negedge core_clk) begin
    for (int plane = 0; plane < PLANES; plane++) begin
      automatic int index = first_of(plane);
      survivor_valid[plane] <= core_reset_n && index >= 0;
      survivor[plane] <= '0;
      if (index >= 0) begin
        survivor[plane].corner_tick <= sources[index].corner_tick;
        survivor[plane].corner_wire <= 9'(10 * plane + 1);
        survivor[plane].charge_sum <= 17'(sources[index].corner_tick);
        survivor[plane].hit_count <= 5'd3;
      end
    end
  end

  always @(posedge core_clk) begin
    for (int plane = 0; plane < PLANES; plane++) begin
      if (survivor_valid[plane] && survivor_ready[plane]) begin
        automatic int index = first_of(plane);
        horizon_set[plane] = sources[index].horizon_after;
        sources.delete(index);
      end
      horizon[plane] <= horizon_set[plane];
    end
  end

  // SINKS
  typedef struct packed {
    logic [1:0]           plane;
    logic [TIME_BITS-1:0] corner_tick;
    logic                 forced;
  } kept_entry_t;

  kept_entry_t kept_log [$];
  logic [55:0] candidates [$];
  int forced_pulses = 0;
  int accepted = 0;
  int first_accept = 0;
  int last_accept = 0;
  int last_kept = 0;

  always @(posedge core_clk) begin
    for (int plane = 0; plane < PLANES; plane++) begin
      if (survivor_valid[plane] && survivor_ready[plane]) begin
        if (accepted == 0) begin
          first_accept = cycle;
        end
        last_accept = cycle;
        accepted++;
      end
    end
    if (kept_valid && kept_ready) begin
      last_kept = cycle;
    end
  end

  always @(posedge core_clk) begin
    if (kept_valid && kept_ready) begin
      kept_log.push_back({kept_plane, kept.corner_tick, kept_forced});
    end
    if (candidate_valid && candidate_ready) begin
      candidates.push_back({candidate_start, candidate_sum});
    end
    if (forced_event) begin
      forced_pulses++;
    end
  end

  // Next-bin counts that arrive in the cycle of a close
  int close_cycle_counts = 0;

  always @(posedge core_clk) begin
    if (core_reset_n && u_burst.close_go && count_valid && count_time >= u_burst.open_end) begin
      close_cycle_counts++;
    end
  end

  // SLOW ARBITER
  // In pace mode kept_ready copies the arbiter, which takes a record at its fifth word. A cycle
  // without a record at the arbiter while records are still to come is a gap, once the first
  // record has arrived.
  logic arbiter_pace = 1'b0;
  int   arbiter_word = 0;
  int   arbiter_gaps = 0;
  logic arbiter_started = 1'b0;
  int   arbiter_records = 0;           // records expected in pace mode

  always @(negedge core_clk) begin
    kept_ready <= !arbiter_pace || (kept_valid && arbiter_word == 4);
  end

  always @(posedge core_clk) begin
    if (arbiter_pace) begin
      if (kept_valid) begin
        arbiter_word <= (arbiter_word == 4) ? 0 : arbiter_word + 1;
        arbiter_started <= 1'b1;
      end else if (arbiter_started && kept_log.size() < arbiter_records) begin
        arbiter_gaps++;
      end
    end else begin
      arbiter_word <= 0;
      arbiter_started <= 1'b0;
    end
  end

  // HELPERS
  task automatic check(string name, logic [63:0] actual, logic [63:0] expected);
    if (actual !== expected) begin
      $display("FAIL %s: got %0d (0x%0h), expected %0d (0x%0h)", name, actual, actual, expected, expected);
      errors++;
    end
  endtask

  // The bad-input run adds one to the expectation of every bin check, and each of them must fail
  int bad = 0;
  int bin_checks = 0;

  initial begin
    bad = $test$plusargs("bad_expectation") ? 1 : 0;
  end

  task automatic check_bin(string name, logic [63:0] actual, logic [63:0] expected);
    bin_checks++;
    check(name, actual, expected + 64'(bad));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic set_horizons(logic [TIME_BITS-1:0] u, logic [TIME_BITS-1:0] v, logic [TIME_BITS-1:0] x);
    horizon_set[0] = u;
    horizon_set[1] = v;
    horizon_set[2] = x;
  endtask

  task automatic add_survivor(int plane, logic [TIME_BITS-1:0] corner_tick, logic [TIME_BITS-1:0] horizon_after);
    sources.push_back({2'(plane), corner_tick, horizon_after});
  endtask

  // Record order is free, so a kept survivor is looked up by plane and tick
  task automatic check_kept(int plane, logic [TIME_BITS-1:0] corner_tick, bit forced, string name);
    int found = -1;
    foreach (kept_log[index]) begin
      if (found < 0 && kept_log[index].plane == 2'(plane) && kept_log[index].corner_tick == corner_tick) begin
        found = index;
      end
    end
    if (found < 0) begin
      $display("FAIL %s: no kept survivor on plane %0d at tick %0d", name, plane, corner_tick);
      errors++;
      return;
    end
    check({name, " forced"}, 64'(kept_log[found].forced), 64'(forced));
    kept_log.delete(found);
  endtask

  task automatic start(logic [1:0] planes, logic [7:0] new_window, logic [17:0] width, logic [23:0] threshold,
                       logic [TIME_BITS-1:0] first_time);
    core_reset_n = 1'b0;
    time_started = 1'b0;
    sources.delete();
    kept_log.delete();
    candidates.delete();
    forced_pulses = 0;
    accepted = 0;
    planes_required = planes;
    window = new_window;
    bin_width = width;
    burst_threshold = threshold;
    stream_time = first_time;
    set_horizons(first_time, first_time, first_time);
    wait_cycles(3);
    core_reset_n = 1'b1;
    wait_cycles(3);
    time_started = 1'b1;
    wait_cycles(3);
  endtask

  // TESTS
  initial begin
    int jump_cycles;
    logic [TIME_BITS-1:0] far;

    // DR-01: gap 4, window 8, two planes, u at 1000 and v at 1006
    start(2'd2, 8'd8, 18'd7812, 24'd256, '0);
    set_horizons(62'd1000, 62'd879, 62'd1005);
    add_survivor(0, 62'd1000, 62'd1010);
    wait_cycles(30);
    check("DR-01 u waits for the open v cluster", 64'(kept_log.size()), 64'd0);
    check("DR-01 pending time", 64'(pending_time), 64'd1000);
    horizon_set[2] = 62'd1010;
    wait_cycles(30);
    check("DR-01 u still waits on v alone", 64'(kept_log.size()), 64'd0);
    add_survivor(1, 62'd1006, 62'd1011);
    wait_cycles(30);
    check_kept(0, 62'd1000, 0, "DR-01 u");
    check("DR-01 v waits for the u and x horizons", 64'(kept_log.size()), 64'd0);
    set_horizons(62'd1100, 62'd1100, 62'd1100);
    wait_cycles(30);
    check_kept(1, 62'd1006, 0, "DR-01 v");
    add_survivor(2, 62'd1200, 62'd1300);
    wait_cycles(10);
    set_horizons(62'd1400, 62'd1400, 62'd1400);
    wait_cycles(30);
    check("DR-01 lone x survivor dropped", 64'(kept_log.size()), 64'd0);
    check("DR-01 pending time empty", 64'(pending_time), 64'h3FFF_FFFF_FFFF_FFFF);
    check("DR-01 coincidence idle", 64'(coincidence_idle), 64'd1);

    // Survivors near a bin end: W 20, bin [0, 8000), u at 7995 and v at 7998
    start(2'd2, 8'd20, 18'd8000, 24'd2, '0);
    set_horizons(62'd7900, 62'd7990, 62'd7900);
    add_survivor(0, 62'd7995, 62'd9000);
    wait_cycles(5);
    horizon_set[2] = 62'd9000;
    wait_cycles(30);
    check("bin end: bin still open", 64'(bin_start), 64'd0);
    // The v horizon jumps at the edge that hands over its survivor
    add_survivor(1, 62'd7998, 62'd9000);
    wait_cycles(60);
    check_kept(0, 62'd7995, 0, "bin end u");
    check_kept(1, 62'd7998, 0, "bin end v");
    check("bin end: one candidate", 64'(candidates.size()), 64'd1);
    if (candidates.size() != 0) begin
      check("bin end: candidate bin start", 64'(candidates[0][55:24]), 64'd0);
      check("bin end: candidate sum", 64'(candidates[0][23:0]), 64'd2);
      void'(candidates.pop_front());
    end
    check("bin end: burst sum", 64'(burst_sum), 64'd2);
    check("bin end: next bin start", 64'(bin_start), 64'd8000);

    // Large timestamp jump: 256 empty bins one by one, then steps over the rest
    far = 62'd1_000_000_000_000;
    set_horizons(far, far, far);
    jump_cycles = 0;
    wait_cycles(5);
    while (!(burst_idle && u_burst.open_end == far) && jump_cycles < 5000) begin
      @(posedge core_clk);
      jump_cycles++;
    end
    $display("INFO jump to %0d took %0d cycles", far, jump_cycles);
    if (jump_cycles >= 2000) begin
      $display("FAIL jump: %0d cycles, the counter steps bin by bin", jump_cycles);
      errors++;
    end
    check("jump: open bin start", 64'(bin_start), 64'(32'(far - 62'd8000)));
    check("jump: open bin end", 64'(u_burst.open_end), 64'(far));
    check("jump: sum back to zero", 64'(burst_sum), 64'd0);
    check("jump: no candidate", 64'(candidates.size()), 64'd0);

    // Counting resumes after the jump with the ring read as zero
    add_survivor(0, far + 62'd100, far + 62'd200);
    add_survivor(1, far + 62'd104, far + 62'd200);
    wait_cycles(10);
    set_horizons(far + 62'd9000, far + 62'd9000, far + 62'd9000);
    wait_cycles(60);
    check_kept(0, far + 62'd100, 0, "after jump u");
    check_kept(1, far + 62'd104, 0, "after jump v");
    check("after jump: one candidate", 64'(candidates.size()), 64'd1);
    if (candidates.size() != 0) begin
      check("after jump: candidate bin start", 64'(candidates[0][55:24]), 64'(32'(far)));
      check("after jump: candidate sum", 64'(candidates[0][23:0]), 64'd2);
    end

    // Full buffer: five u survivors while v stays open, the least is decided on what is known
    start(2'd2, 8'd8, 18'd7812, 24'd256, '0);
    set_horizons(62'd2000, 62'd1000, 62'd3000);
    for (int index = 0; index < 5; index++) begin
      add_survivor(0, 62'd2000 + 62'(index), 62'd2000 + 62'(index));
    end
    wait_cycles(80);
    check("full buffer: one forced decision", 64'(forced_pulses), 64'd1);
    check("full buffer: fifth survivor taken", 64'(queued(0)), 64'd0);
    check("full buffer: forced survivor not kept", 64'(kept_log.size()), 64'd0);
    check("full buffer: pending time", 64'(pending_time), 64'd2001);

    // Window change: the near bits of waiting entries are computed again
    start(2'd2, 8'd4, 18'd7812, 24'd256, '0);
    set_horizons(62'd500, 62'd500, 62'd500);
    add_survivor(0, 62'd1000, 62'd1000);
    add_survivor(1, 62'd1006, 62'd1006);
    wait_cycles(10);
    window = 8'd8;
    wait_cycles(30);
    set_horizons(62'd1100, 62'd1100, 62'd1100);
    wait_cycles(60);
    check_kept(0, 62'd1000, 0, "window change u");
    check_kept(1, 62'd1006, 0, "window change v");
    check("no further kept survivors", 64'(kept_log.size()), 64'd0);

    // Burst with one plane required: 20 survivors of u on consecutive cycles while the other
    // planes lag, all kept at once and counted when the bin closes
    start(2'd1, 8'd16, 18'd7812, 24'd20, '0);
    set_horizons(62'd1000, 62'd0, 62'd0);
    for (int index = 0; index < 20; index++) begin
      add_survivor(0, 62'd1000 + 62'(10 * index), 62'd1000 + 62'(10 * index + 10));
    end
    wait_cycles(40);
    $display("INFO N=1 burst: 20 survivors accepted in %0d cycles, last record %0d cycles after the first accept",
             last_accept - first_accept + 1, last_kept - first_accept);
    check("N=1 burst: all accepted", 64'(accepted), 64'd20);
    check("N=1 burst: accepted at one a cycle", 64'(last_accept - first_accept + 1 <= 22), 64'd1);
    check("N=1 burst: all kept", 64'(kept_log.size()), 64'd20);
    check("N=1 burst: none forced", 64'(forced_pulses), 64'd0);
    for (int index = 0; index < 20; index++) begin
      check_kept(0, 62'd1000 + 62'(10 * index), 0, "N=1 burst");
    end
    set_horizons(62'd9000, 62'd9000, 62'd9000);
    wait_cycles(60);
    check("N=1 burst: one candidate", 64'(candidates.size()), 64'd1);
    if (candidates.size() != 0) begin
      check("N=1 burst: candidate sum", 64'(candidates[0][23:0]), 64'd20);
    end
    check("N=1 burst: pending time empty", 64'(pending_time), 64'h3FFF_FFFF_FFFF_FFFF);

    // Burst with two planes required: ten u and v pairs 3 ticks apart on consecutive cycles, each
    // horizon following its own plane's next survivor and x far ahead
    start(2'd2, 8'd8, 18'd7812, 24'd20, '0);
    set_horizons(62'd1000, 62'd1003, 62'd100000);
    for (int index = 0; index < 10; index++) begin
      add_survivor(0, 62'd1000 + 62'(100 * index), (index == 9) ? 62'd3000 : 62'd1100 + 62'(100 * index));
      add_survivor(1, 62'd1003 + 62'(100 * index), (index == 9) ? 62'd3000 : 62'd1103 + 62'(100 * index));
    end
    wait_cycles(400);
    $display("INFO N=2 burst: 20 survivors accepted in %0d cycles, last record %0d cycles after the first accept",
             last_accept - first_accept + 1, last_kept - first_accept);
    check("N=2 burst: all accepted", 64'(accepted), 64'd20);
    check("N=2 burst: all kept", 64'(kept_log.size()), 64'd20);
    check("N=2 burst: none forced", 64'(forced_pulses), 64'd0);
    for (int index = 0; index < 10; index++) begin
      check_kept(0, 62'd1000 + 62'(100 * index), 0, "N=2 burst u");
      check_kept(1, 62'd1003 + 62'(100 * index), 0, "N=2 burst v");
    end
    set_horizons(62'd9000, 62'd9000, 62'd100000);
    wait_cycles(60);
    check("N=2 burst: one candidate", 64'(candidates.size()), 64'd1);
    if (candidates.size() != 0) begin
      check("N=2 burst: candidate sum", 64'(candidates[0][23:0]), 64'd20);
    end
    check("N=2 burst: coincidence idle", 64'(coincidence_idle), 64'd1);

    // Narrowest bins while the horizons lag: 60 survivors one plane required and W 20, 30 in the
    // last 90 ticks of bin [0, 7812) and 30 in the first 88 ticks of the next. The later 30 wait in
    // the next-bin counter until the first bin closes, which needs every horizon at 7832.
    start(2'd1, 8'd20, 18'd7812, 24'd30, '0);
    set_horizons(62'd7700, 62'd7700, 62'd7700);
    for (int index = 0; index < 60; index++) begin
      add_survivor(index % 3, 62'd7722 + 62'(3 * index), 62'd7700);
    end
    wait_cycles(200);
    $display("INFO narrow bins: 60 survivors accepted in %0d cycles", last_accept - first_accept + 1);
    check_bin("narrow bins: all accepted", 64'(accepted), 64'd60);
    check_bin("narrow bins: accepted at one a cycle", 64'(last_accept - first_accept + 1 <= 64), 64'd1);
    check_bin("narrow bins: all kept", 64'(kept_log.size()), 64'd60);
    check_bin("narrow bins: no candidate yet", 64'(candidates.size()), 64'd0);
    check_bin("narrow bins: open bin count", 64'(u_burst.open_count), 64'd30);
    check_bin("narrow bins: next-bin count", 64'(u_burst.next_count), 64'd30);
    set_horizons(62'd7831, 62'd7831, 62'd7831);
    wait_cycles(60);
    check_bin("narrow bins: open at end + W - 1", 64'(bin_start), 64'd0);
    set_horizons(62'd7832, 62'd7832, 62'd7831);
    wait_cycles(60);
    check_bin("narrow bins: open while x is at end + W - 1", 64'(bin_start), 64'd0);
    horizon_set[2] = 62'd7832;
    wait_cycles(60);
    check_bin("narrow bins: closed at end + W", 64'(bin_start), 64'd7812);
    check_bin("narrow bins: one candidate", 64'(candidates.size()), 64'd1);
    if (candidates.size() != 0) begin
      check_bin("narrow bins: candidate bin start", 64'(candidates[0][55:24]), 64'd0);
      check_bin("narrow bins: candidate sum", 64'(candidates[0][23:0]), 64'd30);
    end
    check_bin("narrow bins: burst sum after the first close", 64'(burst_sum), 64'd30);
    check_bin("narrow bins: held counts open the next bin", 64'(u_burst.open_count), 64'd30);
    check_bin("narrow bins: next-bin count cleared", 64'(u_burst.next_count), 64'd0);
    set_horizons(62'd15644, 62'd15644, 62'd15644);
    wait_cycles(60);
    check_bin("narrow bins: second bin closed", 64'(bin_start), 64'd15624);
    check_bin("narrow bins: burst sum", 64'(burst_sum), 64'd60);
    check_bin("narrow bins: no second candidate", 64'(candidates.size()), 64'd1);
    check_bin("narrow bins: burst counter idle", 64'(burst_idle), 64'd1);

    // One plane required behind a slow arbiter, which takes a record every fifth cycle: with the
    // ring full of sent entries, the survivors follow one another with no idle cycle at the arbiter
    start(2'd1, 8'd16, 18'd7812, 24'd256, '0);
    set_horizons(62'd100, 62'd100, 62'd100);
    for (int index = 0; index < 12; index++) begin
      add_survivor(index % 3, 62'd200 + 62'(index), 62'd100);
    end
    wait_cycles(40);
    kept_log.delete();
    arbiter_pace = 1'b1;
    arbiter_records = 6;
    for (int index = 0; index < 6; index++) begin
      add_survivor(index % 3, 62'd300 + 62'(index), 62'd100);
    end
    wait_cycles(120);
    arbiter_pace = 1'b0;
    check("slow arbiter: all kept", 64'(kept_log.size()), 64'd6);
    check("slow arbiter: no idle cycle while survivors wait", 64'(arbiter_gaps), 64'd0);

    // Next-bin counter with the horizons at 7700: 12 survivors in the last ticks of bin [0, 7812),
    // 40 in the first 1,024 ticks of the next bin, held in the next-bin counter, and 60 past the
    // count limit at 8836, which wait in the ring and in their sources. When the bin closes the
    // held counts open the next bin and the waiting survivors follow into it.
    start(2'd1, 8'd16, 18'd7812, 24'd1000, '0);
    set_horizons(62'd7700, 62'd7700, 62'd7700);
    for (int index = 0; index < 12; index++) begin
      add_survivor(index % 3, 62'd7800 + 62'(index), 62'd7700);
    end
    for (int index = 0; index < 40; index++) begin
      add_survivor(index % 3, 62'd7812 + 62'(25 * index), 62'd7700);
    end
    for (int index = 0; index < 60; index++) begin
      add_survivor(index % 3, 62'd8836 + 62'(index), 62'd7700);
    end
    wait_cycles(300);
    $display("INFO next bin: %0d of 112 survivors accepted while the horizons lag", accepted);
    check_bin("next bin: survivors past the count limit wait", 64'(accepted < 112), 64'd1);
    check_bin("next bin: every accepted survivor kept", 64'(kept_log.size()), 64'(accepted));
    check_bin("next bin: count limit", 64'(count_limit), 64'd8836);
    check_bin("next bin: pending time", 64'(pending_time), 64'd8836);
    check_bin("next bin: open bin count", 64'(u_burst.open_count), 64'd12);
    check_bin("next bin: next-bin count", 64'(u_burst.next_count), 64'd40);
    check_bin("next bin: first bin open", 64'(bin_start), 64'd0);
    foreach (sources[index]) begin
      sources[index].horizon_after = 62'd7828;
    end
    set_horizons(62'd7828, 62'd7828, 62'd7828);
    wait_cycles(400);
    check_bin("next bin: all accepted", 64'(accepted), 64'd112);
    check_bin("next bin: all kept", 64'(kept_log.size()), 64'd112);
    check_bin("next bin: first bin closed", 64'(bin_start), 64'd7812);
    check_bin("next bin: burst sum after the first close", 64'(burst_sum), 64'd12);
    check_bin("next bin: held and waiting counts in the open bin", 64'(u_burst.open_count), 64'd100);
    check_bin("next bin: next-bin count after the close", 64'(u_burst.next_count), 64'd0);
    check_bin("next bin: pending time empty", 64'(pending_time), 64'h3FFF_FFFF_FFFF_FFFF);
    check_bin("next bin: count limit after the close", 64'(count_limit), 64'd16648);
    set_horizons(62'd15640, 62'd15640, 62'd15640);
    wait_cycles(60);
    check_bin("next bin: second bin closed", 64'(bin_start), 64'd15624);
    check_bin("next bin: burst sum after the second close", 64'(burst_sum), 64'd112);

    // Counts in the close cycle: 90 survivors from 23452, one a cycle, each plane's horizon
    // following its own survivors. Bin [15624, 23436) closes while their counts arrive, so one
    // arrives in the close cycle and must open the new bin with the held ones.
    close_cycle_counts = 0;
    for (int index = 0; index < 90; index++) begin
      add_survivor(index % 3, 62'd23452 + 62'(index), 62'd23452 + 62'(index));
    end
    wait_cycles(200);
    $display("INFO next bin: %0d next-bin counts in a close cycle", close_cycle_counts);
    check_bin("next bin: a count in the close cycle", 64'(close_cycle_counts != 0), 64'd1);
    check_bin("next bin: all accepted after the close", 64'(accepted), 64'd202);
    check_bin("next bin: empty bin closed", 64'(bin_start), 64'd23436);
    check_bin("next bin: burst sum after the empty bin", 64'(burst_sum), 64'd112);
    check_bin("next bin: every count in the new bin", 64'(u_burst.open_count), 64'd90);
    set_horizons(62'd31264, 62'd31264, 62'd31264);
    wait_cycles(60);
    check_bin("next bin: fourth bin closed", 64'(bin_start), 64'd31248);
    check_bin("next bin: burst sum", 64'(burst_sum), 64'd202);
    check_bin("next bin: no candidate", 64'(candidates.size()), 64'd0);
    check_bin("next bin: burst counter idle", 64'(burst_idle), 64'd1);

    $display("INFO %0d bin checks", bin_checks);
    if (errors != 0) begin
      $fatal(1, "FAIL coincidence_burst_tb: %0d mismatches", errors);
    end
    $display("PASS coincidence_burst_tb");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL coincidence_burst_tb: time-out");
  end

endmodule
