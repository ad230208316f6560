// Four-state check that no control output of lect_top is unknown once the resets have acted.
`timescale 1ns/1ps

module xcheck_tb;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        tp_valid = 1'bx;
  logic [63:0] tp_data = 'x;
  wire         tp_ready;
  logic        link_clk = 1'b0;
  logic        link_rst_n = 1'bx;
  wire         link_valid;
  wire  [31:0] link_data;
  logic        link_ready = 1'bx;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 'x;
  wire  [7:0]  scan_out;

  lect_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tp_valid   (tp_valid),
    .tp_data    (tp_data),
    .tp_ready   (tp_ready),
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n),
    .link_valid (link_valid),
    .link_data  (link_data),
    .link_ready (link_ready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SETTINGS
  real    period_ns = 7.518;
  int     seed = 1;
  int     segment_cycles = 800;
  bit     bad_link_reset = 1'b0;

  localparam real LINK_PERIOD_NS = 10.0;
  localparam real DRIVE_DELAY_NS = 1.0;           // inputs change this long after their own edge
  localparam int  DRAIN_CYCLES = 300;             // core cycles after the last word
  localparam int  STALL_CYCLES = 2000;            // a word that waits longer ends the run
  localparam int  MIN_WORDS = 300;
  localparam int  MIN_LINK_WORDS = 300;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The odd offset keeps the link edges drifting against the core edges
  initial begin
    #3.1;
    forever #(LINK_PERIOD_NS / 2.0) link_clk = ~link_clk;
  end

  // CHECKERS
  // One entry per checked output: samples, unknown samples and the time of the first one
  localparam int OUTPUTS = 11;
  string   output_name [OUTPUTS];
  string   output_clock [OUTPUTS];
  longint  samples [OUTPUTS];
  longint  unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit      checking = 1'b0;

  initial begin
    output_name[0] = "tp_ready";
    output_clock[0] = "core_clk";
    output_name[1] = "link_valid";
    output_clock[1] = "link_clk";
    output_name[2] = "link_data (link_valid high)";
    output_clock[2] = "link_clk";
    for (int chain = 0; chain < 8; chain++) begin
      output_name[3 + chain] = $sformatf("scan_out[%0d]", chain);
      output_clock[3 + chain] = (chain == 7) ? "link_clk" : "core_clk";
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = 0;
    end
  end

  function automatic void sample(input int index, input bit is_unknown);
    samples[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endfunction

  always @(posedge core_clk) begin
    if (checking) begin
      sample(0, $isunknown(tp_ready));
      for (int chain = 0; chain < 7; chain++) begin
        sample(3 + chain, $isunknown(scan_out[chain]));
      end
    end
  end

  always @(posedge link_clk) begin
    if (checking) begin
      sample(1, $isunknown(link_valid));
      if (link_valid === 1'b1) begin
        sample(2, $isunknown(link_data));
      end
      sample(10, $isunknown(scan_out[7]));
    end
  end

  // LINK RECEIVER
  // link_ready is unknown while the link reset is asserted, which the interface allows
  longint link_words = 0;
  longint records_by_type [4];
  int     body_left = 0;

  initial begin
    for (int kind = 0; kind < 4; kind++) begin
      records_by_type[kind] = 0;
    end
  end

  always @(posedge link_clk) begin
    if (link_valid === 1'b1 && link_ready === 1'b1) begin
      link_words++;
      if (body_left == 0) begin
        if (link_data[31:28] <= 4'd3) begin
          records_by_type[link_data[29:28]]++;
        end
        body_left = link_data[27:24];
      end else begin
        body_left--;
      end
    end
    #(DRIVE_DELAY_NS);
    if (link_rst_n !== 1'b1) begin
      link_ready = 1'bx;
      body_left = 0;
    end else begin
      link_ready = ($urandom % 5) != 0;
    end
  end

  // PRIMITIVE WORDS
  // Bits that a kind does not use are left unknown, since the interface says they are ignored
  longint stream_time = 0;
  longint accepted = 0;
  bit     abort_words = 1'b0;
  bit     stalled = 1'b0;
  int     plane_wire [3];

  function automatic logic [63:0] hit_word(input int channel, input longint hit_time, input int charge);
    logic [63:0] word;
    word = 'x;
    word[63:62] = 2'd0;
    word[61:51] = channel[10:0];
    word[50:36] = hit_time[14:0];
    word[15:0] = charge[15:0];
    return word;
  endfunction

  function automatic logic [63:0] timestamp_word(input longint value);
    return {2'd1, value[61:0]};
  endfunction

  function automatic logic [63:0] write_word(input logic [5:0] address, input logic [31:0] value);
    logic [63:0] word;
    word = 'x;
    word[63:62] = 2'd2;
    word[61:56] = address;
    word[31:0] = value;
    return word;
  endfunction

  function automatic logic [63:0] read_word(input logic [5:0] address);
    logic [63:0] word;
    word = 'x;
    word[63:62] = 2'd3;
    word[61:56] = address;
    return word;
  endfunction

  // Offer one word and hold it until it is taken, or drop it when the core reset is asserted
  task automatic send(input logic [63:0] word);
    int waited;
    if ($urandom % 4 == 0) begin
      repeat ($urandom % 4) @(posedge core_clk);
      #(DRIVE_DELAY_NS);
    end
    tp_valid = 1'b1;
    tp_data = word;
    waited = 0;
    forever begin
      @(posedge core_clk);
      if (tp_valid === 1'b1 && tp_ready === 1'b1) begin
        accepted++;
        break;
      end
      if (abort_words) begin
        break;
      end
      waited++;
      if (waited > STALL_CYCLES) begin
        $display("xcheck: no word taken for %0d core cycles at %0.1f ns", STALL_CYCLES, $realtime);
        stalled = 1'b1;
        report();
        $finish;
      end
    end
    #(DRIVE_DELAY_NS);
    tp_valid = 1'b0;
    tp_data = 'x;
  endtask

  task automatic configure();
    send(write_word(6'h08, 32'd64));      // BIN_WIDTH, so that bins close within the run
    send(write_word(6'h09, 32'd3));       // BURST_THRESHOLD, so that candidates are sent
  endtask

  // Hits in time order, mostly next to the plane's previous wire so that clusters form and merge
  longint core_cycles = 0;

  always @(posedge core_clk) begin
    core_cycles++;
  end

  task automatic stream(input int cycles);
    int choice;
    int plane;
    longint stop;
    stop = core_cycles + cycles;
    while (core_cycles < stop && !abort_words) begin
      choice = $urandom % 100;
      if (choice < 90) begin
        plane = $urandom % 3;
        if ($urandom % 6 == 0) begin
          plane_wire[plane] = $urandom % 512;
        end else begin
          plane_wire[plane] = (plane_wire[plane] + 511 + $urandom % 3) % 512;
        end
        stream_time += $urandom % 3;
        send(hit_word(plane * 512 + plane_wire[plane], stream_time, 20 + $urandom % 400));
      end else if (choice < 93) begin
        send(hit_word(1536 + $urandom % 512, stream_time + $urandom % 4, $urandom % 400));
      end else if (choice < 95) begin
        send(read_word($urandom % 64));
      end else if (choice < 97) begin
        stream_time += 16 + $urandom % 100;
        send(timestamp_word(stream_time));
      end else if (choice < 98) begin
        send(write_word(6'h01, 4 + $urandom % 13));                       // TICK_GAP
      end else if (choice < 99) begin
        send(write_word(6'h07, {16'd0, 8'd16, 6'd0, 2'(1 + $urandom % 2)})); // COINCIDENCE
      end else begin
        stream_time += $urandom % 2;
        send(hit_word($urandom % 1536, stream_time, $urandom % 65536));
      end
    end
  endtask

  // PROGRESS
  initial begin
    if ($test$plusargs("progress")) begin
      forever begin
        repeat (500) @(posedge core_clk);
        $display("progress %0.1f ns: %0d words taken, %0d link words", $realtime, accepted, link_words);
      end
    end
  end

  // RESULTS
  function automatic bit link_traffic_ok();
    return link_words >= MIN_LINK_WORDS && records_by_type[1] != 0 && records_by_type[3] != 0;
  endfunction

  task automatic report();
    int failures;
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0 || samples[index] == 0) begin
        failures++;
      end
      $display("%-28s %-9s %7d samples %7d unknown%s  %s", output_name[index], output_clock[index],
               samples[index], unknown[index],
               (unknown[index] != 0) ? $sformatf(", first at %0.3f ns", first_unknown[index]) : "",
               (unknown[index] == 0 && samples[index] != 0) ? "PASS" : "FAIL");
    end
    $display("%-28s %-9s %7d words, at least %0d  %s", "tp_* traffic", "core_clk", accepted, MIN_WORDS,
             (accepted >= MIN_WORDS) ? "PASS" : "FAIL");
    $display("%-28s %-9s %7d words (%0d cluster, %0d candidate, %0d readback), at least %0d  %s",
             "link traffic", "link_clk", link_words, records_by_type[1], records_by_type[2],
             records_by_type[3], MIN_LINK_WORDS, link_traffic_ok() ? "PASS" : "FAIL");
    if (accepted < MIN_WORDS || !link_traffic_ok() || stalled) begin
      failures++;
    end
    $display("XCHECK %s", (failures == 0) ? "PASS" : "FAIL");
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("segment_cycles=%d", segment_cycles));
    bad_link_reset = $test$plusargs("bad_link_reset");
    void'($urandom(seed));
    for (int plane = 0; plane < 3; plane++) begin
      plane_wire[plane] = $urandom % 512;
    end

    // Power-up: both resets unknown, then asserted asynchronously
    #1.3;
    core_rst_n = 1'b0;
    if (!bad_link_reset) begin
      link_rst_n = 1'b0;
    end
    repeat (2) @(posedge core_clk);
    checking = 1'b1;

    // Releases fall between edges, so each synchronizer takes them on its own clock
    repeat (10) @(posedge core_clk);
    #2.2;
    tp_valid = 1'b0;
    core_rst_n = 1'b1;
    #3.9;
    if (!bad_link_reset) begin
      link_rst_n = 1'b1;
    end

    // Traffic, with a link reset in its middle
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    configure();
    stream(segment_cycles);
    fork
      stream(segment_cycles);
      begin
        repeat (segment_cycles * 3 / 8) @(posedge core_clk);
        #4.4;
        if (!bad_link_reset) begin
          link_rst_n = 1'b0;
          repeat (6) @(posedge link_clk);
          #2.7;
          link_rst_n = 1'b1;
        end
      end
    join

    // A core reset in the middle of a word, then a fresh stream
    fork
      stream(segment_cycles);
      begin
        repeat (segment_cycles / 3) @(posedge core_clk);
        #3.3;
        core_rst_n = 1'b0;
        abort_words = 1'b1;
      end
    join
    #(DRIVE_DELAY_NS);
    tp_valid = 1'b0;
    tp_data = 'x;
    repeat (5) @(posedge core_clk);
    #1.7;
    core_rst_n = 1'b1;
    abort_words = 1'b0;
    stream_time = 0;
    configure();
    stream(segment_cycles);

    // Drain the output FIFO
    repeat (DRAIN_CYCLES) @(posedge core_clk);
    checking = 1'b0;
    report();
    $finish;
  end

endmodule
