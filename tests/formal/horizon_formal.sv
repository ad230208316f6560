// Formal harness of one plane engine: the horizon register loads the least of its four terms.
module horizon_formal
  import lect_pkg::*;
#(
  parameter int GAP = 8,                // G, the reset value unless a run names another
  parameter int TIME_SPAN = 61          // stream time stays below 2 ** TIME_SPAN
) (
  input  logic                 core_clk,
  input  logic                 core_reset_n,
  input  logic                 entry_valid,
  input  plane_entry_t         entry,
  input  logic                 stored_hit,
  input  logic [TIME_BITS-1:0] stream_time,
  input  logic                 cluster_ready
);

  logic                 entry_ready;
  logic                 sweep_done;
  logic                 tables_ready;
  logic                 cluster_valid;
  cluster_t             cluster;
  logic [TIME_BITS-1:0] horizon;
  logic                 truncated_event;
  logic                 idle;

  plane_engine #(
    .PLANE  (0),
    .LABELS (48)
  ) u_engine (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .entry_valid     (entry_valid),
    .entry           (entry),
    .entry_ready     (entry_ready),
    .stored_hit      (stored_hit),
    .stream_time     (stream_time),
    .tick_gap        (8'(GAP)),
    .sweep_request   (1'b0),
    .sweep_done      (sweep_done),
    .tables_ready    (tables_ready),
    .cluster_valid   (cluster_valid),
    .cluster         (cluster),
    .cluster_ready   (cluster_ready),
    .horizon         (horizon),
    .truncated_event (truncated_event),
    .idle            (idle),
    .scan_en         (1'b0)
  );

  // RESET
  // Reset is held in the first step only
  logic started;

  initial begin
    started = 1'b0;
  end

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (core_reset_n == started);
  end

  // PLANE FIFO AND INGRESS
  // The FIFO head holds until it is taken, words come in time order, and the
  // stream time never falls and lies less than 32,768 ticks past the head.
  // A word that reaches an empty FIFO is not older than the stream time
  // before it, since ingress moves the stream time only with a word. A gap
  // write needs full sweeps, so the gap is a constant of the run.
  logic                 held;
  logic                 offered;        // a word was at the FIFO head
  plane_entry_t         held_entry;
  logic [TIME_BITS-1:0] taken_time;
  logic [TIME_BITS-1:0] last_stream_time;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      held <= 1'b0;
      offered <= 1'b0;
      taken_time <= '0;
      last_stream_time <= '0;
    end else begin
      held <= entry_valid && !entry_ready;
      offered <= entry_valid;
      if (entry_valid && entry_ready) begin
        taken_time <= entry.time_value;
      end
      last_stream_time <= stream_time;
    end
    held_entry <= entry;
  end

  always_comb begin
    if (core_reset_n) begin
      assume (!held || (entry_valid && (entry == held_entry)));
      assume (!entry_valid || (entry.time_value >= taken_time));
      assume (!entry_valid || offered || (entry.time_value >= last_stream_time));
      assume (!entry_valid || (stream_time >= entry.time_value));
      assume (!entry_valid || (stream_time - entry.time_value < TIME_BITS'(1 << TICK_BITS)));
      assume (stream_time >= last_stream_time);
    end
    // Time stays clear of the all-ones value that marks an absent term, and
    // a run may keep it lower still to reach more cycles
    assume ((stream_time >> TIME_SPAN) == '0);
  end

  // HITS IN THE STORE
  logic hit_stored_before;
  logic taken;                          // the head was taken at the last edge

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      hit_stored_before <= 1'b0;
      taken <= 1'b0;
    end else begin
      hit_stored_before <= stored_hit;
      taken <= entry_valid && entry_ready;
    end
  end

  always_comb begin
    if (core_reset_n) begin
      // The store refills the head before it empties
      assume (!stored_hit || entry_valid);
      // A hit is stored only by a push behind a valid head
      assume (!stored_hit || hit_stored_before || offered);
      // The last stored hit leaves only into the head
      assume (stored_hit || !hit_stored_before || (taken && entry_valid && !entry.is_time));
      // A hit that reaches the head with no hit stored came past an empty
      // store in the push that set the stream time to its own time
      assume (!entry_valid || entry.is_time || held || hit_stored_before || (entry.time_value == stream_time));
    end else begin
      assume (!stored_hit);
    end
  end

  // PROPERTY
  logic checking;
  logic [TIME_BITS-1:0] least_term;

  always_ff @(posedge core_clk) begin
    checking <= core_reset_n;
  end

  always_comb begin
    least_term = u_engine.root_horizon;
    if (u_engine.decision_horizon < least_term) begin
      least_term = u_engine.decision_horizon;
    end
    if (u_engine.plane_time < least_term) begin
      least_term = u_engine.plane_time;
    end
    if (u_engine.closer_bound < least_term) begin
      least_term = u_engine.closer_bound;
    end
    if (checking && core_reset_n) begin
      horizon_exact : assert (u_engine.least_horizon == least_term);
    end
  end

  // REACH
  // A bounded run means something only as deep as a record reaches the head
  logic head_before;

  always_ff @(posedge core_clk) begin
    head_before <= core_reset_n && cluster_valid;
  end

  always_comb begin
    if (core_reset_n) begin
      head_first_cycle : cover (cluster_valid && !head_before);
      hit_stored : cover (stored_hit);
      hit_moved_up : cover (hit_stored_before && !stored_hit);
      corner_chosen : cover (u_engine.take_corner);
    end
  end

endmodule
