`timescale 1ps/1fs

module kalix_mfe_gates_tb;

  localparam realtime CORE_PERIOD  = 888.889;
  localparam realtime FAB_PERIOD   = 2500.0;
  localparam realtime SHIFT_PERIOD = 10000.0;   // both clocks in shift
  localparam realtime DRIVE_DELAY  = 100.0;     // the run's inputs change this long after a rising edge
  localparam int      PAIRS        = 24;
  localparam int      INTERVAL     = 68;
  localparam int      RESET_EDGES  = 20;
  localparam int      FAB_RESET    = 6;
  localparam int      SHIFT_CYCLES = 40;
  localparam int      WARM_UP      = 1;         // intervals left out at the start, see PAIR INTERVALS
  localparam int      GATES        = 4;

  localparam logic [255:0] PRIME_P = 256'h30644e72e131a029b85045b68181585d97816a916871ca8d3c208c16d87cfd47;
  localparam logic [255:0] ORDER_R = 256'h30644e72e131a029b85045b68181585d2833e84879b9709143e1f593f0000001;

  localparam int FLAGS    = 0;
  localparam int FINAL    = 1;
  localparam int SIGN     = 2;
  localparam int SNAPSHOT = 3;

  // Edges of each gate in one pair interval, -1 for the snapshot, which follows the captures
  localparam int PER_PAIR [GATES] = '{3, 1, 1, -1};

  string gate_names [GATES] = '{"u_input.u_flags_gate", "u_decompose.u_final_gate", "u_decompose.u_sign_gate",
                                "u_status_sync.u_snapshot_gate"};

  // DUT
  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic [255:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] out_data;
  logic [67:0]  out_digits;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  kalix_mfe u_dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .out_data      (out_data),
    .out_digits    (out_digits),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),   // the only slave on the segment
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  realtime core_period = CORE_PERIOD;
  realtime fab_period = FAB_PERIOD;

  always begin
    #(core_period / 2) clk_core = 1'b1;
    #(core_period / 2) clk_core = 1'b0;
  end

  always begin
    #(fab_period / 2) clk_fab = 1'b1;
    #(fab_period / 2) clk_fab = 1'b0;
  end

  // RESULTS
  int cycle = 0;
  int passed = 0;
  int failed = 0;
  int mismatches = 0;
  int run_misses = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  function automatic void mismatch(string what);
    mismatches++;
    if (mismatches <= 30) begin
      $display("FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime / 1000.0, what);
    end
  endfunction

  function automatic void report(string name, bit ok, string detail);
    if (ok) begin
      passed++;
      $display("check %s: pass, %s", name, detail);
    end else begin
      failed++;
      $display("FAIL check %s: %s", name, detail);
    end
  endfunction

  // RANDOM WORDS
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic logic [255:0] random_word();
    return {random64(), random64(), random64(), random64()};
  endfunction

  // WEST DRIVER
  logic [255:0] west_queue [$];
  bit           expected_flags [$];
  int           west_beat = 0;
  int           y_count = 0;

  function automatic void queue_pair(logic [255:0] k, logic [255:0] x, logic [255:0] y);
    west_queue.push_back(k);
    west_queue.push_back(x);
    west_queue.push_back(y);
    expected_flags.push_back(k >= ORDER_R || x >= PRIME_P || y >= PRIME_P);
  endfunction

  always @(posedge clk_core) begin : west_driver
    if (rst_core_n !== 1'b1) begin
      west_beat = 0;
    end else if (in_valid && in_ready) begin
      void'(west_queue.pop_front());
      if (west_beat == 2) begin
        y_count++;
      end
      west_beat = (west_beat + 1) % 3;
    end
    if (west_queue.size() > 0 && rst_core_n === 1'b1) begin
      in_valid <= 1'b1;
      in_data <= west_queue[0];
    end else begin
      in_valid <= 1'b0;
      in_data <= random_word();
    end
  end

  // EAST MONITOR
  int east_beat = 0;
  int pairs_out = 0;
  int flagged_out = 0;
  int east_misses = 0;

  always @(posedge clk_core) begin : east_monitor
    if (rst_core_n !== 1'b1) begin
      east_beat = 0;
    end else if (out_valid === 1'b1 && out_ready === 1'b1) begin
      if (expected_flags.size() == 0) begin
        east_misses++;
        mismatch("east beat with no pair in flight");
      end else begin
        if (out_digits[66:65] != 2'(east_beat) || out_digits[67] != expected_flags[0]) begin
          east_misses++;
          mismatch($sformatf("east beat %0d of pair %0d: beat field %0d, range flag %b, expected %b",
                             east_beat, pairs_out, out_digits[66:65], out_digits[67], expected_flags[0]));
        end
        if (east_beat == 3) begin
          flagged_out += int'(expected_flags[0]);
          pairs_out++;
          void'(expected_flags.pop_front());
        end
        east_beat = (east_beat + 1) % 4;
      end
    end
  end

  // GATED CLOCK EDGES
  int edges [GATES];

  always @(posedge u_dut.u_input.flags_clk) edges[FLAGS]++;
  always @(posedge u_dut.u_decompose.final_clk) edges[FINAL]++;
  always @(posedge u_dut.u_decompose.sign_clk) edges[SIGN]++;
  always @(posedge u_dut.u_status_sync.snapshot_clk) edges[SNAPSHOT]++;

  // EDGES BY CYCLE
  // Each rising edge of clk_core is put in shift, reset or function by the values that the gates' latches
  // saw in the low phase before it, which are those read here before the flops update.
  int seen [GATES];
  int reset_cycles = 0;
  int shift_cycles = 0;
  int reset_misses [GATES];
  int shift_misses [GATES];
  int function_edges [GATES];
  int captures = 0;

  int window [GATES];
  int window_captures = 0;
  int window_length = 0;
  bit window_open = 1'b0;
  bit window_clean = 1'b0;
  int windows = 0;
  int window_misses [GATES];
  int window_least [GATES];
  int window_most [GATES];
  int spacing_misses = 0;
  int least_captures = 1 << 30;
  int most_captures = 0;
  int y_seen = 0;
  int warm_intervals = 0;

  always @(posedge clk_core) begin : tally
    logic in_reset;
    bit shifting;
    bit acknowledge_before;
    bit capture;
    int delta [GATES];
    in_reset = u_dut.core_reset;
    shifting = scan_en;
    acknowledge_before = u_dut.u_status_sync.acknowledge_q;
    #(1);
    for (int g = 0; g < GATES; g++) begin
      delta[g] = edges[g] - seen[g];
      seen[g] = edges[g];
    end

    // A capture raises the acknowledge at the edge that ends it.
    capture = !acknowledge_before && u_dut.u_status_sync.acknowledge_q;

    // Before the first edge that samples rst_core_n the core reset is unknown in a four-state simulator,
    // and the gated clocks can rise from x, so such a cycle counts for nothing.
    if ($isunknown(in_reset)) begin
      window_clean = 1'b0;
    end else if (shifting) begin
      shift_cycles++;
      window_clean = 1'b0;
      for (int g = 0; g < GATES; g++) begin
        if (delta[g] != 1) begin
          shift_misses[g]++;
          mismatch($sformatf("%s passed %0d edges in a shift cycle", gate_names[g], delta[g]));
        end
      end
    end else if (in_reset) begin
      reset_cycles++;
      window_clean = 1'b0;
      for (int g = 0; g < GATES; g++) begin
        if (delta[g] != 1) begin
          reset_misses[g]++;
          mismatch($sformatf("%s passed %0d edges in a reset cycle", gate_names[g], delta[g]));
        end
      end
    end else begin
      for (int g = 0; g < GATES; g++) begin
        function_edges[g] += delta[g];
        window[g] += delta[g];
      end
      captures += int'(capture);
      window_captures += int'(capture);
    end
    window_length++;

    // PAIR INTERVALS
    // An interval runs from the edge after one y transfer to the next y transfer. The first pair after a
    // reset has no y to wait for, so its three beats come back to back and the first interval also holds
    // the checks of its x and y. Steady state starts with the second interval.
    if (y_count != y_seen) begin
      y_seen = y_count;
      if (window_open && window_clean && warm_intervals < WARM_UP) begin
        warm_intervals++;
      end else if (window_open && window_clean) begin
        windows++;
        if (window_length != INTERVAL) begin
          spacing_misses++;
          mismatch($sformatf("pair interval of %0d cycles, expected %0d", window_length, INTERVAL));
        end
        for (int g = 0; g < GATES; g++) begin
          int expected;
          expected = (PER_PAIR[g] < 0) ? window_captures : PER_PAIR[g];
          if (window[g] != expected) begin
            window_misses[g]++;
            mismatch($sformatf("%s passed %0d edges in a pair interval, expected %0d", gate_names[g], window[g],
                               expected));
          end
          if (windows == 1 || window[g] < window_least[g]) window_least[g] = window[g];
          if (windows == 1 || window[g] > window_most[g]) window_most[g] = window[g];
        end
        if (window_captures < least_captures) least_captures = window_captures;
        if (window_captures > most_captures) most_captures = window_captures;
      end
      window_open = 1'b1;
      window_clean = 1'b1;
      window_length = 0;
      window_captures = 0;
      for (int g = 0; g < GATES; g++) window[g] = 0;
    end
  end

  // BUS AND RESETS
  task automatic ahb_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge clk_fab);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    @(posedge clk_fab);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      run_misses++;
      mismatch($sformatf("write of %h to %h answered with hreadyout %b, hresp %b", data, address, ahb_hreadyout,
                         ahb_hresp));
    end
    @(posedge clk_fab);
  endtask

  task automatic core_reset();
    @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_pairs_out(int count, int limit);
    int waited;
    waited = 0;
    while (pairs_out < count && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (pairs_out < count) begin
      run_misses++;
      mismatch($sformatf("%0d pairs left the east side after %0d cycles, expected %0d", pairs_out, waited, count));
    end
  endtask

  // WATCHDOG
  initial begin
    #(60000000.0);
    $display("FAIL kalix_mfe_gates_tb: time-out at cycle %0d", cycle);
    $fatal(1);
  end

  // RUN
  initial begin
    logic [255:0] flags_before;
    logic [255:0] flags_after;

    // START-UP, BOTH RESETS
    fork
      begin
        repeat (RESET_EDGES) @(posedge clk_core);
        #(DRIVE_DELAY);
        rst_core_n = 1'b1;
      end
      begin
        repeat (FAB_RESET) @(posedge clk_fab);
        #(DRIVE_DELAY);
        rst_fab_n = 1'b1;
      end
    join
    ahb_write(8'h00, 32'd1);

    // WORKLOAD
    // Valid pairs, with one out of range on each of k, x and y.
    for (int i = 0; i < PAIRS; i++) begin
      logic [255:0] k;
      logic [255:0] x;
      logic [255:0] y;
      k = random_word() % ORDER_R;
      x = random_word() % PRIME_P;
      y = random_word() % PRIME_P;
      if (i == 7) k = ORDER_R;
      if (i == 13) x = PRIME_P;
      if (i == 19) y = '1;
      queue_pair(k, x, y);
    end
    wait_pairs_out(PAIRS, PAIRS * INTERVAL + 400);

    // SHIFT
    @(posedge clk_core);
    #(DRIVE_DELAY);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    core_period = SHIFT_PERIOD;
    fab_period = SHIFT_PERIOD;
    repeat (SHIFT_CYCLES) @(posedge clk_core);
    #(DRIVE_DELAY);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    core_period = CORE_PERIOD;
    fab_period = FAB_PERIOD;
    repeat (4) @(posedge clk_core);
    core_reset();

    // RESET AFTER A RANGE ERROR
    // Release 1.6 clears the flags in a core reset, which the gate passes only through the reset term.
    queue_pair(ORDER_R + 256'd5, random_word() % PRIME_P, random_word() % PRIME_P);
    wait_pairs_out(PAIRS + 1, 400);
    repeat (4) @(posedge clk_core);
    #(DRIVE_DELAY);
    flags_before = u_dut.u_input.flags_q;
    core_reset();
    repeat (2) @(posedge clk_core);
    #(DRIVE_DELAY);
    flags_after = u_dut.u_input.flags_q;
    repeat (4) @(posedge clk_core);

    // CHECKS
    for (int g = 0; g < GATES; g++) begin
      report($sformatf("reset, %s", gate_names[g]), reset_cycles > 0 && reset_misses[g] == 0,
             $sformatf("%0d reset cycles, %0d without exactly one edge", reset_cycles, reset_misses[g]));
    end
    for (int g = 0; g < GATES; g++) begin
      report($sformatf("shift, %s", gate_names[g]), shift_cycles == SHIFT_CYCLES && shift_misses[g] == 0,
             $sformatf("%0d shift cycles, %0d without exactly one edge", shift_cycles, shift_misses[g]));
    end
    for (int g = 0; g < GATES; g++) begin
      string expected;
      expected = (PER_PAIR[g] < 0) ? "edges equal to captures" : $sformatf("%0d edges", PER_PAIR[g]);
      report($sformatf("pair interval, %s", gate_names[g]), windows == PAIRS - 1 - WARM_UP && window_misses[g] == 0,
             $sformatf("%s in each of %0d intervals: measured %0d to %0d, %0d intervals off", expected, windows,
                       window_least[g], window_most[g], window_misses[g]));
    end
    report("pair interval length", windows == PAIRS - 1 - WARM_UP && spacing_misses == 0,
           $sformatf("%0d intervals of %0d cycles, %0d off, %0d to %0d captures an interval", windows, INTERVAL,
                     spacing_misses, least_captures, most_captures));
    for (int g = 0; g < GATES; g++) begin
      int expected;
      expected = (PER_PAIR[g] < 0) ? captures : PER_PAIR[g] * y_count;
      report($sformatf("function totals, %s", gate_names[g]), y_count == PAIRS + 1 && function_edges[g] == expected,
             $sformatf("%0d edges out of reset and shift for %0d pairs and %0d captures, expected %0d",
                       function_edges[g], y_count, captures, expected));
    end
    report("east stream", pairs_out == PAIRS + 1 && flagged_out == 4 && east_misses == 0,
           $sformatf("%0d pairs in order with their range flags, %0d flagged, %0d beats off", pairs_out,
                     flagged_out, east_misses));
    report("flags after a core reset", flags_before == 256'd1 && flags_after == '0,
           $sformatf("%0d flags set after the flagged pair in slot 0, %0d set after the reset",
                     $countones(flags_before), $countones(flags_after)));

    report("bus writes and waits", run_misses == 0, $sformatf("%0d writes or waits off", run_misses));

    $display("kalix_mfe_gates_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
