// Unit testbench of the burst counter: every count in its own bin, held next-bin counts and the empty-bin skip.
`timescale 1ns / 1ps

module burst_tb;
  import lect_pkg::*;

  localparam longint unsigned NARROWEST = 7812;
  localparam longint unsigned WIDEST = 195312;
  localparam longint unsigned FAR = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int BIN_MAX = 65535;

  logic                 core_clk = 1'b0;
  logic                 core_reset_n = 1'b0;
  logic                 count_valid = 1'b0;
  logic [TIME_BITS-1:0] count_time = '0;
  logic                 count_ready;
  logic [TIME_BITS-1:0] pending_time = '1;
  logic [TIME_BITS-1:0] horizon [PLANES];
  logic [7:0]           window = 8'd16;
  logic [17:0]          bin_width = 18'(NARROWEST);
  logic [23:0]          burst_threshold = 24'd256;
  logic [TIME_BITS-1:0] stream_time = '0;
  logic                 time_started = 1'b0;
  logic                 candidate_valid;
  logic [31:0]          candidate_start;
  logic [23:0]          candidate_sum;
  logic                 candidate_ready = 1'b1;
  logic [23:0]          burst_sum;
  logic [31:0]          bin_start;
  logic [TIME_BITS-1:0] count_limit;
  logic                 idle;

  always #3.623 core_clk = ~core_clk;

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
    .idle            (idle)
  );

  // MUTANTS
  // +mutant=drop_next loses every count at or past the open end on its way in. +mutant=skip_held
  // lets the empty-bin skip start while a next-bin count is held. Both must make the bench fail.
  string mutant = "none";

  initial begin
    void'($value$plusargs("mutant=%s", mutant));
    if (mutant != "none") begin
      // The testbench's own checks must catch the mutant, not the unit's assertions
      $assertoff(0, u_burst);
    end
    if (mutant == "skip_held") begin
      force u_burst.skip_ready = (u_burst.empty_run == 9'd256) & (u_burst.open_count == 16'd0) & ~u_burst.count_valid
                                 & (u_burst.open_width == u_burst.bin_width);
    end
  end

  int errors = 0;
  int cycle = 0;

  task automatic fail(string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // SURVIVORS
  // A stand-in for coincidence. Every survivor below the front is released into the pending
  // queue, in time order, and no horizon passes the front, so no survivor appears below a bin
  // that may already have closed. A pending survivor is handed over only below the count limit
  // seen at the edge, and pending_time is the least pending time not handed over.
  longint unsigned survivors [$];     // every survivor of the section, sorted
  longint unsigned future [$];        // not yet released
  longint unsigned pending [$];       // released, not handed over
  longint unsigned front = 0;
  longint unsigned horizon_target [PLANES];
  int              take_percent = 70;
  bit              pending_lag = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge core_clk) begin
    automatic int index = -1;
    automatic int window_size;
    automatic longint unsigned limit = 64'(count_limit);
    automatic longint unsigned least;

    while (future.size() != 0 && future[0] < front) begin
      pending.push_back(future.pop_front());
    end

    count_valid <= 1'b0;
    if (core_reset_n && pending.size() != 0 && $urandom_range(99) < take_percent) begin
      window_size = (pending.size() < 12) ? pending.size() : 12;
      index = $urandom_range(window_size - 1);
      if (pending[index] >= limit) begin
        index = (pending[0] < limit) ? 0 : -1;
      end
    end
    if (index >= 0) begin
      if (mutant == "drop_next" && pending[index] >= 64'(u_burst.open_end)) begin
        count_valid <= 1'b0;
      end else begin
        count_valid <= 1'b1;
      end
      count_time <= TIME_BITS'(pending[index]);
      pending.delete(index);
    end

    least = (pending.size() != 0) ? pending[0] : FAR;
    if (!(pending_lag && $urandom_range(3) != 0 && 64'(pending_time) < least)) begin
      pending_time <= TIME_BITS'(least);
    end

    for (int plane = 0; plane < PLANES; plane++) begin
      if (horizon_target[plane] > front) begin
        horizon_target[plane] = front;
      end
      if (64'(horizon[plane]) < horizon_target[plane]) begin
        horizon[plane] <= TIME_BITS'(horizon_target[plane]);
      end
    end
  end

  // REFERENCE
  // Each close is checked against the survivors that lie in the closing bin, and each jump against
  // the survivors in the bins it passes over. The ring and the running sum are modelled from the
  // expected counts.
  longint unsigned expected_start;
  longint unsigned expected_width;
  bit              started = 1'b0;     // a section has set the first bin
  int              ring [256];
  int              ring_pointer = 0;
  int              ring_filled = 0;
  longint          reference_sum = 0;
  logic [55:0]     expected_candidates [$];
  longint unsigned closing_queue [$];

  int closes = 0;
  int jumps = 0;
  int next_counts = 0;                // counts that arrived at or past the open end
  int closes_with_held = 0;           // closes with a held next-bin count
  int close_cycle_counts = 0;         // counts that arrived in a close cycle
  int held_at_width_change = 0;
  int held_with_empty_run = 0;        // cycles with a held count while the ring is all empty
  int most_held = 0;
  longint unsigned farthest = 0;      // greatest distance of a next-bin count past the open end

  function automatic int lower_index(longint unsigned value);
    int low = 0;
    int high = survivors.size();
    while (low < high) begin
      automatic int middle = (low + high) / 2;
      if (survivors[middle] < value) begin
        low = middle + 1;
      end else begin
        high = middle;
      end
    end
    return low;
  endfunction

  function automatic int survivors_in(longint unsigned first, longint unsigned last);
    return lower_index(last) - lower_index(first);
  endfunction

  logic [17:0] width_before = 18'(NARROWEST);

  always @(posedge core_clk) begin
    if (core_reset_n) begin
      if (u_burst.count_ahead) begin
        next_counts++;
        if (64'(count_time - u_burst.open_end) > farthest) begin
          farthest = 64'(count_time - u_burst.open_end);
        end
      end
      if (u_burst.next_count > 16'(most_held)) begin
        most_held = int'(u_burst.next_count);
      end
      if (u_burst.next_count != 16'd0 && u_burst.empty_run == 9'd256 && u_burst.open_count == 16'd0) begin
        held_with_empty_run++;
      end
      if (bin_width != width_before && u_burst.next_count != 16'd0) begin
        held_at_width_change++;
      end
      width_before <= bin_width;

      if (u_burst.close_go) begin
        automatic longint unsigned first = 64'(u_burst.open_start);
        automatic longint unsigned last = 64'(u_burst.open_end);
        automatic int expected = survivors_in(first, last);
        closes++;
        if (u_burst.next_count != 16'd0) begin
          closes_with_held++;
        end
        if (count_valid) begin
          close_cycle_counts++;
        end
        if (!started || first != expected_start) begin
          fail($sformatf("bin closed at start %0d, expected start %0d", first, expected_start));
        end
        if (last - first != expected_width) begin
          fail($sformatf("bin [%0d, %0d) is %0d wide, expected %0d", first, last, last - first, expected_width));
        end
        expected_start = last;
        expected_width = 64'(bin_width);
        closing_queue.push_back(64'((expected > BIN_MAX) ? BIN_MAX : expected));
        closing_queue.push_back(first);
      end

      if (u_burst.jump_go) begin
        automatic longint unsigned first = 64'(u_burst.open_start);
        automatic longint unsigned last = 64'(u_burst.boundary);
        jumps++;
        if (first != expected_start) begin
          fail($sformatf("jump from %0d, expected start %0d", first, expected_start));
        end
        if (survivors_in(first, last) != 0) begin
          fail($sformatf("jump from %0d to %0d passes over %0d survivors", first, last, survivors_in(first, last)));
        end
        if (reference_sum != 0 || ring_filled != 256) begin
          fail("jump while the reference ring holds counts");
        end
        if ((last - first) % expected_width != 0) begin
          fail($sformatf("jump of %0d ticks is not a whole number of %0d-tick bins", last - first, expected_width));
        end
        expected_start = last;
      end

      // The ring write carries the closing count two cycles after the close
      if (u_burst.stage_write) begin
        automatic longint unsigned expected_count = closing_queue.pop_front();
        automatic longint unsigned first = closing_queue.pop_front();
        automatic int oldest = (ring_filled == 256) ? ring[ring_pointer] : 0;
        automatic longint sum_before = reference_sum;
        if (64'(u_burst.closing_count) != expected_count) begin
          fail($sformatf("bin at %0d counted %0d, expected %0d", first, u_burst.closing_count, expected_count));
        end
        reference_sum = reference_sum + longint'(expected_count) - longint'(oldest);
        ring[ring_pointer] = int'(expected_count);
        ring_pointer = (ring_pointer + 1) % 256;
        if (ring_filled < 256) begin
          ring_filled++;
        end
        if (sum_before < longint'(burst_threshold) && reference_sum >= longint'(burst_threshold)) begin
          expected_candidates.push_back({32'(first), 24'(reference_sum)});
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_reset_n && candidate_valid && candidate_ready) begin
      if (expected_candidates.size() == 0) begin
        fail($sformatf("candidate at %0d with sum %0d, none expected", candidate_start, candidate_sum));
      end else begin
        automatic logic [55:0] expected = expected_candidates.pop_front();
        if ({candidate_start, candidate_sum} != expected) begin
          fail($sformatf("candidate at %0d with sum %0d, expected %0d with %0d", candidate_start, candidate_sum,
                         expected[55:24], expected[23:0]));
        end
      end
    end
  end

  // HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic set_horizons(longint unsigned u, longint unsigned v, longint unsigned x);
    horizon_target[0] = u;
    horizon_target[1] = v;
    horizon_target[2] = x;
  endtask

  task automatic start(longint unsigned first_time, logic [7:0] new_window, logic [17:0] width,
                       logic [23:0] threshold);
    core_reset_n = 1'b0;
    time_started = 1'b0;
    future.delete();
    pending.delete();
    survivors.delete();
    expected_candidates.delete();
    closing_queue.delete();
    ring_pointer = 0;
    ring_filled = 0;
    reference_sum = 0;
    window = new_window;
    bin_width = width;
    burst_threshold = threshold;
    stream_time = TIME_BITS'(first_time);
    expected_start = first_time;
    expected_width = 64'(width);
    started = 1'b1;
    front = first_time;
    take_percent = 70;
    pending_lag = 1'b0;
    for (int plane = 0; plane < PLANES; plane++) begin
      horizon[plane] = TIME_BITS'(first_time);
      horizon_target[plane] = first_time;
    end
    closes = 0;
    jumps = 0;
    next_counts = 0;
    closes_with_held = 0;
    close_cycle_counts = 0;
    most_held = 0;
    farthest = 0;
    wait_cycles(3);
    core_reset_n = 1'b1;
    wait_cycles(3);
    time_started = 1'b1;
    wait_cycles(3);
  endtask

  task automatic add_survivors(longint unsigned times [$]);
    foreach (times[index]) begin
      survivors.push_back(times[index]);
      future.push_back(times[index]);
    end
    survivors.sort();
    future.sort();
  endtask

  // Moves the front and every horizon past the last survivor and its bin, then waits until the
  // counter has closed that bin
  task automatic drain(string name, int cycles_allowed);
    automatic longint unsigned last = (survivors.size() != 0) ? survivors[survivors.size() - 1] : front;
    automatic longint unsigned target = last + 2 * WIDEST + 300;
    automatic int waited = 0;
    front = target;
    set_horizons(target, target, target);
    while (!(future.size() == 0 && pending.size() == 0 && closing_queue.size() == 0 && idle
             && 64'(u_burst.open_start) > last && !candidate_valid) && waited < cycles_allowed) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= cycles_allowed) begin
      fail($sformatf("%s: not drained after %0d cycles (open start %0d, last survivor %0d, %0d pending)", name,
                     waited, u_burst.open_start, last, pending.size()));
    end
    if (expected_candidates.size() != 0) begin
      fail($sformatf("%s: %0d expected candidates not sent", name, expected_candidates.size()));
    end
    if (64'(burst_sum) != 64'(reference_sum)) begin
      fail($sformatf("%s: burst sum %0d, expected %0d", name, burst_sum, reference_sum));
    end
  endtask

  task automatic require_reached(string name, int count);
    if (count == 0) begin
      fail($sformatf("%s was never reached, so the section proves nothing", name));
    end
  endtask

  // TESTS
  initial begin
    longint unsigned times [$];
    longint unsigned base;
    longint unsigned survivor_time;
    longint unsigned bin_of_survivor;
    int jump_cycles;

    // Narrowest bins, random survivors crowded at bin ends and in the first 1,100 ticks of each
    // bin, horizons lagging by up to 3,000 ticks, one quiet gap of 2^30 ticks
    for (int round = 0; round < 2; round++) begin
      base = (round == 0) ? 64'd0 : 64'd1 << 40;
      start(base, (round == 0) ? 8'd16 : 8'd255, 18'(NARROWEST), 24'd40);
      pending_lag = 1'b1;
      times.delete();
      for (int bin = 1; bin < 120; bin++) begin
        automatic longint unsigned edge_time = base + 64'(bin) * NARROWEST;
        automatic longint unsigned gap = (bin >= 60) ? 64'd1 << 30 : 64'd0;
        for (int offset = -3; offset <= 3; offset++) begin
          times.push_back(gap + edge_time + 64'(offset));
        end
        for (int index = 0; index < 20; index++) begin
          times.push_back(gap + edge_time + 64'($urandom_range(1100)));
        end
        for (int index = 0; index < 5; index++) begin
          times.push_back(gap + edge_time - 64'($urandom_range(60)));
        end
        for (int index = 0; index < 4; index++) begin
          times.push_back(gap + edge_time + 64'($urandom_range(int'(NARROWEST) - 1)));
        end
      end
      add_survivors(times);
      while (future.size() != 0) begin
        @(posedge core_clk);
        if (future[0] > front + 64'd100000) begin
          front = future[0] - 64'd50;
        end else begin
          front = front + 64'($urandom_range(40));
        end
        for (int plane = 0; plane < PLANES; plane++) begin
          if ($urandom_range(7) == 0) begin
            automatic longint unsigned lag = 64'($urandom_range(3000));
            automatic longint unsigned proposal = (front > base + lag) ? front - lag : base;
            if (proposal > horizon_target[plane]) begin
              horizon_target[plane] = proposal;
            end
          end
        end
      end
      drain($sformatf("random round %0d", round), 200000);
      $display("INFO random round %0d: %0d survivors, %0d closes, %0d jumps, %0d next-bin counts, %0d closes with a held count, %0d counts in a close cycle, at most %0d held, farthest %0d past the open end",
               round, survivors.size(), closes, jumps, next_counts, closes_with_held, close_cycle_counts, most_held,
               farthest);
      require_reached("a count past the open end", next_counts);
      require_reached("a close with a held next-bin count", closes_with_held);
      require_reached("a count in a close cycle", close_cycle_counts);
      require_reached("a jump over empty bins", jumps);
    end

    // Width changes while a next-bin count is held: the held counts stay in the bin after the open
    // one, whatever width that bin takes
    start(64'd0, 8'd16, 18'(NARROWEST), 24'd1000);
    for (int step = 0; step < 6; step++) begin
      automatic logic [17:0] widths [6] = '{18'(WIDEST), 18'(NARROWEST), 18'd100000, 18'(NARROWEST), 18'd7813,
                                            18'(WIDEST)};
      automatic longint unsigned edge_time = 64'(u_burst.open_end);
      times.delete();
      for (int index = 0; index < 10; index++) begin
        times.push_back(edge_time + 64'(index * 100));
      end
      times.push_back(edge_time - 64'd1);
      add_survivors(times);
      // Hold plane x below the open end so that the bin stays open while its successor fills
      set_horizons(edge_time + 64'd2000, edge_time + 64'd2000, edge_time - 64'd100);
      front = edge_time + 64'd1100;
      wait_cycles(60);
      bin_width = widths[step];
      wait_cycles(10);
      set_horizons(edge_time + 64'd2000, edge_time + 64'd2000, edge_time + 64'd2000);
      front = edge_time + 64'd2000;
      wait_cycles(40);
      front = edge_time + 64'd1100 + 64'(widths[step]) + 64'd400;
      set_horizons(front, front, front);
      wait_cycles(60);
    end
    drain("width changes", 20000);
    $display("INFO width changes: %0d width writes with a held count", held_at_width_change);
    require_reached("a width change with a held next-bin count", held_at_width_change);

    // Saturation: 65,600 counts for the bin after the open one while the open bin is held
    start(64'd0, 8'd16, 18'(NARROWEST), 24'd70000);
    times.delete();
    for (int index = 0; index < 65600; index++) begin
      times.push_back(NARROWEST + 64'(index % 1000));
    end
    add_survivors(times);
    set_horizons(64'd9000, 64'd9000, 64'd100);
    take_percent = 100;
    front = 64'd9000;
    wait_cycles(66000);
    $display("INFO saturation: %0d held before the close", u_burst.next_count);
    if (u_burst.next_count != 16'hFFFF) begin
      fail($sformatf("saturation: next-bin count %0d, expected 65535", u_burst.next_count));
    end
    drain("saturation", 20000);

    // RV2-2: quiet until 2^40, then a kept survivor at 2^40 + 50. The survivor waits past the
    // count limit and bounds the skip, and its bin closes within a few thousand cycles.
    for (int round = 0; round < 2; round++) begin
      start(64'd0, 8'd16, 18'(NARROWEST), 24'd1);
      survivor_time = (64'd1 << 40) + 64'd50;
      bin_of_survivor = (survivor_time / NARROWEST) * NARROWEST;
      if (round == 1) begin
        // The skip is already under way when the survivor arrives
        front = 64'd1 << 40;
        set_horizons(front, front, front);
        wait_cycles(400);
      end
      times.delete();
      times.push_back(survivor_time);
      add_survivors(times);
      front = survivor_time + 64'd1;
      set_horizons(survivor_time - 64'd10, survivor_time - 64'd10, survivor_time - 64'd10);
      jump_cycles = 0;
      while (u_burst.open_start != TIME_BITS'(bin_of_survivor) && jump_cycles < 20000) begin
        @(posedge core_clk);
        jump_cycles++;
      end
      $display("INFO RV2-2 round %0d: the survivor's bin opened after %0d cycles, %0d closes, %0d jumps", round,
               jump_cycles, closes, jumps);
      if (jump_cycles >= 5000) begin
        fail($sformatf("RV2-2 round %0d: %0d cycles to reach the survivor's bin", round, jump_cycles));
      end
      front = survivor_time + 64'(NARROWEST) + 64'd100;
      set_horizons(front, front, front);
      drain($sformatf("RV2-2 round %0d", round), 20000);
    end

    // A count held for the bin after the open one while 256 empty closes have cleared the ring:
    // the skip must wait, and the count must land in its own bin
    start(64'd0, 8'd16, 18'(NARROWEST), 24'd1);
    take_percent = 100;
    held_with_empty_run = 0;
    survivor_time = 64'd257 * NARROWEST + 64'd10;
    times.delete();
    times.push_back(survivor_time);
    add_survivors(times);
    front = survivor_time + 64'd100;
    set_horizons(front, front, 64'd256 * NARROWEST + 64'd100);
    wait_cycles(3000);
    $display("INFO held count with an empty ring: %0d cycles, open start %0d", held_with_empty_run, u_burst.open_start);
    require_reached("a held count while the ring is empty", held_with_empty_run);
    set_horizons(front, front, front);
    drain("held count with an empty ring", 20000);

    // A horizon that falls back: every plane passes the open end plus W while a survivor below the
    // end is still pending, then plane v drops below the end again. The counter must report idle
    // with the bin open, and close it once the survivor is counted and v's horizon has returned.
    start(64'd0, 8'd16, 18'(NARROWEST), 24'd1000);
    take_percent = 0;
    survivor_time = NARROWEST - 64'd20;
    times.delete();
    times.push_back(survivor_time);
    add_survivors(times);
    front = NARROWEST + 64'd200;
    set_horizons(front, front, front);
    wait_cycles(40);
    if (u_burst.passed != 3'b111 || idle) begin
      fail($sformatf("falling horizon: passes %b and idle %b with every horizon past the end", u_burst.passed, idle));
    end
    set_horizons(front, NARROWEST - 64'd100, front);
    horizon[1] = TIME_BITS'(NARROWEST - 64'd100);
    wait_cycles(40);
    if (!idle || u_burst.open_start != '0) begin
      fail($sformatf("falling horizon: idle %b and open start %0d with plane v below the end", idle, u_burst.open_start));
    end
    take_percent = 100;
    set_horizons(front, front, front);
    drain("falling horizon", 20000);

    // Top of the stream time: the counter settles on the last bin that the horizons allow, and an
    // end, probe or reach past 2^62 - 1 never passes. The third round's first bin ends past the top.
    for (int round = 0; round < 3; round++) begin
      automatic longint unsigned first = (round == 2) ? FAR - 64'd100 : (64'd1 << 61) + 64'd12345;
      automatic longint unsigned highest = (round == 0) ? (64'd1 << 62) - (64'd1 << 20) : FAR;
      automatic longint unsigned expected_open = first;
      automatic int settle_cycles = 0;
      if (highest - 64'd16 >= first + NARROWEST) begin
        expected_open = first + ((highest - 64'd16 - first) / NARROWEST) * NARROWEST;
      end
      start(first, 8'd16, 18'(NARROWEST), 24'd1);
      front = highest;
      set_horizons(highest, highest, highest);
      while (!(idle && 64'(u_burst.open_start) == expected_open) && settle_cycles < 20000) begin
        @(posedge core_clk);
        settle_cycles++;
      end
      wait_cycles(500);
      $display("INFO top of time round %0d: open start %0d after %0d cycles, %0d closes, %0d jumps, idle %b", round,
               u_burst.open_start, settle_cycles, closes, jumps, idle);
      if (64'(u_burst.open_start) != expected_open || !idle) begin
        fail($sformatf("top of time round %0d: open start %0d and idle %b, expected %0d and idle", round,
                       u_burst.open_start, idle, expected_open));
      end
      if (burst_sum != 24'd0 || candidate_valid) begin
        fail($sformatf("top of time round %0d: burst sum %0d without survivors", round, burst_sum));
      end
    end

    if (errors != 0) begin
      $display("FAIL burst_tb: %0d mismatches (mutant %s)", errors, mutant);
    end else begin
      $display("PASS burst_tb (mutant %s)", mutant);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL burst_tb: time-out");
    $finish;
  end

endmodule
