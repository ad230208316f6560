// Survivor source for one burst counter, following the count handover of coincidence.
module burst_source
  import lect_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_reset_n,
  input  logic [TIME_BITS-1:0] count_limit,
  input  logic [TIME_BITS-1:0] open_end,          // only for the dropped count of the selftest
  output logic                 count_valid,
  output logic [TIME_BITS-1:0] count_time,
  output logic [TIME_BITS-1:0] pending_time
);

  localparam longint unsigned FAR = 64'h3FFF_FFFF_FFFF_FFFF;

  // Every survivor below the front is released in time order. A pending survivor is handed over
  // only below the limit seen at the edge, one of the oldest twelve at random.
  longint unsigned future [$];
  longint unsigned pending [$];
  longint unsigned front = 0;
  int              take_percent = 70;
  bit              drop_one = 1'b0;       // lose the next count at or past the open end

  initial begin
    count_valid = 1'b0;
    count_time = '0;
    pending_time = '1;
  end

  task automatic clear();
    future.delete();
    pending.delete();
  endtask

  task automatic add(longint unsigned value);
    future.push_back(value);
  endtask

  function automatic int outstanding();
    return future.size() + pending.size();
  endfunction

  always @(posedge core_clk) begin
    automatic int index = -1;
    automatic int window_size;
    automatic longint unsigned limit = 64'(count_limit);

    while (future.size() != 0 && future[0] < front) begin
      pending.push_back(future.pop_front());
    end

    count_valid <= 1'b0;
    if (core_reset_n && pending.size() != 0 && $urandom_range(99) < take_percent) begin
      window_size = (pending.size() < 12) ? pending.size() : 12;
      index = $urandom_range(window_size - 1);
      if (pending[index] >= limit) begin
        index = (pending[0] < limit) ? 0 : -1;
      end
    end
    if (index >= 0) begin
      if (drop_one && pending[index] >= 64'(open_end)) begin
        drop_one = 1'b0;
      end else begin
        count_valid <= 1'b1;
      end
      count_time <= TIME_BITS'(pending[index]);
      pending.delete(index);
    end

    pending_time <= TIME_BITS'((pending.size() != 0) ? pending[0] : FAR);
  end

endmodule
