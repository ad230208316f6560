// Output arbiter: frames cluster records, burst candidates and readback replies into FIFO words.
module output_arbiter
  import lect_pkg::*;
(
  input  logic        core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_reset_n,      // also gates the checks below
  /* verilator lint_on SYNCASYNCNET */

  input  logic        kept_valid,
  // Oversized clusters never get here, and only bits 31:0 of the corner tick are sent
  /* verilator lint_off UNUSEDSIGNAL */
  input  cluster_t    kept,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  kept_plane,
  input  logic        kept_forced,
  output logic        kept_ready,

  input  logic        candidate_valid,
  input  logic [31:0] candidate_start,
  input  logic [23:0] candidate_sum,
  output logic        candidate_ready,

  input  logic        reply_valid,
  input  logic [5:0]  reply_address,
  input  logic [31:0] reply_value,
  output logic        reply_ready,

  output logic        write_valid,
  output logic [31:0] write_data,
  output logic        write_last,
  input  logic        write_ready,

  input  logic        drop_record,
  output logic        dropped_record_event
);

  localparam logic [1:0] SOURCE_CLUSTER = 2'd0;
  localparam logic [1:0] SOURCE_CANDIDATE = 2'd1;
  localparam logic [1:0] SOURCE_REPLY = 2'd2;

  // RECORD STATE
  logic       active;         // a record has words in the output register or FIFO
  logic [1:0] source;         // source of the active record
  logic [2:0] word_index;     // next word of the active record
  logic [1:0] last_grant;

  logic [2:0] source_valid;
  logic [1:0] granted;
  logic       any_valid;
  logic [1:0] selected;
  logic       selected_valid;
  logic [2:0] selected_index;
  logic [2:0] selected_length;
  logic       selected_last;
  logic [31:0] selected_word;
  logic       output_free;
  logic       load;

  assign source_valid = {reply_valid, candidate_valid, kept_valid};
  assign any_valid = |source_valid;

  // ROUND-ROBIN GRANT
  always_comb begin
    granted = last_grant;
    for (int step = 3; step >= 1; step--) begin
      if (source_valid[(int'(last_grant) + step) % 3]) begin
        granted = 2'((int'(last_grant) + step) % 3);
      end
    end
  end

  // WORD SELECTION
  assign selected = active ? source : granted;
  assign selected_valid = active ? source_valid[source] : any_valid;
  assign selected_index = active ? word_index : 3'd0;

  always_comb begin
    case (selected)
      SOURCE_CLUSTER: selected_length = 3'd5;
      SOURCE_CANDIDATE: selected_length = 3'd3;
      default: selected_length = 3'd2;
    endcase
  end

  assign selected_last = (selected_index == selected_length - 3'd1);

  always_comb begin
    selected_word = '0;
    case (selected)
      SOURCE_CLUSTER: begin
        case (selected_index)
          3'd0: selected_word = {TYPE_CLUSTER, 4'd4, kept_plane, kept.truncated, kept_forced,
                                 kept.hit_count, kept.wire_span, kept.tick_span, 4'd0};
          3'd1: selected_word = kept.corner_tick[31:0];
          3'd2: selected_word = {6'd0, kept.corner_wire, kept.charge_sum};
          3'd3: selected_word = {11'd0, kept.wire_moment};
          default: selected_word = {8'd0, kept.tick_moment};
        endcase
      end
      SOURCE_CANDIDATE: begin
        case (selected_index)
          3'd0: selected_word = {TYPE_CANDIDATE, 4'd2, 24'd0};
          3'd1: selected_word = candidate_start;
          default: selected_word = {8'd0, candidate_sum};
        endcase
      end
      default: begin
        case (selected_index)
          3'd0: selected_word = {TYPE_READBACK, 4'd1, 18'd0, reply_address};
          default: selected_word = reply_value;
        endcase
      end
    endcase
  end

  // HANDSHAKES
  // A drop arrives only while write_ready is low, so it never meets a FIFO write.
  assign output_free = !write_valid || write_ready;
  assign load = output_free && selected_valid && !drop_record;

  // Every record has two words or more, so a source is only taken as the active record at its last
  // word or when it is dropped. The readies are formed from the record state alone, to keep the
  // round-robin grant off the paths back into coincidence, the burst counter and ingress.
  assign kept_ready = active && (source == SOURCE_CLUSTER)
                      && (drop_record || (word_index == 3'd4 && output_free && kept_valid));
  assign candidate_ready = active && (source == SOURCE_CANDIDATE)
                           && (drop_record || (word_index == 3'd2 && output_free && candidate_valid));
  assign reply_ready = active && (source == SOURCE_REPLY)
                       && (drop_record || (word_index == 3'd1 && output_free && reply_valid));

  // RECORD SEQUENCING
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      active <= 1'b0;
      source <= SOURCE_CLUSTER;
      word_index <= 3'd0;
      last_grant <= SOURCE_REPLY;
    end else if (drop_record) begin
      active <= 1'b0;
      word_index <= 3'd0;
    end else if (load) begin
      if (!active) begin
        last_grant <= granted;
      end
      if (selected_last) begin
        active <= 1'b0;
        word_index <= 3'd0;
      end else begin
        active <= 1'b1;
        source <= selected;
        word_index <= selected_index + 3'd1;
      end
    end
  end

  // OUTPUT REGISTER
  // write_valid and write_data reach the FIFO macro's write port, so the core reset clears
  // write_valid at an edge and never between edges, and the data register has no reset.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      write_valid <= 1'b0;
    end else if (drop_record) begin
      write_valid <= 1'b0;
    end else if (output_free) begin
      write_valid <= selected_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!drop_record && output_free && selected_valid) begin
      write_data <= selected_word;
      write_last <= selected_last;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      dropped_record_event <= 1'b0;
    end else begin
      dropped_record_event <= drop_record;
    end
  end

  // FRAMING CHECKS
`ifndef SYNTHESIS
  // The active source holds its record until the arbiter takes it.
  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    active |-> source_valid[source]);

  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    write_valid && !write_ready && !drop_record |=> write_valid && $stable(write_data) && $stable(write_last));

  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    drop_record |-> !write_ready);

  // A record starts with its header and never follows an unfinished one.
  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    load && !active |-> selected_index == 3'd0);
`endif

endmodule
