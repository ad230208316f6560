// Eight-entry FIFO of hits and timestamps for one plane engine, with the head held in an output register.
module plane_fifo
  import lect_pkg::*;
(
  input  logic                           core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                           core_reset_n,      // also gates the checks below
  /* verilator lint_on SYNCASYNCNET */
  input  logic                           push,
  input  logic                           push_is_time,
  input  logic [TIME_BITS-1:0]           push_time,
  input  logic [WIRE_BITS-1:0]           push_wire,
  input  logic [CHARGE_BITS-1:0]         push_charge,
  input  logic [TIME_BITS-1:0]           stream_time,
  input  logic [TIME_BITS-TICK_BITS-1:0] stream_high_less,  // stream_time bits 61:15 minus one
  output logic                           full,
  output logic                           empty,
  output logic                           entry_valid,
  output plane_entry_t                   entry,
  input  logic                           entry_ready,
  output logic                           stored_hit         // a hit waits behind the output register
);

  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 1 + TICK_BITS + WIRE_BITS + CHARGE_BITS;

  // The output register holds the oldest entry with its full time, so the plane engine and the
  // span check of ingress start from flops. The storage behind it keeps 15-bit ticks, and the
  // whole FIFO still holds eight entries, so the store always has a free slot at the write pointer.
  // That slot and an empty or leaving output register take the push data on every edge, which
  // keeps the late push signal off their enables.
  logic [ENTRY_BITS-1:0] storage [DEPTH];
  logic [3:0]            write_pointer;     // bit 3 tells a full store from an empty one
  logic [3:0]            read_pointer;
  logic [3:0]            count;             // entries in the output register and the store
  logic [3:0]            count_pushed;
  logic [3:0]            count_held;
  logic                  stored;
  logic                  pop;
  logic                  refill;
  logic                  bypass;
  logic                  open_output;       // the output register takes the push data if there is a push
  logic                  store_push;
  logic [ENTRY_BITS-1:0] head;
  logic [TICK_BITS-1:0]  head_tick;
  logic                  head_wraps;

  assign stored = (write_pointer != read_pointer);
  assign empty = ~entry_valid;
  assign full = (count == 4'(DEPTH));
  assign pop = entry_valid & entry_ready;
  assign refill = stored & (~entry_valid | pop);
  assign open_output = ~stored & (~entry_valid | pop);
  assign bypass = push & open_output;
  assign store_push = push & ~bypass;

  // The push arrives late, so both counts are formed before it selects one
  assign count_pushed = pop ? count : count + 4'd1;
  assign count_held = pop ? count - 4'd1 : count;

  // STORAGE
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        storage[slot] <= '0;
      end
    end else begin
      storage[write_pointer[2:0]] <= {push_is_time, push_time[TICK_BITS-1:0], push_wire, push_charge};
    end
  end

  // POINTERS
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (refill) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= push ? count_pushed : count_held;
    end
  end

  // HITS IN THE STORE
  // The store holds at most seven entries, so three bits count its hits. A push reaches the count one
  // edge late through hit_pushed, which keeps the adder off ingress's pop path; the sum of the two is
  // the store's hit count at every edge, and neither term goes below zero.
  logic [2:0] stored_hits;
  logic       hit_pushed;
  logic       hit_refilled;

  assign hit_refilled = refill & ~head[ENTRY_BITS-1];
  assign stored_hit = (stored_hits != 3'd0) | hit_pushed;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      hit_pushed <= 1'b0;
      stored_hits <= '0;
    end else begin
      hit_pushed <= store_push & ~push_is_time;
      stored_hits <= stored_hits + 3'(hit_pushed) - 3'(hit_refilled);
    end
  end

  // HEAD TIME
  // The entry keeps bits 14:0 of its time. The full time is the largest value not above the stream
  // time with those bits, which is exact while ingress keeps every queued entry within 2^14 of it.
  assign head = storage[read_pointer[2:0]];
  assign head_tick = head[ENTRY_BITS-2 -: TICK_BITS];
  assign head_wraps = head_tick > stream_time[TICK_BITS-1:0];

  // OUTPUT REGISTER
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      entry_valid <= 1'b0;
      entry <= '0;
    end else begin
      if (refill) begin
        entry_valid <= 1'b1;
        entry.is_time <= head[ENTRY_BITS-1];
        entry.time_value <= {head_wraps ? stream_high_less : stream_time[TIME_BITS-1:TICK_BITS], head_tick};
        entry.wire_index <= head[CHARGE_BITS +: WIRE_BITS];
        entry.charge <= head[CHARGE_BITS-1:0];
      end else if (open_output) begin
        entry_valid <= push;
        entry.is_time <= push_is_time;
        entry.time_value <= push_time;
        entry.wire_index <= push_wire;
        entry.charge <= push_charge;
      end
    end
  end

`ifndef SYNTHESIS
  // The writer checks for room one cycle ahead and never pushes into a full FIFO
  assert property (@(posedge core_clk) disable iff (!core_reset_n) push |-> !full);
  assert property (@(posedge core_clk) disable iff (!core_reset_n) count == 4'(entry_valid) + 4'(write_pointer - read_pointer));
  assert property (@(posedge core_clk) disable iff (!core_reset_n) write_pointer - read_pointer < 4'(DEPTH));

  // The hit count matches the store
  int hits_seen;

  always_comb begin
    hits_seen = 0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (4'(slot) < write_pointer - read_pointer && !storage[read_pointer[2:0] + 3'(slot)][ENTRY_BITS-1]) begin
        hits_seen++;
      end
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_reset_n) int'(stored_hits) + int'(hit_pushed) == hits_seen);
`endif

endmodule
