// Low-energy cluster and supernova-burst trigger for one 1,536-wire readout unit.
module lect_top
  import lect_pkg::*;
#(
  parameter int LABELS = 48
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tp_valid,
  input  logic [63:0] tp_data,
  output logic        tp_ready,

  input  logic        link_clk,
  input  logic        link_rst_n,
  output logic        link_valid,
  output logic [31:0] link_data,
  input  logic        link_ready,

  input  logic        test_mode,
  input  logic        scan_en,
  // Chains are stitched after synthesis, so the scan pins are not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic link_reset_n;

  reset_synchronizer u_core_reset_sync (
    .clock       (core_clk),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  reset_synchronizer u_link_reset_sync (
    .clock       (link_clk),
    .reset_n_in  (link_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (link_reset_n)
  );

  assign scan_out = '0;

  // INGRESS
  logic [PLANES-1:0]    plane_valid;
  plane_entry_t         plane_entry [PLANES];
  logic [PLANES-1:0]    plane_ready;
  logic [PLANES-1:0]    plane_stored_hit;
  logic [TIME_BITS-1:0] stream_time;
  logic                 time_started;
  config_t              configuration;
  logic                 units_idle;
  logic                 planes_settled;
  logic                 force_allowed;
  logic                 sweep_request;
  logic [PLANES-1:0]    sweep_done;
  logic [PLANES-1:0]    tables_ready;
  logic [PLANES-1:0]    truncated_event;
  logic [PLANES-1:0]    oversized_event;
  logic                 forced_event;
  logic                 dropped_record_event;
  logic [23:0]          burst_sum;
  logic [31:0]          bin_start;
  logic [TIME_BITS:0]   bin_end;
  logic                 bin_open;
  logic                 reply_valid;
  logic [5:0]           reply_address;
  logic [31:0]          reply_value;
  logic                 reply_ready;

  ingress u_ingress (
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .tp_valid             (tp_valid),
    .tp_data              (tp_data),
    .tp_ready             (tp_ready),
    .tables_ready         (&tables_ready),
    .plane_valid          (plane_valid),
    .plane_entry          (plane_entry),
    .plane_ready          (plane_ready),
    .plane_stored_hit     (plane_stored_hit),
    .stream_time          (stream_time),
    .time_started         (time_started),
    .configuration        (configuration),
    .units_idle           (units_idle),
    .planes_settled       (planes_settled),
    .force_allowed        (force_allowed),
    .sweep_request        (sweep_request),
    .sweep_done           (sweep_done),
    .truncated_event      (truncated_event),
    .oversized_event      (oversized_event),
    .forced_event         (forced_event),
    .dropped_record_event (dropped_record_event),
    .burst_sum            (burst_sum),
    .bin_start            (bin_start),
    .bin_end              (bin_end),
    .bin_open             (bin_open),
    .reply_valid          (reply_valid),
    .reply_address        (reply_address),
    .reply_value          (reply_value),
    .reply_ready          (reply_ready)
  );

  // PLANE ENGINES
  logic [PLANES-1:0]    cluster_valid;
  cluster_t             cluster [PLANES];
  logic [PLANES-1:0]    cluster_ready;
  logic [TIME_BITS-1:0] plane_horizon [PLANES];
  logic [PLANES-1:0]    plane_idle;

  plane_engine #(.PLANE(0), .LABELS(LABELS)) u_plane_0 (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .entry_valid     (plane_valid[0]),
    .entry           (plane_entry[0]),
    .entry_ready     (plane_ready[0]),
    .stored_hit      (plane_stored_hit[0]),
    .stream_time     (stream_time),
    .tick_gap        (configuration.tick_gap),
    .sweep_request   (sweep_request),
    .sweep_done      (sweep_done[0]),
    .tables_ready    (tables_ready[0]),
    .cluster_valid   (cluster_valid[0]),
    .cluster         (cluster[0]),
    .cluster_ready   (cluster_ready[0]),
    .horizon         (plane_horizon[0]),
    .truncated_event (truncated_event[0]),
    .idle            (plane_idle[0]),
    .scan_en         (scan_en)
  );

  plane_engine #(.PLANE(1), .LABELS(LABELS)) u_plane_1 (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .entry_valid     (plane_valid[1]),
    .entry           (plane_entry[1]),
    .entry_ready     (plane_ready[1]),
    .stored_hit      (plane_stored_hit[1]),
    .stream_time     (stream_time),
    .tick_gap        (configuration.tick_gap),
    .sweep_request   (sweep_request),
    .sweep_done      (sweep_done[1]),
    .tables_ready    (tables_ready[1]),
    .cluster_valid   (cluster_valid[1]),
    .cluster         (cluster[1]),
    .cluster_ready   (cluster_ready[1]),
    .horizon         (plane_horizon[1]),
    .truncated_event (truncated_event[1]),
    .idle            (plane_idle[1]),
    .scan_en         (scan_en)
  );

  plane_engine #(.PLANE(2), .LABELS(LABELS)) u_plane_2 (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .entry_valid     (plane_valid[2]),
    .entry           (plane_entry[2]),
    .entry_ready     (plane_ready[2]),
    .stored_hit      (plane_stored_hit[2]),
    .stream_time     (stream_time),
    .tick_gap        (configuration.tick_gap),
    .sweep_request   (sweep_request),
    .sweep_done      (sweep_done[2]),
    .tables_ready    (tables_ready[2]),
    .cluster_valid   (cluster_valid[2]),
    .cluster         (cluster[2]),
    .cluster_ready   (cluster_ready[2]),
    .horizon         (plane_horizon[2]),
    .truncated_event (truncated_event[2]),
    .idle            (plane_idle[2]),
    .scan_en         (scan_en)
  );

  // CUTS
  logic [PLANES-1:0]    survivor_valid;
  cluster_t             survivor [PLANES];
  logic [PLANES-1:0]    survivor_ready;
  logic [TIME_BITS-1:0] horizon [PLANES];
  logic [PLANES-1:0]    cuts_idle;

  cluster_cuts u_cuts_0 (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .cluster_valid   (cluster_valid[0]),
    .cluster         (cluster[0]),
    .cluster_ready   (cluster_ready[0]),
    .horizon_in      (plane_horizon[0]),
    .configuration   (configuration),
    .survivor_valid  (survivor_valid[0]),
    .survivor        (survivor[0]),
    .survivor_ready  (survivor_ready[0]),
    .horizon_out     (horizon[0]),
    .oversized_event (oversized_event[0]),
    .idle            (cuts_idle[0])
  );

  cluster_cuts u_cuts_1 (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .cluster_valid   (cluster_valid[1]),
    .cluster         (cluster[1]),
    .cluster_ready   (cluster_ready[1]),
    .horizon_in      (plane_horizon[1]),
    .configuration   (configuration),
    .survivor_valid  (survivor_valid[1]),
    .survivor        (survivor[1]),
    .survivor_ready  (survivor_ready[1]),
    .horizon_out     (horizon[1]),
    .oversized_event (oversized_event[1]),
    .idle            (cuts_idle[1])
  );

  cluster_cuts u_cuts_2 (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .cluster_valid   (cluster_valid[2]),
    .cluster         (cluster[2]),
    .cluster_ready   (cluster_ready[2]),
    .horizon_in      (plane_horizon[2]),
    .configuration   (configuration),
    .survivor_valid  (survivor_valid[2]),
    .survivor        (survivor[2]),
    .survivor_ready  (survivor_ready[2]),
    .horizon_out     (horizon[2]),
    .oversized_event (oversized_event[2]),
    .idle            (cuts_idle[2])
  );

  // COINCIDENCE
  logic                 kept_valid;
  cluster_t             kept;
  logic [1:0]           kept_plane;
  logic                 kept_forced;
  logic                 kept_ready;
  logic                 count_valid;
  logic [TIME_BITS-1:0] count_time;
  logic                 count_ready;
  logic [TIME_BITS-1:0] pending_time;
  logic [TIME_BITS-1:0] count_limit;
  logic                 coincidence_idle;

  coincidence u_coincidence (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .survivor_valid  (survivor_valid),
    .survivor        (survivor),
    .survivor_ready  (survivor_ready),
    .horizon         (horizon),
    .planes_required (configuration.planes_required),
    .window          (configuration.window),
    .kept_valid      (kept_valid),
    .kept            (kept),
    .kept_plane      (kept_plane),
    .kept_forced     (kept_forced),
    .kept_ready      (kept_ready),
    .count_valid     (count_valid),
    .count_time      (count_time),
    .count_ready     (count_ready),
    .count_limit     (count_limit),
    .pending_time    (pending_time),
    .force_allowed   (force_allowed),
    .forced_event    (forced_event),
    .idle            (coincidence_idle)
  );

  // BURST COUNTER
  logic                 candidate_valid;
  logic [31:0]          candidate_start;
  logic [23:0]          candidate_sum;
  logic                 candidate_ready;
  logic                 burst_idle;

  burst_counter u_burst (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .count_valid     (count_valid),
    .count_time      (count_time),
    .count_ready     (count_ready),
    .pending_time    (pending_time),
    .horizon         (horizon),
    .window          (configuration.window),
    .bin_width       (configuration.bin_width),
    .burst_threshold (configuration.burst_threshold),
    .stream_time     (stream_time),
    .time_started    (time_started),
    .candidate_valid (candidate_valid),
    .candidate_start (candidate_start),
    .candidate_sum   (candidate_sum),
    .candidate_ready (candidate_ready),
    .burst_sum       (burst_sum),
    .bin_start       (bin_start),
    .bin_end         (bin_end),
    .bin_open        (bin_open),
    .count_limit     (count_limit),
    .idle            (burst_idle)
  );

  assign units_idle = (&plane_idle) && (&cuts_idle) && coincidence_idle && burst_idle;

  // An engine whose record waits for its cuts can move no horizon until coincidence takes one
  assign planes_settled = &(plane_idle | (cluster_valid & ~cluster_ready));

  // OUTPUT PATH
  logic        write_valid;
  logic [31:0] write_data;
  logic        write_last;
  logic        write_ready;
  logic        drop_record;

  output_arbiter u_arbiter (
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .kept_valid           (kept_valid),
    .kept                 (kept),
    .kept_plane           (kept_plane),
    .kept_forced          (kept_forced),
    .kept_ready           (kept_ready),
    .candidate_valid      (candidate_valid),
    .candidate_start      (candidate_start),
    .candidate_sum        (candidate_sum),
    .candidate_ready      (candidate_ready),
    .reply_valid          (reply_valid),
    .reply_address        (reply_address),
    .reply_value          (reply_value),
    .reply_ready          (reply_ready),
    .write_valid          (write_valid),
    .write_data           (write_data),
    .write_last           (write_last),
    .write_ready          (write_ready),
    .drop_record          (drop_record),
    .dropped_record_event (dropped_record_event)
  );

  output_fifo u_output_fifo (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .link_clk     (link_clk),
    .link_reset_n (link_reset_n),
    .test_mode    (test_mode),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .write_last   (write_last),
    .write_ready  (write_ready),
    .drop_record  (drop_record),
    .link_valid   (link_valid),
    .link_data    (link_data),
    .link_ready   (link_ready)
  );

endmodule
