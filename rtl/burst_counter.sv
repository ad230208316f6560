// Burst counter: survivor counts per time bin, a ring of the last 256 bins and the running sum.
module burst_counter
  import lect_pkg::*;
(
  input  logic                 core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 core_reset_n,      // also gates the checks below
  /* verilator lint_on SYNCASYNCNET */

  input  logic                 count_valid,
  input  logic [TIME_BITS-1:0] count_time,
  output logic                 count_ready,
  input  logic [TIME_BITS-1:0] pending_time,
  input  logic [TIME_BITS-1:0] horizon [PLANES],

  input  logic [7:0]           window,
  input  logic [17:0]          bin_width,
  input  logic [23:0]          burst_threshold,
  input  logic [TIME_BITS-1:0] stream_time,
  input  logic                 time_started,

  output logic                 candidate_valid,
  output logic [31:0]          candidate_start,
  output logic [23:0]          candidate_sum,
  input  logic                 candidate_ready,

  output logic [23:0]          burst_sum,
  output logic [31:0]          bin_start,
  output logic [TIME_BITS-1:0] count_limit,       // counts below this tick are taken
  output logic                 idle
);

  localparam int RING_BINS = 256;
  localparam int AHEAD_SLOTS = 128;
  localparam int AHEAD_COUNT_BITS = $clog2(AHEAD_SLOTS + 1);
  localparam int AHEAD_SPAN_BITS = 10;
  localparam int AHEAD_TICK_BITS = AHEAD_SPAN_BITS + 1;
  localparam int LEAD_BITS = 8;             // counts are taken up to 2^8 ticks past the least horizon

  // PREFIX ARITHMETIC
  // The 62-bit sums and compares are written as prefix trees, because synthesis maps the plain
  // operators to ripple chains that miss the cycle.
  function automatic logic [TIME_BITS-1:0] time_add(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b);
    logic [63:0] generate_bits;
    logic [63:0] propagate_bits;
    logic [63:0] half_sum;
    generate_bits = {2'b00, a & b};
    propagate_bits = {2'b00, a ^ b};
    half_sum = propagate_bits;
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 0; i < 64; i++) begin
        if ((i & span) != 0) begin
          generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[(i & ~(2 * span - 1)) + span - 1]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[(i & ~(2 * span - 1)) + span - 1];
        end
      end
    end
    return half_sum[TIME_BITS-1:0] ^ {generate_bits[TIME_BITS-2:0], 1'b0};
  endfunction

  function automatic logic time_later(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b);
    logic [63:0] greater;
    logic [63:0] equal;
    greater = {2'b00, a & ~b};
    equal = {2'b11, ~(a ^ b)};
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 0; i < 64; i += 2 * span) begin
        greater[i] = greater[i + span] | (equal[i + span] & greater[i]);
        equal[i] = equal[i + span] & equal[i];
      end
    end
    return greater[0];
  endfunction

  // OPEN BIN AND BOUNDARY
  // The boundary is the end of the open bin, or while empty bins are skipped the start plus the
  // skip step. It closes once every horizon has been seen at or above it plus W, one plane a
  // cycle, and pending_time is at or above it. A horizon is final for the bin once it has passed,
  // because no later survivor of that plane can lie below it.
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SET,          // end and boundary from the start and the width
    STATE_PROBE,        // boundary from the start and the skip step
    STATE_CHECK
  } state_t;

  state_t               state;
  logic [TIME_BITS-1:0] open_start;
  logic [TIME_BITS-1:0] open_end;
  logic [TIME_BITS-1:0] boundary;
  logic [17:0]          open_width;
  logic [15:0]          open_count;
  logic [PLANES-1:0]    passed;
  logic [1:0]           check_plane;
  logic [1:0]           checks_done;        // saturates at PLANES
  logic                 probing;
  logic [TIME_BITS-1:0] step;
  logic [5:0]           step_doublings;

  logic                 close_go;
  logic                 jump_go;

  // ADDERS
  // The sums of the horizon check, of a close and of the count limit are registered, and each long
  // increment is split into two registered halves, because the mapper otherwise stretches a 54-bit
  // carry chain over the whole cycle. After a set, probe or jump step reach is two cycles late and
  // the next end three. A close loads reach from the next-bin sum instead, and both that sum and the
  // next end are right three cycles after the open end moves, which keeps one close every four
  // cycles. The settle flags cover the stale cycles: no horizon is checked and no bin closes, and
  // the count limit keeps the open end. The third adder serves the set, probe and jump steps.
  localparam int REACH_SPLIT = 35;          // reach carry split, bits 34:8 and 61:35
  localparam int END_SPLIT = 40;            // next end carry split, bits 39:18 and 61:40

  logic [TIME_BITS-1:0] reach;              // boundary + W
  logic [TIME_BITS-1:0] close_end;          // end of the bin after the open one
  logic [TIME_BITS-19:0] end_high_next;     // open end bits 61:18 plus one
  logic [18:0]          close_low;
  logic [7:0]           window_seen;
  logic [7:0]           window_prior;
  logic [7:0]           window_oldest;
  logic [17:0]          width_seen;
  logic [17:0]          width_prior;
  logic                 boundary_moved;
  logic                 boundary_moved_prior;
  logic                 end_moved;
  logic                 end_moved_prior;
  logic                 end_moved_oldest;
  logic                 reach_settled;
  logic                 width_settled;
  logic                 end_settled;
  logic [TIME_BITS-1:0] set_end;           // open start plus the width
  logic [TIME_BITS-1:0] probe_end;         // open start plus the skip step
  logic [TIME_BITS-1:0] jump_end;          // boundary plus the width

  // Reach stage
  logic [8:0]                     reach_low;
  logic [REACH_SPLIT-8:0]         reach_middle;     // bits 34:8 plus one, with carry
  logic [REACH_SPLIT-9:0]         reach_middle_kept;
  logic [TIME_BITS-REACH_SPLIT-1:0] reach_top;

  // Next end stage
  logic [END_SPLIT-18:0]          end_middle;       // bits 39:18 plus one, with carry
  logic [END_SPLIT-18:0]          end_middle_two;   // bits 39:18 plus two, with carry
  logic [END_SPLIT-19:0]          end_middle_kept;
  logic [TIME_BITS-END_SPLIT-1:0] end_top;
  logic [19:0]                    next_reach_low;   // open end bits 17:0 plus the width and W
  logic [TIME_BITS-1:0]           next_reach;       // reach of the bin after the open one
  logic                           close_seen;

  assign reach_settled = ~boundary_moved & ~boundary_moved_prior & (window == window_seen) & (window_seen == window_prior)
                         & (window_prior == window_oldest);
  assign width_settled = (bin_width == width_seen) & (width_seen == width_prior);
  assign end_settled = ~end_moved & ~end_moved_prior & ~end_moved_oldest;

  assign close_low = {1'b0, open_end[17:0]} + {1'b0, bin_width};

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reach <= '0;
      reach_low <= '0;
      reach_middle <= '0;
      reach_middle_kept <= '0;
      reach_top <= '0;
      close_end <= '0;
      end_middle <= '0;
      end_middle_two <= '0;
      end_middle_kept <= '0;
      end_top <= '0;
      next_reach_low <= '0;
      next_reach <= '0;
      close_seen <= 1'b0;
      window_oldest <= '0;
      width_prior <= '0;
      end_high_next <= '0;
      window_seen <= '0;
      window_prior <= '0;
      width_seen <= '0;
    end else begin
      reach_low <= {1'b0, boundary[7:0]} + {1'b0, window};
      reach_middle <= {1'b0, boundary[REACH_SPLIT-1:8]} + 1'b1;
      reach_middle_kept <= boundary[REACH_SPLIT-1:8];
      reach_top <= boundary[TIME_BITS-1:REACH_SPLIT];
      // A close loads the reach of the next bin, and the cycle after holds it while the split
      // stage still carries the old boundary.
      close_seen <= close_go;
      if (close_go) begin
        reach <= next_reach;
      end else if (close_seen) begin
        reach <= reach;
      end else if (!reach_low[8]) begin
        reach <= {reach_top, reach_middle_kept, reach_low[7:0]};
      end else if (!reach_middle[REACH_SPLIT-8]) begin
        reach <= {reach_top, reach_middle[REACH_SPLIT-9:0], reach_low[7:0]};
      end else begin
        reach <= {reach_top + 1'b1, reach_middle[REACH_SPLIT-9:0], reach_low[7:0]};
      end

      end_middle <= {1'b0, open_end[END_SPLIT-1:18]} + 1'b1;
      end_middle_two <= {1'b0, open_end[END_SPLIT-1:18]} + (END_SPLIT - 17)'(2);
      end_middle_kept <= open_end[END_SPLIT-1:18];
      end_top <= open_end[TIME_BITS-1:END_SPLIT];
      next_reach_low <= {2'b00, open_end[17:0]} + {2'b00, bin_width} + {12'd0, window};
      case (next_reach_low[19:18])
        2'd0: next_reach <= {end_top, end_middle_kept, next_reach_low[17:0]};
        2'd1: next_reach <= {end_middle[END_SPLIT-18] ? end_top + 1'b1 : end_top, end_middle[END_SPLIT-19:0],
                             next_reach_low[17:0]};
        default: next_reach <= {end_middle_two[END_SPLIT-18] ? end_top + 1'b1 : end_top,
                                end_middle_two[END_SPLIT-19:0], next_reach_low[17:0]};
      endcase
      end_high_next <= end_middle[END_SPLIT-18] ? {end_top + 1'b1, end_middle[END_SPLIT-19:0]}
                                                : {end_top, end_middle[END_SPLIT-19:0]};
      close_end <= {close_low[18] ? end_high_next : open_end[TIME_BITS-1:18], close_low[17:0]};
      window_seen <= window;
      window_prior <= window_seen;
      window_oldest <= window_prior;
      width_seen <= bin_width;
      width_prior <= width_seen;
    end
  end

  // One adder per step, so that no state decode sits in front of a carry tree
  assign set_end = time_add(open_start, TIME_BITS'(open_width));
  assign probe_end = time_add(open_start, step);
  assign jump_end = time_add(boundary, TIME_BITS'(open_width));

  // Boundary checks
  logic [TIME_BITS-1:0] check_horizon;
  logic                 horizon_passes;
  logic                 all_passed;
  logic                 pending_passes;
  logic                 round_done;

  assign check_horizon = horizon[check_plane];
  assign horizon_passes = reach_settled & ~time_later(reach, check_horizon);
  assign all_passed = &passed;
  assign pending_passes = ~time_later(boundary, pending_time);
  assign round_done = checks_done == 2'(PLANES);

  // CLOSE SEQUENCE
  // A close reads the oldest bin in one cycle, writes the closed bin and takes the read data in
  // the next, and updates the sum in the third, because the ring output goes straight to flops.
  logic        stage_read;
  logic        stage_write;
  logic        stage_update;
  logic [15:0] closing_count;
  logic [31:0] closing_start;
  logic [15:0] oldest_count;
  logic [15:0] ring_read_data;
  logic [7:0]  ring_pointer;
  logic [8:0]  bins_written;        // saturates at RING_BINS
  logic [8:0]  empty_run;           // closes in a row with a count of zero, saturates at RING_BINS
  logic [23:0] running_sum;
  logic [24:0] next_sum;
  logic [24:0] sum_with_closing;    // running sum plus the closing count, ready at the update
  logic        oldest_counts;       // ring was full when the oldest bin was read
  logic [25:0] sum_over_threshold;  // sum with closing minus the threshold, signed
  logic        threshold_crossed;
  logic        ring_full;
  logic        sequence_busy;
  logic        boundary_ready;
  logic        probe_abort;
  logic        probe_failed;
  logic        skip_ready;
  logic        count_take;
  logic        step_at_width;

  assign ring_full = (bins_written == 9'(RING_BINS));
  assign sequence_busy = stage_read | stage_write | stage_update;
  assign count_ready = 1'b1;
  assign count_take = count_valid;
  assign step_at_width = (step_doublings == 6'd0);

  // COUNTS AHEAD OF THE OPEN BIN
  // A kept survivor may lie past the open bin for as long as the horizons lag, which with narrow
  // bins spans many bins. Its tick is kept here, modulo 2^11, until a close brings it into the open
  // bin. Every stored tick lies less than 2^10 past the open end, so the sign of an 11-bit difference
  // tells whether it falls below a new end. A bin of 2^10 ticks or more takes every stored tick.
  logic [AHEAD_SLOTS-1:0]     ahead_valid;
  logic [AHEAD_TICK_BITS-1:0] ahead_tick [AHEAD_SLOTS];
  logic [AHEAD_COUNT_BITS-1:0] ahead_used;
  logic [AHEAD_SLOTS-1:0]     ahead_mature;
  logic [AHEAD_COUNT_BITS-1:0] ahead_matured;
  logic [AHEAD_SLOTS-1:0]     ahead_free;
  logic                       ahead_wide;
  logic                       count_ahead;
  logic                       count_new_bin;
  logic                       ahead_push;
  logic [AHEAD_TICK_BITS-1:0] new_end_tick;
  logic                       count_below;

  function automatic logic [AHEAD_COUNT_BITS-1:0] count_ones(input logic [AHEAD_SLOTS-1:0] bits);
    logic [AHEAD_COUNT_BITS-1:0] partial [AHEAD_SLOTS];
    for (int i = 0; i < AHEAD_SLOTS; i++) begin
      partial[i] = AHEAD_COUNT_BITS'(bits[i]);
    end
    for (int span = 1; span < AHEAD_SLOTS; span = span * 2) begin
      for (int i = 0; i < AHEAD_SLOTS; i += 2 * span) begin
        partial[i] = partial[i] + partial[i + span];
      end
    end
    return partial[0];
  endfunction

  function automatic logic below_end(input logic [AHEAD_TICK_BITS-1:0] tick, input logic [AHEAD_TICK_BITS-1:0] end_tick);
    logic [AHEAD_TICK_BITS-1:0] difference;
    difference = tick - end_tick;
    return difference[AHEAD_TICK_BITS-1];
  endfunction

  assign new_end_tick = open_end[AHEAD_TICK_BITS-1:0] + bin_width[AHEAD_TICK_BITS-1:0];
  assign ahead_wide = (bin_width[17:AHEAD_SPAN_BITS] != '0);
  assign count_ahead = count_take & ~time_later(open_end, count_time);
  assign count_new_bin = close_go & count_below;
  assign ahead_push = count_ahead & ~count_new_bin;

  // Whether a stored tick falls below the next end is registered, for a free slot from count_time.
  // A close never follows a change of the open end or the width by one cycle, so the flags are
  // current whenever close_go uses them.
  logic [AHEAD_SLOTS-1:0] ahead_below_seen;
  logic [AHEAD_SLOTS-1:0] ahead_below;
  logic [AHEAD_COUNT_BITS-1:0] ahead_below_count;
  logic [AHEAD_COUNT_BITS-1:0] below_count_seen;   // previous cycle's count of stored ticks below the next end
  logic                        below_pushed;       // previous cycle pushed a tick below the next end

  assign count_below = ahead_wide | below_end(count_time[AHEAD_TICK_BITS-1:0], new_end_tick);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ahead_below_seen <= '0;
    end else begin
      for (int slot = 0; slot < AHEAD_SLOTS; slot++) begin
        if (!ahead_valid[slot]) begin
          ahead_below_seen[slot] <= count_below;
        end else begin
          ahead_below_seen[slot] <= ahead_wide | below_end(ahead_tick[slot], new_end_tick);
        end
      end
    end
  end

  always_comb begin
    ahead_below = ahead_valid & ahead_below_seen;
    ahead_below_count = below_count_seen + AHEAD_COUNT_BITS'(below_pushed);
    ahead_mature = close_go ? ahead_below : '0;
    ahead_matured = close_go ? ahead_below_count : '0;
    ahead_free = '0;
    for (int slot = AHEAD_SLOTS - 1; slot >= 0; slot--) begin
      if (!ahead_valid[slot]) begin
        ahead_free = AHEAD_SLOTS'(1) << slot;
      end
    end
  end

  // The count of maturing ticks is taken from the previous cycle plus its push. Neither the open
  // end nor the width moves in the two cycles before a close, so nothing else changes the flags.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      below_count_seen <= '0;
      below_pushed <= 1'b0;
    end else begin
      below_count_seen <= count_ones(ahead_below);
      below_pushed <= ahead_push & count_below;
    end
  end

  // Every free slot loads count_time, and the push only marks the lowest one valid. This keeps the
  // late push decision off the 1,408 tick enables. A free slot's tick and flag are never read,
  // because ahead_below masks them with ahead_valid.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ahead_valid <= '0;
      ahead_used <= '0;
      for (int slot = 0; slot < AHEAD_SLOTS; slot++) begin
        ahead_tick[slot] <= '0;
      end
    end else begin
      ahead_valid <= (ahead_valid & ~ahead_mature) | (ahead_push ? ahead_free : '0);
      ahead_used <= ahead_used - ahead_matured + AHEAD_COUNT_BITS'(ahead_push);
      for (int slot = 0; slot < AHEAD_SLOTS; slot++) begin
        if (!ahead_valid[slot]) begin
          ahead_tick[slot] <= count_time[AHEAD_TICK_BITS-1:0];
        end
      end
    end
  end

  // LEAST HORIZON
  // Counts far past the least horizon would fill the store while the plane that holds back the
  // open bin still needs room, which deadlocks once coincidence holds only waiting counts. The
  // limit therefore stays within 2^8 ticks of the least horizon. It is registered in four steps
  // and lags the horizons, which only lowers it.
  localparam int LEAD_SPLIT = 35;           // lead carry split, bits 34:8 and 61:35
  localparam int LIMIT_SPLIT = 36;          // far limit carry split, bits 35:10 and 61:36

  logic [TIME_BITS-1:0]           horizon_pair;       // least of planes 0 and 1
  logic [TIME_BITS-1:0]           horizon_last;
  logic [TIME_BITS-1:0]           horizon_least;
  logic [LEAD_SPLIT-LEAD_BITS:0]  lead_middle;        // bits 34:8 plus one, with carry
  logic [LEAD_SPLIT-LEAD_BITS-1:0] lead_middle_kept;
  logic [TIME_BITS-LEAD_SPLIT-1:0] lead_top;
  logic [LEAD_BITS-1:0]           lead_low;
  logic [TIME_BITS-LEAD_BITS-1:0] lead_high;
  logic [LEAD_BITS-1:0]           lead_low_seen;
  logic [TIME_BITS-1:0]           lead_bound;         // least horizon plus 2^8
  logic [LIMIT_SPLIT-AHEAD_SPAN_BITS:0] limit_middle; // open end bits 35:10 plus one, with carry
  logic [TIME_BITS-LIMIT_SPLIT-1:0] limit_top;
  logic [AHEAD_SPAN_BITS-1:0]     limit_low;
  logic [TIME_BITS-1:0]           limit_far;          // open end plus 2^10, two cycles late

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      horizon_pair <= '0;
      horizon_last <= '0;
      horizon_least <= '0;
      lead_middle <= '0;
      lead_middle_kept <= '0;
      lead_top <= '0;
      lead_low <= '0;
      lead_high <= '0;
      lead_low_seen <= '0;
      limit_middle <= '0;
      limit_top <= '0;
      limit_low <= '0;
      limit_far <= '0;
    end else begin
      horizon_pair <= time_later(horizon[0], horizon[1]) ? horizon[1] : horizon[0];
      horizon_last <= horizon[PLANES-1];
      horizon_least <= time_later(horizon_pair, horizon_last) ? horizon_last : horizon_pair;

      // Saturates at the top of the time range
      lead_middle <= {1'b0, horizon_least[LEAD_SPLIT-1:LEAD_BITS]} + 1'b1;
      lead_middle_kept <= horizon_least[LEAD_SPLIT-1:LEAD_BITS];
      lead_top <= horizon_least[TIME_BITS-1:LEAD_SPLIT];
      lead_low <= horizon_least[LEAD_BITS-1:0];
      if (!lead_middle[LEAD_SPLIT-LEAD_BITS]) begin
        lead_high <= {lead_top, lead_middle[LEAD_SPLIT-LEAD_BITS-1:0]};
      end else if (&lead_top) begin
        lead_high <= {lead_top, lead_middle_kept};
      end else begin
        lead_high <= {lead_top + 1'b1, lead_middle[LEAD_SPLIT-LEAD_BITS-1:0]};
      end
      lead_low_seen <= lead_low;

      limit_middle <= {1'b0, open_end[LIMIT_SPLIT-1:AHEAD_SPAN_BITS]} + 1'b1;
      limit_top <= open_end[TIME_BITS-1:LIMIT_SPLIT];
      limit_low <= open_end[AHEAD_SPAN_BITS-1:0];
      limit_far <= {limit_middle[LIMIT_SPLIT-AHEAD_SPAN_BITS] ? limit_top + 1'b1 : limit_top,
                    limit_middle[LIMIT_SPLIT-AHEAD_SPAN_BITS-1:0], limit_low};
    end
  end

  assign lead_bound = {lead_high, lead_low_seen};

  // Coincidence sees the limit a cycle late and may have two counts on the way, so the store
  // offers room only while four slots are free.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      count_limit <= '0;
    end else if ((state == STATE_CHECK) && !probing && end_settled && (ahead_used <= AHEAD_COUNT_BITS'(AHEAD_SLOTS - 4))) begin
      if (!time_later(limit_far, lead_bound)) begin
        count_limit <= limit_far;
      end else if (time_later(lead_bound, open_end)) begin
        count_limit <= lead_bound;
      end else begin
        count_limit <= open_end;
      end
    end else begin
      count_limit <= open_end;
    end
  end

  // Skip over empty bins
  // After 256 empty closes the ring holds only zeros and the sum is zero, so further empty bins
  // change nothing but the bin start. They are passed in steps of the bin width times a power of
  // two, doubled after each step that fits and halved after each that does not.
  assign skip_ready = (empty_run == 9'(RING_BINS)) & (open_count == 16'd0) & ~count_valid & (open_width == bin_width)
                      & (ahead_valid == '0);

  assign boundary_ready = (state == STATE_CHECK) & all_passed & pending_passes & width_settled & ~sequence_busy
                          & ~candidate_valid;
  assign probe_abort = (state == STATE_CHECK) & probing & ~skip_ready & ~step_at_width;
  assign close_go = boundary_ready & ~probe_abort & ~skip_ready;
  assign jump_go = boundary_ready & probing & skip_ready;
  assign probe_failed = (state == STATE_CHECK) & probing & round_done & ~(all_passed & pending_passes) & ~step_at_width;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      state <= STATE_IDLE;
      open_start <= '0;
      open_end <= '0;
      boundary <= '0;
      open_width <= '0;
      open_count <= '0;
      passed <= '0;
      check_plane <= '0;
      checks_done <= '0;
      probing <= 1'b0;
      step <= '0;
      step_doublings <= '0;
      boundary_moved <= 1'b1;
      boundary_moved_prior <= 1'b1;
      end_moved <= 1'b1;
      end_moved_prior <= 1'b1;
      end_moved_oldest <= 1'b1;
    end else begin
      boundary_moved <= 1'b0;
      boundary_moved_prior <= boundary_moved;
      end_moved <= 1'b0;
      end_moved_prior <= end_moved;
      end_moved_oldest <= end_moved_prior;
      check_plane <= (check_plane == 2'(PLANES - 1)) ? 2'd0 : check_plane + 2'd1;
      if (count_take && !count_ahead && !close_go && open_count != 16'hFFFF) begin
        open_count <= open_count + 16'd1;
      end
      case (state)
        STATE_IDLE: begin
          if (time_started) begin
            open_start <= stream_time;
            open_width <= bin_width;
            state <= STATE_SET;
          end
        end
        STATE_SET: begin
          open_end <= set_end;
          boundary <= set_end;
          boundary_moved <= 1'b1;
          end_moved <= 1'b1;
          passed <= '0;
          checks_done <= '0;
          probing <= 1'b0;
          state <= STATE_CHECK;
        end
        STATE_PROBE: begin
          boundary <= probe_end;
          boundary_moved <= 1'b1;
          passed <= '0;
          checks_done <= '0;
          probing <= 1'b1;
          state <= STATE_CHECK;
        end
        default: begin
          if (horizon_passes) begin
            passed[check_plane] <= 1'b1;
          end
          if (!round_done && reach_settled) begin
            checks_done <= checks_done + 2'd1;
          end
          if (close_go) begin
            open_start <= open_end;
            open_end <= close_end;
            boundary <= close_end;
            open_width <= bin_width;
            open_count <= 16'(ahead_matured) + 16'(count_new_bin & count_ahead);
            passed <= '0;
            checks_done <= '0;
            probing <= 1'b0;
          end else if (jump_go) begin
            open_start <= boundary;
            open_end <= jump_end;
            boundary <= jump_end;
            boundary_moved <= 1'b1;
            end_moved <= 1'b1;
            passed <= '0;
            checks_done <= '0;
            probing <= 1'b0;
          end else if (probe_abort) begin
            state <= STATE_SET;
          end else if (probe_failed) begin
            state <= STATE_PROBE;
          end else if (skip_ready && !probing && !sequence_busy) begin
            state <= STATE_PROBE;
          end
        end
      endcase

      // Step size
      if (!skip_ready) begin
        step <= TIME_BITS'(bin_width);
        step_doublings <= '0;
      end else if (jump_go) begin
        if (step[TIME_BITS-1:TIME_BITS-2] == 2'd0) begin
          step <= step << 1;
          step_doublings <= step_doublings + 6'd1;
        end
      end else if (probe_failed) begin
        step <= step >> 1;
        step_doublings <= step_doublings - 6'd1;
      end
    end
  end

  // Ring sequence
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stage_read <= 1'b0;
      stage_write <= 1'b0;
      stage_update <= 1'b0;
      closing_count <= '0;
      closing_start <= '0;
      oldest_count <= '0;
      sum_with_closing <= '0;
      sum_over_threshold <= '0;
      oldest_counts <= 1'b0;
    end else begin
      stage_read <= close_go;
      stage_write <= stage_read;
      stage_update <= stage_write;
      if (close_go) begin
        closing_start <= open_start[31:0];
        if (count_take && !count_ahead && open_count != 16'hFFFF) begin
          closing_count <= open_count + 16'd1;
        end else begin
          closing_count <= open_count;
        end
      end
      if (stage_write) begin
        oldest_count <= ring_read_data;
        sum_with_closing <= 25'(running_sum) + 25'(closing_count);
        sum_over_threshold <= 26'(running_sum) + 26'(closing_count) - 26'(burst_threshold);
        oldest_counts <= ring_full;
      end
    end
  end

  ring_ram u_ring (
    .clock      (core_clk),
    .enable     (stage_read | stage_write),
    .write      (stage_write),
    .address    (ring_pointer),
    .write_data (closing_count),
    .read_data  (ring_read_data)
  );

  // RUNNING SUM
  // Bins not written since reset hold stale data and count as zero. The first sum and the full flag
  // are taken in the write stage, because neither the running sum nor the ring fill moves before
  // the update.
  assign next_sum = sum_with_closing - (oldest_counts ? 25'(oldest_count) : 25'd0);

  // The threshold compare is taken against the oldest count, so it needs no subtraction first
  assign threshold_crossed = ~sum_over_threshold[25] & (sum_over_threshold[24:0] >= (oldest_counts ? 25'(oldest_count) : 25'd0));

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      running_sum <= '0;
      ring_pointer <= '0;
      bins_written <= '0;
      empty_run <= '0;
    end else if (stage_update) begin
      running_sum <= next_sum[23:0];
      ring_pointer <= ring_pointer + 8'd1;
      if (!ring_full) begin
        bins_written <= bins_written + 9'd1;
      end
      if (closing_count != 16'd0) begin
        empty_run <= '0;
      end else if (empty_run != 9'(RING_BINS)) begin
        empty_run <= empty_run + 9'd1;
      end
    end
  end

  // CANDIDATE
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      candidate_valid <= 1'b0;
      candidate_start <= '0;
      candidate_sum <= '0;
    end else if (stage_update && running_sum < burst_threshold && threshold_crossed) begin
      candidate_valid <= 1'b1;
      candidate_start <= closing_start;
      candidate_sum <= next_sum[23:0];
    end else if (candidate_ready) begin
      candidate_valid <= 1'b0;
    end
  end

  // STATUS
  assign burst_sum = running_sum;
  assign bin_start = open_start[31:0];
  // Not idle while a check round is under way or the horizons already allow the boundary to close
  assign idle = ~sequence_busy & ((state == STATE_IDLE) | ((state == STATE_CHECK) & round_done & ~all_passed & ~(probing & ~step_at_width)));

`ifndef SYNTHESIS
  // CHECKS
  // Every kept survivor counts in the open bin or waits for a later one, never in one that has closed
  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    count_valid |-> state != STATE_IDLE && count_time >= open_start
                    && (count_time < open_end || count_time - open_end < TIME_BITS'(1 << AHEAD_SPAN_BITS)));
  assert property (@(posedge core_clk) disable iff (!core_reset_n) ahead_push |-> ahead_free != '0);
  assert property (@(posedge core_clk) disable iff (!core_reset_n) !(count_ahead && jump_go));
  assert property (@(posedge core_clk) disable iff (!core_reset_n) !(count_valid && jump_go));
  assert property (@(posedge core_clk) disable iff (!core_reset_n) jump_go |-> running_sum == 24'd0 && ring_full);
  assert property (@(posedge core_clk) disable iff (!core_reset_n) stage_update |-> !next_sum[24]);
  assert property (@(posedge core_clk) disable iff (!core_reset_n) stage_update |-> threshold_crossed == (next_sum[23:0] >= burst_threshold));
  assert property (@(posedge core_clk) disable iff (!core_reset_n) close_go |-> end_settled && close_end == open_end + TIME_BITS'(bin_width));
  assert property (@(posedge core_clk) disable iff (!core_reset_n) reach_settled |-> reach == boundary + TIME_BITS'(window));
  assert property (@(posedge core_clk) disable iff (!core_reset_n) close_go |-> ahead_below_count == count_ones(ahead_below));
  for (genvar slot = 0; slot < AHEAD_SLOTS; slot++) begin : g_check
    assert property (@(posedge core_clk) disable iff (!core_reset_n)
      close_go && ahead_valid[slot] |-> ahead_below_seen[slot] == (ahead_wide | below_end(ahead_tick[slot], new_end_tick)));
  end
`endif

endmodule
