// Plane engine: streaming cluster labelling of one wire plane.
module plane_engine
  import lect_pkg::*;
#(
  // The plane index only tells the instances apart
  /* verilator lint_off UNUSEDPARAM */
  parameter int PLANE = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter int LABELS = 64
) (
  input  logic                 core_clk,
  input  logic                 core_reset_n,

  input  logic                 entry_valid,
  input  plane_entry_t         entry,
  output logic                 entry_ready,
  input  logic                 stored_hit,       // a hit waits in the FIFO behind its head

  input  logic [TIME_BITS-1:0] stream_time,
  input  logic [7:0]           tick_gap,
  input  logic                 sweep_request,
  output logic                 sweep_done,
  output logic                 tables_ready,

  output logic                 cluster_valid,
  output cluster_t             cluster,
  input  logic                 cluster_ready,

  output logic [TIME_BITS-1:0] horizon,
  output logic                 truncated_event,
  output logic                 idle,
  input  logic                 scan_en
);

  localparam logic [TIME_BITS-1:0] NEVER = '1;
  localparam logic [1:0] OP_NEW = 2'd0;
  localparam logic [1:0] OP_JOIN = 2'd1;
  localparam logic [1:0] OP_MERGE = 2'd2;
  localparam logic [LABEL_BITS-1:0] EMPTY = '1;   // label of an empty channel entry

  if ((LABELS < 48) || (LABELS > 128)) begin : g_labels_range
    $error("plane_engine: LABELS must lie between 48 and 128");
  end

  // CLOCK GATE
  logic clock;
  logic gate_enable;
  logic gate_next;
  logic busy_hold;
  logic busy_next;
  logic [TIME_BITS-1:0] seen_time;

  // The gate's enable comes straight from a flop on the ungated clock, since
  // the gate's clock pin sits early in the tree. It is formed a cycle ahead
  // from the engine's own busy flag and its next value, and it stays on a
  // cycle longer than the work. Work arriving from ingress opens the gate one
  // cycle late, and entry_ready stays low until it is open, so no word is
  // taken while the clock stands. The flop sets during reset, so that every
  // gated flop takes its reset value even where a simulation shows no falling
  // reset edge.
  assign gate_next = entry_valid || sweep_request || sweep_done || (stream_time != seen_time)
                  || busy_hold || busy_next;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= gate_next;
    end
  end

  clock_gate u_clock_gate (
    .clock       (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clock (clock)
  );

  // TICK GAP COPY
  // Every gap test in the engine reads this copy, because the register at
  // ingress drove a buffer tree across the die. The synthesis settings keep
  // the three engines' copies apart. A write lands only while the block is
  // drained, and the copy follows at the next edge, before any later word
  // arrives. It is on the ungated clock so that it follows a write whether
  // or not the gate is open.
  logic [7:0] tick_gap_local;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      tick_gap_local <= 8'd8;
    end else begin
      tick_gap_local <= tick_gap;
    end
  end

  // Reads fall on even edges and writes on odd edges. The closer has its own
  // copy of the phase, because its pick reaches every root table entry
  // through the release port. The copy toggles on its own state, so
  // synthesis cannot merge it with the original.
  logic read_phase;
  logic closer_read_phase;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_phase <= 1'b1;
      closer_read_phase <= 1'b1;
      seen_time <= '0;
    end else begin
      read_phase <= !read_phase;
      closer_read_phase <= !closer_read_phase;
      seen_time <= stream_time;
    end
  end

  // UNIT SIGNALS
  logic [2:0][LABEL_BITS-1:0] lookup_label;
  logic [2:0][LABEL_BITS-1:0] table_root;
  logic [2:0] table_live;
  logic allocate_valid;
  logic join_valid;
  logic [1:0] unroot_valid;
  logic [1:0][LABEL_BITS-1:0] unroot_label;
  logic relabel_valid;
  logic [LABEL_BITS-1:0] relabel_from;
  logic [LABEL_BITS-1:0] relabel_to;
  logic mark_valid;
  logic [LABEL_BITS-1:0] mark_label;
  logic release_valid;
  logic release_free;
  logic [LABEL_BITS-1:0] release_root;
  logic [LABELS-1:0] used_vector;
  logic [LABELS-1:0] live_vector;
  logic [LABELS-1:0] root_vector;
  logic [LABELS-1:0] closing_vector;
  logic [LABELS-1:0][TICK_BITS-1:0] newest_vector;
  logic free_valid;
  logic [LABEL_BITS-1:0] free_label;

  logic hit_read;
  logic [2:0] neighbour_present;
  channel_entry_t [2:0] neighbour_entry;
  logic clear_start;
  logic clearing;
  logic force_start;
  logic [5:0] force_first;
  logic [5:0] force_last;
  logic force_busy;
  logic [TIME_BITS-1:0] coverage_time;
  logic [7:0] coverage_gap;
  logic pass_done;

  logic op_valid;
  logic [1:0] op_kind;
  logic [LABEL_BITS-1:0] op_read_root;
  logic [LABEL_BITS-1:0] op_target_root;
  logic op_last;
  logic close_record_valid;
  accumulator_record_t close_record;
  logic accumulator_busy;

  logic slot_free;
  logic force_valid;
  logic [LABEL_BITS-1:0] force_root;
  logic [TICK_BITS-1:0] force_newest;
  logic pick;
  logic pick_forced;
  logic [LABEL_BITS-1:0] pick_root;
  logic close_read;
  logic [LABEL_BITS-1:0] close_root;
  logic [LABEL_BITS-1:0] due_label;
  logic handover_ready;
  logic handover_open;                  // the force sequence leaves due labels to handovers
  logic handover;
  logic [TICK_BITS-1:0] lookup_tick;    // tick of the hit in lookup after this edge
  logic forced_record_valid;
  logic [TIME_BITS-1:0] root_bound;
  logic [TIME_BITS-1:0] closer_bound;
  logic candidate_valid;
  logic pass_start;
  logic pass_end;
  logic pass_due;
  logic pass_clean;
  logic pass_oldest_valid;
  logic [LABEL_BITS-1:0] pass_oldest_label;
  logic [TICK_BITS-1:0] pass_oldest_newest;
  logic closer_empty;
  logic closer_settled;

  // ISSUE STAGE
  logic issue_valid;
  plane_entry_t issue_entry;
  logic [TIME_BITS-1:0] last_time;      // time of the last issued word
  logic issued;                         // the issue hit was read at the last edge
  logic fetch_valid;
  logic fetch_loaded;                   // neighbour entries registered
  logic [WIRE_BITS-1:0] fetch_wire;
  logic [TIME_BITS-1:0] fetch_time;
  logic [CHARGE_BITS-1:0] fetch_charge;
  logic [2:0] fetch_present;
  channel_entry_t [2:0] fetch_entry;
  logic promote;                        // the fetch hit enters lookup at this edge
  logic lookup_valid;
  logic lookup_stalled;
  logic [WIRE_BITS-1:0] lookup_wire;
  logic [TIME_BITS-1:0] lookup_time;
  logic [CHARGE_BITS-1:0] lookup_charge;
  logic [2:0][LABEL_BITS-1:0] lookup_root;
  logic [2:0] lookup_match;
  logic decided;                        // decision register loaded at the last edge
  logic decision_new;
  logic decision_handover;              // the new cluster takes a due root's label
  logic [LABEL_BITS-1:0] decision_label;
  logic [1:0] decision_loser_valid;
  logic [1:0][LABEL_BITS-1:0] decision_loser;
  logic [TIME_BITS-1:0] decision_time;
  logic [WIRE_BITS-1:0] decision_wire;
  logic [CHARGE_BITS-1:0] decision_charge;
  logic [1:0] merge_wait;
  logic [1:0] sequence_count;
  logic [2:0] force_state;
  logic [1:0] flush_state;

  localparam logic [2:0] FORCE_IDLE = 3'd0;
  localparam logic [2:0] FORCE_ARM = 3'd1;
  localparam logic [2:0] FORCE_WAIT = 3'd2;
  localparam logic [2:0] FORCE_KILL = 3'd3;
  localparam logic [2:0] FORCE_RECORD = 3'd4;
  localparam logic [2:0] FORCE_CLEAR = 3'd5;
  localparam logic [2:0] FORCE_FREE = 3'd6;

  localparam logic [1:0] FLUSH_IDLE = 2'd0;
  localparam logic [1:0] FLUSH_DRAIN = 2'd1;
  localparam logic [1:0] FLUSH_START = 2'd2;
  localparam logic [1:0] FLUSH_CLEAR = 2'd3;

  // Checks on the word waiting to issue, registered for the word that the
  // issue stage holds after the edge
  logic [TIME_BITS-1:0] issue_time;
  logic time_jump;
  logic root_age_ok;
  logic coverage_ok;
  logic common_ok;
  logic hit_issue;
  logic time_apply;
  logic squash;
  logic commit;
  logic applied;                        // the issue word is applied at this edge
  logic [TIME_BITS-1:0] next_last_time;
  logic [TIME_BITS-1:0] root_limit;
  logic [TIME_BITS-1:0] coverage_limit;

  assign issue_time = issue_entry.time_value;
  assign common_ok = issue_valid && tables_ready && !clearing && (flush_state == FLUSH_IDLE)
                  && !time_jump && root_age_ok;
  assign hit_issue = read_phase && common_ok && !issue_entry.is_time && !issued && coverage_ok
                  && !lookup_stalled && !merge_wait[1] && (force_state == FORCE_IDLE);
  assign time_apply = read_phase && common_ok && issue_entry.is_time && coverage_ok;
  assign applied = hit_issue || time_apply || ((flush_state == FLUSH_CLEAR) && !clearing);

  always_comb begin
    if (applied) begin
      next_last_time = issue_time;
    end else begin
      next_last_time = last_time;
    end
  end

  // The limits lag their sources by one edge. Every completed sweep pass
  // gives a valid coverage limit, and a root created since is far younger
  // than the 8,192-tick limit. Each check is formed for both words that can
  // wait in the issue stage after the edge, so only the final selection waits
  // for the issue decision.
  logic entry_jump_last;
  logic entry_jump_issue;
  logic issue_jump_last;
  logic entry_age_ok;
  logic issue_age_ok;
  logic entry_coverage_ok;
  logic issue_coverage_ok;
  logic [TIME_BITS-1:0] last_reach;     // last issued time plus 256
  logic [TIME_BITS-1:0] issue_reach;    // issue word's time plus 256

  // The issue word's reach is registered as a carry-select sum. The three
  // parts are incremented from the FIFO's output register in parallel, and
  // after the edge the carry of the bottom part picks the middle part, and
  // with the middle bits all one also the high part. The FIFO register sits
  // in ingress across the die, so even a 27-bit increment chain from it
  // missed the cycle.
  localparam int REACH_MIDDLE = 22;
  localparam int REACH_SPLIT = 35;
  logic [REACH_MIDDLE:8] reach_bottom;                      // bit REACH_MIDDLE is the carry
  logic [REACH_SPLIT-1:REACH_MIDDLE] reach_middle_next;     // issue word's middle time plus one
  logic reach_middle_ones;                                  // issue word's middle time all one
  logic [TIME_BITS-1:REACH_SPLIT] reach_high_next;          // issue word's high time plus one
  logic reach_high_carry;

  assign reach_high_carry = reach_bottom[REACH_MIDDLE] && reach_middle_ones;
  assign issue_reach = {reach_high_carry ? reach_high_next : issue_time[TIME_BITS-1:REACH_SPLIT],
                        reach_bottom[REACH_MIDDLE] ? reach_middle_next : issue_time[REACH_SPLIT-1:REACH_MIDDLE],
                        reach_bottom[REACH_MIDDLE-1:8], issue_time[7:0]};

  // Greater-than as a prefix tree, since a ripple compare of 62 bits misses
  // the cycle
  function automatic logic later(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b);
    logic [63:0] greater;
    logic [63:0] equal;
    greater = {2'b00, a & ~b};
    equal = {2'b11, ~(a ^ b)};
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 0; i < 64; i += 2 * span) begin
        greater[i] = greater[i + span] || (equal[i + span] && greater[i]);
        equal[i] = equal[i + span] && equal[i];
      end
    end
    return greater[0];
  endfunction

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      last_reach <= TIME_BITS'(256);
      reach_bottom <= (REACH_MIDDLE - 7)'(1);
      reach_middle_next <= (REACH_SPLIT - REACH_MIDDLE)'(1);
      reach_middle_ones <= 1'b0;
      reach_high_next <= (TIME_BITS - REACH_SPLIT)'(1);
    end else begin
      if (applied) begin
        last_reach <= issue_reach;
      end
      if (entry_ready) begin
        reach_bottom <= {1'b0, entry.time_value[REACH_MIDDLE-1:8]} + (REACH_MIDDLE - 7)'(1);
        reach_middle_next <= entry.time_value[REACH_SPLIT-1:REACH_MIDDLE] + (REACH_SPLIT - REACH_MIDDLE)'(1);
        reach_middle_ones <= &entry.time_value[REACH_SPLIT-1:REACH_MIDDLE];
        reach_high_next <= entry.time_value[TIME_BITS-1:REACH_SPLIT] + (TIME_BITS - REACH_SPLIT)'(1);
      end
    end
  end

  always_comb begin
    entry_jump_last = later(entry.time_value, last_reach);
    entry_jump_issue = later(entry.time_value, issue_reach);
    issue_jump_last = later(issue_time, last_reach);
    entry_age_ok = !later(entry.time_value, root_limit);
    issue_age_ok = !later(issue_time, root_limit);
    entry_coverage_ok = !later(entry.time_value, coverage_limit);
    issue_coverage_ok = !later(issue_time, coverage_limit);
  end

  // Both limits are added in two halves over two edges
  logic [31:0] root_low;
  logic [TIME_BITS-32:0] root_high;
  logic root_never;
  logic [31:0] coverage_low;
  logic [TIME_BITS-32:0] coverage_high;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      time_jump <= 1'b0;
      root_age_ok <= 1'b1;
      coverage_ok <= 1'b1;
      root_limit <= NEVER;
      coverage_limit <= '0;
      root_low <= '1;
      root_high <= '1;
      root_never <= 1'b1;
      coverage_low <= '0;
      coverage_high <= '0;
    end else begin
      if (entry_ready) begin
        time_jump <= applied ? entry_jump_issue : entry_jump_last;
        root_age_ok <= entry_age_ok;
        coverage_ok <= entry_coverage_ok;
      end else begin
        time_jump <= !applied && issue_jump_last;
        root_age_ok <= issue_age_ok;
        coverage_ok <= issue_coverage_ok;
      end
      root_low <= {1'b0, root_bound[30:0]} + 32'd8192;
      root_high <= root_bound[TIME_BITS-1:31];
      root_never <= &root_bound[TIME_BITS-1:13];
      root_limit <= root_never ? NEVER : {root_high + (TIME_BITS-31)'(root_low[31]), root_low[30:0]};
      coverage_low <= {1'b0, coverage_time[30:0]} + 32'(9'd511 - {1'b0, coverage_gap});
      coverage_high <= coverage_time[TIME_BITS-1:31];
      coverage_limit <= {coverage_high + (TIME_BITS-31)'(coverage_low[31]), coverage_low[30:0]};
    end
  end

  // A read is dropped when the fetch stage is still held at the edge that
  // lands its data, and the hit is read again later. The fetch hit waits
  // while the lookup stage is held and through the extra cycles of a merge.
  assign promote = !read_phase && fetch_valid && fetch_loaded && !lookup_valid
                && !(decided && (decision_loser_valid != 2'b00)) && (merge_wait == 2'd0);
  assign squash = fetch_valid && !promote;
  assign commit = issued && !squash;
  assign entry_ready = gate_enable && (!issue_valid || commit || time_apply);
  assign hit_read = hit_issue;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      issue_valid <= 1'b0;
      issue_entry <= '0;
      last_time <= '0;
      issued <= 1'b0;
    end else begin
      issued <= hit_issue;
      if (entry_ready) begin
        issue_valid <= entry_valid;
        issue_entry <= entry;
      end
      last_time <= next_last_time;
    end
  end

  // FETCH STAGE
  // The neighbour entries are registered at the read edge after the data
  // lands. The hit decided at that edge writes its entry after this hit read
  // the table, so that entry replaces the old one in the next cycle. Its
  // wire and age tests are registered with the decision. The roots are read
  // before the promoting edge. No merge, release or relabel lands at that
  // edge, only the decided hit's own update, whose entry is replaced here.
  // While the hit waits, an entry whose label has died is emptied, because a
  // dead label is given out again only to a new cluster and the stored entry
  // may since have been cleared.
  logic [2:0] fold_wire;                // the decided hit's wire is neighbour j
  logic fold_age_ok;                    // the decided hit's tick is within the gap
  logic [2:0] fold;
  channel_entry_t [2:0] fetch_current;
  channel_entry_t [2:0] fetch_kept;      // entries held for the next cycle
  logic [2:0][LABEL_BITS-1:0] fetch_root;
  logic [2:0] fetch_live;
  logic [2:0] fetch_age_ok;
  logic [2:0] fetch_match;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [ENTRY_TICK_BITS-1:0] entry_age;
      fold[j] = decided && fold_wire[j];
      if (fold[j]) begin
        fetch_current[j] = {decision_label, decision_time[ENTRY_TICK_BITS-1:0]};
      end else begin
        fetch_current[j] = fetch_entry[j];
      end
      lookup_label[j] = fetch_entry[j].label;
      fetch_root[j] = fold[j] ? decision_label : table_root[j];
      fetch_live[j] = fold[j] || table_live[j];
      entry_age = fetch_time[ENTRY_TICK_BITS-1:0] - fetch_entry[j].tick;
      fetch_age_ok[j] = (entry_age <= {1'b0, tick_gap_local});
      if (fold[j]) begin
        fetch_match[j] = fold_age_ok;
      end else begin
        fetch_match[j] = fetch_present[j] && table_live[j] && fetch_age_ok[j];
      end
      fetch_kept[j] = {fetch_live[j] ? fetch_current[j].label : EMPTY, fetch_current[j].tick};
    end
  end

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fetch_valid <= 1'b0;
      fetch_loaded <= 1'b0;
      fetch_wire <= '0;
      fetch_time <= '0;
      fetch_charge <= '0;
      fetch_present <= '0;
      fetch_entry <= '0;
      fold_wire <= '0;
      fold_age_ok <= 1'b0;
    end else begin
      if (commit) begin
        fetch_valid <= 1'b1;
        fetch_loaded <= 1'b0;
        fetch_wire <= issue_entry.wire_index;
        fetch_time <= issue_time;
        fetch_charge <= issue_entry.charge;
      end else if (promote) begin
        fetch_valid <= 1'b0;
        fetch_loaded <= 1'b0;
      end else if (read_phase && fetch_valid) begin
        fetch_loaded <= 1'b1;
      end

      if (read_phase && fetch_valid && !fetch_loaded) begin
        fetch_present <= neighbour_present;
        fetch_entry <= neighbour_entry;
      end else if (fetch_loaded) begin
        fetch_entry <= fetch_kept;
      end

      // Loaded with the decision fields
      if (read_phase) begin
        for (int j = 0; j < 3; j++) begin
          fold_wire[j] <= fetch_valid && neighbour_present[j]
                       && (lookup_wire == fetch_wire + WIRE_BITS'(j) - WIRE_BITS'(1));
        end
        fold_age_ok <= ((fetch_time[ENTRY_TICK_BITS-1:0] - lookup_time[ENTRY_TICK_BITS-1:0]) <= {1'b0, tick_gap_local});
      end
    end
  end

  // LOOKUP STAGE
  logic [LABEL_BITS-1:0] winner;
  logic [1:0] loser_valid;
  logic [1:0][LABEL_BITS-1:0] loser;
  logic cluster_new;
  logic can_decide;
  logic decide;
  logic same_01;
  logic same_02;
  logic same_12;

  always_comb begin
    // The first neighbour in wire order wins. The roots are compared in
    // pairs alongside, which keeps the loser choice off the winner multiplexer.
    same_01 = (lookup_root[0] == lookup_root[1]);
    same_02 = (lookup_root[0] == lookup_root[2]);
    same_12 = (lookup_root[1] == lookup_root[2]);
    loser_valid = 2'b00;
    loser[0] = lookup_root[1];
    loser[1] = lookup_root[2];
    if (lookup_match[0]) begin
      winner = lookup_root[0];
      if (lookup_match[1] && !same_01) begin
        loser_valid[0] = 1'b1;
        loser[0] = lookup_root[1];
        loser_valid[1] = lookup_match[2] && !same_02 && !same_12;
        loser[1] = lookup_root[2];
      end else if (lookup_match[2] && !same_02) begin
        loser_valid[0] = 1'b1;
        loser[0] = lookup_root[2];
      end
    end else if (lookup_match[1]) begin
      winner = lookup_root[1];
      if (lookup_match[2] && !same_12) begin
        loser_valid[0] = 1'b1;
        loser[0] = lookup_root[2];
      end
    end else begin
      winner = lookup_root[2];
    end

    // A held hit found no neighbour and waits for a free label. With none
    // free it takes the label of a due root, whose record the closer reads
    // in this hit's own accumulator slot.
    cluster_new = lookup_stalled || (lookup_match == 3'b000);
    if (lookup_stalled) begin
      loser_valid = 2'b00;
    end
    can_decide = !cluster_new || free_valid || (handover_ready && handover_open);
    decide = read_phase && lookup_valid && can_decide;
    handover = decide && cluster_new && !free_valid;
  end

  // Only a held hit stays in lookup, and only an empty lookup stage promotes
  assign lookup_tick = lookup_valid ? lookup_time[TICK_BITS-1:0] : fetch_time[TICK_BITS-1:0];

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      lookup_valid <= 1'b0;
      lookup_stalled <= 1'b0;
      lookup_wire <= '0;
      lookup_time <= '0;
      lookup_charge <= '0;
      lookup_root <= '0;
      lookup_match <= '0;
    end else begin
      if (promote) begin
        lookup_valid <= 1'b1;
        lookup_stalled <= 1'b0;
        lookup_wire <= fetch_wire;
        lookup_time <= fetch_time;
        lookup_charge <= fetch_charge;
        lookup_root <= fetch_root;
        lookup_match <= fetch_match;
      end else if (decide) begin
        lookup_valid <= 1'b0;
        lookup_stalled <= 1'b0;
      end else if (read_phase && lookup_valid) begin
        lookup_stalled <= 1'b1;
      end
    end
  end

  // DECISION REGISTER
  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      decided <= 1'b0;
      decision_new <= 1'b0;
      decision_handover <= 1'b0;
      decision_label <= '0;
      decision_loser_valid <= '0;
      decision_loser <= '0;
      decision_time <= '0;
      decision_wire <= '0;
      decision_charge <= '0;
    end else begin
      decided <= decide;
      // The fields load at every read edge with a hit in lookup and are used
      // only after a decision, which keeps the decision off their enables
      if (read_phase && lookup_valid) begin
        decision_new <= cluster_new;
        decision_handover <= !free_valid;
        decision_label <= cluster_new ? (free_valid ? free_label : due_label) : winner;
        decision_loser_valid <= loser_valid;
        decision_loser <= loser;
        decision_time <= lookup_time;
        decision_wire <= lookup_wire;
        decision_charge <= lookup_charge;
      end
    end
  end

  // Root table updates one edge after the decision
  assign allocate_valid = decided && decision_new;
  assign join_valid = decided && !decision_new;
  assign unroot_valid = decided ? decision_loser_valid : 2'b00;
  assign unroot_label = decision_loser;

  // OPERATION SEQUENCE
  // The hit's own step comes first, then one merge step per loser, one per read edge
  logic [1:0] sequence_kind;
  logic [LABEL_BITS-1:0] sequence_target;
  logic [1:0][LABEL_BITS-1:0] sequence_loser;
  logic [1:0] sequence_step;
  logic [1:0] sequence_losers;
  logic [7:0] sequence_tick;
  logic [WIRE_BITS-1:0] sequence_wire;
  logic [CHARGE_BITS-1:0] sequence_charge;
  logic relabel_second;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sequence_count <= '0;
      sequence_step <= '0;
      sequence_losers <= '0;
      sequence_kind <= OP_NEW;
      sequence_target <= '0;
      sequence_loser <= '0;
      sequence_tick <= '0;
      sequence_wire <= '0;
      sequence_charge <= '0;
      relabel_second <= 1'b0;
      merge_wait <= '0;
    end else begin
      relabel_second <= decided && decision_loser_valid[1];
      if (decided) begin
        sequence_count <= 2'd1 + 2'(decision_loser_valid[0]) + 2'(decision_loser_valid[1]);
        sequence_step <= '0;
        sequence_losers <= 2'(decision_loser_valid[0]) + 2'(decision_loser_valid[1]);
        sequence_kind <= decision_new ? OP_NEW : OP_JOIN;
        sequence_target <= decision_label;
        sequence_loser <= decision_loser;
        sequence_tick <= decision_time[7:0];
        sequence_wire <= decision_wire;
        sequence_charge <= decision_charge;
      end else if (read_phase && (sequence_count != 2'd0)) begin
        sequence_count <= sequence_count - 2'd1;
        sequence_step <= sequence_step + 2'd1;
      end

      // A second loser holds the fetch hit until its merge step has been read
      if (decide) begin
        merge_wait <= (loser_valid[1] && !cluster_new) ? 2'd2 : 2'd0;
      end else if (read_phase && (merge_wait != 2'd0)) begin
        merge_wait <= merge_wait - 2'd1;
      end
    end
  end

  assign relabel_valid = (decided && decision_loser_valid[0]) || relabel_second;
  assign relabel_from = relabel_second ? sequence_loser[1] : decision_loser[0];
  assign relabel_to = relabel_second ? sequence_target : decision_label;

  always_comb begin
    op_valid = read_phase && (sequence_count != 2'd0);
    op_target_root = sequence_target;
    op_last = (sequence_step == sequence_losers);
    if (sequence_step == 2'd0) begin
      op_kind = sequence_kind;
      op_read_root = sequence_target;
    end else begin
      op_kind = OP_MERGE;
      op_read_root = sequence_loser[sequence_step[1]];
    end
  end

  // FORCED CLOSE
  // Only when no label is free and a full pass found no due root does the
  // oldest root close early. Its entries are cleared before its labels return.
  logic [LABEL_BITS-1:0] force_target;
  logic [TICK_BITS-1:0] force_target_newest;
  logic force_clear_seen;

  assign force_valid = (force_state == FORCE_KILL);
  assign handover_open = (force_state == FORCE_IDLE) || (force_state == FORCE_ARM) || (force_state == FORCE_WAIT);
  assign force_root = force_target;
  assign force_newest = force_target_newest;
  assign slot_free = !(op_valid && (op_kind != OP_NEW)) && (force_state != FORCE_FREE);

  logic [9:0] force_end_wire;
  assign force_end_wire = {1'b0, close_record.corner_wire} + {6'b0, close_record.wire_span};

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      force_state <= FORCE_IDLE;
      force_target <= '0;
      force_target_newest <= '0;
      force_start <= 1'b0;
      force_first <= '0;
      force_last <= '0;
      force_clear_seen <= 1'b0;
    end else begin
      force_start <= 1'b0;
      case (force_state)
        FORCE_IDLE: begin
          if (lookup_stalled) begin
            force_state <= FORCE_ARM;
          end
        end
        FORCE_ARM: begin
          if (!lookup_stalled) begin
            force_state <= FORCE_IDLE;
          end else if (pass_start) begin
            force_state <= FORCE_WAIT;
          end
        end
        FORCE_WAIT: begin
          if (!lookup_stalled) begin
            force_state <= FORCE_IDLE;
          end else if (pass_end) begin
            if (pass_due || candidate_valid || !pass_clean || !pass_oldest_valid) begin
              force_state <= FORCE_ARM;
            end else begin
              force_state <= FORCE_KILL;
              force_target <= pass_oldest_label;
              force_target_newest <= pass_oldest_newest;
            end
          end
        end
        FORCE_KILL: begin
          if (pick && pick_forced) begin
            force_state <= FORCE_RECORD;
          end
        end
        FORCE_RECORD: begin
          if (forced_record_valid) begin
            force_state <= FORCE_CLEAR;
            force_start <= 1'b1;
            force_clear_seen <= 1'b0;
            if (close_record.oversized) begin
              force_first <= 6'd0;
              force_last <= 6'd63;
            end else begin
              force_first <= close_record.corner_wire[8:3];
              force_last <= (force_end_wire > 10'd511) ? 6'd63 : force_end_wire[8:3];
            end
          end
        end
        FORCE_CLEAR: begin
          if (force_busy) begin
            force_clear_seen <= 1'b1;
          end else if (force_clear_seen) begin
            force_state <= FORCE_FREE;
          end
        end
        FORCE_FREE: begin
          force_state <= FORCE_IDLE;
        end
        default: begin
          force_state <= FORCE_IDLE;
        end
      endcase
    end
  end

  // Release port: a normal pick frees the root's labels, a forced pick only
  // kills them until the clear is done. A handover frees the other labels of
  // the root at the edge that gives its own label to the new cluster, where
  // the allocation takes precedence.
  always_comb begin
    if (force_state == FORCE_FREE) begin
      release_valid = 1'b1;
      release_free = 1'b1;
      release_root = force_target;
    end else if (decided && decision_new && decision_handover) begin
      release_valid = 1'b1;
      release_free = 1'b1;
      release_root = decision_label;
    end else begin
      release_valid = pick;
      release_free = !pick_forced;
      release_root = pick_root;
    end
  end

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      truncated_event <= 1'b0;
    end else begin
      truncated_event <= pick && pick_forced;
    end
  end

  // TIME JUMP
  // A word more than 256 ticks past the last one first waits until every open
  // root has closed, then the whole channel table is cleared.
  assign clear_start = (flush_state == FLUSH_START);

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      flush_state <= FLUSH_IDLE;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (issue_valid && tables_ready && !clearing && time_jump) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          // Records still to get their corner tick need the old last issued time
          if (!fetch_valid && !lookup_valid && !decided && (sequence_count == 2'd0) && (used_vector == '0)
              && (force_state == FORCE_IDLE) && closer_settled) begin
            flush_state <= FLUSH_START;
          end
        end
        FLUSH_START: begin
          flush_state <= FLUSH_CLEAR;
        end
        default: begin
          if (!clearing) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  // PLANE TIME
  // Time of the oldest word not yet applied, else the stream time. The choice
  // among the engine's own stages is registered one-hot from their next valid
  // bits, so the select of each 62-bit choice starts at a flop instead of
  // behind the priority of lookup_valid and the other valid bits. The
  // time_source_current assertion checks the registers against those bits.
  logic [TIME_BITS-1:0] plane_time_now;
  logic [TIME_BITS-1:0] plane_time;
  logic [TIME_BITS-1:0] port_time;      // the FIFO head, else the stream time
  logic lookup_valid_next;
  logic fetch_valid_next;
  logic issue_valid_next;
  logic time_from_lookup;
  logic time_from_fetch;
  logic time_from_issue;
  logic time_from_port;

  assign lookup_valid_next = promote || (lookup_valid && !decide);
  assign fetch_valid_next = commit || (fetch_valid && !promote);
  assign issue_valid_next = entry_ready ? entry_valid : issue_valid;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      time_from_lookup <= 1'b0;
      time_from_fetch <= 1'b0;
      time_from_issue <= 1'b0;
      time_from_port <= 1'b1;
    end else begin
      time_from_lookup <= !decide && lookup_valid_next;
      time_from_fetch <= !decide && !lookup_valid_next && fetch_valid_next;
      time_from_issue <= !decide && !lookup_valid_next && !fetch_valid_next && issue_valid_next;
      time_from_port <= !decide && !lookup_valid_next && !fetch_valid_next && !issue_valid_next;
    end
  end

  assign port_time = entry_valid ? entry.time_value : stream_time;
  assign plane_time_now = ({TIME_BITS{decided}} & decision_time)
                        | ({TIME_BITS{time_from_lookup}} & lookup_time)
                        | ({TIME_BITS{time_from_fetch}} & fetch_time)
                        | ({TIME_BITS{time_from_issue}} & issue_time)
                        | ({TIME_BITS{time_from_port}} & port_time);

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      plane_time <= '0;
    end else begin
      plane_time <= plane_time_now;
    end
  end

  // UNITS
  label_table #(
    .LABELS (LABELS)
  ) u_label_table (
    .clock          (clock),
    .core_reset_n   (core_reset_n),
    .lookup_label   (lookup_label),
    .lookup_root    (table_root),
    .lookup_live    (table_live),
    .allocate_valid (allocate_valid),
    .allocate_label (decision_label),
    .allocate_tick  (decision_time[TICK_BITS-1:0]),
    .join_valid     (join_valid),
    .join_root      (decision_label),
    .join_tick      (decision_time[TICK_BITS-1:0]),
    .unroot_valid   (unroot_valid),
    .unroot_label   (unroot_label),
    .relabel_valid  (relabel_valid),
    .relabel_from   (relabel_from),
    .relabel_to     (relabel_to),
    .mark_valid     (mark_valid),
    .mark_label     (mark_label),
    .release_valid  (release_valid),
    .release_free   (release_free),
    .release_root   (release_root),
    .used_vector    (used_vector),
    .live_vector    (live_vector),
    .root_vector    (root_vector),
    .closing_vector (closing_vector),
    .newest_vector  (newest_vector),
    .free_valid     (free_valid),
    .free_label     (free_label)
  );

  // Oldest hit whose channel entry is still to be written. A decided hit
  // writes at the next edge and an issued one holds the last issued time.
  logic [TIME_BITS-1:0] written_time;

  always_comb begin
    if (lookup_valid) begin
      written_time = lookup_time;
    end else if (fetch_valid) begin
      written_time = fetch_time;
    end else begin
      written_time = last_time;
    end
  end

  channel_table #(
    .LABELS (LABELS)
  ) u_channel_table (
    .clock           (clock),
    .core_reset_n    (core_reset_n),
    .read_phase      (read_phase),
    .hit_read        (hit_read),
    .hit_read_wire   (issue_entry.wire_index),
    .forward_valid   (decided),
    .forward_wire    (decision_wire),
    .forward_entry   ({decision_label, decision_time[ENTRY_TICK_BITS-1:0]}),
    .fetch_wire      (fetch_wire),
    .neighbour_present (neighbour_present),
    .neighbour_entry (neighbour_entry),
    .hit_write       (decided),
    .hit_write_wire  (decision_wire),
    .hit_write_entry ({decision_label, decision_time[ENTRY_TICK_BITS-1:0]}),
    .plane_time      (plane_time),
    .applied_tick    (last_time[ENTRY_TICK_BITS-1:0]),
    .written_time    (written_time),
    .tick_gap        (tick_gap_local),
    .live_vector     (live_vector),
    .clear_start     (clear_start),
    .clearing        (clearing),
    .force_start     (force_start),
    .force_first     (force_first),
    .force_last      (force_last),
    .force_busy      (force_busy),
    .coverage_time   (coverage_time),
    .coverage_gap    (coverage_gap),
    .pass_done       (pass_done)
  );

  accumulator u_accumulator (
    .clock              (clock),
    .core_reset_n       (core_reset_n),
    .read_phase         (read_phase),
    .op_valid           (op_valid),
    .op_kind            (op_kind),
    .op_read_root       (op_read_root),
    .op_target_root     (op_target_root),
    .op_last            (op_last),
    .op_wire            (sequence_wire),
    .op_tick            (sequence_tick),
    .op_charge          (sequence_charge),
    .close_valid        (close_read),
    .close_root         (close_root),
    .close_record_valid (close_record_valid),
    .close_record       (close_record),
    .busy               (accumulator_busy)
  );

  closer #(
    .LABELS (LABELS)
  ) u_closer (
    .clock               (clock),
    .core_reset_n        (core_reset_n),
    .read_phase          (closer_read_phase),
    .root_vector         (root_vector),
    .closing_vector      (closing_vector),
    .newest_vector       (newest_vector),
    .allocate_valid      (allocate_valid),
    .join_valid          (join_valid),
    .mark_valid          (mark_valid),
    .mark_label          (mark_label),
    .plane_time          (plane_time),
    .last_time           (last_time),
    .tick_gap            (tick_gap_local),
    .lookup_tick         (lookup_tick),
    .slot_free           (slot_free),
    .handover            (handover),
    .force_valid         (force_valid),
    .force_root          (force_root),
    .force_newest        (force_newest),
    .due_label           (due_label),
    .handover_ready      (handover_ready),
    .pick                (pick),
    .pick_forced         (pick_forced),
    .pick_root           (pick_root),
    .read_valid          (close_read),
    .read_root           (close_root),
    .record_valid        (close_record_valid),
    .record              (close_record),
    .forced_record_valid (forced_record_valid),
    .cluster_valid       (cluster_valid),
    .cluster             (cluster),
    .cluster_ready       (cluster_ready),
    .root_bound          (root_bound),
    .closer_bound        (closer_bound),
    .candidate_valid     (candidate_valid),
    .pass_start          (pass_start),
    .pass_end            (pass_end),
    .pass_due            (pass_due),
    .pass_clean          (pass_clean),
    .pass_oldest_valid   (pass_oldest_valid),
    .pass_oldest_label   (pass_oldest_label),
    .pass_oldest_newest  (pass_oldest_newest),
    .settled             (closer_settled),
    .empty               (closer_empty)
  );

  // HORIZON
  // Every term is registered once. A decided hit is covered for two cycles,
  // until its root reaches the root term, which takes it from the edge at
  // which the hit entered lookup.
  logic decided_before;
  logic hit_waiting;                    // a word not yet applied is a hit
  logic [TIME_BITS-1:0] root_horizon;
  logic [TIME_BITS-1:0] decision_horizon;
  logic [TIME_BITS-1:0] root_horizon_next;
  logic [TIME_BITS-1:0] decision_horizon_next;
  logic decision_term;                  // the decision term is not NEVER
  logic [TIME_BITS-1:0] plane_floor;    // the decision term when it is on

  // A hit on its way would hold the plane term at its own tick, while its
  // cluster will hold the interface's horizon 127 below it. The decision term
  // therefore stays on while such a hit waits anywhere up to lookup, also
  // behind a timestamp. It is taken from the plane time of the edge before,
  // which is the oldest word not yet applied or the hit just decided, so it
  // never leads a waiting hit.
  assign hit_waiting = lookup_valid || fetch_valid || (issue_valid && !issue_entry.is_time)
                    || (entry_valid && !entry.is_time) || stored_hit;

  always_comb begin
    if (root_bound == NEVER) begin
      root_horizon_next = NEVER;
    end else begin
      root_horizon_next = (root_bound > TIME_BITS'(127)) ? root_bound - TIME_BITS'(127) : '0;
    end
    decision_term = decided || decided_before || hit_waiting;
    plane_floor = (plane_time > TIME_BITS'(127)) ? plane_time - TIME_BITS'(127) : '0;
    decision_horizon_next = decision_term ? plane_floor : NEVER;
  end

  // Every compare of the terms is made one edge ahead from their next values,
  // so the horizon register, which is placed at the cuts, is loaded through
  // the choice alone. A compare with the decision term is made with the plane
  // floor and with NEVER side by side, and decision_term picks one at the
  // last gate, because hit_waiting comes from the ingress FIFO across the die.
  // Less than NEVER is the same as not NEVER, and the root term is NEVER
  // exactly when the root bound is.
  logic root_before_decision;
  logic root_before_plane;
  logic decision_before_plane;
  logic corner_least;                   // the head's corner lies below the three other terms

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      decided_before <= 1'b0;
      root_horizon <= '0;
      decision_horizon <= '0;
      root_before_decision <= 1'b0;
      root_before_plane <= 1'b0;
      decision_before_plane <= 1'b0;
      corner_least <= 1'b0;
    end else begin
      decided_before <= decided;
      root_horizon <= root_horizon_next;
      decision_horizon <= decision_horizon_next;
      root_before_decision <= decision_term ? (root_horizon_next < plane_floor) : (root_bound != NEVER);
      root_before_plane <= (root_horizon_next < plane_time_now);
      decision_before_plane <= decision_term && (plane_floor < plane_time_now);
      corner_least <= cluster_valid && (cluster.corner_tick < root_horizon_next)
                   && (decision_term ? (cluster.corner_tick < plane_floor) : (cluster.corner_tick != NEVER))
                   && (cluster.corner_tick < plane_time_now);
    end
  end

  // The corner compare sees the head register of the edge before, so a record
  // enters the choice one edge after it reaches the head. The root term still
  // covers it at that edge, because the bound in use was prepared while the
  // record was on its way. The horizon_exact assertion checks that the choice
  // is the least of the four terms. Whenever the corner is chosen the closer
  // bound equals it.
  logic take_corner;
  logic root_least;
  logic decision_least;
  logic plane_least;
  logic [TIME_BITS-1:0] least_term;
  logic [TIME_BITS-1:0] least_horizon;

  always_comb begin
    take_corner = cluster_valid && corner_least;
    root_least = root_before_decision && root_before_plane;
    decision_least = !root_least && decision_before_plane;
    plane_least = !root_least && !decision_least;
    least_term = ({TIME_BITS{root_least}} & root_horizon)
               | ({TIME_BITS{decision_least}} & decision_horizon)
               | ({TIME_BITS{plane_least}} & plane_time);
    least_horizon = take_corner ? closer_bound : least_term;
  end

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      horizon <= '0;
    end else begin
      horizon <= least_horizon;
    end
  end

  // STATUS
  logic tables_cleared;
  logic [1:0] sweep_passes;
  logic quiet_pass;
  logic quiet_steady;
  logic [1:0] quiet_passes;
  logic [2:0] settle_cycles;
  logic [7:0] quiet_gap;
  logic [2:0] stable_cycles;
  logic time_changed;
  logic time_moved;                     // the plane time changes at this edge, unless a hit is decided

  // Each source of the plane time is compared with the register on its own
  // and the source flags pick one result, which keeps the 62-bit choice of
  // plane_time_now off the idle flops. A decided hit counts as a change in
  // both uses, so its time is left out.
  always_comb begin
    time_moved = (time_from_lookup && (lookup_time != plane_time))
              || (time_from_fetch && (fetch_time != plane_time))
              || (time_from_issue && (issue_time != plane_time))
              || (time_from_port && (entry_valid ? (entry.time_value != plane_time) : (stream_time != plane_time)));
  end

  // A pick, a release or a mark also changes what the scan publishes
  assign time_changed = decided || time_moved || (tick_gap_local != quiet_gap)
                     || commit || promote || pick || handover || release_valid || mark_valid;
  logic structural_idle;

  // Every event of time_changed but commit also clears structural_idle or
  // sets candidate_valid in the same cycle, so the idle test leaves them out.
  // Through the closer's room test they made the plane's slowest path.
  assign quiet_steady = (quiet_passes == 2'd3) && !decided && !time_moved
                    && (tick_gap_local == quiet_gap) && !commit;

  assign structural_idle = !issue_valid && !fetch_valid && !lookup_valid && !decided && (sequence_count == 2'd0)
                        && !accumulator_busy && closer_empty && !cluster_valid
                        && (force_state == FORCE_IDLE) && (flush_state == FLUSH_IDLE)
                        && tables_ready && !clearing && !force_busy;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      tables_cleared <= 1'b0;
      sweep_passes <= '0;
      sweep_done <= 1'b0;
      quiet_pass <= 1'b0;
      quiet_passes <= '0;
      settle_cycles <= '0;
      quiet_gap <= '0;
      stable_cycles <= '0;
      idle <= 1'b0;
      busy_hold <= 1'b1;
    end else begin
      if (!clearing) begin
        tables_cleared <= 1'b1;
      end

      // Two clean passes after the request, so one of them began after it
      if (!sweep_request) begin
        sweep_passes <= '0;
        sweep_done <= 1'b0;
      end else if (pass_done && !sweep_done) begin
        if (sweep_passes == 2'd1) begin
          sweep_done <= 1'b1;
        end
        sweep_passes <= sweep_passes + 2'd1;
      end

      // No due root at an unchanged plane time over a whole scan pass. The
      // scan sees the plane time a few edges late, so the time must also have
      // held for four edges before the pass began.
      if (time_changed) begin
        stable_cycles <= '0;
      end else if (stable_cycles != 3'd7) begin
        stable_cycles <= stable_cycles + 3'd1;
      end
      if (pass_start) begin
        quiet_pass <= !time_changed && (stable_cycles >= 3'd4);
        quiet_gap <= tick_gap_local;
      end else if (time_changed) begin
        quiet_pass <= 1'b0;
      end
      // The scan keeps roots applied during a pass for two more passes, so the
      // horizon is exact only after three quiet passes. It then needs three
      // more edges to reach the output, and the clock runs until it has.
      if (time_changed) begin
        quiet_passes <= '0;
      end else if (pass_end) begin
        if (!quiet_pass || pass_due) begin
          quiet_passes <= '0;
        end else if (quiet_passes != 2'd3) begin
          quiet_passes <= quiet_passes + 2'd1;
        end
      end
      if (!(structural_idle && quiet_steady && !candidate_valid)) begin
        settle_cycles <= '0;
      end else if (settle_cycles != 3'd7) begin
        settle_cycles <= settle_cycles + 3'd1;
      end

      idle <= structural_idle && quiet_steady && !candidate_valid && (settle_cycles >= 3'd4);
      busy_hold <= busy_next;
    end
  end

  assign busy_next = !(structural_idle && quiet_steady && !candidate_valid && (settle_cycles >= 3'd4))
                  || (used_vector != '0)
                  || (stream_time != seen_time)
                  || (last_time > coverage_time + TIME_BITS'(128)) || !tables_cleared;

  assign tables_ready = tables_cleared;

  // ASSERTIONS
`ifndef SYNTHESIS
  // A hit that enters lookup must see the channel table and the root table as
  // they stand after that edge. A stored entry that the hit holds otherwise
  // is allowed only where a sweep has emptied it or the hit has emptied a
  // dead label, since neither can match.
  logic checking;
  logic promoted;
  channel_entry_t [2:0] promoted_entry;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      checking <= 1'b0;
      promoted <= 1'b0;
      promoted_entry <= '0;
    end else begin
      checking <= 1'b1;
      promoted <= promote;
      if (promote) begin
        promoted_entry <= fetch_current;
      end
    end
  end

  // Full time of each wire's last hit write, for the coverage check
  logic [TIME_BITS-1:0] written_full [1 << WIRE_BITS];

  always_ff @(posedge clock) begin
    if (decided && !clearing) begin
      written_full[decision_wire] <= decision_time;
    end
  end

  logic [2:0] entry_stale;
  logic [2:0] match_wrong;
  logic [2:0] root_wrong;
  logic [2:0] entry_aliased;            // a stored entry 512 ticks or more old
  logic [127:0] live_all;                // live flags indexed by any 7-bit label

  assign live_all = 128'(u_label_table.live);

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [WIRE_BITS-1:0] wire_index;
      logic present;
      channel_entry_t stored;
      logic stored_live;
      logic held_live;
      logic [ENTRY_TICK_BITS-1:0] held_age;
      wire_index = lookup_wire + WIRE_BITS'(j) - WIRE_BITS'(1);
      present = (j == 1) || ((j == 0) && (lookup_wire != '0)) || ((j == 2) && (lookup_wire != '1));
      stored = u_channel_table.shadow[wire_index[2]][wire_index[8:3]][wire_index[1:0]];
      stored_live = live_all[stored.label];
      held_live = live_all[promoted_entry[j].label];
      held_age = lookup_time[ENTRY_TICK_BITS-1:0] - promoted_entry[j].tick;
      entry_stale[j] = present && (stored.label != EMPTY) && (stored != promoted_entry[j])
                    && !((promoted_entry[j].label == EMPTY) && !stored_live);
      match_wrong[j] = (lookup_match[j] != (present && held_live && (held_age <= {1'b0, tick_gap_local})));
      root_wrong[j] = lookup_match[j] && (lookup_root[j] != u_label_table.root[promoted_entry[j].label]);
      entry_aliased[j] = present && (promoted_entry[j].label != EMPTY)
                      && ((lookup_time - written_full[wire_index]) >= TIME_BITS'(512));
    end
  end

  // The horizon is the least of its four terms at every edge
  logic [TIME_BITS-1:0] exact_horizon;

  always_comb begin
    exact_horizon = root_horizon;
    if (decision_horizon < exact_horizon) begin
      exact_horizon = decision_horizon;
    end
    if (plane_time < exact_horizon) begin
      exact_horizon = plane_time;
    end
    if (closer_bound < exact_horizon) begin
      exact_horizon = closer_bound;
    end
  end

  horizon_exact : assert property (
    @(posedge clock) disable iff (!checking)
    least_horizon == exact_horizon
  );

  // Every cycle with work in the gated domain has the gated clock enabled.
  // Work is a word or operation anywhere in the pipeline, a record or due
  // root in the closer, a clear, a forced close, an open label, a sweep
  // request or report, or the busy flag. A word, a sweep request or a new
  // stream time from outside opens the gate at the next edge.
  logic gated_work;

  assign gated_work = issue_valid || fetch_valid || lookup_valid || decided || (sequence_count != 2'd0)
                   || accumulator_busy || !closer_empty || cluster_valid || (force_state != FORCE_IDLE)
                   || (flush_state != FLUSH_IDLE) || clearing || force_busy || !tables_cleared
                   || (used_vector != '0) || sweep_done || busy_hold;

  gate_covers_work : assert property (
    @(posedge core_clk) disable iff (!checking)
    gated_work |-> gate_enable
  );

  gate_opens_for_input : assert property (
    @(posedge core_clk) disable iff (!checking)
    (entry_valid || sweep_request || (stream_time != seen_time)) |=> gate_enable
  );

  no_entry_while_gated : assert property (
    @(posedge core_clk) disable iff (!checking)
    !gate_enable |-> !entry_ready
  );

  phase_copy_agrees : assert property (
    @(posedge clock) disable iff (!checking)
    closer_read_phase == read_phase
  );

  reach_current : assert property (
    @(posedge clock) disable iff (!checking)
    issue_reach == issue_time + TIME_BITS'(256)
  );

  time_source_current : assert property (
    @(posedge clock) disable iff (!checking)
    {time_from_lookup, time_from_fetch, time_from_issue, time_from_port}
      == {!decided && lookup_valid, !decided && !lookup_valid && fetch_valid,
          !decided && !lookup_valid && !fetch_valid && issue_valid,
          !decided && !lookup_valid && !fetch_valid && !issue_valid}
  );

  // A word is applied with the gap that ingress holds
  gap_copy_current : assert property (
    @(posedge clock) disable iff (!checking)
    applied |-> (tick_gap_local == tick_gap)
  );

  fetch_entry_current : assert property (
    @(posedge clock) disable iff (!checking)
    promoted |-> (entry_stale == 3'b000)
  );

  fetch_match_current : assert property (
    @(posedge clock) disable iff (!checking)
    promoted |-> (match_wrong == 3'b000)
  );

  // The sweep's coverage limit keeps every stored entry younger than 512
  // ticks when a hit reads it
  entry_age_covered : assert property (
    @(posedge clock) disable iff (!checking)
    promoted |-> (entry_aliased == 3'b000)
  );

  fetch_root_current : assert property (
    @(posedge clock) disable iff (!checking)
    promoted |-> (root_wrong == 3'b000)
  );
`endif

endmodule
