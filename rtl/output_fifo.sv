// Output FIFO: whole records from core_clk to the link on one two-port macro.
module output_fifo (
  // Each reset also crosses to the other domain as a status, see the synchronizers below
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        link_clk,
  input  logic        link_reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        test_mode,

  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic        write_last,
  output logic        write_ready,
  output logic        drop_record,

  output logic        link_valid,
  output logic [31:0] link_data,
  input  logic        link_ready
);

  localparam int DEPTH = 256;
  localparam int CREDITS = 4;       // link-side words issued and not yet sent
  localparam int SKID_DEPTH = 3;

  function automatic logic [8:0] pointer_to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] pointer_from_gray(input logic [8:0] gray);
    logic [8:0] value;
    value[8] = gray[8];
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    end
    return value;
  endfunction

  function automatic logic [7:0] count_to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] count_from_gray(input logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    end
    return value;
  endfunction

  // CROSSING SIGNALS
  logic [7:0] record_count_gray;       // core: complete records written
  logic       write_clean;             // core: pointers cleared since the last link reset
  logic [8:0] read_pointer_gray;       // link: words issued to the macro
  logic       read_clean;              // link: drained since the last core reset

  /* verilator lint_off SYNCASYNCNET */
  logic       link_reset_core_n;
  logic       core_reset_link_n;
  /* verilator lint_on SYNCASYNCNET */

  logic       link_active;
  logic [8:0] read_pointer_gray_core;
  logic       read_clean_core;

  logic       core_active;
  logic [7:0] record_count_gray_link;
  logic       write_clean_link;

  // STORE
  logic       ram_write;
  logic       ram_read;
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [31:0] ram_read_data;

  fifo_ram u_ram (
    .write_clock   (core_clk),
    .write         (ram_write),
    .write_address (write_pointer[7:0]),
    .write_data    (write_data),
    .read_clock    (link_clk),
    .read          (ram_read),
    .read_address  (read_pointer[7:0]),
    .read_data     (ram_read_data)
  );

  // WRITE SIDE

  // Link reset seen from the core side
  reset_synchronizer u_link_reset_core_sync (
    .clock       (core_clk),
    .reset_n_in  (link_reset_n),
    .test_mode   (test_mode),
    .reset_n_out (link_reset_core_n)
  );

  synchronizer u_link_active_sync (
    .clock    (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (link_reset_core_n),
    .data_out (link_active)
  );

  synchronizer #(.WIDTH(9)) u_read_pointer_sync (
    .clock    (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (read_pointer_gray),
    .data_out (read_pointer_gray_core)
  );

  synchronizer u_read_clean_sync (
    .clock    (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (read_clean),
    .data_out (read_clean_core)
  );

  logic       write_open;              // records may be written
  logic       record_open;             // a record has words in the FIFO but not its last
  logic [7:0] records_written;
  logic [8:0] read_pointer_core;
  logic       close_write;
  logic       open_write;
  logic       record_open_next;
  logic       write_open_next;
  logic [7:0] records_written_next;
  logic [8:0] used_next;

  assign ram_write = write_valid && write_ready;

  // A link reset closes the write side and clears it. It reopens once the read side has
  // drained after a core reset, the link is out of reset and the returned pointer is zero.
  assign close_write = write_open && !link_active;
  assign open_write = !write_open && link_active && read_clean_core && (read_pointer_core == 9'd0);

  always_comb begin
    write_open_next = write_open;
    records_written_next = records_written;
    record_open_next = record_open;
    if (ram_write) begin
      record_open_next = !write_last;
    end
    if (ram_write && write_last) begin
      records_written_next = records_written + 8'd1;
    end
    if (close_write) begin
      write_open_next = 1'b0;
      records_written_next = '0;
      record_open_next = 1'b0;
    end else if (open_write) begin
      write_open_next = 1'b1;
    end
  end

  assign used_next = write_pointer + {8'd0, ram_write} - read_pointer_core;

  // Macro port A control
  // These flops drive A_MEN, A_WEN and A_ADDR, so the core reset clears them at an edge and never
  // between edges. A reset inside an edge's setup window can only lower write_ready and write_open,
  // and write_pointer has no reset term and clears an edge after write_open, so a write at that
  // edge still lands whole at a free address.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      write_open <= 1'b0;
      write_ready <= 1'b0;
      read_pointer_core <= '0;
    end else begin
      write_open <= write_open_next;
      write_ready <= write_open_next && (used_next < 9'(DEPTH));
      read_pointer_core <= pointer_from_gray(read_pointer_gray_core);
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_open) begin
      write_pointer <= write_pointer + {8'd0, ram_write};
    end else begin
      write_pointer <= '0;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      records_written <= '0;
      record_count_gray <= '0;
      record_open <= 1'b0;
      drop_record <= 1'b0;
    end else begin
      records_written <= records_written_next;
      record_count_gray <= count_to_gray(records_written_next);
      record_open <= record_open_next;
      drop_record <= close_write && (ram_write ? !write_last : record_open);
    end
  end

  // Set only after the write side has closed, and cleared at once by a link reset, so
  // the read side never trusts a record count from before the reset.
  always_ff @(posedge core_clk or negedge link_reset_core_n) begin
    if (!link_reset_core_n) begin
      write_clean <= 1'b0;
    end else begin
      write_clean <= write_clean || !write_open;
    end
  end

  // READ SIDE

  // Core reset seen from the link side
  reset_synchronizer u_core_reset_link_sync (
    .clock       (link_clk),
    .reset_n_in  (core_reset_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_link_n)
  );

  synchronizer u_core_active_sync (
    .clock    (link_clk),
    .reset_n  (link_reset_n),
    .data_in  (core_reset_link_n),
    .data_out (core_active)
  );

  synchronizer #(.WIDTH(8)) u_record_count_sync (
    .clock    (link_clk),
    .reset_n  (link_reset_n),
    .data_in  (record_count_gray),
    .data_out (record_count_gray_link)
  );

  synchronizer u_write_clean_sync (
    .clock    (link_clk),
    .reset_n  (link_reset_n),
    .data_in  (write_clean),
    .data_out (write_clean_link)
  );

  // Record tracking
  logic [7:0] record_count_gray_delay_1;
  logic [7:0] record_count_gray_delay_2;
  logic [7:0] records_published;
  logic [7:0] records_started;
  logic       draining;                // no new records, finish the one on the link
  logic       in_record;               // header issued, body not yet all issued
  logic       length_known;
  logic       early_body;              // first body word issued before the header returned
  logic [3:0] body_left;
  logic       drained;

  // Read pipeline
  logic       issued;                  // the macro sampled an address at the last edge
  logic       issued_header;
  logic       fetched;                 // fetched_data holds a word from the macro
  logic       fetched_header;
  logic [31:0] fetched_data;
  logic [2:0] words_held;

  // Skid buffer and output register
  logic [31:0] skid_data [SKID_DEPTH];
  logic [1:0] skid_head;
  logic [1:0] skid_tail;
  logic [1:0] skid_count;
  logic [3:0] link_left;               // words of the link's record not yet in the output register

  logic       header_now;
  logic [3:0] header_length;
  logic       length_now;
  logic [3:0] words_left;
  logic       body_possible;
  logic       record_done;
  logic       records_available;
  logic       drain_now;
  logic       discarding;
  logic       header_possible;
  logic       credit;
  logic       issue;
  logic       issue_header;
  logic       finish_drain;
  logic       transfer;
  logic       output_load;
  logic       output_word_valid;
  logic [31:0] output_word;
  logic       skid_pop;
  logic       skid_push;

  assign header_now = fetched && fetched_header;
  assign header_length = fetched_data[27:24];
  assign length_now = length_known || header_now;
  assign words_left = length_known ? body_left : (header_length - {3'd0, early_body});

  // Drain
  // Once the record on the link has all its words in the output register, the words behind it
  // are dropped and never loaded.
  assign drain_now = draining || !core_active;
  assign discarding = drain_now && (link_left == 4'd0);

  assign body_possible = in_record && (length_now ? (words_left != 4'd0) : !early_body);
  assign record_done = !in_record || (length_now && (words_left == 4'd0));
  assign records_available = (records_published != records_started);
  assign header_possible = core_active && record_done && !draining && records_available;
  assign credit = (words_held < 3'(CREDITS));

  assign issue = credit && (body_possible || header_possible);
  assign issue_header = issue && !body_possible;
  assign ram_read = issue;

  assign finish_drain = draining && discarding && !link_valid && core_active && write_clean_link;

  // Record count pipeline
  // A core reset clears record_count_gray at once, so the link side may capture any count. The
  // count takes five link edges to the issue logic and core_active two, or three when its first
  // stage resolves late, so even with the two paths on either side of a link edge the disturbed
  // count arrives an edge after header issue has stopped. The stages read zero while draining, so
  // no count from before the reset outlives the drain.
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      record_count_gray_delay_1 <= '0;
      record_count_gray_delay_2 <= '0;
      records_published <= '0;
    end else if (draining) begin
      record_count_gray_delay_1 <= '0;
      record_count_gray_delay_2 <= '0;
      records_published <= '0;
    end else begin
      record_count_gray_delay_1 <= record_count_gray_link;
      record_count_gray_delay_2 <= record_count_gray_delay_1;
      records_published <= count_from_gray(record_count_gray_delay_2);
    end
  end

  // Issue state
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      draining <= 1'b1;
      in_record <= 1'b0;
      length_known <= 1'b0;
      early_body <= 1'b0;
      body_left <= '0;
      records_started <= '0;
      read_pointer <= '0;
      read_pointer_gray <= '0;
      drained <= 1'b0;
    end else begin
      drained <= finish_drain;
      if (finish_drain) begin
        draining <= 1'b0;
        in_record <= 1'b0;
        length_known <= 1'b0;
        early_body <= 1'b0;
        records_started <= '0;
        read_pointer <= '0;
        read_pointer_gray <= '0;
      end else begin
        if (!core_active) begin
          draining <= 1'b1;
        end
        if (issue) begin
          read_pointer <= read_pointer + 9'd1;
          read_pointer_gray <= pointer_to_gray(read_pointer + 9'd1);
        end
        if (issue_header) begin
          in_record <= 1'b1;
          length_known <= 1'b0;
          early_body <= 1'b0;
          records_started <= records_started + 8'd1;
        end else if (issue) begin
          if (length_now) begin
            length_known <= 1'b1;
            body_left <= words_left - 4'd1;
            in_record <= (words_left != 4'd1);
          end else begin
            early_body <= 1'b1;
          end
        end else if (header_now && !length_known) begin
          length_known <= 1'b1;
          body_left <= words_left;
          in_record <= (words_left != 4'd0);
        end
      end
    end
  end

  // Set one edge after the pointers are cleared, and cleared at once by a core reset, so
  // the write side never reopens on a report from before the reset.
  always_ff @(posedge link_clk or negedge core_reset_link_n) begin
    if (!core_reset_link_n) begin
      read_clean <= 1'b0;
    end else begin
      read_clean <= read_clean || drained;
    end
  end

  // Macro data flop, straight from B_DOUT
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      issued <= 1'b0;
      issued_header <= 1'b0;
      fetched <= 1'b0;
      fetched_header <= 1'b0;
      fetched_data <= '0;
    end else if (finish_drain) begin
      issued <= 1'b0;
      fetched <= 1'b0;
    end else begin
      issued <= issue;
      issued_header <= issue_header;
      fetched <= issued;
      fetched_header <= issued_header;
      if (issued) begin
        fetched_data <= ram_read_data;
      end
    end
  end

  // link_ready drives the output load enable directly, so the link moves a word a cycle.
  assign transfer = link_valid && link_ready;
  assign output_load = link_ready || !link_valid;
  assign output_word_valid = !discarding && ((skid_count != 2'd0) || fetched);
  assign output_word = (skid_count != 2'd0) ? skid_data[skid_head] : fetched_data;
  assign skid_pop = output_load && !discarding && (skid_count != 2'd0);
  assign skid_push = fetched && !discarding && !(output_load && (skid_count == 2'd0));

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      link_valid <= 1'b0;
      link_data <= '0;
      link_left <= '0;
    end else if (output_load) begin
      link_valid <= output_word_valid;
      if (output_word_valid) begin
        link_data <= output_word;
        link_left <= (link_left == 4'd0) ? output_word[27:24] : link_left - 4'd1;
      end
    end
  end

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
      words_held <= '0;
      for (int entry = 0; entry < SKID_DEPTH; entry++) begin
        skid_data[entry] <= '0;
      end
    end else if (finish_drain) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
      words_held <= '0;
    end else begin
      if (skid_push) begin
        skid_data[skid_tail] <= fetched_data;
        skid_tail <= (skid_tail == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_tail + 2'd1;
      end
      if (skid_pop) begin
        skid_head <= (skid_head == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_head + 2'd1;
      end
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      words_held <= words_held + {2'd0, issue} - {2'd0, transfer};
    end
  end

  // FRAMING CHECKS
`ifndef SYNTHESIS
  // Every word fetched as a record start is a well-formed header.
  assert property (@(posedge link_clk) disable iff (!link_reset_n)
    header_now |-> (fetched_data[31:24] == 8'h14) || (fetched_data[31:24] == 8'h22)
                   || (fetched_data[31:24] == 8'h31));

  // The published record count steps by at most one per edge while the write side is open.
  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    write_open && $past(write_open) |->
      (records_written - $past(records_written)) <= 8'd1 &&
      $countones(record_count_gray ^ $past(record_count_gray)) <= 1);

  // The returned read pointer steps by at most one Gray bit except when the drain clears it.
  assert property (@(posedge link_clk) disable iff (!link_reset_n)
    !$past(finish_drain) |-> $countones(read_pointer_gray ^ $past(read_pointer_gray)) <= 1);

  // A record starts only when the write side has published it.
  assert property (@(posedge link_clk) disable iff (!link_reset_n)
    issue_header |-> records_available && !draining);

  assert property (@(posedge link_clk) disable iff (!link_reset_n)
    skid_push |-> (skid_count != 2'(SKID_DEPTH)) || skid_pop);

  assert property (@(posedge link_clk) disable iff (!link_reset_n)
    words_held <= 3'(CREDITS));

  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    ram_write |-> write_open);

  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    open_write |-> write_pointer == 9'd0);
`endif

endmodule
