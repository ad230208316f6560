// Closer of one plane: closes the oldest due root of each scan pass and bounds the open roots.
module closer
  import lect_pkg::*;
#(
  parameter int LABELS = 64
) (
  input  logic                                clock,
  input  logic                                core_reset_n,
  input  logic                                read_phase,

  // LABEL TABLE STATE
  input  logic [LABELS-1:0]                   root_vector,
  // Roots are closed straight from the scan result, so none is marked
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LABELS-1:0]                   closing_vector,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LABELS-1:0][TICK_BITS-1:0]    newest_vector,
  input  logic                                allocate_valid, // a new root is written at this edge
  output logic                                mark_valid,
  output logic [LABEL_BITS-1:0]               mark_label,

  // TIME
  input  logic [TIME_BITS-1:0]                plane_time,
  input  logic [TIME_BITS-1:0]                last_time,      // time of the last issued word
  input  logic [7:0]                          tick_gap,

  // PICKS
  input  logic                                slot_free,      // no hit read in the accumulator at this edge
  input  logic                                force_valid,
  input  logic [LABEL_BITS-1:0]               force_root,
  input  logic [TICK_BITS-1:0]                force_newest,
  output logic                                pick,
  output logic                                pick_forced,
  output logic [LABEL_BITS-1:0]               pick_root,

  // RECORD FROM THE ACCUMULATOR
  input  logic                                record_valid,
  // The newest tick of the record repeats the root's own, which is used instead
  /* verilator lint_off UNUSEDSIGNAL */
  input  accumulator_record_t                 record,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                forced_record_valid,

  // CLUSTERS
  output logic                                cluster_valid,
  output cluster_t                            cluster,
  input  logic                                cluster_ready,

  // STATUS
  output logic [TIME_BITS-1:0]                root_bound,     // no open root has an older newest time
  output logic [TIME_BITS-1:0]                closer_bound,   // corner tick of the record held
  output logic                                candidate_valid,
  output logic                                pass_start,
  output logic                                pass_end,
  output logic                                pass_due,
  output logic                                pass_oldest_valid,
  output logic [LABEL_BITS-1:0]               pass_oldest_label,
  output logic [TICK_BITS-1:0]                pass_oldest_newest,
  output logic                                empty
);

  localparam int GROUP = 8;
  localparam int GROUPS = (LABELS + GROUP - 1) / GROUP;
  localparam int PASS = GROUPS + 3;
  localparam int STEP_BITS = $clog2(PASS);
  localparam logic [TIME_BITS-1:0] NEVER = '1;

  assign mark_valid = 1'b0;
  assign mark_label = '0;

  // Newest ticks of live roots lie within 16,384 of each other, so the sign
  // of the 15-bit difference orders them
  function automatic logic older(input logic [TICK_BITS-1:0] first, input logic [TICK_BITS-1:0] second);
    logic [TICK_BITS-1:0] difference;
    difference = first - second;
    return difference[TICK_BITS-1];
  endfunction

  // PASS STEPS
  // Steps 0 to GROUPS-1 read one group each, and the last step publishes. A
  // pick restarts the pass, so that no pass result can name a root already
  // picked or a label given out again.
  logic [STEP_BITS-1:0] step;
  logic publish_step;
  logic publish;
  logic flight;

  assign publish_step = (step == STEP_BITS'(PASS - 1));
  assign publish = publish_step && !pick && !flight;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      step <= '0;
      pass_start <= 1'b0;
    end else begin
      step <= (pick || publish_step) ? '0 : step + 1'b1;
      pass_start <= (step == '0);
    end
  end

  // GROUP READ AND OLDEST ROOT OF THE GROUP
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int SLOTS = (2 ** GROUP_BITS) * GROUP;

  logic [GROUP_BITS-1:0] group;
  logic [SLOTS-1:0] root_slots;
  logic [SLOTS-1:0][TICK_BITS-1:0] newest_slots;
  logic [GROUP-1:0] group_root;
  logic [GROUP-1:0][TICK_BITS-1:0] group_newest;

  assign group = step[GROUP_BITS-1:0];

  always_comb begin
    root_slots = '0;
    newest_slots = '0;
    for (int i = 0; i < LABELS; i++) begin
      root_slots[i] = root_vector[i];
      newest_slots[i] = newest_vector[i];
    end
    for (int i = 0; i < GROUP; i++) begin
      group_root[i] = root_slots[{group, 3'(i)}];
      group_newest[i] = newest_slots[{group, 3'(i)}];
    end
  end

  // Tree of pairs, the lower label wins a tie. Each upper slot of a quad is
  // compared with each lower slot while the pairs are decided, so the pair
  // choices only select one of four compare results. The select is written
  // as gates because synthesis merges compares that feed a multiplexer back
  // into one compare behind it. The last pair is compared after the group
  // register.
  logic [3:0] pair_valid;
  logic [3:0] pair_upper;
  logic [3:0][2:0] pair_index;
  logic [3:0][TICK_BITS-1:0] pair_newest;
  logic [7:0] cross_older;              // slot 4q+2+u older than slot 4q+l, at bit 4q+2u+l
  logic [1:0] cross_pick;
  logic [1:0] quad_valid;
  logic [1:0] quad_upper;
  logic [1:0][2:0] quad_index;
  logic [1:0][TICK_BITS-1:0] quad_newest;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_upper[p] = group_root[2 * p + 1]
                   && (!group_root[2 * p] || older(group_newest[2 * p + 1], group_newest[2 * p]));
      pair_valid[p] = group_root[2 * p] || group_root[2 * p + 1];
      pair_index[p] = pair_upper[p] ? 3'(2 * p + 1) : 3'(2 * p);
      pair_newest[p] = pair_upper[p] ? group_newest[2 * p + 1] : group_newest[2 * p];
    end
    for (int q = 0; q < 2; q++) begin
      for (int u = 0; u < 2; u++) begin
        for (int l = 0; l < 2; l++) begin
          cross_older[4 * q + 2 * u + l] = older(group_newest[4 * q + 2 + u], group_newest[4 * q + l]);
        end
      end
      cross_pick[q] = (cross_older[4 * q + 3] && pair_upper[2 * q + 1] && pair_upper[2 * q])
                   || (cross_older[4 * q + 2] && pair_upper[2 * q + 1] && !pair_upper[2 * q])
                   || (cross_older[4 * q + 1] && !pair_upper[2 * q + 1] && pair_upper[2 * q])
                   || (cross_older[4 * q] && !pair_upper[2 * q + 1] && !pair_upper[2 * q]);
      quad_upper[q] = pair_valid[2 * q + 1] && (!pair_valid[2 * q] || cross_pick[q]);
      quad_valid[q] = pair_valid[2 * q] || pair_valid[2 * q + 1];
      quad_index[q] = quad_upper[q] ? pair_index[2 * q + 1] : pair_index[2 * q];
      quad_newest[q] = quad_upper[q] ? pair_newest[2 * q + 1] : pair_newest[2 * q];
    end
  end

  // GROUP RESULT
  logic stage_valid;
  logic stage_first;
  logic [GROUP_BITS-1:0] stage_group;
  logic [1:0] stage_quad_valid;
  logic [1:0][2:0] stage_quad_index;
  logic [1:0][TICK_BITS-1:0] stage_quad_newest;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_group <= '0;
      stage_quad_valid <= '0;
      stage_quad_index <= '0;
      stage_quad_newest <= '0;
    end else begin
      stage_valid <= (step < STEP_BITS'(GROUPS));
      stage_first <= (step == '0);
      stage_group <= group;
      stage_quad_valid <= quad_valid;
      stage_quad_index <= quad_index;
      stage_quad_newest <= quad_newest;
    end
  end

  // OLDEST ROOT OF THE PASS
  logic stage_root;
  logic [LABEL_BITS-1:0] stage_label;
  logic [TICK_BITS-1:0] stage_newest;
  logic running_valid;
  logic [LABEL_BITS-1:0] running_label;
  logic [TICK_BITS-1:0] running_newest;
  logic take_stage;

  always_comb begin
    if (stage_quad_valid[1] && (!stage_quad_valid[0] || older(stage_quad_newest[1], stage_quad_newest[0]))) begin
      stage_label = LABEL_BITS'({stage_group, stage_quad_index[1]});
      stage_newest = stage_quad_newest[1];
    end else begin
      stage_label = LABEL_BITS'({stage_group, stage_quad_index[0]});
      stage_newest = stage_quad_newest[0];
    end
    stage_root = (stage_quad_valid != 2'b00);
    take_stage = stage_root && (stage_first || !running_valid || older(stage_newest, running_newest));
  end

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      running_valid <= 1'b0;
      running_label <= '0;
      running_newest <= '0;
    end else if (stage_valid) begin
      if (take_stage) begin
        running_valid <= 1'b1;
        running_label <= stage_label;
        running_newest <= stage_newest;
      end else if (stage_first) begin
        running_valid <= 1'b0;
      end
    end
  end

  // PASS REFERENCE
  // Plane time is taken as the first group is read. Every hit that joins or
  // starts a root after that read is at least this late, so a root found due
  // against it cannot have grown since its group was read, and a root started
  // after its group was read is not older than it. A plane time more than
  // 4,096 ticks past the last issued word makes every root due, and is found
  // from the upper bits because its 15-bit tick can alias.
  logic [TICK_BITS-1:0] start_tick;
  logic start_jump;
  logic allocated;                      // a root was started since the pass began
  logic [TIME_BITS-13:0] block_difference;

  assign block_difference = plane_time[TIME_BITS-1:12] - last_time[TIME_BITS-1:12];

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      start_tick <= '0;
      start_jump <= 1'b0;
      allocated <= 1'b0;
    end else begin
      if (step == '0) begin
        start_tick <= plane_time[TICK_BITS-1:0];
        start_jump <= !block_difference[TIME_BITS-13] && (block_difference[TIME_BITS-14:1] != '0);
      end
      allocated <= !(pick || publish_step) && (allocated || allocate_valid);
    end
  end

  // The carries of the upper time are written as a prefix tree, because an
  // added constant is mapped as a longer carry chain
  localparam int UPPER_BITS = TIME_BITS - TICK_BITS;

  function automatic logic [UPPER_BITS-1:0] prefix_and(input logic [UPPER_BITS-1:0] bits);
    logic [UPPER_BITS-1:0] prefix;
    prefix = bits;
    for (int span = 1; span < UPPER_BITS; span = span * 2) begin
      for (int i = UPPER_BITS - 1; i >= span; i--) begin
        if ((i / span) % 2 == 1) begin
          prefix[i] = prefix[i] && prefix[(i / span) * span - 1];
        end
      end
    end
    return prefix;
  endfunction

  // PUBLISH
  // The pass result is prepared one step before it is published. The bound
  // and the corner of an arriving record share one result, since no pass
  // publishes while a record is on its way.
  logic [TICK_BITS-1:0] due_age;
  logic due;
  logic started;
  logic use_start;
  logic prepare_due;
  logic prepare_bound;
  logic [TICK_BITS-1:0] prepare_tick;
  logic [1:0] bound_wrap;                         // top of the last issued tick minus the bound tick
  logic [1:0] record_wrap;                        // same for the newest tick
  logic [TICK_BITS-1:0] corner_difference;       // newest tick minus tick span
  logic bound_up;
  logic bound_down;
  logic record_up;
  logic record_down;
  logic corner_borrow;
  logic upper_up;
  logic upper_down;
  logic upper_down_two;
  logic upper_same;
  logic [TICK_BITS-1:0] low_tick;
  logic [UPPER_BITS-1:0] upper_ones;              // upper time bits at and below each are one
  logic [UPPER_BITS-1:0] upper_zeros;             // same for zero, from the second bit up
  logic [TIME_BITS-1:TICK_BITS] upper_next;
  logic [TIME_BITS-1:TICK_BITS] upper_previous;
  logic [TIME_BITS-1:TICK_BITS] upper_second;
  logic [TIME_BITS-1:TICK_BITS] upper_time;
  logic [TIME_BITS-1:0] offset_time;

  always_comb begin
    due_age = start_tick - running_newest;
    due = running_valid && (start_jump || ($signed(due_age) > $signed({7'b0, tick_gap})));
    started = allocated || allocate_valid;
    use_start = started && (!running_valid || older(start_tick, running_newest));
  end

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      prepare_due <= 1'b0;
      prepare_bound <= 1'b0;
      prepare_tick <= '0;
    end else if (step == STEP_BITS'(PASS - 2)) begin
      prepare_due <= due;
      prepare_bound <= running_valid || started;
      prepare_tick <= use_start ? start_tick : running_newest;
    end
  end

  // OFFSET TIME
  // The bound is the last issued time moved back by the signed 15-bit age of
  // its tick, and the corner a tick span further. The result keeps the low
  // tick and moves the upper time by one or two at most. The moved upper
  // times are formed from the last issued time in parallel, and the short
  // tick differences only choose one. The choice is written as gates, so
  // that synthesis cannot merge the three adders back into one.
  always_comb begin
    bound_wrap = 2'(({1'b0, last_time[TICK_BITS-1:0]} - {1'b0, prepare_tick}) >> (TICK_BITS - 1));
    record_wrap = 2'(({1'b0, last_time[TICK_BITS-1:0]} - {1'b0, pass_oldest_newest}) >> (TICK_BITS - 1));
    corner_difference = pass_oldest_newest - TICK_BITS'(record.tick_span);
    bound_up = (bound_wrap == 2'b01);
    bound_down = (bound_wrap == 2'b10);
    record_up = (record_wrap == 2'b01);
    record_down = (record_wrap == 2'b10);
    corner_borrow = (pass_oldest_newest[TICK_BITS-1:7] == '0) && (pass_oldest_newest[6:0] < record.tick_span);

    upper_up = (flight && record_up && !corner_borrow) || (!flight && bound_up);
    upper_down = (flight && record_down && !corner_borrow)
              || (flight && !record_up && !record_down && corner_borrow)
              || (!flight && bound_down);
    upper_down_two = flight && record_down && corner_borrow;
    upper_same = !upper_up && !upper_down && !upper_down_two;

    upper_ones = prefix_and(last_time[TIME_BITS-1:TICK_BITS]);
    upper_zeros = prefix_and(~{last_time[TIME_BITS-1:TICK_BITS+1], 1'b0});
    upper_next[TICK_BITS] = !last_time[TICK_BITS];
    upper_previous[TICK_BITS] = !last_time[TICK_BITS];
    upper_second[TICK_BITS] = last_time[TICK_BITS];
    for (int i = 1; i < UPPER_BITS; i++) begin
      upper_next[TICK_BITS + i] = last_time[TICK_BITS + i] ^ upper_ones[i - 1];
      upper_previous[TICK_BITS + i] = last_time[TICK_BITS + i] ^ (!last_time[TICK_BITS] && upper_zeros[i - 1]);
      upper_second[TICK_BITS + i] = last_time[TICK_BITS + i] ^ upper_zeros[i - 1];
    end
    upper_time = ({UPPER_BITS{upper_up}} & upper_next)
               | ({UPPER_BITS{upper_down}} & upper_previous)
               | ({UPPER_BITS{upper_down_two}} & upper_second)
               | ({UPPER_BITS{upper_same}} & last_time[TIME_BITS-1:TICK_BITS]);
    low_tick = flight ? corner_difference : prepare_tick;
    offset_time = {upper_time, low_tick};
  end

  // ROOT BOUND
  // The bound is held while a picked record is on its way, since the pass may
  // no longer see its root. With no bound, a new root takes the plane time,
  // which is never later than its hit. A new root is never older than a root
  // that a bound was taken from, so a held bound covers it too.
  logic bound_open;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      root_bound <= NEVER;
      bound_open <= 1'b1;
    end else if (publish && prepare_bound) begin
      root_bound <= offset_time;
      bound_open <= 1'b0;
    end else if (publish && !allocate_valid) begin
      root_bound <= NEVER;
      bound_open <= 1'b1;
    end else if (allocate_valid && bound_open) begin
      root_bound <= plane_time;
      bound_open <= 1'b0;
    end
  end

  // PASS RESULT AND CANDIDATE
  // The result also keeps the picked root while its record is read
  logic [TICK_BITS-1:0] pick_newest;

  assign pick = read_phase && slot_free && !flight && !cluster_valid && (force_valid || candidate_valid);
  assign pick_forced = force_valid;
  assign pick_root = force_valid ? force_root : pass_oldest_label;
  assign pick_newest = force_valid ? force_newest : pass_oldest_newest;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pass_end <= 1'b0;
      pass_due <= 1'b0;
      pass_oldest_valid <= 1'b0;
      pass_oldest_label <= '0;
      pass_oldest_newest <= '0;
      candidate_valid <= 1'b0;
    end else begin
      pass_end <= publish;
      if (pick) begin
        pass_oldest_label <= pick_root;
        pass_oldest_newest <= pick_newest;
        candidate_valid <= 1'b0;
      end else if (publish) begin
        pass_due <= prepare_due;
        pass_oldest_valid <= running_valid;
        pass_oldest_label <= running_label;
        pass_oldest_newest <= running_newest;
        candidate_valid <= prepare_due;
      end
    end
  end

  // RECORD IN FLIGHT
  logic flight_forced;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      flight <= 1'b0;
      flight_forced <= 1'b0;
    end else if (pick) begin
      flight <= 1'b1;
      flight_forced <= pick_forced;
    end else if (record_valid) begin
      flight <= 1'b0;
    end
  end

  assign forced_record_valid = record_valid && flight_forced;

  // OUTPUT RECORD
  // The newest tick is extended from the last issued time, which the held
  // bound keeps within 8,192 ticks of it. The corner lies a tick span below.
  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cluster_valid <= 1'b0;
    end else if (record_valid && flight) begin
      cluster_valid <= 1'b1;
    end else if (cluster_ready) begin
      cluster_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (record_valid && flight) begin
      cluster.corner_tick <= offset_time;
      cluster.corner_wire <= record.corner_wire;
      cluster.charge_sum <= record.charge_sum;
      cluster.wire_moment <= record.wire_moment;
      cluster.tick_moment <= record.tick_moment;
      cluster.wire_span <= record.wire_span;
      cluster.tick_span <= record.tick_span;
      cluster.hit_count <= record.hit_count;
      cluster.oversized <= record.oversized;
      cluster.truncated <= flight_forced;
    end
  end

  assign closer_bound = cluster_valid ? cluster.corner_tick : NEVER;
  assign empty = !candidate_valid && !flight && !cluster_valid;

endmodule
