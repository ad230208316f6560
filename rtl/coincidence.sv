// Plane coincidence: a circulating survivor buffer with its compares made for every insertion candidate.
module coincidence
  import lect_pkg::*;
(
  input  logic                 core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 core_reset_n,      // also gates the checks below
  /* verilator lint_on SYNCASYNCNET */

  input  logic [PLANES-1:0]    survivor_valid,
  input  cluster_t             survivor [PLANES],
  output logic [PLANES-1:0]    survivor_ready,
  input  logic [TIME_BITS-1:0] horizon [PLANES],

  input  logic [1:0]           planes_required,
  input  logic [7:0]           window,

  output logic                 kept_valid,
  output cluster_t             kept,
  output logic [1:0]           kept_plane,
  output logic                 kept_forced,
  input  logic                 kept_ready,

  output logic                 count_valid,
  output logic [TIME_BITS-1:0] count_time,
  input  logic                 count_ready,
  input  logic [TIME_BITS-1:0] count_limit,
  output logic [TIME_BITS-1:0] pending_time,

  output logic                 forced_event,
  output logic                 idle
);

  localparam int SLOTS = 4;                     // survivors per plane
  localparam int ENTRIES = PLANES * SLOTS;      // ring length
  localparam int PAYLOAD_BITS = $bits(cluster_t) - TIME_BITS - 1;
  localparam int FORCE_DELAY = ENTRIES + 1;     // stall cycles before a forced decision

  typedef logic [PAYLOAD_BITS-1:0] payload_t;

  typedef struct packed {
    logic                 valid;
    logic [1:0]           plane;
    logic [TIME_BITS-1:0] corner_tick;
    payload_t             payload;
    logic                 decided;
    logic                 keep;
    logic                 forced;
    logic                 sent;       // handed to the arbiter
    logic                 counted;    // handed to the burst counter
    logic                 safe;       // every other horizon has passed T + W
    logic [PLANES-1:0]    partners;   // planes of decided survivors seen within W
    logic                 released;   // no survivor can need it as a partner any more
  } entry_t;

  // Each helper reads only some fields of its argument
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic payload_t pack_payload(cluster_t record);
    return {record.corner_wire, record.charge_sum, record.wire_moment, record.tick_moment,
            record.wire_span, record.tick_span, record.hit_count, record.truncated};
  endfunction

  function automatic cluster_t unpack_payload(payload_t payload, logic [TIME_BITS-1:0] corner_tick);
    cluster_t record;
    {record.corner_wire, record.charge_sum, record.wire_moment, record.tick_moment,
     record.wire_span, record.tick_span, record.hit_count, record.truncated} = payload;
    record.corner_tick = corner_tick;
    record.oversized = 1'b0;
    return record;
  endfunction

  // Survivor ticks are read through this helper, because Icarus cannot select a member of an
  // unpacked array element
  function automatic logic [TIME_BITS-1:0] corner_of(cluster_t record);
    return record.corner_tick;
  endfunction

  function automatic logic stale(entry_t entry);
    return entry.valid & entry.decided & (~entry.keep | (entry.sent & entry.counted));
  endfunction

  // Undecided, or kept and not yet sent or counted
  function automatic logic held(entry_t entry);
    return entry.valid & ~stale(entry);
  endfunction

  function automatic logic pending(entry_t entry);
    return entry.valid & (~entry.decided | (entry.keep & ~entry.counted));
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // PREFIX COMPARE
  // The 62-bit compare is written as a prefix tree, because synthesis maps the plain operator to a
  // ripple chain that misses the cycle.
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

  // RING
  // The entries shift by one place every cycle with no load enable, and all work is done on the
  // entry that wraps from the last place to the first. This avoids a read multiplexer and an
  // enable on every storage flop, at the cost of visiting each entry once in twelve cycles.
  entry_t ring [ENTRIES];
  entry_t head;
  entry_t entering;   // the chosen survivor as a new entry
  entry_t fresh;      // head after insertion
  entry_t updated;    // fresh after decision and hand-off

  assign head = ring[ENTRIES-1];

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      for (int place = 0; place < ENTRIES; place++) begin
        ring[place] <= '0;
      end
    end else begin
      ring[0] <= updated;
      for (int place = 1; place < ENTRIES; place++) begin
        ring[place] <= ring[place-1];
      end
    end
  end

  // CONFIGURATION AND INPUT CHANGES
  logic [1:0]           planes_needed;
  logic                 single;
  logic [TIME_BITS-1:0] horizon_seen [PLANES];
  logic [TIME_BITS-1:0] limit_seen;
  logic [1:0]           planes_seen;
  logic [7:0]           window_used;       // W in use, a cycle behind the input
  logic [7:0]           window_seen;
  logic                 inputs_changed;

  assign planes_needed = (planes_required == 2'd0) ? 2'd1 : planes_required;
  assign single = (planes_needed == 2'd1);

  always_comb begin
    inputs_changed = (count_limit != limit_seen) | (planes_required != planes_seen) | (window_used != window_seen);
    for (int plane = 0; plane < PLANES; plane++) begin
      inputs_changed = inputs_changed | (horizon[plane] != horizon_seen[plane]);
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        horizon_seen[plane] <= '0;
      end
      limit_seen <= '0;
      planes_seen <= 2'd1;
      window_used <= 8'd16;
      window_seen <= 8'd16;
    end else begin
      for (int plane = 0; plane < PLANES; plane++) begin
        horizon_seen[plane] <= horizon[plane];
      end
      limit_seen <= count_limit;
      planes_seen <= planes_required;
      window_used <= window;
      window_seen <= window_used;
    end
  end

  // W is used from its registered copy, so that the compares with it can be made a cycle early from
  // the input. A W write lands only while the block is idle, so the extra cycle can put a decision
  // off by a turn but cannot change it. Safe flags were set with the old W, so they are computed
  // afresh for one turn after a change.
  logic [3:0] resafe_left;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      resafe_left <= '0;
    end else if (window_used != window_seen) begin
      resafe_left <= 4'(ENTRIES);
    end else if (resafe_left != 4'd0) begin
      resafe_left <= resafe_left - 4'd1;
    end
  end

  // OCCUPANCY
  // Each plane holds at most SLOTS places with entries that are undecided, or kept and not yet
  // sent or counted, so no plane can take the places that another needs to deliver.
  logic [2:0]       held_count [PLANES];
  logic [2:0]       undecided_count [PLANES];
  logic [2:0]       ready_count [PLANES];       // undecided and already safe
  logic [PLANES-1:0] room;                      // held count below SLOTS, registered with it

  // INSERTION
  // A survivor takes the wrapping place when it is empty or holds a released entry. With N of 1
  // every stale entry is released. With N of 1 a survivor enters only when the arbiter can take it
  // at once, because a kept entry that misses the arbiter waits a whole turn and leaves the output
  // idle.
  logic [1:0]        turn;
  logic              kept_free;
  logic [PLANES-1:0] grant;
  logic [PLANES-1:0] offer_grant;   // the round-robin choice before the place and arbiter checks
  logic [1:0]        insert_plane;
  logic              place_open;
  logic              insert;

  // The round-robin choice is made among the offered survivors, and the arbiter check of N of 1
  // gates only its result, because kept_ready arrives late in the cycle.
  logic [PLANES-1:0] offered;
  logic              insert_offered;
  logic              insert_held;     // a survivor is chosen but the arbiter is busy

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      offered[plane] = survivor_valid[plane] & room[plane];
    end
    place_open = ~head.valid | (stale(head) & (single | head.released));
    offer_grant = '0;
    insert_plane = '0;
    for (int offset = PLANES - 1; offset >= 0; offset--) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        if ((int'(turn) + offset) % PLANES == plane && offered[plane]) begin
          offer_grant = PLANES'(1) << plane;
          insert_plane = 2'(plane);
        end
      end
    end
    insert_offered = place_open & (offered != '0);
    grant = offer_grant;
    if (!place_open || (single && !kept_free)) begin
      grant = '0;
    end
    insert = |grant;
    insert_held = insert_offered & ~insert;
  end

  assign survivor_ready = grant;

  always_comb begin
    entering = '0;
    entering.valid = 1'b1;
    entering.plane = insert_plane;
    entering.corner_tick = corner_of(survivor[insert_plane]);
    entering.payload = pack_payload(survivor[insert_plane]);
    fresh = insert ? entering : head;
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      turn <= '0;
    end else if (insert) begin
      turn <= (insert_plane == 2'd2) ? 2'd0 : insert_plane + 2'd1;
    end
  end

  // CANDIDATE COMPARES
  // Every compare is made for each survivor and for the head at once, and the round-robin choice
  // only selects among the one-bit results. The choice depends on the survivor valid bits, the live
  // counts and the arbiter's ready, and arrives too late to steer 62-bit operands.
  logic [PLANES-1:0]    survivor_clear;       // every other horizon has passed T + W
  logic                 head_clear;           // registered
  logic                 undecided;
  logic [TIME_BITS-1:0] probe_time;
  logic [1:0]           probe_plane;
  logic                 near;
  logic                 below_probe;
  logic                 at_probe;
  logic                 below_limit;

  // True when a is exactly one above b, tested bit by bit without a carry chain. The extra top bit
  // keeps a b of all ones from matching an a of zero.
  function automatic logic high_next(input logic [TIME_BITS-9:0] a, input logic [TIME_BITS-9:0] b);
    logic [TIME_BITS-8:0] left;
    logic [TIME_BITS-8:0] right;
    logic                 match;
    left = {1'b0, a};
    right = {1'b1, ~b};
    match = (left[0] == right[0]);
    for (int i = 1; i <= TIME_BITS - 8; i++) begin
      match = match & ((left[i] ^ right[i]) == (left[i-1] | right[i-1]));
    end
    return match;
  endfunction

  // Upper bits of a horizon against those of a tick: greater, equal, exactly one above
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] upper_relation(input logic [TIME_BITS-1:0] limit, input logic [TIME_BITS-1:0] tick);
    return {time_later({8'd0, limit[TIME_BITS-1:8]}, {8'd0, tick[TIME_BITS-1:8]}),
            limit[TIME_BITS-1:8] == tick[TIME_BITS-1:8],
            high_next(limit[TIME_BITS-1:8], tick[TIME_BITS-1:8])};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Horizon beyond T + W. W comes from the configuration registers at the far side of the block, so
  // it is added to the low byte only and selects between two compares of the upper bits. A sum that
  // would pass the top of the stream time is never beyond.
  function automatic logic beyond(input logic [2:0] relation, input logic [7:0] limit_low,
                                  input logic [7:0] tick_low, input logic [7:0] width);
    logic [8:0] reach_low;
    logic       greater;
    logic       equal;
    logic       next;
    logic       low_beyond;
    reach_low = {1'b0, tick_low} + {1'b0, width};
    {greater, equal, next} = relation;
    low_beyond = (limit_low > reach_low[7:0]);
    if (reach_low[8]) begin
      return (greater & ~next) | (next & low_beyond);
    end
    return greater | (equal & low_beyond);
  endfunction

  // Relations are packed three bits a plane
  function automatic logic clear_of(input logic [3*PLANES-1:0] relations, input logic [7:0] tick_low,
                                    input logic [1:0] tick_plane);
    logic clear;
    clear = 1'b1;
    for (int plane = 0; plane < PLANES; plane++) begin
      if (tick_plane != 2'(plane) && !beyond(relations[3*plane +: 3], horizon_seen[plane][7:0], tick_low, window_used)) begin
        clear = 1'b0;
      end
    end
    return clear;
  endfunction

  // HEAD CLEAR
  // The entry one place before the wrap is the next head, and the horizons and W now at the inputs
  // are the ones registered with it, so the head's horizon test is made a cycle early.
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t                next_head;         // only its plane and tick are read
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  head_clear_next;
  logic [3*PLANES-1:0]   survivor_relations [PLANES];
  logic [TIME_BITS-1:0]  survivor_tick [PLANES];

  assign next_head = ring[ENTRIES-2];

  always_comb begin
    head_clear_next = 1'b1;
    for (int plane = 0; plane < PLANES; plane++) begin
      if (next_head.plane != 2'(plane)
          && !beyond(upper_relation(horizon[plane], next_head.corner_tick), horizon[plane][7:0],
                     next_head.corner_tick[7:0], window)) begin
        head_clear_next = 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      head_clear <= 1'b0;
    end else begin
      head_clear <= head_clear_next;
    end
  end

  always_comb begin
    for (int candidate = 0; candidate < PLANES; candidate++) begin
      survivor_tick[candidate] = corner_of(survivor[candidate]);
      for (int plane = 0; plane < PLANES; plane++) begin
        survivor_relations[candidate][3*plane +: 3] = upper_relation(horizon_seen[plane], survivor_tick[candidate]);
      end
    end
  end

  // Window test, order and match against the probe. The upper bits are only compared (equal, one
  // above, one below, greater), and a low-byte difference decides within them, so that no compare
  // waits on a 62-bit borrow chain.
  function automatic logic [2:0] against_probe(input logic [TIME_BITS-1:0] tick, input logic [TIME_BITS-1:0] probe,
                                               input logic [7:0] width);
    logic [8:0] low;
    logic       same;
    logic       above;
    logic       below;
    logic       low_within;
    logic       low_reaching;
    logic       close;
    low = {1'b0, tick[7:0]} - {1'b0, probe[7:0]};
    same = (tick[TIME_BITS-1:8] == probe[TIME_BITS-1:8]);
    above = high_next(tick[TIME_BITS-1:8], probe[TIME_BITS-1:8]);
    below = high_next(probe[TIME_BITS-1:8], tick[TIME_BITS-1:8]);
    low_within = (low[7:0] <= width);
    low_reaching = ({1'b0, low[7:0]} + {1'b0, width} >= 9'd256);
    if (low[8]) begin
      close = (same & low_reaching) | (above & low_within);
    end else begin
      close = (same & low_within) | (below & low_reaching);
    end
    return {close,
            time_later({8'd0, probe[TIME_BITS-1:8]}, {8'd0, tick[TIME_BITS-1:8]}) | (same & low[8]),
            same & (low == 9'd0)};
  endfunction

  // Results are indexed by plane, with the head on top
  function automatic logic chosen(input logic [PLANES:0] results, input logic take_survivor, input logic [1:0] plane);
    return take_survivor ? results[plane] : results[PLANES];
  endfunction

  // The compares work on the entry that wraps if the offered survivor goes in. When the arbiter
  // holds it back, the wrapping entry is the old head: its safe flag then waits a turn, and the
  // limit and run compares use the results of the head.
  logic [PLANES:0] near_of;
  logic [PLANES:0] below_probe_of;
  logic [PLANES:0] at_probe_of;
  logic [PLANES:0] below_limit_of;
  logic            below_limit_test;
  logic            below_limit_head;

  always_comb begin
    for (int candidate = 0; candidate < PLANES; candidate++) begin
      survivor_clear[candidate] = clear_of(survivor_relations[candidate], survivor_tick[candidate][7:0], 2'(candidate));
      {near_of[candidate], below_probe_of[candidate], at_probe_of[candidate]}
        = against_probe(corner_of(survivor[candidate]), probe_time, window_used);
      below_limit_of[candidate] = time_later(count_limit, corner_of(survivor[candidate]));
    end
    {near_of[PLANES], below_probe_of[PLANES], at_probe_of[PLANES]} = against_probe(head.corner_tick, probe_time, window_used);
    below_limit_of[PLANES] = time_later(count_limit, head.corner_tick);

    undecided = fresh.valid & ~fresh.decided;

    near = chosen(near_of, insert_offered, insert_plane) & fresh.valid & (fresh.plane != probe_plane);
    below_probe = chosen(below_probe_of, insert_offered, insert_plane);
    at_probe = chosen(at_probe_of, insert_offered, insert_plane);

    below_limit_test = chosen(below_limit_of, insert_offered, insert_plane);
    below_limit_head = below_limit_of[PLANES];
    below_limit = insert_held ? below_limit_head : below_limit_test;
  end

  // PROBE
  // With N of 2 or more a survivor is decided by one turn of the ring: it is copied to the probe
  // once every other horizon has passed T + W, and the planes of the entries within W are
  // collected until it wraps again. A forced decision first finds the plane's least undecided
  // tick in one turn, then waits for that entry to wrap and decides it the same way. A survivor
  // becomes the probe only as the head, never in the cycle it enters, so that the survivor's
  // horizon compares from the cuts stay out of the probe start.
  //
  // Every entry within W of a probe records the probe's plane as a partner, so a decided survivor
  // is no longer needed by the entries that were in the ring during its turn. Every decided entry
  // is released at once. With every other horizon past T + W no survivor within W can arrive after
  // it, and a survivor decided by force leaves its corner in the forced spans below.
  // Forced spans, see below
  localparam int SPANS = 2 * PLANES;             // spans, two of each plane
  localparam int SPAN_HALF = SPANS / 2;          // second place read by a decision turn
  logic [TIME_BITS-1:0] undecided_time;          // least tick of an undecided entry
  logic [PLANES-1:0]    span_near;               // a forced corner of another plane within W of the probe
  logic                 span_waiting;            // a forced corner not yet placed in a span

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_DECIDE,
    PHASE_LEAST,
    PHASE_MATCH
  } phase_t;

  phase_t            phase;
  logic [4:0]        round;
  logic              probe_forced;
  logic [PLANES-1:0] near_planes;
  logic [PLANES-1:0] force_request;
  logic [1:0]        force_plane;
  logic              output_blocked;   // a survivor waits behind kept entries of its own plane
  logic [3:0]        stall [PLANES];
  logic              head_decidable;
  logic              force_wanted;
  logic              decide_start;
  logic              force_start;
  logic              match_start;
  logic              decide_end;
  logic              mark_near;
  logic [1:0]        partners;

  // No plane is forced while a survivor waits behind kept entries for the link or for its count.
  // Its corner holds its plane's horizon below the stream's, so a force then would depend on the
  // output's pacing.
  always_comb begin
    output_blocked = 1'b0;
    for (int plane = 0; plane < PLANES; plane++) begin
      if (survivor_valid[plane] && !room[plane] && undecided_count[plane] != 3'(SLOTS)) begin
        output_blocked = 1'b1;
      end
    end
    force_request = '0;
    force_plane = '0;
    for (int plane = PLANES - 1; plane >= 0; plane--) begin
      if (stall[plane] == 4'(FORCE_DELAY) && undecided_count[plane] == 3'(SLOTS) && ready_count[plane] == 3'd0
          && !output_blocked) begin
        force_request[plane] = 1'b1;
        force_plane = 2'(plane);
      end
    end
    // The insertion offer arrives late, so it is applied after the start conditions are formed
    head_decidable = (phase == PHASE_IDLE) & ~single & head.valid & ~head.decided & head_clear;
    force_wanted = (phase == PHASE_IDLE) & ~single & (force_request != '0);
    // A decision waits for a forced corner to be placed, so that its turn sees every span
    decide_start = head_decidable & ~insert_offered & ~span_waiting;
    force_start = force_wanted & (~head_decidable | insert_offered) & ~span_waiting;
    match_start = (phase == PHASE_MATCH) & undecided & (fresh.plane == probe_plane) & at_probe;
    decide_end = (phase == PHASE_DECIDE) & (round == 5'(ENTRIES));
    mark_near = (phase == PHASE_DECIDE) & near;
    partners = '0;
    for (int plane = 0; plane < PLANES; plane++) begin
      if (plane != int'(probe_plane) && near_planes[plane]) begin
        partners = partners + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      phase <= PHASE_IDLE;
      round <= '0;
      probe_time <= '0;
      probe_plane <= '0;
      probe_forced <= 1'b0;
      near_planes <= '0;
    end else begin
      round <= round + 5'd1;
      case (phase)
        PHASE_IDLE: begin
          round <= 5'd1;
          near_planes <= '0;
          if (decide_start) begin
            phase <= PHASE_DECIDE;
            probe_time <= head.corner_tick;
            probe_plane <= head.plane;
            probe_forced <= 1'b0;
            near_planes <= head.partners;
          end else if (force_start) begin
            phase <= PHASE_LEAST;
            probe_time <= '1;
            probe_plane <= force_plane;
            probe_forced <= 1'b1;
          end
        end
        PHASE_DECIDE: begin
          near_planes <= near_planes | span_near | (near ? PLANES'(1) << fresh.plane : '0);
          if (decide_end) begin
            phase <= PHASE_IDLE;
          end
        end
        PHASE_LEAST: begin
          if (undecided && fresh.plane == probe_plane && below_probe) begin
            probe_time <= fresh.corner_tick;
          end
          if (round == 5'(ENTRIES)) begin
            phase <= PHASE_MATCH;
          end
        end
        default: begin
          if (match_start) begin
            phase <= PHASE_DECIDE;
            round <= 5'd1;
            near_planes <= fresh.partners;
          end else if (round == 5'(2 * ENTRIES)) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // Stall of a plane whose quota is taken while a survivor waits. A forced decision needs a whole
  // turn of stall, so that every entry has been seen against the present horizons first.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        stall[plane] <= '0;
      end
    end else begin
      for (int plane = 0; plane < PLANES; plane++) begin
        if (survivor_valid[plane] && !room[plane]) begin
          if (stall[plane] != 4'(FORCE_DELAY)) begin
            stall[plane] <= stall[plane] + 4'd1;
          end
        end else begin
          stall[plane] <= '0;
        end
      end
    end
  end

  // DECISION AND HAND-OFF
  // The wrapping entry is settled twice, as the old head and as the entering survivor, and the
  // insertion only picks one outcome. With N of 1 the insertion waits on the arbiter's ready, which
  // arrives late, so it must not steer the decision logic itself.
  typedef struct packed {
    entry_t            entry;
    logic              decide;
    logic              forced;
    logic              send;
    logic              count;
    logic              take;          // pending and below the least of the run
    logic [PLANES-1:0] held_in;
    logic [PLANES-1:0] undecided_in;
    logic [PLANES-1:0] ready_in;
  } outcome_t;

  function automatic outcome_t settle(input entry_t start, input logic safe, input logic limit_below,
                                      input logic run_below, input logic decide_ready, input logic keep_rule,
                                      input logic force_rule, input logic safe_kept, input logic send_free,
                                      input logic count_open);
    outcome_t          result;
    logic [PLANES-1:0] own_plane;
    result.entry = start;
    result.decide = start.valid & ~start.decided & decide_ready;
    result.forced = force_rule & ~safe;
    if (result.decide) begin
      result.entry.decided = 1'b1;
      result.entry.keep = keep_rule;
      result.entry.forced = result.forced;
      result.entry.released = 1'b1;
    end
    result.send = result.entry.valid & result.entry.keep & ~result.entry.sent & send_free;
    result.count = result.entry.valid & result.entry.keep & ~result.entry.counted & limit_below & count_open;
    if (result.send) begin
      result.entry.sent = 1'b1;
    end
    if (result.count) begin
      result.entry.counted = 1'b1;
    end
    result.entry.safe = (safe_kept & start.safe) | safe;
    result.take = pending(result.entry) & run_below;
    own_plane = PLANES'(1) << result.entry.plane;
    result.held_in = {PLANES{held(result.entry)}} & own_plane;
    result.undecided_in = {PLANES{result.entry.valid & ~result.entry.decided}} & own_plane;
    result.ready_in = {PLANES{result.entry.safe}} & result.undecided_in;
    return result;
  endfunction

  logic              count_free;
  logic              decide_now;
  logic              forced_now;
  logic              send_now;
  logic              count_now;
  logic              insert_lowers_pending;
  logic [PLANES:0]   run_below_of;
  logic [PLANES-1:0] pending_below_of;    // only an inserted survivor lowers the published tick
  logic              decide_ready;
  logic              keep_rule;
  logic              force_rule;
  outcome_t          head_outcome;
  outcome_t          entering_outcome;
  /* verilator lint_off UNUSEDSIGNAL */
  outcome_t          outcome;             // its hand-off flags are taken per candidate
  /* verilator lint_on UNUSEDSIGNAL */
  outcome_t          candidate_outcome;   // one candidate at a time, since Icarus cannot select a member of an array element
  entry_t            candidate_entry;
  logic [PLANES:0]   take_of;             // head on top
  logic [PLANES:0]   count_of;
  logic [PLANES:0]   send_of;
  logic              take_now;
  logic [PLANES-1:0] held_in;             // the wrapping entry's plane, by its state after settling
  logic [PLANES-1:0] undecided_in;
  logic [PLANES-1:0] ready_in;

  assign kept_free = ~kept_valid | kept_ready;
  assign count_free = ~count_valid | count_ready;

  always_comb begin
    decide_ready = single | decide_end;
    keep_rule = single | (3'(partners) + 3'd1 >= 3'(planes_needed));
    force_rule = decide_end & probe_forced & ~single;
    head_outcome = settle(head, ~insert_offered & head_clear, below_limit_of[PLANES], run_below_of[PLANES],
                          decide_ready, keep_rule, force_rule, resafe_left == 4'd0, kept_free, count_free);
    entering_outcome = settle(entering, survivor_clear[insert_plane], below_limit_of[insert_plane],
                              run_below_of[insert_plane], decide_ready, keep_rule, force_rule,
                              resafe_left == 4'd0, kept_free, count_free);
    outcome = insert ? entering_outcome : head_outcome;

    // The send, count and take flags are settled for each survivor as if it entered, and the one-hot
    // round-robin choice picks among them. Only the insertion itself, which waits on the arbiter's
    // ready, is left for the last gate.
    for (int candidate = 0; candidate < PLANES; candidate++) begin
      candidate_entry = '0;
      candidate_entry.valid = 1'b1;
      candidate_entry.plane = 2'(candidate);
      candidate_entry.corner_tick = corner_of(survivor[candidate]);
      candidate_outcome = settle(candidate_entry, survivor_clear[candidate], below_limit_of[candidate],
                                 run_below_of[candidate], decide_ready, keep_rule, force_rule,
                                 resafe_left == 4'd0, kept_free, count_free);
      take_of[candidate] = candidate_outcome.take;
      count_of[candidate] = candidate_outcome.count;
      send_of[candidate] = candidate_outcome.send;
    end
    take_of[PLANES] = head_outcome.take;
    count_of[PLANES] = head_outcome.count;
    send_of[PLANES] = head_outcome.send;
    take_now = insert ? |(offer_grant & take_of[PLANES-1:0]) : take_of[PLANES];

    updated = outcome.entry;
    if (mark_near) begin
      updated.partners = updated.partners | (PLANES'(1) << probe_plane);
    end
    decide_now = outcome.decide;
    forced_now = outcome.forced;
    send_now = insert ? |(offer_grant & send_of[PLANES-1:0]) : send_of[PLANES];
    count_now = insert ? |(offer_grant & count_of[PLANES-1:0]) : count_of[PLANES];
    held_in = outcome.held_in;
    undecided_in = outcome.undecided_in;
    ready_in = outcome.ready_in;
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      kept_valid <= 1'b0;
      kept <= '0;
      kept_plane <= '0;
      kept_forced <= 1'b0;
      count_valid <= 1'b0;
      count_time <= '0;
    end else begin
      if (send_now) begin
        kept_valid <= 1'b1;
        kept <= unpack_payload(updated.payload, updated.corner_tick);
        kept_plane <= updated.plane;
        kept_forced <= updated.forced;
      end else if (kept_ready) begin
        kept_valid <= 1'b0;
      end
      if (count_now) begin
        count_valid <= 1'b1;
        count_time <= updated.corner_tick;
      end else if (count_ready) begin
        count_valid <= 1'b0;
      end
    end
  end

  // FORCED SPANS
  // A survivor decided by force is released at its decision, but a survivor of another plane that
  // arrives later within W still counts it as a partner. Its corner is therefore kept in a span
  // until every other horizon and every undecided entry lie beyond it plus W. A corner within 2W + 1
  // of a span of its plane widens that span, so the ticks within W of a span are exactly the ticks
  // within W of its corners. The spans circulate like the ring, each keeps the plane it was given at
  // reset, and the one that wraps is compared with the probe, with the corner that waits to be
  // placed and with the horizons. A corner that finds no span to widen and no free one of its plane
  // in a whole round is given up, so a later survivor within W of it alone misses that partner.
  logic                 span_valid [SPANS];
  logic [1:0]           span_plane [SPANS];
  logic [TIME_BITS-1:0] span_low [SPANS];
  logic [TIME_BITS-1:0] span_high [SPANS];
  logic [1:0]           waiting_plane;
  logic [TIME_BITS-1:0] waiting_corner;
  logic [4:0]           searched;              // spans seen since the corner was loaded
  logic                 own;
  logic                 span_load;
  logic                 wrap_valid;
  logic [1:0]           wrap_plane;
  logic [TIME_BITS-1:0] wrap_low;
  logic [TIME_BITS-1:0] wrap_high;
  logic                 expire;
  logic                 live;
  logic                 fits;
  logic                 give_up;
  logic                 place;
  logic                 above;
  logic                 next_valid;
  logic [TIME_BITS-1:0] next_low;
  logic [TIME_BITS-1:0] next_high;

  assign span_load = decide_now & forced_now & ~single;

  // Corners up to 2W + 1 apart leave no gap between their reaches, so they may share a span. The
  // width is capped at the 8 bits that the compares take.
  logic [7:0] merge_width;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      merge_width <= 8'd33;
    end else begin
      merge_width <= window_used[7] ? 8'd255 : {window_used[6:0], 1'b1};
    end
  end
  assign wrap_valid = span_valid[SPANS-1];
  assign wrap_plane = span_plane[SPANS-1];
  assign wrap_low = span_low[SPANS-1];
  assign wrap_high = span_high[SPANS-1];

  always_comb begin
    // Expiry, once no survivor within W can still arrive and none in the ring is undecided
    expire = beyond(upper_relation(undecided_time, wrap_high), undecided_time[7:0], wrap_high[7:0], window_used);
    for (int plane = 0; plane < PLANES; plane++) begin
      if (wrap_plane != 2'(plane) && !beyond(upper_relation(horizon_seen[plane], wrap_high), horizon_seen[plane][7:0],
                                             wrap_high[7:0], window_used)) begin
        expire = 1'b0;
      end
    end
    live = wrap_valid & ~expire;

    // Partners of the probe, read at two places so that a decision turn sees every span
    span_near = '0;
    if (wrap_valid && wrap_plane != probe_plane
        && !beyond(upper_relation(wrap_low, probe_time), wrap_low[7:0], probe_time[7:0], window_used)
        && !beyond(upper_relation(probe_time, wrap_high), probe_time[7:0], wrap_high[7:0], window_used)) begin
      span_near = span_near | (PLANES'(1) << wrap_plane);
    end
    if (span_valid[SPAN_HALF-1] && span_plane[SPAN_HALF-1] != probe_plane
        && !beyond(upper_relation(span_low[SPAN_HALF-1], probe_time), span_low[SPAN_HALF-1][7:0], probe_time[7:0],
                   window_used)
        && !beyond(upper_relation(probe_time, span_high[SPAN_HALF-1]), probe_time[7:0], span_high[SPAN_HALF-1][7:0],
                   window_used)) begin
      span_near = span_near | (PLANES'(1) << span_plane[SPAN_HALF-1]);
    end

    // Placing the waiting corner
    own = (wrap_plane == waiting_plane);
    fits = live & own
           & ~beyond(upper_relation(waiting_corner, wrap_high), waiting_corner[7:0], wrap_high[7:0], merge_width)
           & ~beyond(upper_relation(wrap_low, waiting_corner), wrap_low[7:0], waiting_corner[7:0], merge_width);
    above = time_later(waiting_corner, wrap_high);
    place = span_waiting & own & (fits | ~live);
    give_up = span_waiting & ~place & (searched == 5'(SPANS - 1));
    next_valid = live | place;
    next_low = wrap_low;
    next_high = wrap_high;
    if (place && (!live || time_later(wrap_low, waiting_corner))) begin
      next_low = waiting_corner;
    end
    if (place && (!live || above)) begin
      next_high = waiting_corner;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      for (int slot = 0; slot < SPANS; slot++) begin
        span_valid[slot] <= 1'b0;
        span_plane[slot] <= 2'(slot % PLANES);
        span_low[slot] <= '0;
        span_high[slot] <= '0;
      end
      span_waiting <= 1'b0;
      waiting_plane <= '0;
      waiting_corner <= '0;
      searched <= '0;
    end else begin
      span_valid[0] <= next_valid;
      span_plane[0] <= wrap_plane;
      span_low[0] <= next_low;
      span_high[0] <= next_high;
      for (int slot = 1; slot < SPANS; slot++) begin
        span_valid[slot] <= span_valid[slot-1];
        span_plane[slot] <= span_plane[slot-1];
        span_low[slot] <= span_low[slot-1];
        span_high[slot] <= span_high[slot-1];
      end
      if (span_load) begin
        span_waiting <= 1'b1;
        waiting_plane <= updated.plane;
        waiting_corner <= updated.corner_tick;
        searched <= '0;
      end else if (place || give_up) begin
        span_waiting <= 1'b0;
      end else if (span_waiting) begin
        searched <= searched + 5'd1;
      end
    end
  end

  // Occupancy counts follow the change of the wrapping entry. Each count without the head is formed
  // early, and the settled entry, which arrives late, only chooses it or the value one above. The
  // room flags are registered with the held counts, to keep the count compare out of the insertion
  // path.
  logic [2:0] held_left [PLANES];
  logic [2:0] undecided_left [PLANES];
  logic [2:0] ready_left [PLANES];
  logic [2:0] held_next [PLANES];

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      held_left[plane] = held_count[plane] - 3'(held(head) && head.plane == 2'(plane));
      undecided_left[plane] = undecided_count[plane] - 3'(head.valid && !head.decided && head.plane == 2'(plane));
      ready_left[plane] = ready_count[plane]
                          - 3'(head.valid && !head.decided && head.safe && head.plane == 2'(plane));
      held_next[plane] = held_in[plane] ? held_left[plane] + 3'd1 : held_left[plane];
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      room <= '1;
      for (int plane = 0; plane < PLANES; plane++) begin
        held_count[plane] <= '0;
        undecided_count[plane] <= '0;
        ready_count[plane] <= '0;
      end
    end else begin
      for (int plane = 0; plane < PLANES; plane++) begin
        held_count[plane] <= held_next[plane];
        room[plane] <= (held_next[plane] != 3'(SLOTS));
        undecided_count[plane] <= undecided_in[plane] ? undecided_left[plane] + 3'd1 : undecided_left[plane];
        ready_count[plane] <= ready_in[plane] ? ready_left[plane] + 3'd1 : ready_left[plane];
      end
    end
  end

  // PENDING TIME
  // The least pending tick of one turn is published when the turn ends. In between, an arriving
  // survivor lowers the published value at once, because a bin may close on it otherwise. A turn
  // that ends while a count is being handed over is not published, to keep that tick covered.
  logic [3:0]           turn_place;
  logic [TIME_BITS-1:0] run_least;
  logic                 publish;
  logic                 head_run_below;          // registered
  logic [PLANES:0]      next_below_fresh_of;     // head on top
  logic                 next_below_taken;
  logic                 next_below_kept;
  logic                 next_head_run_below;


  always_comb begin
    for (int candidate = 0; candidate < PLANES; candidate++) begin
      run_below_of[candidate] = time_later(run_least, corner_of(survivor[candidate]));
      pending_below_of[candidate] = time_later(pending_time, corner_of(survivor[candidate]));
    end
    run_below_of[PLANES] = head_run_below;
  end

  // The head's run compare is made a cycle early from the entry before the wrap, against each value
  // that the least of the run can take at the edge: all ones, the wrapping tick or its present value.

  always_comb begin
    for (int candidate = 0; candidate < PLANES; candidate++) begin
      next_below_fresh_of[candidate] = time_later(corner_of(survivor[candidate]), next_head.corner_tick);
    end
    next_below_fresh_of[PLANES] = time_later(head.corner_tick, next_head.corner_tick);
    next_below_taken = insert ? |(offer_grant & take_of[PLANES-1:0] & next_below_fresh_of[PLANES-1:0])
                              : take_of[PLANES] & next_below_fresh_of[PLANES];
    next_below_kept = time_later(run_least, next_head.corner_tick);
    if (turn_place == 4'(ENTRIES - 1)) begin
      next_head_run_below = (next_head.corner_tick != '1);
    end else begin
      next_head_run_below = next_below_taken | (~take_now & next_below_kept);
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      head_run_below <= 1'b1;
    end else begin
      head_run_below <= next_head_run_below;
    end
  end

  assign insert_lowers_pending = insert & |(offer_grant & pending_below_of);
  assign publish = (turn_place == 4'(ENTRIES - 1)) & ~count_now & ~(count_valid & ~count_ready);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      turn_place <= '0;
      run_least <= '1;
      pending_time <= '1;
    end else begin
      turn_place <= (turn_place == 4'(ENTRIES - 1)) ? 4'd0 : turn_place + 4'd1;
      if (turn_place == 4'(ENTRIES - 1)) begin
        run_least <= '1;
      end else if (take_now) begin
        run_least <= fresh.corner_tick;
      end
      if (publish) begin
        pending_time <= take_now ? fresh.corner_tick : run_least;
      end else if (insert_lowers_pending) begin
        pending_time <= fresh.corner_tick;
      end
    end
  end

  // LEAST UNDECIDED TICK
  // Found over each turn as pending_time is, and lowered at once by an entering survivor, since a
  // span must outlive every undecided entry within W of it. An entry decided as it wraps still
  // counts for that turn, which keeps the decision logic out of this path.
  logic [TIME_BITS-1:0] undecided_run;
  logic [PLANES:0]      undecided_below_of;      // head on top
  logic                 undecided_lower;
  logic                 insert_lowers_undecided;

  always_comb begin
    for (int candidate = 0; candidate < PLANES; candidate++) begin
      undecided_below_of[candidate] = time_later(undecided_run, survivor_tick[candidate]);
    end
    undecided_below_of[PLANES] = time_later(undecided_run, head.corner_tick);
    undecided_lower = undecided
                      & (insert ? |(offer_grant & undecided_below_of[PLANES-1:0]) : undecided_below_of[PLANES]);
    insert_lowers_undecided = insert & ~single & time_later(undecided_time, corner_of(survivor[insert_plane]));
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      undecided_run <= '1;
      undecided_time <= '1;
    end else if (turn_place == 4'(ENTRIES - 1)) begin
      undecided_run <= '1;
      undecided_time <= undecided_lower ? fresh.corner_tick : undecided_run;
    end else begin
      if (undecided_lower) begin
        undecided_run <= fresh.corner_tick;
      end
      if (insert_lowers_undecided) begin
        undecided_time <= fresh.corner_tick;
      end
    end
  end

  // STATUS
  // Idle needs one whole turn with nothing to do and no input change, so that every entry has been
  // seen against the present horizons, bin end, N and W.
  logic [3:0] quiet;
  logic       busy;

  assign busy = inputs_changed | insert | (phase != PHASE_IDLE) | span_waiting | kept_valid | count_valid
                | (undecided & (single | (~insert_offered & head_clear)))
                | (fresh.valid & fresh.keep & ~fresh.sent)
                | (fresh.valid & fresh.keep & ~fresh.counted & below_limit);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      quiet <= 4'(ENTRIES);
      forced_event <= 1'b0;
      idle <= 1'b1;
    end else begin
      if (busy) begin
        quiet <= '0;
      end else if (quiet != 4'(ENTRIES)) begin
        quiet <= quiet + 4'd1;
      end
      idle <= ~busy & (quiet >= 4'(ENTRIES - 1));
      forced_event <= decide_now & forced_now;
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  // The probe entry is the one that wraps at the end of its turn
  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    decide_end |-> undecided && fresh.plane == probe_plane && at_probe);
  // An undecided entry, a record not yet sent or a count not yet given is never overwritten, nor
  // with N of 2 or more a survivor that may still be needed as a partner
  assert property (@(posedge core_clk) disable iff (!core_reset_n) insert |-> !pending(head) && !held(head));
  assert property (@(posedge core_clk) disable iff (!core_reset_n) insert && !single |-> !head.valid || head.released);
  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    !insert_held |-> (insert_offered ? corner_of(survivor[insert_plane]) : head.corner_tick) == fresh.corner_tick);
  assert property (@(posedge core_clk) disable iff (!core_reset_n) insert_held |-> single);
  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    room == {held_count[2] != 3'(SLOTS), held_count[1] != 3'(SLOTS), held_count[0] != 3'(SLOTS)});
`endif

endmodule
