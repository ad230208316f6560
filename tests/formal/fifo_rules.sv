// Formal harness of one plane FIFO: its head and hit flag keep the rules that the horizon run assumes.
module fifo_rules
  import lect_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset_n,
  input  logic                   push,
  input  logic                   push_is_time,
  input  logic [TIME_BITS-1:0]   push_time,
  input  logic [WIRE_BITS-1:0]   push_wire,
  input  logic [CHARGE_BITS-1:0] push_charge,
  input  logic                   entry_ready,
  input  logic [TIME_BITS-1:0]   other_time     // stream time set by a word of another plane
);

  logic                 full;
  logic                 empty;
  logic                 entry_valid;
  plane_entry_t         entry;
  logic                 stored_hit;
  logic [TIME_BITS-1:0] stream_time;

  plane_fifo u_fifo (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .push             (push),
    .push_is_time     (push_is_time),
    .push_time        (push_time),
    .push_wire        (push_wire),
    .push_charge      (push_charge),
    .stream_time      (stream_time),
    .stream_high_less (stream_time[TIME_BITS-1:TICK_BITS] - 1'b1),
    .full             (full),
    .empty            (empty),
    .entry_valid      (entry_valid),
    .entry            (entry),
    .entry_ready      (entry_ready),
    .stored_hit       (stored_hit)
  );

  // RESET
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

  // INGRESS
  // A push sets the stream time to the pushed time, and a word of another
  // plane may move it without a push here. It never falls, never moves 2^15
  // ticks or more past a valid head, and a push never finds the FIFO full.
  logic [TIME_BITS-1:0] next_time;

  assign next_time = push ? push_time : other_time;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stream_time <= '0;
    end else begin
      stream_time <= next_time;
    end
  end

  always_comb begin
    if (core_reset_n) begin
      assume (!push || !full);
      assume (next_time >= stream_time);
      assume (empty || (next_time - entry.time_value < TIME_BITS'(1 << TICK_BITS)));
    end else begin
      assume (!push);
    end
  end

  // RULES OF THE HORIZON RUN
  logic                 held;
  logic                 offered;
  logic                 taken;
  logic                 hit_stored_before;
  plane_entry_t         held_entry;
  logic [TIME_BITS-1:0] taken_time;
  logic [TIME_BITS-1:0] last_stream_time;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      held <= 1'b0;
      offered <= 1'b0;
      taken <= 1'b0;
      hit_stored_before <= 1'b0;
      taken_time <= '0;
      last_stream_time <= '0;
    end else begin
      held <= entry_valid && !entry_ready;
      offered <= entry_valid;
      taken <= entry_valid && entry_ready;
      hit_stored_before <= stored_hit;
      if (entry_valid && entry_ready) begin
        taken_time <= entry.time_value;
      end
      last_stream_time <= stream_time;
    end
    held_entry <= entry;
  end

  // STORE INVARIANTS
  // The FIFO's own checks state the first three for simulation only. The
  // full push time of every slot is kept beside the store, so that the
  // induction step sees the stored ticks in order and within the span.
  localparam int KIND_BIT = TICK_BITS + WIRE_BITS + CHARGE_BITS;

  logic [TIME_BITS-1:0] slot_time [8];
  int                   hits_in_store;
  logic                 slots_in_order;

  always_ff @(posedge core_clk) begin
    if (u_fifo.store_push) begin
      slot_time[u_fifo.write_pointer[2:0]] <= push_time;
    end
  end

  always_comb begin
    hits_in_store = 0;
    slots_in_order = 1'b1;
    for (int slot = 0; slot < 8; slot++) begin
      if (4'(slot) < u_fifo.write_pointer - u_fifo.read_pointer) begin
        if (!u_fifo.storage[u_fifo.read_pointer[2:0] + 3'(slot)][KIND_BIT]) begin
          hits_in_store++;
        end
        if ((u_fifo.storage[u_fifo.read_pointer[2:0] + 3'(slot)][KIND_BIT-1 -: TICK_BITS]
             != slot_time[u_fifo.read_pointer[2:0] + 3'(slot)][TICK_BITS-1:0])
            || (slot_time[u_fifo.read_pointer[2:0] + 3'(slot)] > stream_time)
            || (slot_time[u_fifo.read_pointer[2:0] + 3'(slot)] < entry.time_value)
            || ((slot > 0) && (slot_time[u_fifo.read_pointer[2:0] + 3'(slot)]
                               < slot_time[u_fifo.read_pointer[2:0] + 3'(slot - 1)]))) begin
          slots_in_order = 1'b0;
        end
      end
    end
    if (core_reset_n) begin
      store_size : assert (u_fifo.write_pointer - u_fifo.read_pointer < 4'd8);
      count_kept : assert (u_fifo.count == 4'(entry_valid) + 4'(u_fifo.write_pointer - u_fifo.read_pointer));
      hits_counted : assert (int'(u_fifo.stored_hits) + int'(u_fifo.hit_pushed) == hits_in_store);
      store_in_order : assert (slots_in_order);
      taken_not_ahead : assert (taken_time <= stream_time);
    end
  end

  always_comb begin
    if (core_reset_n) begin
      head_held : assert (!held || (entry_valid && (entry == held_entry)));
      head_in_order : assert (!entry_valid || (entry.time_value >= taken_time));
      head_not_older : assert (!entry_valid || offered || (entry.time_value >= last_stream_time));
      head_not_ahead : assert (!entry_valid || (stream_time >= entry.time_value));
      head_span : assert (!entry_valid || (stream_time - entry.time_value < TIME_BITS'(1 << TICK_BITS)));
      stored_behind_head : assert (!stored_hit || entry_valid);
      stored_by_push : assert (!stored_hit || hit_stored_before || offered);
      stored_leaves_to_head : assert (stored_hit || !hit_stored_before || (taken && entry_valid && !entry.is_time));
      hit_past_empty_store : assert (!entry_valid || entry.is_time || held || hit_stored_before
                                     || (entry.time_value == stream_time));
    end
  end

endmodule
