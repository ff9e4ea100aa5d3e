`timescale 1ps/1fs

module mfe_status_sync_tb;

  localparam realtime CORE_PERIOD       = 888.889;
  localparam realtime FAB_PERIOD        = 2500.0;
  localparam int      CORE_RESET_CYCLES = 16;
  localparam int      FAB_RESET_CYCLES  = 4;
  localparam int      SWEEP_STEPS       = 45;      // clk_core cycles, one full beat of the two clocks
  localparam int      RANDOM_RESETS     = 150;
  localparam realtime STABLE_WINDOW     = FAB_PERIOD;   // capture kept clear of the last copy
  localparam int      COPY_EDGES        = 3;            // copy edge counted from the capture
  localparam realtime AGE_LIMIT         = 100000.0;
  localparam realtime RECOVERY_LIMIT    = 60000.0;
  localparam realtime SYNC_LIMIT        = 3.0 * FAB_PERIOD;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic core_reset;
  logic fab_enable = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // The start of clk_fab against clk_core comes from +fab_offset=PS.
  initial begin
    int offset;
    if (!$value$plusargs("fab_offset=%d", offset)) begin
      offset = 310;
    end
    #(real'(offset));
    forever #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  end

  // Registered like the core_reset flop of the top.
  always_ff @(posedge clk_core) begin
    core_reset <= !rst_core_n;
  end

  // COUNTER SOURCE
  // One stamp feeds every field through a different mix, so a copy that joins two captures shows.
  logic [31:0] stamp = 32'd0;
  logic [6:0]  level;
  logic [31:0] pairs_in;
  logic [31:0] pairs_out;
  logic [31:0] range_errors;
  logic        core_idle;

  function automatic logic [31:0] mix_out(input logic [31:0] value);
    return value * 32'h9e37_79b1;
  endfunction

  function automatic logic [31:0] mix_errors(input logic [31:0] value);
    return {value[15:0], value[31:16]} ^ 32'h5a5a_c3c3;
  endfunction

  function automatic logic [6:0] mix_level(input logic [31:0] value);
    return value[6:0] ^ value[13:7];
  endfunction

  always_ff @(posedge clk_core) begin
    stamp <= stamp + 32'd1;
  end

  assign pairs_in     = stamp;
  assign pairs_out    = mix_out(stamp);
  assign range_errors = mix_errors(stamp);
  assign level        = mix_level(stamp);
  assign core_idle    = ^stamp;

  // DEVICE UNDER TEST
  logic        core_enable;
  logic        fab_core_in_reset;
  logic        fab_snapshot_valid;
  logic [6:0]  fab_level;
  logic [31:0] fab_pairs_in;
  logic [31:0] fab_pairs_out;
  logic [31:0] fab_range_errors;
  logic        fab_core_enable;
  logic        fab_core_idle;

  mfe_status_sync u_dut (
    .clk_core           (clk_core),
    .core_reset         (core_reset),
    .rst_core_n         (rst_core_n),
    .level              (level),
    .pairs_in           (pairs_in),
    .pairs_out          (pairs_out),
    .range_errors       (range_errors),
    .core_idle          (core_idle),
    .core_enable        (core_enable),
    .clk_fab            (clk_fab),
    .rst_fab_n          (rst_fab_n),
    .fab_enable         (fab_enable),
    .fab_core_in_reset  (fab_core_in_reset),
    .fab_snapshot_valid (fab_snapshot_valid),
    .fab_level          (fab_level),
    .fab_pairs_in       (fab_pairs_in),
    .fab_pairs_out      (fab_pairs_out),
    .fab_range_errors   (fab_range_errors),
    .fab_core_enable    (fab_core_enable),
    .fab_core_idle      (fab_core_idle)
  );

  // BOOKKEEPING
  int      passed = 0;
  int      failed = 0;
  int      copies = 0;
  int      captures = 0;
  realtime stamp_end [int unsigned];     // end of the cycle in which the core held each stamp
  bit      enable_at [int unsigned];
  realtime last_capture_time = -1.0e9;
  realtime last_copy_time = -1.0e9;
  logic [31:0] last_capture_stamp;
  realtime core_reset_fall = -1.0e9;
  realtime core_reset_rise = 0.0;
  realtime fab_reset_rise = 0.0;
  realtime enable_change = 0.0;
  realtime last_fab_edge = 0.0;
  int      fab_edges = 0;
  int      capture_fab_edges = 0;
  realtime max_age = 0.0;
  realtime max_recovery = 0.0;
  realtime min_capture_to_copy = 1.0e9;
  realtime min_copy_to_capture = 1.0e9;
  bit      age_exempt = 1'b1;
  bit      waiting_recovery = 1'b0;
  realtime recovery_start;
  int      phase_seen [3][8];
  string   kind_name [3] = '{"core reset", "fabric reset", "both resets"};

  task automatic fail(input string what);
    failed++;
    $display("FAIL %0.3f ns: %s", $realtime / 1000.0, what);
  endtask

  always @(posedge clk_core) begin
    stamp_end[stamp] = $realtime;
    enable_at[stamp] = core_enable;
    if (u_dut.capture === 1'b1) begin
      captures++;
      if ($realtime - last_copy_time < min_copy_to_capture) begin
        min_copy_to_capture = $realtime - last_copy_time;
      end
      if ($realtime - last_copy_time < STABLE_WINDOW) begin
        fail("capture too close behind a copy");
      end
      last_capture_time  = $realtime;
      last_capture_stamp = stamp;
      capture_fab_edges  = fab_edges;
    end
  end

  // COPY CHECKS
  // Each copy must be the newest capture, whole, and taken through both synchronizer stages.
  always @(posedge clk_fab) begin
    last_fab_edge = $realtime;
    fab_edges++;
    if (rst_fab_n === 1'b1 && u_dut.copy === 1'b1) begin
      realtime copy_time;
      logic [31:0] value;
      int edges;
      copy_time = $realtime;
      edges = fab_edges - capture_fab_edges;
      copies++;
      last_copy_time = copy_time;
      if (copy_time - last_capture_time < min_capture_to_copy) begin
        min_capture_to_copy = copy_time - last_capture_time;
      end
      if (edges < COPY_EDGES) begin
        fail($sformatf("copy at clk_fab edge %0d after its capture", edges));
      end
      #(1);
      value = fab_pairs_in;
      if (fab_snapshot_valid !== 1'b1) begin
        fail("snapshot not valid after a copy");
      end else if (value !== last_capture_stamp) begin
        fail($sformatf("copy of stamp %0d, last capture was %0d", value, last_capture_stamp));
      end else if (fab_pairs_out !== mix_out(value) || fab_range_errors !== mix_errors(value)
                   || fab_level !== mix_level(value) || fab_core_idle !== ^value
                   || fab_core_enable !== enable_at[value]) begin
        fail($sformatf("copy of stamp %0d mixes captures", value));
      end else begin
        passed++;
      end
      if (waiting_recovery && stamp_end[value] > recovery_start) begin
        waiting_recovery = 1'b0;
        age_exempt = 1'b0;
        if ($realtime - recovery_start > max_recovery) begin
          max_recovery = $realtime - recovery_start;
        end
      end
    end
  end

  // AGE, RECOVERY AND STATUS CHECKS
  always @(posedge clk_fab) begin
    #(2);
    if (!age_exempt && fab_snapshot_valid === 1'b1) begin
      realtime age;
      age = $realtime - stamp_end[fab_pairs_in];
      if (age > max_age) begin
        max_age = age;
      end
      if (age > AGE_LIMIT) begin
        fail($sformatf("snapshot is %0.1f ns old", age / 1000.0));
      end
    end
    if (waiting_recovery && $realtime - recovery_start > RECOVERY_LIMIT) begin
      fail("no copy after the resets ended");
      waiting_recovery = 1'b0;
    end
    if (rst_fab_n === 1'b1 && $realtime - fab_reset_rise > SYNC_LIMIT) begin
      if (rst_core_n === 1'b0 && $realtime - core_reset_fall > SYNC_LIMIT && fab_core_in_reset !== 1'b1) begin
        fail("core reset not seen on clk_fab");
      end
      if (rst_core_n === 1'b1 && $realtime - core_reset_rise > SYNC_LIMIT && fab_core_in_reset !== 1'b0) begin
        fail("core reset release not seen on clk_fab");
      end
    end
  end

  always @(posedge clk_core) begin
    logic reset_sampled;
    reset_sampled = core_reset;
    #(2);
    if (reset_sampled === 1'b1 && core_enable !== 1'b0) begin
      fail("core_enable high in core reset");
    end
    if (rst_core_n === 1'b1 && $realtime - core_reset_rise > 6.0 * CORE_PERIOD
        && $realtime - enable_change > 4.0 * CORE_PERIOD && core_enable !== fab_enable) begin
      fail("enable not carried to clk_core within 4 cycles");
    end
  end

  // ENABLE TRAFFIC
  initial begin
    forever begin
      repeat ($urandom_range(10, 40)) @(posedge clk_fab);
      #(100);
      fab_enable = ~fab_enable;
      enable_change = $realtime;
    end
  end

  // RESET DRIVERS
  // The eight states of one transfer, as {request_q, request_sync, acknowledge_q, acknowledge_sync}.
  function automatic int handshake_phase();
    case ({u_dut.request_q, u_dut.request_sync, u_dut.acknowledge_q, u_dut.acknowledge_sync})
      4'b1000: return 0;
      4'b1100: return 1;
      4'b1110: return 2;
      4'b1111: return 3;
      4'b0111: return 4;
      4'b0011: return 5;
      4'b0001: return 6;
      4'b0000: return 7;
      default: return -1;
    endcase
  endfunction

  // Both pulses start at once; the caller places them 100 ps after a clk_core edge.
  task automatic core_reset_pulse(input int cycles);
    rst_core_n = 1'b0;
    core_reset_fall = $realtime;
    age_exempt = 1'b1;
    repeat (cycles) @(posedge clk_core);
    #(100);
    rst_core_n = 1'b1;
    core_reset_rise = $realtime;
  endtask

  // The fabric reset starts at any point of the clk_fab cycle, clear of its edges, so that it can
  // meet the short states of the transfer that last one clk_core cycle.
  task automatic fab_reset_pulse(input int cycles);
    realtime phase;
    phase = $realtime - last_fab_edge;
    if (phase < 100.0 || phase > FAB_PERIOD - 100.0) begin
      #(200);
    end
    rst_fab_n = 1'b0;
    age_exempt = 1'b1;
    repeat (cycles) @(posedge clk_fab);
    #(100);
    rst_fab_n = 1'b1;
    fab_reset_rise = $realtime;
  endtask

  // Record the handshake phase in the cycle in which the first reset is asserted.
  task automatic note_phase(input int kind);
    int phase;
    wait (rst_core_n === 1'b0 || rst_fab_n === 1'b0);
    #(1);
    phase = handshake_phase();
    if (phase < 0) begin
      fail("handshake in an unexpected state");
    end else begin
      phase_seen[kind][phase]++;
    end
  endtask

  task automatic reset_event(input int kind, input int core_cycles, input int fab_cycles, input int stagger);
    fork
      note_phase(kind);
      begin
        if (kind != 1) begin
          core_reset_pulse(core_cycles);
        end
      end
      begin
        if (kind != 0) begin
          if (stagger > 0) begin
            repeat (stagger) @(posedge clk_core);
            #(100);
          end
          fab_reset_pulse(fab_cycles);
        end
      end
    join
    recovery_start = $realtime;
    waiting_recovery = 1'b1;
    wait (!waiting_recovery);
  endtask

  task automatic wait_for_copy();
    @(posedge clk_fab);
    while (u_dut.copy !== 1'b1) begin
      @(posedge clk_fab);
    end
  endtask

  task automatic next_core_cycle();
    @(posedge clk_core);
    #(100);
  endtask

  task automatic wait_for_phase(input int phase);
    int cycles;
    cycles = 0;
    next_core_cycle();
    while (handshake_phase() != phase && cycles < 200) begin
      next_core_cycle();
      cycles++;
    end
    if (cycles == 200) begin
      fail($sformatf("handshake phase %0d never reached", phase));
    end
  endtask

  // WATCHDOG
  initial begin
    #(500000000.0);
    $display("mfe_status_sync_tb: time-out");
    $fatal(1);
  end

  // SEQUENCE
  initial begin
    // Start from an unknown state with both resets at their least lengths.
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(100);
        rst_core_n = 1'b1;
        core_reset_rise = $realtime;
      end
      begin
        repeat (FAB_RESET_CYCLES) @(posedge clk_fab);
        #(100);
        if (fab_snapshot_valid !== 1'b0 || fab_pairs_in !== 32'd0 || fab_level !== 7'd0) begin
          fail("shadow not cleared by the fabric reset");
        end
        rst_fab_n = 1'b1;
        fab_reset_rise = $realtime;
      end
    join
    recovery_start = $realtime;
    waiting_recovery = 1'b1;
    wait (!waiting_recovery);

    // Each reset, and both, asserted in each phase of a transfer.
    for (int kind = 0; kind < 3; kind++) begin
      for (int phase = 0; phase < 8; phase++) begin
        for (int n = 0; n < 3; n++) begin
          wait_for_copy();
          wait_for_phase(phase);
          reset_event(kind, CORE_RESET_CYCLES, FAB_RESET_CYCLES, 0);
        end
      end
    end

    // Each reset, and both, started in every clk_core cycle of a transfer.
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        wait_for_copy();
        repeat (step) @(posedge clk_core);
        next_core_cycle();
        reset_event(kind, CORE_RESET_CYCLES, FAB_RESET_CYCLES, 0);
      end
    end

    // Random lengths, overlaps and starts.
    for (int n = 0; n < RANDOM_RESETS; n++) begin
      int kind;
      kind = $urandom_range(0, 2);
      wait_for_copy();
      repeat ($urandom_range(0, SWEEP_STEPS - 1)) @(posedge clk_core);
      next_core_cycle();
      reset_event(kind, CORE_RESET_CYCLES + $urandom_range(0, 1) * $urandom_range(0, 20),
                  FAB_RESET_CYCLES + $urandom_range(0, 1) * $urandom_range(0, 8), $urandom_range(0, 20));
    end

    repeat (20) @(posedge clk_fab);

    // SUMMARY
    for (int kind = 0; kind < 3; kind++) begin
      string line;
      line = $sformatf("%s, phases", kind_name[kind]);
      for (int phase = 0; phase < 8; phase++) begin
        line = {line, $sformatf(" %0d", phase_seen[kind][phase])};
        if (phase_seen[kind][phase] == 0) begin
          fail($sformatf("%s never met handshake phase %0d", kind_name[kind], phase));
        end
      end
      $display("mfe_status_sync_tb: %s", line);
    end
    $display("mfe_status_sync_tb: %0d captures, %0d copies, capture to copy at least %0.3f ns, copy to capture at least %0.3f ns",
             captures, copies, min_capture_to_copy / 1000.0, min_copy_to_capture / 1000.0);
    $display("mfe_status_sync_tb: oldest snapshot %0.3f ns, slowest recovery %0.3f ns",
             max_age / 1000.0, max_recovery / 1000.0);
    $display("mfe_status_sync_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
