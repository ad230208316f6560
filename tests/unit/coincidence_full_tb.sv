// Unit testbench of coincidence with its ring filled by survivors of the planes ahead.
`timescale 1ns / 1ps

module coincidence_full_tb;
  import lect_pkg::*;

  localparam logic [TIME_BITS-1:0] X_HORIZON = 62'd132071;
  localparam logic [TIME_BITS-1:0] HELD_LIMIT = 62'd133954;
  localparam logic [TIME_BITS-1:0] LATE_HORIZON = 62'd139400;
  localparam int STALL_CYCLES = 400;          // no survivor taken for this long ends the fill
  localparam int TAKE_CYCLES = 400;           // bound for the x survivor, about 33 ring turns
  localparam int DRAIN_CYCLES = 20000;

  logic                 core_clk = 1'b0;
  logic                 core_reset_n = 1'b0;
  logic [PLANES-1:0]    survivor_valid = '0;
  cluster_t             survivor [PLANES];
  logic [PLANES-1:0]    survivor_ready;
  logic [TIME_BITS-1:0] horizon [PLANES];
  logic [1:0]           planes_required = 2'd2;
  logic [7:0]           window = 8'd158;
  logic                 kept_valid;
  cluster_t             kept;
  logic [1:0]           kept_plane;
  logic                 kept_forced;
  logic                 kept_ready = 1'b1;
  logic                 count_valid;
  logic [TIME_BITS-1:0] count_time;
  logic                 count_ready = 1'b1;
  logic [TIME_BITS-1:0] count_limit = HELD_LIMIT;
  logic [TIME_BITS-1:0] pending_time;
  logic                 force_allowed = 1'b1;
  logic                 forced_event;
  logic                 idle;

  always #3.623 core_clk = ~core_clk;

  coincidence u_coincidence (.*);

  // SURVIVOR SOURCES
  // Each plane offers its survivors in time order, and its horizon is the tick of the next one,
  // because no later survivor of that plane can lie below it.
  typedef struct packed {
    logic [1:0]           plane;
    logic [TIME_BITS-1:0] corner_tick;
  } source_t;

  source_t              sources [$];
  logic [TIME_BITS-1:0] horizon_held [PLANES];

  function automatic int first_of(int plane);
    foreach (sources[index]) begin
      if (sources[index].plane == 2'(plane)) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int left_of(int plane);
    int count = 0;
    foreach (sources[index]) begin
      count += int'(sources[index].plane == 2'(plane));
    end
    return count;
  endfunction

  always @(negedge core_clk) begin
    for (int plane = 0; plane < PLANES; plane++) begin
      automatic int index = first_of(plane);
      survivor_valid[plane] <= core_reset_n && index >= 0;
      survivor[plane] <= '0;
      horizon[plane] <= horizon_held[plane];
      if (index >= 0) begin
        survivor[plane].corner_tick <= sources[index].corner_tick;
        survivor[plane].corner_wire <= 9'(100 * plane + 7);
        survivor[plane].charge_sum <= 17'(sources[index].corner_tick);
        survivor[plane].hit_count <= 5'd2;
        horizon[plane] <= sources[index].corner_tick;
      end
    end
  end

  int cycle = 0;
  int last_take = 0;
  int taken [PLANES] = '{0, 0, 0};

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    for (int plane = 0; plane < PLANES; plane++) begin
      if (survivor_valid[plane] && survivor_ready[plane]) begin
        sources.delete(first_of(plane));
        taken[plane]++;
        last_take = cycle;
      end
    end
  end

  // SINKS
  typedef struct packed {
    logic [1:0]           plane;
    logic [TIME_BITS-1:0] corner_tick;
    logic                 forced;
  } kept_entry_t;

  kept_entry_t          kept_log [$];
  logic [TIME_BITS-1:0] count_log [$];
  int                   forced_pulses = 0;

  always @(posedge core_clk) begin
    if (kept_valid && kept_ready) begin
      kept_log.push_back({kept_plane, kept.corner_tick, kept_forced});
    end
    if (count_valid && count_ready) begin
      count_log.push_back(count_time);
    end
    if (forced_event) begin
      forced_pulses++;
    end
  end

  int errors = 0;

  task automatic fail(string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // SCENARIO
  // u and v survivors enter until neither has been taken for STALL_CYCLES, then the x survivor at
  // x's horizon is offered and must enter within TAKE_CYCLES. The x horizon and the count limit
  // then move past every survivor, and everything must drain.
  task automatic scenario(string name, logic [7:0] width, logic [TIME_BITS-1:0] u_ticks [$],
                          logic [TIME_BITS-1:0] v_ticks [$]);
    int waited;
    int kept_of [PLANES];
    int errors_before;
    logic [TIME_BITS-1:0] all_ticks [$];
    int with_partner;
    int kept_with_partner;
    int forced_kept;

    errors_before = errors;
    core_reset_n = 1'b0;
    sources.delete();
    window = width;
    count_limit = HELD_LIMIT;
    horizon_held[0] = LATE_HORIZON;
    horizon_held[1] = LATE_HORIZON;
    horizon_held[2] = X_HORIZON;
    foreach (u_ticks[index]) begin
      sources.push_back({2'd0, u_ticks[index]});
    end
    foreach (v_ticks[index]) begin
      sources.push_back({2'd1, v_ticks[index]});
    end
    repeat (4) @(posedge core_clk);
    kept_log.delete();
    count_log.delete();
    forced_pulses = 0;
    foreach (taken[plane]) begin
      taken[plane] = 0;
    end
    core_reset_n = 1'b1;
    last_take = cycle;
    repeat (4) @(posedge core_clk);

    // FILL
    while ((left_of(0) > 0 || left_of(1) > 0) && cycle - last_take < STALL_CYCLES) begin
      @(posedge core_clk);
    end
    $display("INFO %s: W %0d, u %0d and v %0d survivors, %0d u and %0d v taken, %0d kept, %0d forced",
             name, width, u_ticks.size(), v_ticks.size(), taken[0], taken[1], kept_log.size(), forced_pulses);

    // X SURVIVOR AT ITS OWN HORIZON
    sources.push_back({2'd2, X_HORIZON});
    waited = 0;
    @(posedge core_clk);
    while (taken[2] == 0 && waited < TAKE_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (taken[2] == 0) begin
      fail($sformatf("%s: x survivor at %0d with x horizon %0d and count limit %0d not taken within %0d cycles",
                     name, X_HORIZON, X_HORIZON, HELD_LIMIT, TAKE_CYCLES));
    end else begin
      $display("INFO %s: x survivor taken after %0d cycles", name, waited);
    end

    // RELEASE
    horizon_held[2] = LATE_HORIZON;
    count_limit = '1;
    repeat (30) @(posedge core_clk);
    waited = 0;
    while (!(idle && sources.size() == 0) && waited < DRAIN_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= DRAIN_CYCLES) begin
      fail($sformatf("%s: not idle %0d cycles after the release, left u %0d v %0d x %0d", name, DRAIN_CYCLES,
                     left_of(0), left_of(1), left_of(2)));
    end

    // Every kept survivor is counted once, and with its own tick
    foreach (kept_log[index]) begin
      automatic int found = -1;
      foreach (count_log[slot]) begin
        if (found < 0 && count_log[slot] == kept_log[index].corner_tick) begin
          found = slot;
        end
      end
      if (found < 0) begin
        fail($sformatf("%s: kept survivor %0d of plane %0d never counted", name, kept_log[index].corner_tick,
                       kept_log[index].plane));
      end else begin
        count_log.delete(found);
      end
    end
    foreach (count_log[slot]) begin
      fail($sformatf("%s: count at %0d without a kept survivor", name, count_log[slot]));
    end

    // Coincidence rule with N of 2. An unforced kept survivor has a partner, and every survivor with
    // a partner that was not kept must have been dropped by a forced decision.
    all_ticks = {u_ticks, v_ticks};
    with_partner = 0;
    kept_with_partner = 0;
    forced_kept = 0;
    foreach (all_ticks[index]) begin
      automatic int plane = (index < u_ticks.size()) ? 0 : 1;
      automatic logic partner = 1'b0;
      automatic int copies = 0;
      foreach (all_ticks[other]) begin
        automatic int other_plane = (other < u_ticks.size()) ? 0 : 1;
        if (other_plane != plane && all_ticks[other] + 62'(width) >= all_ticks[index]
            && all_ticks[index] + 62'(width) >= all_ticks[other]) begin
          partner = 1'b1;
        end
      end
      foreach (kept_log[entry]) begin
        if (kept_log[entry].plane == 2'(plane) && kept_log[entry].corner_tick == all_ticks[index]) begin
          copies++;
          if (!partner && !kept_log[entry].forced) begin
            fail($sformatf("%s: survivor %0d of plane %0d kept without a partner", name, all_ticks[index], plane));
          end
        end
      end
      if (copies > 1) begin
        fail($sformatf("%s: survivor %0d of plane %0d kept %0d times", name, all_ticks[index], plane, copies));
      end
      with_partner += int'(partner);
      kept_with_partner += int'(partner && copies > 0);
      if (partner && copies == 0) begin
        $display("INFO %s: survivor %0d of plane %0d dropped with a partner", name, all_ticks[index], plane);
      end
    end
    foreach (kept_log[entry]) begin
      forced_kept += int'(kept_log[entry].forced);
    end
    if (with_partner - kept_with_partner > forced_pulses - forced_kept) begin
      fail($sformatf("%s: %0d survivors with a partner dropped, but only %0d forced decisions dropped one", name,
                     with_partner - kept_with_partner, forced_pulses - forced_kept));
    end

    foreach (kept_of[plane]) begin
      kept_of[plane] = 0;
    end
    foreach (kept_log[index]) begin
      kept_of[kept_log[index].plane]++;
    end
    $display("INFO %s: %s, taken u %0d v %0d x %0d, kept u %0d v %0d x %0d, forced %0d", name,
             errors == errors_before ? "passed" : "FAILED", taken[0], taken[1], taken[2], kept_of[0], kept_of[1],
             kept_of[2], forced_pulses);
  endtask

  // TESTS
  localparam int DRAWN = 8;

  initial begin
    logic [TIME_BITS-1:0] u_ticks [$];
    logic [TIME_BITS-1:0] v_ticks [$];
    logic [7:0]           widths [3] = '{8'd158, 8'd255, 8'd100};

    // The ring's contents at the hang, and two later survivors of each plane
    u_ticks = '{62'd136312, 62'd136576, 62'd137951, 62'd138104, 62'd138341, 62'd138452, 62'd138707, 62'd138950};
    v_ticks = '{62'd136303, 62'd136529, 62'd137379, 62'd137805, 62'd138261, 62'd138618, 62'd138891};
    scenario("hang", 8'd158, u_ticks, v_ticks);

    // Drawn ticks between 136000 and 139000, from a fixed seed
    void'($urandom(7));
    for (int draw = 0; draw < DRAWN; draw++) begin
      u_ticks.delete();
      v_ticks.delete();
      repeat ($urandom_range(5, 10)) begin
        u_ticks.push_back(62'($urandom_range(136000, 139000)));
      end
      repeat ($urandom_range(5, 10)) begin
        v_ticks.push_back(62'($urandom_range(136000, 139000)));
      end
      u_ticks.sort();
      v_ticks.sort();
      scenario($sformatf("draw %0d", draw), widths[draw % 3], u_ticks, v_ticks);
    end

    if (errors == 0) begin
      $display("PASS coincidence_full_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL coincidence_full_tb: %0d mismatches", errors);
    end
  end

  initial begin
    #(400_000_000);
    $fatal(1, "FAIL coincidence_full_tb: time-out");
  end

endmodule
