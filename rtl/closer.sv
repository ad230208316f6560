// Closer of one plane: finds the due roots, closes them or hands their labels over, and bounds the open roots.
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
  input  logic                                join_valid,     // a join or merge is written at this edge
  output logic                                mark_valid,
  output logic [LABEL_BITS-1:0]               mark_label,

  // TIME
  input  logic [TIME_BITS-1:0]                plane_time,
  input  logic [TIME_BITS-1:0]                last_time,      // time of the last issued word
  input  logic [7:0]                          tick_gap,
  input  logic [TICK_BITS-1:0]                lookup_tick,    // tick of the hit in lookup after this edge

  // PICKS AND HANDOVERS
  input  logic                                slot_free,      // no hit read in the accumulator at this edge
  input  logic                                handover,       // a new cluster takes the due label at this edge
  input  logic                                force_valid,
  input  logic [LABEL_BITS-1:0]               force_root,
  input  logic [TICK_BITS-1:0]                force_newest,
  output logic [LABEL_BITS-1:0]               due_label,
  output logic                                handover_ready,
  output logic                                pick,
  output logic                                pick_forced,
  output logic [LABEL_BITS-1:0]               pick_root,
  output logic                                read_valid,     // record read in this read slot
  output logic [LABEL_BITS-1:0]               read_root,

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
  output logic [TIME_BITS-1:0]                root_bound,     // no open or unsent root has an older newest time
  output logic [TIME_BITS-1:0]                closer_bound,   // corner tick of the record at the output
  output logic                                candidate_valid,
  output logic                                pass_start,
  output logic                                pass_end,
  output logic                                pass_due,
  output logic                                pass_clean,     // no pick or handover during the pass
  output logic                                pass_oldest_valid,
  output logic [LABEL_BITS-1:0]               pass_oldest_label,
  output logic [TICK_BITS-1:0]                pass_oldest_newest,
  output logic                                settled,        // every record on its way has its corner tick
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
  // Steps 0 to GROUPS-1 read one group each, and the last step publishes.
  // Picks and handovers no longer restart the pass. Its oldest root only
  // bounds the open roots, and it names a force target only after a pass
  // without either.
  logic [STEP_BITS-1:0] step;
  logic publish_step;
  logic publish;

  assign publish_step = (step == STEP_BITS'(PASS - 1));
  assign publish = publish_step;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      step <= '0;
      pass_start <= 1'b0;
    end else begin
      step <= publish_step ? '0 : step + 1'b1;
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
      allocated <= !publish_step && (allocated || allocate_valid);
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

  // DUE TICK
  // Roots are closed in the order of their newest ticks. The closer keeps a
  // due tick, below which no root remains, and offers the lowest label whose
  // newest tick equals it, found by a registered search in groups of eight.
  // The due tick steps on once it holds no root and lies more than G below
  // the plane time, and at each pass end it moves up to the oldest root of
  // the pass, or to the pass's plane time if the pass saw no root and none
  // was started. A new root's newest tick is at least the plane time, so it
  // never falls below the due tick. Roots at the due tick are due, so they
  // can neither gain a hit nor merge. Due is judged against the plane time of
  // the cycle before the table is read, which is never later than any word
  // not yet in the table. After a jump the plane time is far ahead, so the
  // tick moves only at pass ends, as the whole table is due.
  //
  // A step may skip the empty ticks up to the next root of the due tick's
  // block of eight, or up to the next block. The block's eight occupancy
  // bits share the upper bits of the compare with the due tick, and a root
  // just taken still counts in them. They are registered together with the
  // test that the plane time before the table was read lies at least eight
  // ticks past the due tick, so the skip only selects between values known
  // from registers. A root that enters the table after that read is never
  // older than that plane time, so it cannot take a skipped tick, and a
  // root that has left the table since only makes the skip stop short. A
  // skip is taken only while the due tick is still in the registered block.
  logic started;
  logic reference_jump;
  logic [TICK_BITS-1:0] due_tick;
  logic due_tick_valid;
  // The compare with every label's newest tick reads its own copies of the
  // due tick, a quarter of the labels each, so that no buffer tree of about
  // sixty loads sits at the head of the search. The copies must stay apart.
  localparam int DUE_COPIES = 4;
  localparam int COPY_LABELS = (LABELS + DUE_COPIES - 1) / DUE_COPIES;
  (* keep *) logic [DUE_COPIES-1:0][TICK_BITS-1:0] due_copy;
  logic consumed_valid;                 // a root was picked or handed over at the last read edge
  logic [LABEL_BITS-1:0] consumed_label;
  logic consume;                        // a root is picked or handed over at this edge
  logic [LABEL_BITS-1:0] consume_label;
  logic [LABELS-1:0] at_tick;
  logic [LABELS-1:0] others_at_tick;
  logic tick_due;
  logic tick_step;
  logic [TICK_BITS-1:0] next_tick;
  logic floor_running;                  // the floor is the pass's oldest root, not its plane time
  logic [TICK_BITS-1:0] floor_tick;
  logic due_restart;                    // the due tick starts afresh at the floor
  logic [TICK_BITS-1:0] due_next;
  logic [TICK_BITS-1:0] due_from_running;
  logic [TICK_BITS-1:0] due_from_start;
  logic due_below_running;              // at the publish step, due_tick lies below running_newest
  logic next_below_running;             // and due_tick + 1
  logic due_below_start;                // the same against start_tick
  logic next_below_start;
  logic due_valid;                      // the offered root, and it is due
  logic lookup_due;                     // the due tick lies more than G below the hit in lookup
  logic handover_due;                   // the same for the hit in lookup at this edge, from its age
  logic step_due;                       // the due tick is due against the plane time or a handover's hit
  logic [TICK_BITS-1:0] reference_age;  // plane time of the cycle before minus the due tick
  logic [TICK_BITS-1:0] lookup_age;     // tick of the hit now in lookup minus the due tick
  logic [TICK_BITS-1:0] reference_age_next;
  logic [TICK_BITS-1:0] lookup_age_next;
  logic handover_offer;                 // the offered root, due against the plane time or the hit in lookup
  logic [TICK_BITS-1:0] due_newest;
  localparam int BLOCK_BITS = 3;
  localparam int BLOCK = 2 ** BLOCK_BITS;
  logic [TICK_BITS-1:0] label_newest;
  logic [TICK_BITS-1:0] label_due;
  logic [LABELS-1:0] in_block;          // root whose newest tick lies in the due tick's block
  logic [LABELS-1:0][BLOCK_BITS-1:0] label_offset;
  logic [LABELS-1:0] offset_roots;
  logic [BLOCK-1:0] block_now;
  logic [BLOCK-1:0] block_taken;        // a root of the block had this low tick at the last edge
  logic block_kept;                     // the due tick is still in that block
  logic skip_room;                      // and the plane time before that lay a block past the due tick
  logic [BLOCK-1:0] block_ahead;        // taken, above the due tick
  logic [BLOCK_BITS-1:0] ahead_offset;
  logic [TICK_BITS-BLOCK_BITS-1:0] next_block;
  logic [TICK_BITS-1:0] skip_tick;
  logic skip_ready;                     // a step at this edge skips one or more empty ticks

  // The root taken at a read edge is left out of the search from the next
  // edge on, which is in time for the next read edge. A handover's label is
  // reallocated one edge after it is taken, so the table read until then
  // still shows the old root. The tick steps on at the edge that takes the
  // last root at it, which keeps the next tick's first root in time for the
  // next read edge. The pick itself only enables that step, so that it stays
  // off the search. With one cluster a tick the step at a handover must not
  // wait for the plane time either, so it may take the due tick as due
  // against the handover's own hit. The stale tick of an empty lookup stage
  // can lie across a time jump, so it never enables a step.
  //
  // The ages of the plane time and of the hit in lookup against the due tick
  // are registers. Each is formed one edge ahead for every value that the
  // due tick can load, and the step and the restart choose one beside the
  // due tick's own value, so the step at a handover waits only for the
  // compare of a register with G. A hit that decides at an edge was either
  // in lookup or promoted into it at the edge before, so lookup_tick of that
  // cycle was its tick.
  logic only_offered;                   // the offered root is the last one at the due tick

  // The choices are written as gates because synthesis merges compares or
  // differences that feed a multiplexer back into one behind it
  function automatic logic choose_bit(input logic choice, input logic first, input logic second);
    return (choice && first) || (!choice && second);
  endfunction

  function automatic logic [TICK_BITS-1:0] choose_tick(input logic choice, input logic [TICK_BITS-1:0] first,
                                                       input logic [TICK_BITS-1:0] second);
    return ({TICK_BITS{choice}} & first) | ({TICK_BITS{!choice}} & second);
  endfunction

  assign consume = pick || handover;
  assign consume_label = pick ? pick_root : due_label;

  always_comb begin
    for (int i = 0; i < LABELS; i++) begin
      label_newest = newest_vector[i];
      label_due = due_copy[i / COPY_LABELS];
      at_tick[i] = root_vector[i] && (label_newest == label_due)
                && !(consumed_valid && (consumed_label == LABEL_BITS'(i)));
      in_block[i] = root_vector[i] && (label_newest[TICK_BITS-1:BLOCK_BITS] == label_due[TICK_BITS-1:BLOCK_BITS]);
      label_offset[i] = label_newest[BLOCK_BITS-1:0];
      others_at_tick[i] = at_tick[i] && (due_label != LABEL_BITS'(i));
    end
    only_offered = handover_offer && (others_at_tick == '0) && (due_newest == due_tick);
    tick_due = reference_jump || ($signed(reference_age) > $signed({7'b0, tick_gap}));
    lookup_due = !join_valid && ($signed(lookup_tick - due_tick) > $signed({7'b0, tick_gap}));
    handover_due = !join_valid && ($signed(lookup_age) > $signed({7'b0, tick_gap}));
    step_due = tick_due || (handover_due && handover);
    tick_step = due_tick_valid && !reference_jump && step_due
             && ((at_tick == '0) || (only_offered && consume && !pick_forced));
    // The next tick is formed from a copy, so that synthesis cannot fold the
    // step's choice into the carry chain of the increment
    next_tick = due_copy[0] + 1'b1;

    // Skip target
    for (int k = 0; k < BLOCK; k++) begin
      for (int i = 0; i < LABELS; i++) begin
        offset_roots[i] = in_block[i] && (label_offset[i] == BLOCK_BITS'(k));
      end
      block_now[k] = (offset_roots != '0);
      block_ahead[k] = block_taken[k] && (BLOCK_BITS'(k) > due_tick[BLOCK_BITS-1:0]);
    end
    ahead_offset = '0;
    for (int k = BLOCK - 1; k >= 0; k--) begin
      if (block_ahead[k]) begin
        ahead_offset = BLOCK_BITS'(k);
      end
    end
    next_block = due_copy[1][TICK_BITS-1:BLOCK_BITS] + 1'b1;
    skip_tick = (block_ahead != '0) ? {due_tick[TICK_BITS-1:BLOCK_BITS], ahead_offset} : {next_block, BLOCK_BITS'(0)};

    // The compares with the floor are registered for a step of one, so no
    // skip is taken at the edge before the publish step. The ages after a
    // skip are those of the block's end, up to seven ticks low, which can
    // delay a due root by one edge.
    skip_ready = block_kept && skip_room && (step != STEP_BITS'(PASS - 2))
              && (due_tick[BLOCK_BITS-1:0] != '1) && !block_taken[due_tick[BLOCK_BITS-1:0] + 1'b1];
    floor_running = running_valid && !(started && older(start_tick, running_newest));
    floor_tick = floor_running ? running_newest : start_tick;

    // The compares with the floor count at the publish step only, and neither
    // floor moves in the step before it. There the due tick and the next tick
    // are compared with both floors one edge ahead, for both values that the
    // due tick can load. A difference plus one changes its sign only when all
    // lower bits are one, and plus two when all from the second bit up are,
    // so the compares need no increment.
    due_from_running = due_tick - running_newest;
    due_from_start = due_tick - start_tick;

    // A pass that saw no root starts the tick afresh, which also covers a jump.
    // The copies load the same value at every edge, so that the step selects
    // one shared value instead of enabling each copy.
    due_restart = publish && (!due_tick_valid || !(running_valid || started)
                              || choose_bit(tick_step, choose_bit(floor_running, next_below_running, next_below_start),
                                            choose_bit(floor_running, due_below_running, due_below_start)));
    reference_age_next = choose_tick(due_restart,
                                     choose_tick(floor_running, plane_time[TICK_BITS-1:0] - running_newest,
                                                 plane_time[TICK_BITS-1:0] - start_tick),
                                     choose_tick(tick_step,
                                                 choose_tick(skip_ready,
                                                             plane_time[TICK_BITS-1:0] - due_tick - TICK_BITS'(BLOCK),
                                                             plane_time[TICK_BITS-1:0] - next_tick),
                                                 plane_time[TICK_BITS-1:0] - due_tick));
    lookup_age_next = choose_tick(due_restart,
                                  choose_tick(floor_running, lookup_tick - running_newest, lookup_tick - start_tick),
                                  choose_tick(tick_step,
                                              choose_tick(skip_ready, lookup_tick - due_tick - TICK_BITS'(BLOCK),
                                                          lookup_tick - next_tick),
                                              lookup_tick - due_tick));
    if (due_restart) begin
      due_next = floor_tick;
    end else if (tick_step) begin
      due_next = skip_ready ? skip_tick : next_tick;
    end else begin
      due_next = due_tick;
    end
  end

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reference_jump <= 1'b0;
      reference_age <= '0;
      lookup_age <= '0;
      due_below_running <= 1'b0;
      next_below_running <= 1'b0;
      due_below_start <= 1'b0;
      next_below_start <= 1'b0;
      due_tick <= '0;
      due_copy <= '0;
      due_tick_valid <= 1'b0;
      block_taken <= '0;
      block_kept <= 1'b0;
      skip_room <= 1'b0;
    end else begin
      reference_jump <= !block_difference[TIME_BITS-13] && (block_difference[TIME_BITS-14:1] != '0);
      reference_age <= reference_age_next;
      lookup_age <= lookup_age_next;
      due_below_running <= choose_bit(tick_step, due_from_running[TICK_BITS-1] ^ (&due_from_running[TICK_BITS-2:0]),
                                      due_from_running[TICK_BITS-1]);
      next_below_running <= choose_bit(tick_step, due_from_running[TICK_BITS-1] ^ (&due_from_running[TICK_BITS-2:1]),
                                       due_from_running[TICK_BITS-1] ^ (&due_from_running[TICK_BITS-2:0]));
      due_below_start <= choose_bit(tick_step, due_from_start[TICK_BITS-1] ^ (&due_from_start[TICK_BITS-2:0]),
                                    due_from_start[TICK_BITS-1]);
      next_below_start <= choose_bit(tick_step, due_from_start[TICK_BITS-1] ^ (&due_from_start[TICK_BITS-2:1]),
                                     due_from_start[TICK_BITS-1] ^ (&due_from_start[TICK_BITS-2:0]));
      due_tick <= due_next;
      due_copy <= {DUE_COPIES{due_next}};
      block_taken <= block_now;
      block_kept <= !due_restart
                 && !(tick_step && ((skip_ready && (block_ahead == '0)) || (due_tick[BLOCK_BITS-1:0] == '1)));
      skip_room <= !reference_age[TICK_BITS-1] && (reference_age[TICK_BITS-2:BLOCK_BITS] != '0);
      if (due_restart) begin
        due_tick_valid <= 1'b1;
      end
    end
  end

  // Lowest label at the due tick
  localparam int DUE_GROUPS = (LABELS + GROUP - 1) / GROUP;

  logic [DUE_GROUPS*GROUP-1:0] due_open;
  logic [DUE_GROUPS-1:0] due_group_open;
  logic [DUE_GROUPS-1:0][2:0] due_group_first;
  logic next_due_found;
  logic [LABEL_BITS-1:0] next_due_label;

  always_comb begin
    due_open = '0;
    for (int i = 0; i < LABELS; i++) begin
      due_open[i] = at_tick[i];
    end
    for (int g = 0; g < DUE_GROUPS; g++) begin
      due_group_open[g] = (due_open[GROUP*g +: GROUP] != '0);
      due_group_first[g] = '0;
      for (int i = GROUP - 1; i >= 0; i--) begin
        if (due_open[GROUP*g + i]) begin
          due_group_first[g] = 3'(i);
        end
      end
    end
    next_due_found = (due_group_open != '0);
    next_due_label = '0;
    for (int g = DUE_GROUPS - 1; g >= 0; g--) begin
      if (due_group_open[g]) begin
        next_due_label = LABEL_BITS'(GROUP*g) | LABEL_BITS'(due_group_first[g]);
      end
    end
  end

  // The plane time passes the hit in lookup only once its predecessor is
  // decided, and then takes three edges to reach due_valid, so a root made due
  // by that hit would reach its handover two read slots late. A handover may
  // therefore also take the offered root when it is due against the hit in
  // lookup itself and the table that the offer was read from had no join or
  // merge still to land. No earlier hit can then still add to that root, and
  // no later word is older than the hit in lookup.
  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      due_valid <= 1'b0;
      handover_offer <= 1'b0;
      due_label <= '0;
      due_newest <= '0;
      consumed_valid <= 1'b0;
      consumed_label <= '0;
    end else begin
      due_valid <= due_tick_valid && next_due_found && tick_due;
      handover_offer <= due_tick_valid && next_due_found && (tick_due || lookup_due);
      due_label <= next_due_label;
      due_newest <= due_tick;
      if (read_phase) begin
        consumed_valid <= consume;
        consumed_label <= consume_label;
      end
    end
  end

  assign candidate_valid = due_valid;

  // RECORDS ON THEIR WAY
  // A record is committed by a pick or a handover and then passes the reserve
  // (handover only, read at the next read edge), two flight places (read
  // edge to arrival) and the output queue (three spares behind the head).
  // The count of committed records is kept below the four places of the
  // queue, so an arriving record always finds one. The count takes the head
  // as full until it has gone, so that the ready of the cuts stays off this
  // path. A hit may take a label every two cycles, and a handover's record
  // reaches the head five edges after its decision and leaves at the next,
  // so four places keep up with it.
  localparam int SPARES = 3;

  logic reserve_valid;
  logic [LABEL_BITS-1:0] reserve_label;
  logic [TICK_BITS-1:0] reserve_newest;
  logic [1:0] flight_valid;
  logic [1:0][TICK_BITS-1:0] flight_newest;
  logic [1:0] flight_forced;
  logic [SPARES-1:0] spare_valid;
  accumulator_record_t [SPARES-1:0] spare_record;
  logic [SPARES-1:0][TICK_BITS-1:0] spare_newest;
  logic [SPARES-1:0] spare_forced;
  logic room;                           // fewer than four records committed
  logic [TICK_BITS-1:0] pick_newest;
  logic reserve_next;                   // the places' valid bits at the next edge
  logic [1:0] flight_next;
  logic cluster_next;
  logic [SPARES-1:0] spare_next;
  logic [2:0] committed_next;

  // The room test is a register, judged from the places' next state, so that
  // the count of committed records stays off the paths through the pick and
  // the handover to the due tick. It equals the test of the places' present
  // state at every edge (the assertion room_count below).
  always_comb begin
    committed_next = 3'(reserve_next) + 3'(flight_next[0]) + 3'(flight_next[1]) + 3'(cluster_next)
                   + 3'(spare_next[0]) + 3'(spare_next[1]) + 3'(spare_next[2]);
  end

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      room <= 1'b1;
    end else begin
      room <= (committed_next < 3'd4);
    end
  end

  // PICKS AND HANDOVERS
  // A handover is decided by the plane engine at a read edge and reads its
  // record in the hit's own slot at the next read edge, where no pick may
  // use the slot. A forced close waits for a free slot like a pick.
  assign handover_ready = handover_offer && room;
  assign pick = read_phase && slot_free && !reserve_valid && !handover && room && (force_valid || due_valid);
  assign pick_forced = force_valid;
  assign pick_root = force_valid ? force_root : due_label;
  assign pick_newest = force_valid ? force_newest : due_newest;
  assign read_valid = reserve_valid || pick;
  assign read_root = reserve_valid ? reserve_label : pick_root;

  always_comb begin
    if (read_phase) begin
      reserve_next = handover;
      flight_next = {flight_valid[0], read_valid};
    end else begin
      reserve_next = reserve_valid;
      flight_next = {flight_valid[1] && !record_valid, flight_valid[0]};
    end
  end

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reserve_valid <= 1'b0;
      reserve_label <= '0;
      reserve_newest <= '0;
      flight_valid <= '0;
      flight_newest <= '0;
      flight_forced <= '0;
    end else begin
      reserve_valid <= reserve_next;
      flight_valid <= flight_next;
      if (read_phase) begin
        reserve_label <= due_label;
        reserve_newest <= due_newest;
        flight_newest[1] <= flight_newest[0];
        flight_forced[1] <= flight_forced[0];
        flight_newest[0] <= reserve_valid ? reserve_newest : pick_newest;
        flight_forced[0] <= !reserve_valid && pick && pick_forced;
      end
    end
  end

  assign forced_record_valid = record_valid && flight_forced[1];

  // PUBLISH
  // The pass result is prepared one step before it is published. Records on
  // their way to the output head are no longer seen by the scan, so their
  // newest ticks enter the bound too.
  logic [TICK_BITS-1:0] due_age;
  logic due_oldest;
  logic way_valid;                      // a record is on its way to the head
  logic [TICK_BITS-1:0] way_newest;     // newest tick of the oldest one
  logic least_valid;
  logic [TICK_BITS-1:0] least_tick;
  logic prepare_due;
  logic prepare_bound;
  logic [TICK_BITS-1:0] prepare_tick;

  always_comb begin
    due_age = start_tick - running_newest;
    due_oldest = running_valid && (start_jump || ($signed(due_age) > $signed({7'b0, tick_gap})));
    started = allocated || allocate_valid;

    // Roots are closed in the order of their newest ticks, so the records on
    // their way are in that order too, the spares first and the reserve last
    way_valid = 1'b1;
    if (spare_valid[0]) begin
      way_newest = spare_newest[0];
    end else if (flight_valid[1]) begin
      way_newest = flight_newest[1];
    end else if (flight_valid[0]) begin
      way_newest = flight_newest[0];
    end else if (reserve_valid) begin
      way_newest = reserve_newest;
    end else begin
      way_valid = 1'b0;
      way_newest = '0;
    end

    least_valid = way_valid || running_valid || started;
    if (started && (!running_valid || older(start_tick, running_newest))) begin
      least_tick = start_tick;
    end else begin
      least_tick = running_newest;
    end
    if (way_valid && (!(running_valid || started) || older(way_newest, least_tick))) begin
      least_tick = way_newest;
    end
  end

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      prepare_due <= 1'b0;
      prepare_bound <= 1'b0;
      prepare_tick <= '0;
    end else if (step == STEP_BITS'(PASS - 2)) begin
      prepare_due <= due_oldest;
      prepare_bound <= least_valid;
      prepare_tick <= least_tick;
    end
  end

  // OFFSET TIME
  // A 15-bit tick is placed on the time line by the last issued time, which
  // lies within 8,192 ticks after it. The result keeps the low tick and moves
  // the upper time by one or two at most. The moved upper times are formed
  // from the last issued time in parallel, and the short tick differences
  // only choose one. The choice is written as gates, so that synthesis cannot
  // merge the three adders back into one. The bound is placed at its tick
  // and a record's corner a tick span below its newest tick.
  logic [UPPER_BITS-1:0] upper_ones;              // upper time bits at and below each are one
  logic [UPPER_BITS-1:0] upper_zeros;             // same for zero, from the second bit up
  logic [TIME_BITS-1:TICK_BITS] upper_next;
  logic [TIME_BITS-1:TICK_BITS] upper_previous;
  logic [TIME_BITS-1:TICK_BITS] upper_second;

  always_comb begin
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
  end

  function automatic logic [TIME_BITS-1:0] place(input logic [TICK_BITS-1:0] newest, input logic [6:0] span,
                                                 input logic [TIME_BITS-1:0] last,
                                                 input logic [TIME_BITS-1:TICK_BITS] next,
                                                 input logic [TIME_BITS-1:TICK_BITS] previous,
                                                 input logic [TIME_BITS-1:TICK_BITS] second);
    logic [1:0] wrap;                   // top of the last issued tick minus the newest tick
    logic borrow;
    logic up;
    logic down;
    logic down_two;
    logic same;
    wrap = 2'(({1'b0, last[TICK_BITS-1:0]} - {1'b0, newest}) >> (TICK_BITS - 1));
    borrow = (newest[TICK_BITS-1:7] == '0) && (newest[6:0] < span);
    up = (wrap == 2'b01) && !borrow;
    down = ((wrap == 2'b10) && !borrow) || (!(wrap == 2'b01) && !(wrap == 2'b10) && borrow);
    down_two = (wrap == 2'b10) && borrow;
    same = !up && !down && !down_two;
    return {({UPPER_BITS{up}} & next) | ({UPPER_BITS{down}} & previous) | ({UPPER_BITS{down_two}} & second)
            | ({UPPER_BITS{same}} & last[TIME_BITS-1:TICK_BITS]),
            newest - TICK_BITS'(span)};
  endfunction

  logic [TIME_BITS-1:0] bound_time;
  logic [TIME_BITS-1:0] corner_time;
  logic [TIME_BITS-1:0] spare_corner;   // corner of the first spare
  logic [TIME_BITS-1:0] arrival_corner; // corner of the arriving record
  // The newest tick of the record repeats the root's own, which is used instead
  /* verilator lint_off UNUSEDSIGNAL */
  accumulator_record_t source_record;
  /* verilator lint_on UNUSEDSIGNAL */
  logic source_forced;

  // Both corners are placed in parallel and the first spare's valid bit
  // picks one at the last gate, because that bit fans out to the whole queue.
  assign bound_time = place(prepare_tick, 7'd0, last_time, upper_next, upper_previous, upper_second);
  assign spare_corner = place(spare_newest[0], spare_record[0].tick_span, last_time, upper_next, upper_previous,
                              upper_second);
  assign arrival_corner = place(flight_newest[1], record.tick_span, last_time, upper_next, upper_previous,
                                upper_second);
  assign corner_time = spare_valid[0] ? spare_corner : arrival_corner;

  // ROOT BOUND
  // With no bound, a new root takes the plane time, which is never later than
  // its hit. A new root is never older than a root that a bound was taken
  // from, so a published bound covers it too.
  logic bound_open;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      root_bound <= NEVER;
      bound_open <= 1'b1;
    end else if (publish && prepare_bound) begin
      root_bound <= bound_time;
      bound_open <= 1'b0;
    end else if (publish && !allocate_valid) begin
      root_bound <= NEVER;
      bound_open <= 1'b1;
    end else if (allocate_valid && bound_open) begin
      root_bound <= plane_time;
      bound_open <= 1'b0;
    end
  end

  // PASS RESULT
  logic pass_commit;                    // a pick or handover since the pass began

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pass_end <= 1'b0;
      pass_due <= 1'b0;
      pass_clean <= 1'b0;
      pass_commit <= 1'b0;
      pass_oldest_valid <= 1'b0;
      pass_oldest_label <= '0;
      pass_oldest_newest <= '0;
    end else begin
      pass_end <= publish;
      pass_commit <= (!publish && pass_commit) || pick || handover;
      if (publish) begin
        pass_due <= prepare_due;
        pass_clean <= !(pass_commit || pick || handover);
        pass_oldest_valid <= running_valid;
        pass_oldest_label <= running_label;
        pass_oldest_newest <= running_newest;
      end
    end
  end

  // OUTPUT QUEUE
  // Records arrive in the order of their reads. An empty head loads the
  // first spare, else the arriving record, and the head is loaded only when
  // it was empty, so the ready of the cuts selects no data.
  logic arrive;
  logic head_load;
  logic shift;
  logic [SPARES-1:0] kept_valid;         // spares after the shift
  accumulator_record_t [SPARES-1:0] kept_record;
  logic [SPARES-1:0][TICK_BITS-1:0] kept_newest;
  logic [SPARES-1:0] kept_forced;
  logic [SPARES-1:0] spare_join;         // the arriving record joins this spare

  always_comb begin
    arrive = record_valid && flight_valid[1];
    shift = !cluster_valid && spare_valid[0];
    head_load = !cluster_valid && (spare_valid[0] || arrive);
    source_record = spare_valid[0] ? spare_record[0] : record;
    source_forced = spare_valid[0] ? spare_forced[0] : flight_forced[1];
    for (int s = 0; s < SPARES; s++) begin
      if (shift) begin
        kept_valid[s] = (s < SPARES - 1) ? spare_valid[(s + 1) % SPARES] : 1'b0;
        kept_record[s] = spare_record[(s + 1) % SPARES];
        kept_newest[s] = spare_newest[(s + 1) % SPARES];
        kept_forced[s] = spare_forced[(s + 1) % SPARES];
      end else begin
        kept_valid[s] = spare_valid[s];
        kept_record[s] = spare_record[s];
        kept_newest[s] = spare_newest[s];
        kept_forced[s] = spare_forced[s];
      end
      // An arrival that does not load the head joins the first free spare
      spare_join[s] = arrive && (cluster_valid || spare_valid[0]) && !kept_valid[s]
                   && ((s == 0) || kept_valid[(s + SPARES - 1) % SPARES]);
    end
    cluster_next = cluster_valid ? !cluster_ready : head_load;
    spare_next = kept_valid | spare_join;
  end

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cluster_valid <= 1'b0;
      spare_valid <= '0;
    end else begin
      cluster_valid <= cluster_next;
      spare_valid <= spare_next;
    end
  end

  always_ff @(posedge clock) begin
    if (head_load) begin
      cluster.corner_tick <= corner_time;
      cluster.corner_wire <= source_record.corner_wire;
      cluster.charge_sum <= source_record.charge_sum;
      cluster.wire_moment <= source_record.wire_moment;
      cluster.tick_moment <= source_record.tick_moment;
      cluster.wire_span <= source_record.wire_span;
      cluster.tick_span <= source_record.tick_span;
      cluster.hit_count <= source_record.hit_count;
      cluster.oversized <= source_record.oversized;
      cluster.truncated <= source_forced;
    end
    for (int s = 0; s < SPARES; s++) begin
      if (kept_valid[s]) begin
        spare_record[s] <= kept_record[s];
        spare_newest[s] <= kept_newest[s];
        spare_forced[s] <= kept_forced[s];
      end else begin
        spare_record[s] <= record;
        spare_newest[s] <= flight_newest[1];
        spare_forced[s] <= flight_forced[1];
      end
    end
  end

  assign closer_bound = cluster_valid ? cluster.corner_tick : NEVER;
  assign settled = !reserve_valid && (flight_valid == 2'b00) && (spare_valid == '0);
  assign empty = !candidate_valid && !reserve_valid && (flight_valid == 2'b00) && !cluster_valid
               && (spare_valid == '0);

  // ASSERTIONS
`ifndef SYNTHESIS
  logic checking;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // Every copy of the due tick equals the due tick
  due_copies : assert property (
    @(posedge clock) disable iff (!checking)
    due_copy == {DUE_COPIES{due_tick}}
  );

  // The registered ages equal the differences that they stand for, that of
  // the hit in lookup at every handover
  logic [TICK_BITS-1:0] reference_tick;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reference_tick <= '0;
    end else begin
      reference_tick <= plane_time[TICK_BITS-1:0];
    end
  end

  logic skip;
  logic skipped;

  assign skip = tick_step && skip_ready;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      skipped <= 1'b0;
    end else begin
      skipped <= skip && !due_restart;
    end
  end

  reference_age_exact : assert property (
    @(posedge clock) disable iff (!checking)
    skipped ? (TICK_BITS'(reference_tick - due_tick - reference_age) < TICK_BITS'(BLOCK))
            : (reference_age == reference_tick - due_tick)
  );

  handover_age : assert property (
    @(posedge clock) disable iff (!checking)
    handover |-> (skipped ? (TICK_BITS'(lookup_tick - due_tick - lookup_age) < TICK_BITS'(BLOCK))
                          : (lookup_age == lookup_tick - due_tick))
  );

  // A skip lands at most a block ahead, never past the plane time of the
  // cycle before, and passes no root of the present table
  logic [LABELS-1:0] skipped_roots;

  always_comb begin
    for (int i = 0; i < LABELS; i++) begin
      skipped_roots[i] = root_vector[i] && older(due_tick, newest_vector[i]) && older(newest_vector[i], skip_tick)
                      && !(consumed_valid && (consumed_label == LABEL_BITS'(i)));
    end
  end

  skip_reach : assert property (
    @(posedge clock) disable iff (!checking)
    skip |-> ((TICK_BITS'(skip_tick - due_tick) <= TICK_BITS'(BLOCK)) && !older(reference_tick, skip_tick)
              && (skipped_roots == '0))
  );

  // The compares with the floor registered for the publish step
  floor_compares : assert property (
    @(posedge clock) disable iff (!checking)
    publish |-> ((due_below_running == older(due_tick, running_newest))
                 && (next_below_running == older(due_tick + 1'b1, running_newest))
                 && (due_below_start == older(due_tick, start_tick))
                 && (next_below_start == older(due_tick + 1'b1, start_tick)))
  );

  // The registered room test equals the count of the places' present state
  room_count : assert property (
    @(posedge clock) disable iff (!checking)
    room == ((3'(reserve_valid) + 3'(flight_valid[0]) + 3'(flight_valid[1]) + 3'(cluster_valid)
              + 3'(spare_valid[0]) + 3'(spare_valid[1]) + 3'(spare_valid[2])) < 3'd4)
  );

  // Every record arrives from the second flight place and finds a place
  record_expected : assert property (
    @(posedge clock) disable iff (!checking)
    record_valid |-> flight_valid[1]
  );

  queue_room : assert property (
    @(posedge clock) disable iff (!checking)
    arrive |-> ((head_load && !spare_valid[0]) || (spare_join != '0))
  );

  // A handover reads in the slot of its own new cluster, which no hit read uses
  handover_slot : assert property (
    @(posedge clock) disable iff (!checking)
    (read_phase && reserve_valid) |-> slot_free
  );

  // The due root offered at a read edge, and every root handed over, is
  // still a root at the due tick
  due_is_root : assert property (
    @(posedge clock) disable iff (!checking)
    (read_phase && (due_valid || handover)) |-> (root_slots[due_label[GROUP_BITS+2:0]]
                                   && (newest_slots[due_label[GROUP_BITS+2:0]] == due_newest))
  );

  // Records are read in the order of their newest ticks, which the bound
  // over the records on their way relies on. The check compares full times,
  // placed by the last issued time as for a corner, because a jump can put
  // more than 16,384 ticks between a queued record and the next read.
  logic last_read_valid;
  logic [TIME_BITS-1:0] last_read_time;
  logic [TIME_BITS-1:0] read_time;

  assign read_time = place(reserve_valid ? reserve_newest : pick_newest, 7'd0, last_time, upper_next, upper_previous,
                           upper_second);

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      last_read_valid <= 1'b0;
      last_read_time <= '0;
    end else if (read_phase && read_valid) begin
      last_read_valid <= 1'b1;
      last_read_time <= read_time;
    end
  end

  read_order : assert property (
    @(posedge clock) disable iff (!checking)
    (read_phase && read_valid && last_read_valid) |-> (read_time >= last_read_time)
  );

  // No root lies below the due tick, but for a handed-over root until its
  // label is reallocated
  logic [LABELS-1:0] below_tick;

  always_comb begin
    for (int i = 0; i < LABELS; i++) begin
      below_tick[i] = root_vector[i] && older(newest_vector[i], due_tick)
                   && !(consumed_valid && (consumed_label == LABEL_BITS'(i)));
    end
  end

  none_below_tick : assert property (
    @(posedge clock) disable iff (!checking || !due_tick_valid)
    below_tick == '0
  );
`endif

endmodule
