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

  // TEST
  logic [TIME_BITS-1:0] u_ticks [8] = '{62'd136312, 62'd136576, 62'd137951, 62'd138104, 62'd138341, 62'd138452,
                                        62'd138707, 62'd138950};
  logic [TIME_BITS-1:0] v_ticks [7] = '{62'd136303, 62'd136529, 62'd137379, 62'd137805, 62'd138261, 62'd138618,
                                        62'd138891};

  initial begin
    int waited;
    int kept_of [PLANES];

    // Survivors of u and v between 136000 and 139000, with the ticks of the hang
    foreach (u_ticks[index]) begin
      sources.push_back({2'd0, u_ticks[index]});
    end
    foreach (v_ticks[index]) begin
      sources.push_back({2'd1, v_ticks[index]});
    end
    horizon_held[0] = LATE_HORIZON;
    horizon_held[1] = LATE_HORIZON;
    horizon_held[2] = X_HORIZON;

    repeat (4) @(posedge core_clk);
    core_reset_n = 1'b1;
    repeat (4) @(posedge core_clk);

    // FILL
    // u and v enter until neither has been taken for STALL_CYCLES
    while ((left_of(0) > 0 || left_of(1) > 0) && cycle - last_take < STALL_CYCLES) begin
      @(posedge core_clk);
    end
    $display("INFO fill ends at cycle %0d: taken u %0d v %0d, left u %0d v %0d, kept %0d, counted %0d, forced %0d",
             cycle, taken[0], taken[1], left_of(0), left_of(1), kept_log.size(), count_log.size(),
             forced_pulses);

    // X SURVIVOR AT ITS OWN HORIZON
    sources.push_back({2'd2, X_HORIZON});
    waited = 0;
    @(posedge core_clk);
    while (taken[2] == 0 && waited < TAKE_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (taken[2] == 0) begin
      fail($sformatf("x survivor at %0d with x horizon %0d and count limit %0d not taken within %0d cycles",
                     X_HORIZON, X_HORIZON, HELD_LIMIT, TAKE_CYCLES));
    end else begin
      $display("INFO x survivor taken after %0d cycles", waited);
    end

    // RELEASE
    // The x horizon and the count limit move past every survivor, so everything must drain
    horizon_held[2] = LATE_HORIZON;
    count_limit = '1;
    repeat (30) @(posedge core_clk);
    waited = 0;
    while (!(idle && sources.size() == 0)
           && waited < DRAIN_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= DRAIN_CYCLES) begin
      fail($sformatf("not idle %0d cycles after the release: left u %0d v %0d x %0d, idle %0d",
                     DRAIN_CYCLES, left_of(0), left_of(1), left_of(2), idle));
    end

    // Every kept survivor is counted once, and with the right tick
    foreach (kept_log[index]) begin
      automatic int found = -1;
      foreach (count_log[slot]) begin
        if (found < 0 && count_log[slot] == kept_log[index].corner_tick) begin
          found = slot;
        end
      end
      if (found < 0) begin
        fail($sformatf("kept survivor %0d of plane %0d never counted", kept_log[index].corner_tick,
                       kept_log[index].plane));
      end else begin
        count_log.delete(found);
      end
    end
    foreach (count_log[slot]) begin
      fail($sformatf("count at %0d without a kept survivor", count_log[slot]));
    end

    foreach (kept_of[plane]) begin
      kept_of[plane] = 0;
    end
    foreach (kept_log[index]) begin
      kept_of[kept_log[index].plane]++;
    end
    $display("INFO taken u %0d v %0d x %0d, kept u %0d v %0d x %0d, forced %0d", taken[0], taken[1], taken[2],
             kept_of[0], kept_of[1], kept_of[2], forced_pulses);

    if (errors == 0) begin
      $display("PASS coincidence_full_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL coincidence_full_tb: %0d mismatches", errors);
    end
  end

  initial begin
    #(40_000_000);
    $fatal(1, "FAIL coincidence_full_tb: time-out");
  end

endmodule
