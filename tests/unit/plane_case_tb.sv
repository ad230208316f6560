// Unit testbench of one plane engine with its cuts, replaying a case stream against its expected records.
`timescale 1ns / 1ps

module plane_case_tb
  import lect_pkg::*;
#(
  parameter int LABELS = 64
);

  logic core_clk = 1'b0;
  logic core_reset_n = 1'b1;

  always #3.623 core_clk = !core_clk;

  // DEVICE UNDER TEST
  logic                 entry_valid = 1'b0;
  plane_entry_t         entry = '0;
  logic                 entry_ready;
  logic [TIME_BITS-1:0] stream_time = '0;
  logic                 sweep_request = 1'b0;
  logic                 sweep_done;
  logic                 tables_ready;
  logic                 cluster_valid;
  cluster_t             cluster;
  logic                 cluster_ready;
  logic [TIME_BITS-1:0] plane_horizon;
  logic                 truncated_event;
  logic                 engine_idle;
  config_t              configuration;
  logic                 survivor_valid;
  cluster_t             survivor;
  logic [TIME_BITS-1:0] horizon;
  logic                 oversized_event;
  logic                 cuts_idle;

  plane_engine #(
    .PLANE  (0),
    .LABELS (LABELS)
  ) u_plane_engine (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .entry_valid     (entry_valid),
    .entry           (entry),
    .entry_ready     (entry_ready),
    .stream_time     (stream_time),
    .tick_gap        (configuration.tick_gap),
    .sweep_request   (sweep_request),
    .sweep_done      (sweep_done),
    .tables_ready    (tables_ready),
    .cluster_valid   (cluster_valid),
    .cluster         (cluster),
    .cluster_ready   (cluster_ready),
    .horizon         (plane_horizon),
    .truncated_event (truncated_event),
    .idle            (engine_idle),
    .scan_en         (1'b0)
  );

  cluster_cuts u_cluster_cuts (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .cluster_valid   (cluster_valid),
    .cluster         (cluster),
    .cluster_ready   (cluster_ready),
    .horizon_in      (plane_horizon),
    .configuration   (configuration),
    .survivor_valid  (survivor_valid),
    .survivor        (survivor),
    .survivor_ready  (1'b1),
    .horizon_out     (horizon),
    .oversized_event (oversized_event),
    .idle            (cuts_idle)
  );

  // CONFIGURATION
  initial begin
    configuration = '0;
    configuration.tick_gap = 8'd8;
    configuration.charge_min = 17'd0;
    configuration.charge_max = 17'h1FFFF;
    configuration.hits_min = 5'd1;
    configuration.hits_max = 5'd31;
    configuration.wire_span_min = 4'd0;
    configuration.wire_span_max = 4'd15;
    configuration.tick_span_min = 7'd0;
    configuration.tick_span_max = 7'd127;
    configuration.planes_required = 2'd1;
  end

  // RECORDS
  typedef logic [4:0][31:0] record_t;

  record_t expected [$];
  record_t received [$];
  int errors = 0;
  int plane = 0;
  bit subset = 1'b0;
  longint cycles = 0;
  realtime last_edge = 0;

  function automatic record_t pack(input cluster_t value);
    record_t words;
    words[0] = {4'h1, 4'd4, 2'(plane), value.truncated, 1'b0, value.hit_count, value.wire_span,
                value.tick_span, 4'h0};
    words[1] = value.corner_tick[31:0];
    words[2] = {6'h0, value.corner_wire, value.charge_sum};
    words[3] = {11'h0, value.wire_moment};
    words[4] = {8'h0, value.tick_moment};
    return words;
  endfunction

  always @(posedge core_clk) begin
    cycles <= cycles + 1;
    last_edge = $realtime;
    if (core_reset_n && survivor_valid) begin
      received.push_back(pack(survivor));
    end
    if (core_reset_n && cluster_valid && (horizon > cluster.corner_tick)) begin
      $display("FAIL horizon %0h passes held corner tick %0h", horizon, cluster.corner_tick);
      errors++;
    end
  end

  // The plane's own horizon never leads. It stays at or below the stream time, and no record leaves
  // the engine with a corner tick below a horizon shown up to that edge.
  logic [TIME_BITS-1:0] horizon_peak = '0;
  logic [TIME_BITS-1:0] horizon_reach;

  assign horizon_reach = (plane_horizon > horizon_peak) ? plane_horizon : horizon_peak;

  always @(posedge core_clk) begin
    if (core_reset_n && (plane_horizon > stream_time)) begin
      $display("FAIL plane horizon %0h passes stream time %0h", plane_horizon, stream_time);
      errors++;
    end
    if (core_reset_n && cluster_valid && cluster_ready && (cluster.corner_tick < horizon_reach)) begin
      $display("FAIL record with corner tick %0h leaves after plane horizon %0h", cluster.corner_tick,
               horizon_reach);
      errors++;
    end
    horizon_peak <= core_reset_n ? horizon_reach : '0;
  end

  // DEBUG TRACE
  always @(posedge core_clk) begin
    if ($test$plusargs("debug") && u_plane_engine.decided) begin
      $display("%0d decide new=%0d label=%0d losers=%b %0d %0d wire=%0d time=%0h q=%0d", cycles,
               u_plane_engine.decision_new, u_plane_engine.decision_label, u_plane_engine.decision_loser_valid,
               u_plane_engine.decision_loser[0], u_plane_engine.decision_loser[1], u_plane_engine.decision_wire,
               u_plane_engine.decision_time, u_plane_engine.decision_charge);
    end
    if ($test$plusargs("debug") && cluster_valid && cluster_ready) begin
      $display("%0d cluster T=%0h w0=%0d n=%0d q=%0d tr=%0d ov=%0d", cycles, cluster.corner_tick, cluster.corner_wire,
               cluster.hit_count, cluster.charge_sum, cluster.truncated, cluster.oversized);
    end
  end

  // STIMULUS
  task automatic wait_idle(input int cycles_needed);
    int quiet;
    quiet = 0;
    while (quiet < cycles_needed) begin
      @(posedge core_clk);
      quiet = (engine_idle && cuts_idle) ? quiet + 1 : 0;
    end
  endtask

  // Every word is presented 1 ns after an edge and held until an edge that takes it
  task automatic send(input bit is_time, input logic [TIME_BITS-1:0] time_value, input int wire_number,
                      input int charge);
    if ($realtime - last_edge > 1.5) begin
      @(posedge core_clk);
      #1;
    end
    entry_valid <= 1'b1;
    entry.is_time <= is_time;
    entry.time_value <= time_value;
    entry.wire_index <= WIRE_BITS'(wire_number);
    entry.charge <= CHARGE_BITS'(charge);
    @(negedge core_clk);
    while (!entry_ready) begin
      @(negedge core_clk);
    end
    @(posedge core_clk);
    #1;
    entry_valid <= 1'b0;
  endtask

  task automatic write_register(input logic [5:0] address, input logic [31:0] value);
    wait_idle(8);
    if (address == REG_TICK_GAP) begin
      #1;
      sweep_request = 1'b1;
      while (!sweep_done) begin
        @(posedge core_clk);
      end
      #1;
      sweep_request = 1'b0;
    end
    #1;
    case (address)
      REG_TICK_GAP: configuration.tick_gap = value[7:0];
      REG_CHARGE_MIN: configuration.charge_min = value[16:0];
      REG_CHARGE_MAX: configuration.charge_max = value[16:0];
      REG_HIT_WINDOW: {configuration.hits_max, configuration.hits_min} = {value[12:8], value[4:0]};
      REG_WIRE_SPAN_WINDOW: {configuration.wire_span_max, configuration.wire_span_min} = {value[11:8], value[3:0]};
      REG_TICK_SPAN_WINDOW: {configuration.tick_span_max, configuration.tick_span_min} = {value[14:8], value[6:0]};
      REG_COINCIDENCE: begin
        configuration.planes_required = value[1:0];
        subset = subset || (value[1:0] > 2'd1);
      end
      default: ;
    endcase
  endtask

  // Stream time S after each word, as at ingress
  task automatic play(input string path);
    int file;
    string text;
    logic [63:0] word;
    logic [TIME_BITS-1:0] candidate;
    int channel;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      errors++;
      return;
    end
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      if ((text.len() < 16) || (text[0] == "#")) continue;
      if ($sscanf(text, "%h", word) != 1) begin
        $display("FAIL unparsed line in %s: %s", path, text);
        errors++;
        continue;
      end
      case (word[63:62])
        KIND_HIT: begin
          channel = int'(word[61:51]);
          if (channel >= 1536) continue;
          candidate = {stream_time[TIME_BITS-1:15], word[50:36]};
          if (candidate < stream_time) candidate += TIME_BITS'(32768);
          if ($realtime - last_edge > 1.5) begin
            @(posedge core_clk);
            #1;
          end
          stream_time = candidate;
          if (channel / 512 == plane) begin
            send(1'b0, candidate, channel % 512, int'(word[15:0]));
          end else begin
            @(posedge core_clk);
            #1;
          end
        end
        KIND_TIME: begin
          if ($realtime - last_edge > 1.5) begin
            @(posedge core_clk);
            #1;
          end
          if (word[61:0] >= stream_time) begin
            stream_time = word[61:0];
            send(1'b1, word[61:0], 0, 0);
          end
        end
        KIND_WRITE: write_register(word[61:56], word[31:0]);
        default: ;
      endcase
    end
    $fclose(file);
  endtask

  task automatic read_expected(input string path);
    int file;
    string text;
    logic [31:0] value [5];
    int count;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      errors++;
      return;
    end
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      if ((text.len() < 8) || (text[0] == "#")) continue;
      count = $sscanf(text, "%h %h %h %h %h", value[0], value[1], value[2], value[3], value[4]);
      if ((count == 5) && (value[0][31:28] == 4'h1) && (int'(value[0][23:22]) == plane)) begin
        // The bad-input run corrupts the charge of the first record and must fail
        if ($test$plusargs("bad_expectation") && (expected.size() == 0)) begin
          value[2] = value[2] ^ 32'h1;
        end
        expected.push_back({value[4], value[3], value[2], value[1], value[0] & 32'hFFEF_FFFF});
      end
    end
    $fclose(file);
  endtask

  function automatic string show(input record_t words);
    return $sformatf("%08h %08h %08h %08h %08h", words[0], words[1], words[2], words[3], words[4]);
  endfunction

  task automatic compare(input string name);
    bit found;
    int missing;
    int unexpected;
    missing = 0;
    unexpected = 0;
    foreach (received[r]) begin
      found = 1'b0;
      foreach (expected[e]) begin
        if (!found && (received[r] == expected[e])) begin
          expected.delete(e);
          found = 1'b1;
        end
      end
      if (!found && !subset) begin
        $display("FAIL %s: unexpected record %s", name, show(received[r]));
        unexpected++;
      end
    end
    foreach (expected[e]) begin
      $display("FAIL %s: missing record %s", name, show(expected[e]));
      missing++;
    end
    errors += missing + unexpected;
    $display("%s plane %0d: %0d records received, %0d unexpected, %0d missing, %0d cycles",
             name, plane, received.size(), unexpected, missing, cycles);
  endtask

  initial begin
    string name;
    string folder;
    if (!$value$plusargs("case=%s", name)) name = "labels";
    if (!$value$plusargs("folder=%s", folder)) folder = "tests/cases";
    void'($value$plusargs("plane=%d", plane));
    if ($test$plusargs("trace")) begin
      $dumpfile("plane_case_tb.fst");
      $dumpvars(0, plane_case_tb);
    end
    #1;
    core_reset_n <= 1'b0;
    repeat (5) @(posedge core_clk);
    core_reset_n <= 1'b1;
    while (!tables_ready) begin
      @(posedge core_clk);
    end
    read_expected({folder, "/", name, ".exp"});
    play({folder, "/", name, ".in"});
    wait_idle(2000);
    compare(name);
    if (errors == 0) begin
      $display("PASS plane case %s plane %0d, LABELS=%0d", name, plane, LABELS);
    end else begin
      $display("FAIL plane case %s plane %0d, %0d errors", name, plane, errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
