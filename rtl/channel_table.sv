// Channel table of one plane: open label and last tick of each wire in two banks.
module channel_table
  import lect_pkg::*;
#(
  parameter int LABELS = 64
) (
  input  logic                      clock,
  input  logic                      core_reset_n,
  input  logic                      read_phase,       // this cycle ends on a read edge

  // HIT READ
  input  logic                      hit_read,
  input  logic [WIRE_BITS-1:0]      hit_read_wire,

  // PENDING ENTRY OF THE HIT DECIDED AT THE LAST EDGE
  input  logic                      forward_valid,
  input  logic [WIRE_BITS-1:0]      forward_wire,
  input  channel_entry_t            forward_entry,

  // NEIGHBOURS OF THE HIT IN FETCH
  input  logic [WIRE_BITS-1:0]      fetch_wire,
  output logic [2:0]                neighbour_present,  // wire - 1, wire, wire + 1
  output channel_entry_t [2:0]      neighbour_entry,

  // HIT WRITE
  input  logic                      hit_write,
  input  logic [WIRE_BITS-1:0]      hit_write_wire,
  input  channel_entry_t            hit_write_entry,

  // MAINTENANCE
  input  logic [TIME_BITS-1:0]      plane_time,
  input  logic [ENTRY_TICK_BITS-1:0] applied_tick,     // tick of the last issued word
  input  logic [TIME_BITS-1:0]      written_time,     // no hit older than this is still to write
  input  logic [7:0]                tick_gap,
  input  logic [LABELS-1:0]         live_vector,
  input  logic                      clear_start,
  output logic                      clearing,
  input  logic                      force_start,
  input  logic [5:0]                force_first,
  input  logic [5:0]                force_last,
  output logic                      force_busy,
  output logic [TIME_BITS-1:0]      coverage_time,
  output logic [7:0]                coverage_gap,
  output logic                      pass_done
);

  // An empty entry holds a label that is never live
  localparam logic [LABEL_BITS-1:0] EMPTY = '1;

  // BANK PORTS
  logic        even_enable;
  logic        even_write;
  logic [5:0]  even_address;
  logic [63:0] even_write_data;
  logic [63:0] even_write_mask;
  logic [63:0] even_read_data;
  logic        odd_enable;
  logic        odd_write;
  logic [5:0]  odd_address;
  logic [63:0] odd_write_data;
  logic [63:0] odd_write_mask;
  logic [63:0] odd_read_data;

  channel_bank u_bank_even (
    .clock      (clock),
    .enable     (even_enable),
    .write      (even_write),
    .address    (even_address),
    .write_data (even_write_data),
    .write_mask (even_write_mask),
    .read_data  (even_read_data)
  );

  channel_bank u_bank_odd (
    .clock      (clock),
    .enable     (odd_enable),
    .write      (odd_write),
    .address    (odd_address),
    .write_data (odd_write_data),
    .write_mask (odd_write_mask),
    .read_data  (odd_read_data)
  );

  // Output data lands in flops at the macro pins on every edge. The macro holds
  // its output between reads, so these always show the latest completed read.
  logic [63:0] even_data;
  logic [63:0] odd_data;

  always_ff @(posedge clock) begin
    even_data <= even_read_data;
    odd_data <= odd_read_data;
  end

  // HIT READ ADDRESSES
  logic [5:0] hit_own_address;
  logic       hit_own_odd;
  logic [5:0] hit_even_address;
  logic [5:0] hit_odd_address;

  always_comb begin
    hit_own_address = hit_read_wire[8:3];
    hit_own_odd = hit_read_wire[2];
    hit_even_address = hit_own_address;
    hit_odd_address = hit_own_address;
    if (!hit_own_odd && (hit_read_wire[1:0] == 2'd0)) begin
      hit_odd_address = hit_own_address - 6'd1;
    end
    if (hit_own_odd && (hit_read_wire[1:0] == 2'd3)) begin
      hit_even_address = hit_own_address + 6'd1;
    end
  end

  // FORWARDING
  logic [5:0] read_even_address;
  logic [5:0] read_odd_address;
  logic       forward_even;
  logic       forward_odd;
  logic [1:0] forward_index;
  channel_entry_t forward_value;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_even_address <= '0;
      read_odd_address <= '0;
      forward_even <= 1'b0;
      forward_odd <= 1'b0;
      forward_index <= '0;
      forward_value <= '0;
    end else begin
      if (read_phase && hit_read) begin
        read_even_address <= hit_even_address;
        read_odd_address <= hit_odd_address;
      end
      forward_even <= forward_valid && !forward_wire[2] && (forward_wire[8:3] == read_even_address);
      forward_odd <= forward_valid && forward_wire[2] && (forward_wire[8:3] == read_odd_address);
      forward_index <= forward_wire[1:0];
      forward_value <= forward_entry;
    end
  end

  // NEIGHBOUR EXTRACTION
  channel_entry_t [3:0] even_word;
  channel_entry_t [3:0] odd_word;
  channel_entry_t [3:0] own_word;
  channel_entry_t other_low;
  channel_entry_t other_high;
  logic [1:0] fetch_index;

  always_comb begin
    even_word = even_data;
    odd_word = odd_data;
    if (forward_even) begin
      even_word[forward_index] = forward_value;
    end
    if (forward_odd) begin
      odd_word[forward_index] = forward_value;
    end
    own_word = fetch_wire[2] ? odd_word : even_word;
    other_low = fetch_wire[2] ? even_word[0] : odd_word[0];
    other_high = fetch_wire[2] ? even_word[3] : odd_word[3];
    fetch_index = fetch_wire[1:0];

    neighbour_present[0] = (fetch_wire != '0);
    neighbour_present[1] = 1'b1;
    neighbour_present[2] = (fetch_wire != '1);
    neighbour_entry[1] = own_word[fetch_index];
    if (fetch_index == 2'd0) begin
      neighbour_entry[0] = other_high;
    end else begin
      neighbour_entry[0] = own_word[fetch_index - 2'd1];
    end
    if (fetch_index == 2'd3) begin
      neighbour_entry[2] = other_low;
    end else begin
      neighbour_entry[2] = own_word[fetch_index + 2'd1];
    end
  end

  // CLEAR OF THE WHOLE TABLE
  logic [5:0] clear_address;
  logic [ENTRY_TICK_BITS-1:0] clear_tick;
  logic [TIME_BITS-1:0] clear_reference;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
      clear_tick <= 9'h100;
      clear_reference <= '0;
    end else if (clear_start && !clearing) begin
      clearing <= 1'b1;
      clear_address <= '0;
      clear_tick <= plane_time[8:0] ^ 9'h100;
      clear_reference <= plane_time;
    end else if (clearing) begin
      clear_address <= clear_address + 6'd1;
      if (clear_address == 6'd63) begin
        clearing <= 1'b0;
      end
    end
  end

  // Each bank has its own copies of the clearing and force flags, which the
  // one flag would otherwise carry to every address, data and mask
  // multiplexer of both banks. A copy is fed back from itself, not from the
  // original, so synthesis cannot merge the two.
  logic [1:0] bank_clearing;
  logic [1:0] bank_force_busy;

  // VISIT SCHEDULE
  // Each bank runs its own visits in slots that no hit uses: a write edge
  // whose hit writes the other bank, or a read edge whose hit needs only the
  // other bank. A visit reads one word, cleans it on the next cycle and writes
  // it back in a later free slot of its bank, only if anything was stale.
  logic [1:0] hit_needs;
  logic [1:0] hit_uses;
  logic [1:0] bank_free;
  logic       hit_write_now;

  assign hit_write_now = !read_phase && hit_write && !clearing;

  always_comb begin
    // The other bank only for a neighbour across the word edge
    hit_needs[0] = !hit_own_odd || (hit_read_wire[1:0] == 2'd0) || (hit_read_wire[1:0] == 2'd3);
    hit_needs[1] = hit_own_odd || (hit_read_wire[1:0] == 2'd0) || (hit_read_wire[1:0] == 2'd3);
    for (int b = 0; b < 2; b++) begin
      if (read_phase) begin
        hit_uses[b] = hit_read && hit_needs[b];
      end else begin
        hit_uses[b] = hit_write && !bank_clearing[b] && (hit_write_wire[2] == 1'(b));
      end
      bank_free[b] = !bank_clearing[b] && !hit_uses[b];
    end
  end

  // A word whose entries are all empty is skipped. Label 127 is never given
  // out, so an empty entry never matches whatever its tick.

  logic [127:0] live_wide;

  assign live_wide = 128'(live_vector);

  // Words that may hold a live entry, set by every hit write
  logic [1:0][63:0] dirty;
  logic [1:0][63:0] visited;            // read by a visit since the pass started

  // Pass and forced-range pointers
  logic [1:0][5:0] sweep_address;
  logic [1:0]      bank_done;
  logic [TIME_BITS-1:0] pass_reference;
  logic            pass_end;
  logic            pass_restart;
  logic            pass_start;
  logic            pass_useless;        // started at the reference that coverage already has
  logic            time_moved;
  logic [1:0][5:0] force_next;
  logic [1:0]      force_bank_done;
  logic [5:0]      force_end;

  // Visits of each bank: sent at a read edge, landed in the data flops one
  // edge later, then queued for their write. A hit that writes a visited word
  // takes its own entry out of the visit's mask, so no visit is repeated.
  logic [1:0]      sent_valid;
  logic [1:0][5:0] sent_address;
  logic [1:0][ENTRY_TICK_BITS-1:0] sent_tick;
  logic [1:0]      landed_valid;
  logic [1:0][5:0] landed_address;
  logic [1:0][ENTRY_TICK_BITS-1:0] landed_tick;
  logic [1:0][3:0] landed_touch;
  logic [1:0][1:0] queue_valid;
  logic [1:0][1:0][5:0] queue_address;
  logic [1:0][1:0][ENTRY_TICK_BITS-1:0] queue_tick;
  logic [1:0][1:0][3:0] queue_mask;

  logic [1:0]      visit_want;
  logic [1:0][5:0] visit_next;
  logic [1:0]      visit_dirty;
  logic [1:0]      visit_skip;
  logic [1:0]      visit_read;
  logic [1:0]      visit_write;
  logic [1:0]      visit_merge;
  logic [1:0]      visit_pop;
  logic [1:0]      hit_visit;
  logic [1:0]      group_clean;
  logic [1:0][5:0] group_next;
  logic [1:0]      group_last;
  logic [1:0]      visit_step;
  logic [1:0]      bank_quiet;
  logic [1:0][3:0] hit_entry_bit;
  logic [1:0][63:0] bank_data;
  logic [1:0][3:0] stale;
  logic [1:0][3:0] landed_mask;
  logic [1:0]      landed_clean;

  assign bank_data[0] = even_data;
  assign bank_data[1] = odd_data;

  function automatic logic [3:0] touch(input logic bank_write, input logic [5:0] write_address,
                                       input logic [1:0] write_index, input logic [5:0] address);
    return (bank_write && (write_address == address)) ? (4'b0001 << write_index) : 4'b0000;
  endfunction

  for (genvar b = 0; b < 2; b++) begin : g_visit_control
    always_comb begin
      channel_entry_t [3:0] word;
      logic [2:0] in_flight;
      if (bank_force_busy[b]) begin
        visit_want[b] = !force_bank_done[b];
        visit_next[b] = force_next[b];
      end else begin
        visit_want[b] = !bank_done[b];
        visit_next[b] = sweep_address[b];
      end
      visit_dirty[b] = dirty[b][visit_next[b]] && (bank_force_busy[b] || !visited[b][visit_next[b]]);
      in_flight = 3'(sent_valid[b]) + 3'(landed_valid[b]) + 3'(queue_valid[b][0]) + 3'(queue_valid[b][1]);
      visit_write[b] = queue_valid[b][0] && bank_free[b];
      visit_read[b] = visit_want[b] && visit_dirty[b] && bank_free[b] && !queue_valid[b][0]
                   && (in_flight <= 3'd1);

      // A hit that reads its own word in a pass also serves as that word's
      // visit, and its write carries the write-back. A bank that the hits
      // keep busy in every slot is swept this way alone.
      hit_visit[b] = read_phase && hit_read && (hit_own_odd == 1'(b)) && visit_want[b] && !bank_force_busy[b]
                  && !bank_clearing[b] && dirty[b][hit_own_address] && !visited[b][hit_own_address]
                  && (in_flight <= 3'd1);
      visit_merge[b] = hit_write_now && (hit_write_wire[2] == 1'(b)) && queue_valid[b][0]
                    && (queue_address[b][0] == hit_write_wire[8:3]);
      visit_pop[b] = visit_write[b] || visit_merge[b];

      // Rest of the pointer's group of eight words needs no read
      group_clean[b] = ((dirty[b][{visit_next[b][5:3], 3'd0} +: 8] & ~visited[b][{visit_next[b][5:3], 3'd0} +: 8]
                       & ~((8'd1 << visit_next[b][2:0]) - 8'd1)) == 8'd0);
      group_next[b] = {visit_next[b][5:3] + 3'd1, 3'd0};
      group_last[b] = (visit_next[b][5:3] == 3'd7);
      visit_skip[b] = visit_want[b] && !visit_dirty[b] && !bank_clearing[b];
      visit_step[b] = visit_read[b] || visit_skip[b];
      bank_quiet[b] = (in_flight == 3'd0);
      hit_entry_bit[b] = (hit_write_now && (hit_write_wire[2] == 1'(b))) ? (4'b0001 << hit_write_wire[1:0]) : 4'b0000;

      word = bank_data[b];
      for (int e = 0; e < 4; e++) begin
        stale[b][e] = ((landed_tick[b] - word[e].tick) > {1'b0, tick_gap})
                   || !live_wide[word[e].label];
        if (word[e].label == EMPTY) begin
          stale[b][e] = 1'b0;
        end
      end
      landed_mask[b] = stale[b] & ~landed_touch[b]
                     & ~touch(hit_write_now && (hit_write_wire[2] == 1'(b)), hit_write_wire[8:3], hit_write_wire[1:0], landed_address[b]);
      // Every entry is empty once the write lands, and no hit has written one
      landed_clean[b] = (landed_touch[b] == 4'b0000)
                     && ((hit_entry_bit[b] == 4'b0000) || (hit_write_wire[8:3] != landed_address[b]));
      for (int e = 0; e < 4; e++) begin
        if (!stale[b][e] && (word[e].label != EMPTY)) begin
          landed_clean[b] = 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_visit_state
    always_ff @(posedge clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        sent_valid[b] <= '0;
        sent_address[b] <= '0;
        sent_tick[b] <= '0;
        landed_valid[b] <= '0;
        landed_address[b] <= '0;
        landed_tick[b] <= '0;
        landed_touch[b] <= '0;
        queue_valid[b] <= '0;
        queue_address[b] <= '0;
        queue_tick[b] <= '0;
        queue_mask[b] <= '0;
        dirty[b] <= '0;
        visited[b] <= '0;
      end else begin
        logic hit_bank_write;
        logic [1:0] queue_next_valid;
        logic [1:0][5:0] queue_next_address;
        logic [1:0][ENTRY_TICK_BITS-1:0] queue_next_tick;
        logic [1:0][3:0] queue_next_mask;
        hit_bank_write = hit_write_now && (hit_write_wire[2] == 1'(b));

        sent_valid[b] <= (visit_read[b] || hit_visit[b]) && !bank_clearing[b];
        if (visit_read[b] || hit_visit[b]) begin
          sent_address[b] <= hit_visit[b] ? hit_own_address : visit_next[b];
          sent_tick[b] <= applied_tick;
        end

        landed_valid[b] <= sent_valid[b] && !bank_clearing[b];
        landed_address[b] <= sent_address[b];
        landed_tick[b] <= sent_tick[b];
        landed_touch[b] <= touch(hit_bank_write, hit_write_wire[8:3], hit_write_wire[1:0], sent_address[b]);

        // Write queue, head first
        for (int q = 0; q < 2; q++) begin
          queue_next_valid[q] = queue_valid[b][q];
          queue_next_address[q] = queue_address[b][q];
          queue_next_tick[q] = queue_tick[b][q];
          queue_next_mask[q] = queue_mask[b][q] & ~touch(hit_bank_write, hit_write_wire[8:3], hit_write_wire[1:0], queue_address[b][q]);
        end
        if (visit_pop[b]) begin
          queue_next_valid[0] = queue_next_valid[1];
          queue_next_address[0] = queue_next_address[1];
          queue_next_tick[0] = queue_next_tick[1];
          queue_next_mask[0] = queue_next_mask[1];
          queue_next_valid[1] = 1'b0;
        end
        if (landed_valid[b] && (landed_mask[b] != 4'b0000)) begin
          if (!queue_next_valid[0]) begin
            queue_next_valid[0] = 1'b1;
            queue_next_address[0] = landed_address[b];
            queue_next_tick[0] = landed_tick[b];
            queue_next_mask[0] = landed_mask[b];
          end else begin
            queue_next_valid[1] = 1'b1;
            queue_next_address[1] = landed_address[b];
            queue_next_tick[1] = landed_tick[b];
            queue_next_mask[1] = landed_mask[b];
          end
        end
        if (bank_clearing[b]) begin
          queue_next_valid = '0;
        end
        queue_valid[b] <= queue_next_valid;
        queue_address[b] <= queue_next_address;
        queue_tick[b] <= queue_next_tick;
        queue_mask[b] <= queue_next_mask;

        if (bank_clearing[b] || pass_start) begin
          visited[b] <= '0;
        end else if (hit_visit[b]) begin
          visited[b][hit_own_address] <= 1'b1;
        end

        if (bank_clearing[b]) begin
          dirty[b] <= '0;
        end else begin
          if (landed_valid[b] && landed_clean[b]) begin
            dirty[b][landed_address[b]] <= 1'b0;
          end
          if (hit_bank_write) begin
            dirty[b][hit_write_wire[8:3]] <= 1'b1;
          end
        end
      end
    end
  end

  // A pass ends when both banks have stepped over every word and their last
  // writes have landed. Its reference is the time of the oldest hit that has
  // yet to write its entry at the start, else of the last issued word. Hits
  // issued before the start can still write after it, behind the pointer, so
  // the last issued time would be too new. No entry written after the start
  // is older than the reference, and an entry that the pass leaves is at most
  // the pass's greatest gap older than it.
  logic [7:0] pass_gap;

  // A pass that started while time held cannot raise the coverage, so it
  // starts again once time moves. Without this a step after a hold waits for
  // the rest of that pass and then a whole pass. A pass after a clear is
  // never started again, because its reference is the plane time and lies
  // ahead of the last issued word until the held word is applied.
  assign pass_end = !clearing && (bank_done == 2'b11) && (bank_quiet == 2'b11);
  assign pass_restart = !clearing && !pass_end && pass_useless && time_moved;
  assign pass_start = pass_end || pass_restart;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sweep_address <= '0;
      bank_done <= '0;
      pass_reference <= '0;
      coverage_time <= '0;
      coverage_gap <= '0;
      pass_gap <= '0;
      pass_done <= 1'b0;
      pass_useless <= 1'b0;
      time_moved <= 1'b0;
      force_busy <= 1'b0;
      force_next <= '0;
      force_bank_done <= '0;
      force_end <= '0;
    end else begin
      pass_done <= 1'b0;
      pass_gap <= (tick_gap > pass_gap) ? tick_gap : pass_gap;
      time_moved <= (written_time != pass_reference);
      if (clearing) begin
        sweep_address <= '0;
        bank_done <= '0;
        pass_reference <= clear_reference;
        pass_gap <= tick_gap;
        pass_useless <= 1'b0;
        if (clear_address == 6'd63) begin
          coverage_time <= clear_reference;
          coverage_gap <= '0;
        end
      end else if (pass_end) begin
        bank_done <= '0;
        pass_done <= 1'b1;
        coverage_time <= pass_reference;
        coverage_gap <= (tick_gap > pass_gap) ? tick_gap : pass_gap;
        pass_reference <= written_time;
        pass_gap <= tick_gap;
        pass_useless <= (written_time == pass_reference);
      end else if (pass_restart) begin
        sweep_address <= '0;
        bank_done <= '0;
        pass_reference <= written_time;
        pass_gap <= tick_gap;
        pass_useless <= 1'b0;
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (visit_step[b] && !bank_force_busy[b]) begin
            if (visit_skip[b] && group_clean[b]) begin
              sweep_address[b] <= group_next[b];
              if (group_last[b]) begin
                bank_done[b] <= 1'b1;
              end
            end else begin
              sweep_address[b] <= sweep_address[b] + 6'd1;
              if (sweep_address[b] == 6'd63) begin
                bank_done[b] <= 1'b1;
              end
            end
          end
        end
      end

      if (force_start && !force_busy) begin
        force_busy <= 1'b1;
        force_next <= {force_first, force_first};
        force_bank_done <= '0;
        force_end <= force_last;
      end else if (force_busy) begin
        for (int b = 0; b < 2; b++) begin
          if (visit_step[b]) begin
            if (force_next[b] == force_end) begin
              force_bank_done[b] <= 1'b1;
            end else begin
              force_next[b] <= force_next[b] + 6'd1;
            end
          end
        end
        if ((force_bank_done == 2'b11) && (bank_quiet == 2'b11)) begin
          force_busy <= 1'b0;
        end
      end
    end
  end

  // Copies of the clearing and force flags, one per bank
  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bank_clearing <= '1;
      bank_force_busy <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (clear_start && !bank_clearing[b]) begin
          bank_clearing[b] <= 1'b1;
        end else if (bank_clearing[b] && (clear_address == 6'd63)) begin
          bank_clearing[b] <= 1'b0;
        end
        if (force_start && !bank_force_busy[b]) begin
          bank_force_busy[b] <= 1'b1;
        end else if (bank_force_busy[b] && (force_bank_done == 2'b11) && (bank_quiet == 2'b11)) begin
          bank_force_busy[b] <= 1'b0;
        end
      end
    end
  end

  // MACRO CONTROL
  channel_entry_t hit_entry;
  logic [63:0] hit_data;
  logic [63:0] hit_mask;
  logic [63:0] clear_data;

  assign hit_entry = hit_write_entry;
  assign hit_data = {4{hit_entry}};
  assign hit_mask = 64'(16'hFFFF) << (16 * hit_write_wire[1:0]);
  assign clear_data = {4{EMPTY, clear_tick}};

  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][5:0]  bank_address;
  logic [1:0][63:0] bank_write_data;
  logic [1:0][63:0] bank_write_mask;
  logic [1:0][5:0]  hit_bank_address;

  assign hit_bank_address[0] = hit_even_address;
  assign hit_bank_address[1] = hit_odd_address;

  for (genvar b = 0; b < 2; b++) begin : g_bank_control
    always_comb begin
      bank_enable[b] = 1'b0;
      bank_write[b] = 1'b0;
      bank_address[b] = visit_next[b];
      bank_write_data[b] = {4{EMPTY, queue_tick[b][0] ^ 9'h100}};
      for (int e = 0; e < 4; e++) begin
        bank_write_mask[b][16*e +: 16] = {16{queue_mask[b][0][e]}};
      end
      if (bank_clearing[b]) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_address[b] = clear_address;
        bank_write_data[b] = clear_data;
        bank_write_mask[b] = '1;
      end else if (hit_uses[b]) begin
        bank_enable[b] = 1'b1;
        if (read_phase) begin
          bank_address[b] = hit_bank_address[b];
        end else begin
          bank_write[b] = 1'b1;
          bank_address[b] = hit_write_wire[8:3];
          bank_write_data[b] = hit_data;
          bank_write_mask[b] = hit_mask;
          for (int e = 0; e < 4; e++) begin
            if (visit_merge[b] && queue_mask[b][0][e] && (hit_write_wire[1:0] != 2'(e))) begin
              bank_write_data[b][16*e +: 16] = {EMPTY, queue_tick[b][0] ^ 9'h100};
              bank_write_mask[b][16*e +: 16] = '1;
            end
          end
        end
      end else if (visit_write[b]) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_address[b] = queue_address[b][0];
      end else if (visit_read[b]) begin
        bank_enable[b] = 1'b1;
      end
    end
  end

  assign even_enable = bank_enable[0];
  assign even_write = bank_write[0];
  assign even_address = bank_address[0];
  assign even_write_data = bank_write_data[0];
  assign even_write_mask = bank_write_mask[0];
  assign odd_enable = bank_enable[1];
  assign odd_write = bank_write[1];
  assign odd_address = bank_address[1];
  assign odd_write_data = bank_write_data[1];
  assign odd_write_mask = bank_write_mask[1];

  // ASSERTIONS
`ifndef SYNTHESIS
  // Checks start at the first edge after reset, which keeps the reset an
  // asynchronous signal only
  logic checking;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // Hit writes as the macros see them, apart from visits and the clear
  logic [1:0] port_hit_write;

  assign port_hit_write[0] = even_write && !visit_write[0] && !clearing;
  assign port_hit_write[1] = odd_write && !visit_write[1] && !clearing;

  // No visit write clears an entry that is live and within the gap. The
  // entries are shadowed from the port writes.
  channel_entry_t [1:0][63:0][3:0] shadow;
  logic [1:0] clears_live;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      clears_live[b] = 1'b0;
      for (int e = 0; e < 4; e++) begin
        if ((visit_write[b] || (visit_merge[b] && (hit_write_wire[1:0] != 2'(e)))) && queue_mask[b][0][e]
            && live_wide[shadow[b][queue_address[b][0]][e].label]
            && ((applied_tick - shadow[b][queue_address[b][0]][e].tick) <= {1'b0, tick_gap})) begin
          clears_live[b] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_enable[b] && bank_write[b]) begin
        for (int e = 0; e < 4; e++) begin
          if (bank_write_mask[b][16*e]) begin
            shadow[b][bank_address[b]][e] <= bank_write_data[b][16*e +: 16];
          end
        end
      end
    end
  end

  bank_flags_agree : assert property (
    @(posedge clock) disable iff (!checking)
    (bank_clearing == {2{clearing}}) && (bank_force_busy == {2{force_busy}})
  );

  sweep_clears_live_even : assert property (
    @(posedge clock) disable iff (!checking)
    !clears_live[0]
  );

  sweep_clears_live_odd : assert property (
    @(posedge clock) disable iff (!checking)
    !clears_live[1]
  );

  // Every hit read that a hit write overtakes is forwarded
  logic hit_read_1;
  logic overtaken_even;
  logic overtaken_odd;

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      hit_read_1 <= 1'b0;
      overtaken_even <= 1'b0;
      overtaken_odd <= 1'b0;
    end else begin
      hit_read_1 <= read_phase && hit_read && !clearing;
      overtaken_even <= hit_read_1 && port_hit_write[0] && (even_address == read_even_address);
      overtaken_odd <= hit_read_1 && port_hit_write[1] && (odd_address == read_odd_address);
    end
  end

  channel_forwarding_even : assert property (
    @(posedge clock) disable iff (!checking)
    overtaken_even |-> forward_even
  );

  channel_forwarding_odd : assert property (
    @(posedge clock) disable iff (!checking)
    overtaken_odd |-> forward_odd
  );
`endif

endmodule
