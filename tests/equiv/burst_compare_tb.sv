// Compares the burst counter with a frozen revision of it on the same survivors, bin by bin.
`timescale 1ns / 1ps

module burst_compare_tb;
  import lect_pkg::*;

  localparam longint unsigned WIDEST = 195312;

  logic                 core_clk = 1'b0;
  logic                 core_reset_n = 1'b0;
  logic [TIME_BITS-1:0] horizon [PLANES];
  logic [7:0]           window = 8'd16;
  logic [17:0]          bin_width = 18'd7812;
  logic [23:0]          burst_threshold = 24'd40;
  logic [TIME_BITS-1:0] stream_time = '0;
  logic                 time_started = 1'b0;

  always #3.623 core_clk = ~core_clk;

  // UNITS
  // Each unit has its own source, since its count limit decides when counts are handed over
  logic                 count_valid [2];
  logic [TIME_BITS-1:0] count_time [2];
  logic                 count_ready [2];
  logic [TIME_BITS-1:0] pending_time [2];
  logic [TIME_BITS-1:0] count_limit [2];
  logic                 candidate_valid [2];
  logic [31:0]          candidate_start [2];
  logic [23:0]          candidate_sum [2];
  logic [23:0]          burst_sum [2];
  logic [31:0]          bin_start [2];
  logic                 idle [2];

  burst_counter u_new (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .count_valid     (count_valid[0]),
    .count_time      (count_time[0]),
    .count_ready     (count_ready[0]),
    .pending_time    (pending_time[0]),
    .horizon         (horizon),
    .window          (window),
    .bin_width       (bin_width),
    .burst_threshold (burst_threshold),
    .stream_time     (stream_time),
    .time_started    (time_started),
    .candidate_valid (candidate_valid[0]),
    .candidate_start (candidate_start[0]),
    .candidate_sum   (candidate_sum[0]),
    .candidate_ready (1'b1),
    .burst_sum       (burst_sum[0]),
    .bin_start       (bin_start[0]),
    .count_limit     (count_limit[0]),
    .idle            (idle[0])
  );

  burst_counter_frozen u_frozen (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .count_valid     (count_valid[1]),
    .count_time      (count_time[1]),
    .count_ready     (count_ready[1]),
    .pending_time    (pending_time[1]),
    .horizon         (horizon),
    .window          (window),
    .bin_width       (bin_width),
    .burst_threshold (burst_threshold),
    .stream_time     (stream_time),
    .time_started    (time_started),
    .candidate_valid (candidate_valid[1]),
    .candidate_start (candidate_start[1]),
    .candidate_sum   (candidate_sum[1]),
    .candidate_ready (1'b1),
    .burst_sum       (burst_sum[1]),
    .bin_start       (bin_start[1]),
    .count_limit     (count_limit[1]),
    .idle            (idle[1])
  );

  burst_source u_source_new (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .count_limit  (count_limit[0]),
    .open_end     (u_new.open_end),
    .count_valid  (count_valid[0]),
    .count_time   (count_time[0]),
    .pending_time (pending_time[0])
  );

  burst_source u_source_frozen (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .count_limit  (count_limit[1]),
    .open_end     (u_frozen.open_end),
    .count_valid  (count_valid[1]),
    .count_time   (count_time[1]),
    .pending_time (pending_time[1])
  );

  // MONITORS
  // Bins with a count and candidates, in order. Empty bins are left out, because how many are
  // closed one by one before the skip takes over depends on the pacing.
  logic [47:0] bins_new [$];
  logic [47:0] bins_frozen [$];
  logic [55:0] candidates_new [$];
  logic [55:0] candidates_frozen [$];
  int          errors = 0;
  int          compared_bins = 0;
  int          compared_candidates = 0;

  always @(posedge core_clk) begin
    if (core_reset_n) begin
      if (u_new.stage_write && u_new.closing_count != 16'd0) begin
        bins_new.push_back({u_new.closing_start, u_new.closing_count});
      end
      if (u_frozen.stage_write && u_frozen.closing_count != 16'd0) begin
        bins_frozen.push_back({u_frozen.closing_start, u_frozen.closing_count});
      end
      if (candidate_valid[0]) begin
        candidates_new.push_back({candidate_start[0], candidate_sum[0]});
      end
      if (candidate_valid[1]) begin
        candidates_frozen.push_back({candidate_start[1], candidate_sum[1]});
      end
    end
  end

  // HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  longint unsigned front = 0;
  longint unsigned horizon_target [PLANES];

  always @(posedge core_clk) begin
    u_source_new.front = front;
    u_source_frozen.front = front;
    for (int plane = 0; plane < PLANES; plane++) begin
      if (horizon_target[plane] > front) begin
        horizon_target[plane] = front;
      end
      if (64'(horizon[plane]) < horizon_target[plane]) begin
        horizon[plane] <= TIME_BITS'(horizon_target[plane]);
      end
    end
  end

  task automatic compare(string name);
    if (bins_new.size() != bins_frozen.size()) begin
      $display("FAIL %s: %0d bins with a count, the frozen unit %0d", name, bins_new.size(), bins_frozen.size());
      errors++;
    end
    while (bins_new.size() != 0 && bins_frozen.size() != 0) begin
      automatic logic [47:0] mine = bins_new.pop_front();
      automatic logic [47:0] theirs = bins_frozen.pop_front();
      compared_bins++;
      if (mine != theirs) begin
        $display("FAIL %s: bin at %0d counted %0d, the frozen unit's bin at %0d counted %0d", name, mine[47:16],
                 mine[15:0], theirs[47:16], theirs[15:0]);
        errors++;
      end
    end
    if (candidates_new.size() != candidates_frozen.size()) begin
      $display("FAIL %s: %0d candidates, the frozen unit %0d", name, candidates_new.size(), candidates_frozen.size());
      errors++;
    end
    while (candidates_new.size() != 0 && candidates_frozen.size() != 0) begin
      automatic logic [55:0] mine = candidates_new.pop_front();
      automatic logic [55:0] theirs = candidates_frozen.pop_front();
      compared_candidates++;
      if (mine != theirs) begin
        $display("FAIL %s: candidate at %0d with %0d, the frozen unit's at %0d with %0d", name, mine[55:24],
                 mine[23:0], theirs[55:24], theirs[23:0]);
        errors++;
      end
    end
    bins_new.delete();
    bins_frozen.delete();
    candidates_new.delete();
    candidates_frozen.delete();
    if (burst_sum[0] != burst_sum[1] || bin_start[0] != bin_start[1]) begin
      $display("FAIL %s: sum %0d and bin start %0d, the frozen unit %0d and %0d", name, burst_sum[0], bin_start[0],
               burst_sum[1], bin_start[1]);
      errors++;
    end
  endtask

  task automatic drain(string name, longint unsigned last);
    automatic longint unsigned target = last + 2 * WIDEST + 300;
    automatic int waited = 0;
    front = target;
    for (int plane = 0; plane < PLANES; plane++) begin
      horizon_target[plane] = target;
    end
    while (!(u_source_new.outstanding() == 0 && u_source_frozen.outstanding() == 0 && idle[0] && idle[1]
             && 64'(u_new.open_start) > last && 64'(u_frozen.open_start) > last) && waited < 400000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(20);
    if (waited >= 400000) begin
      $display("FAIL %s: not drained", name);
      errors++;
    end
    compare(name);
  endtask

  task automatic start(longint unsigned first_time);
    core_reset_n = 1'b0;
    time_started = 1'b0;
    u_source_new.clear();
    u_source_frozen.clear();
    stream_time = TIME_BITS'(first_time);
    front = first_time;
    for (int plane = 0; plane < PLANES; plane++) begin
      horizon[plane] = TIME_BITS'(first_time);
      horizon_target[plane] = first_time;
    end
    wait_cycles(3);
    core_reset_n = 1'b1;
    wait_cycles(3);
    time_started = 1'b1;
    wait_cycles(3);
  endtask

  // One stretch of random survivors over 40 bins from the open bin on, crowded at bin ends and in
  // the first 1,100 ticks of each bin, with a quiet gap of 2^28 ticks in the middle
  task automatic stretch(string name, int seed);
    automatic longint unsigned width = 64'(bin_width);
    automatic longint unsigned base = 64'(u_new.open_start);
    automatic longint unsigned times [$];
    automatic longint unsigned last = 0;
    void'($urandom(seed));
    for (int bin = 1; bin < 40; bin++) begin
      automatic longint unsigned edge_time = base + 64'(bin) * width + ((bin >= 20) ? 64'd1 << 28 : 64'd0);
      for (int index = 0; index < 8; index++) begin
        times.push_back(edge_time + 64'($urandom_range(1100)));
      end
      for (int index = 0; index < 3; index++) begin
        times.push_back(edge_time - 64'($urandom_range(60)));
      end
      for (int index = 0; index < 3; index++) begin
        times.push_back(edge_time + 64'($urandom_range(int'(width) - 1)));
      end
    end
    times.sort();
    foreach (times[index]) begin
      u_source_new.add(times[index]);
      u_source_frozen.add(times[index]);
    end
    last = times[times.size() - 1];
    while (u_source_new.future.size() != 0 || u_source_frozen.future.size() != 0) begin
      @(posedge core_clk);
      if (u_source_new.future.size() != 0 && u_source_new.future[0] > front + 64'd100000) begin
        front = u_source_new.future[0] - 64'd50;
      end else begin
        front = front + 64'($urandom_range(40));
      end
      for (int plane = 0; plane < PLANES; plane++) begin
        if ($urandom_range(7) == 0) begin
          automatic longint unsigned lag = 64'($urandom_range(3000));
          automatic longint unsigned proposal = (front > lag) ? front - lag : 0;
          if (proposal > horizon_target[plane]) begin
            horizon_target[plane] = proposal;
          end
        end
      end
    end
    drain(name, last);
  endtask

  // TESTS
  initial begin
    automatic logic [17:0] widths [5] = '{18'd7812, 18'd7813, 18'd8000, 18'd50000, 18'd195312};
    automatic logic [7:0] windows [3] = '{8'd0, 8'd16, 8'd255};
    automatic bit selftest = $test$plusargs("selftest");

    for (int round = 0; round < 3; round++) begin
      window = windows[round];
      bin_width = widths[round];
      burst_threshold = 24'(20 + 20 * round);
      start((round == 2) ? (64'd1 << 40) + 64'd12345 : 64'(round) * 64'd1000);
      if (selftest && round == 0) begin
        u_source_new.drop_one = 1'b1;
      end
      for (int part = 0; part < 5; part++) begin
        // Width writes take effect only once the stream before them is drained, as at ingress
        bin_width = widths[(round + part) % 5];
        wait_cycles(10);
        stretch($sformatf("round %0d part %0d, width %0d, W %0d", round, part, bin_width, window), 100 * round + part);
      end
    end

    $display("INFO %0d bins with a count and %0d candidates compared", compared_bins, compared_candidates);
    if (compared_bins == 0 || compared_candidates == 0) begin
      $display("FAIL burst_compare_tb: nothing compared");
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL burst_compare_tb: %0d differences", errors);
    end else begin
      $display("PASS burst_compare_tb");
    end
    $finish;
  end

  initial begin
    #50000000;
    $display("FAIL burst_compare_tb: time-out");
    $finish;
  end

endmodule
