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
  localparam realtime CLEAR_EDGE_LIMIT  = 12.0 * CORE_PERIOD + 8.0 * FAB_PERIOD;
  localparam realtime ENABLE_LIMIT      = 16.0 * CORE_PERIOD + 12.0 * FAB_PERIOD;
  localparam realtime CLEAR_FALL_LIMIT  = 20.0 * CORE_PERIOD + 20.0 * FAB_PERIOD;
  localparam realtime RELEASE_LIMIT     = 4.0 * FAB_PERIOD;    // copy of the carrying round after its clear edge
  localparam realtime LATE_CLEAR_LIMIT  = 3.0 * CORE_PERIOD;   // clear edge after a fabric reset starts
  localparam realtime MARGIN            = 5.0;
  localparam int      CLEAR_OFFSETS     = 24;                  // clk_fab cycles swept after a copy
  localparam int      QUIET_LIMIT       = 200;                 // clk_fab cycles a clear may stay pending

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic core_reset;
  logic fab_enable = 1'b0;
  logic fab_clear_pending = 1'b0;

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
  logic        core_counter_clear;
  logic        fab_clear_fall;
  logic        fab_clear_done;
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
    .core_counter_clear (core_counter_clear),
    .clk_fab            (clk_fab),
    .rst_fab_n          (rst_fab_n),
    .fab_enable         (fab_enable),
    .fab_clear_pending  (fab_clear_pending),
    .fab_clear_fall     (fab_clear_fall),
    .fab_clear_done     (fab_clear_done),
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
  int      phase_carrying [3][8];
  bit      carrying_sweep = 1'b0;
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
  bit enable_traffic = 1'b1;

  initial begin
    forever begin
      repeat ($urandom_range(10, 40)) @(posedge clk_fab);
      #(100);
      if (enable_traffic) begin
        fab_enable = ~fab_enable;
        enable_change = $realtime;
      end
    end
  end

  // REGISTER BLOCK MODEL
  // The pending clear is driven as the register block holds it. With regs_enable set, fab_enable is
  // driven as the register block sends it, so a rise in a clearing write waits for the clear edge.
  bit       write_next = 1'b0;     // a CTRL write ends its data phase at the next clk_fab edge
  bit [1:0] write_data;
  bit       write_at_fall = 1'b0;  // place the next write at the edge of fab_clear_fall
  bit [1:0] fall_data;
  bit       regs_enable = 1'b0;
  bit       ctrl_enable = 1'b0;
  bit       random_clears = 1'b0;

  // CLEAR BOOKKEEPING
  // A period runs from the write that sets the pending clear to the edge at which it falls.
  bit      period_active = 1'b0;
  realtime period_write;
  realtime bound_start;
  int      period_fab_edge;
  bit      lower_started;
  int      lower_edges;
  int      period_clear_edges;
  bit      period_core_reset;
  bit      clear_edge_seen;
  bit      copied_since_clear;
  realtime last_clear_edge = -1.0e9;
  bit      edge_bound_failed;
  bit      fall_bound_failed;
  bit      late_allowed = 1'b0;
  realtime fab_reset_start = -1.0e9;
  int      ended_clear_edges;
  bit      ended_core_reset;
  bit      fab_reset_before = 1'b0;
  bit      in_core_reset = 1'b1;
  bit      clear_checks = 1'b0;
  realtime carried_change = -1.0e9;
  int      model_fab_edges = 0;
  bit      enable_watch = 1'b0;
  realtime enable_write;

  int      count_clears = 0;
  int      count_merged = 0;
  int      count_set_at_fall = 0;
  int      count_falls = 0;
  int      count_clear_edges = 0;
  int      count_late_clears = 0;
  int      count_cut_clears = 0;
  int      count_double_clears = 0;
  int      count_carried_rounds = 0;
  int      count_enable_rises = 0;
  realtime max_clear_edge = 0.0;
  realtime min_clear_edge = 1.0e9;
  realtime max_clear_fall = 0.0;
  realtime max_enable = 0.0;
  realtime max_release = 0.0;

  task automatic start_period();
    period_active      = 1'b1;
    period_write       = $realtime;
    bound_start        = $realtime;
    period_fab_edge    = model_fab_edges;
    lower_started      = 1'b0;
    lower_edges        = 0;
    period_clear_edges = 0;
    period_core_reset  = in_core_reset;
    clear_edge_seen    = 1'b0;
    copied_since_clear = 1'b0;
    edge_bound_failed  = 1'b0;
    fall_bound_failed  = 1'b0;
    count_clears++;
  endtask

  task automatic end_period();
    realtime length;
    length = $realtime - bound_start;
    if (length > max_clear_fall) begin
      max_clear_fall = length;
    end
    if (period_clear_edges == 0) begin
      fail("clear fell without a clear edge");
    end
    period_active = 1'b0;
    count_falls++;
  endtask

  always @(posedge clk_fab) begin
    bit reset_low;
    bit fall;
    bit done;
    bit copy;
    bit write;
    bit [1:0] data;
    bit clear_write;
    bit pending;
    bit raise;
    bit expect_fall;
    bit expect_done;
    bit expect_sent;
    bit hold;
    bit enable_next;
    logic request_before;
    logic sent_before;
    logic carried_before;
    logic acknowledge_before;
    reset_low          = (rst_fab_n !== 1'b1);
    fall               = fab_clear_fall;
    done               = fab_clear_done;
    copy               = (u_dut.copy === 1'b1);
    write              = write_next;
    data               = write_data;
    write_next         = 1'b0;
    pending            = fab_clear_pending;
    request_before     = u_dut.request_q;
    sent_before        = u_dut.clear_sent_q;
    carried_before     = u_dut.clear_carried_q;
    acknowledge_before = u_dut.acknowledge_q;
    model_fab_edges++;
    clear_write = write && data[1] && !reset_low;

    // FALL AND DONE, FROM THE CAPTURES SEEN
    expect_fall = copy && pending && period_active && clear_edge_seen && last_capture_time > last_clear_edge;
    expect_done = pending && period_active && clear_edge_seen && (copy || copied_since_clear);
    if (clear_checks && !reset_low) begin
      if (fall !== expect_fall) begin
        fail($sformatf("fab_clear_fall %b, expected %b", fall, expect_fall));
      end
      if (done !== expect_done) begin
        fail($sformatf("fab_clear_done %b, expected %b", done, expect_done));
      end
    end

    #(1);

    // CARRIED AND SENT FLAGS
    raise = !reset_low && request_before === 1'b0 && u_dut.request_q === 1'b1;
    expect_sent = reset_low ? 1'b0 : (raise && pending && sent_before === 1'b0) ? 1'b1
                : (copy && expect_fall) ? 1'b0 : sent_before;
    if (clear_checks) begin
      if (raise) begin
        if (u_dut.clear_carried_q !== (pending && sent_before === 1'b0)) begin
          fail($sformatf("raise loaded clear_carried_q %b with the clear %s and clear_sent_q %b",
                         u_dut.clear_carried_q, pending ? "pending" : "not pending", sent_before));
        end
        if (acknowledge_before !== 1'b0) begin
          fail("raise while the core still acknowledges");
        end
      end else if (u_dut.clear_carried_q !== carried_before) begin
        fail("clear_carried_q changed outside a raise");
      end
      if (u_dut.clear_sent_q !== expect_sent) begin
        fail($sformatf("clear_sent_q %b, expected %b", u_dut.clear_sent_q, expect_sent));
      end
    end
    if (u_dut.clear_carried_q !== carried_before) begin
      carried_change = $realtime;
    end
    if (raise && u_dut.clear_carried_q === 1'b1) begin
      count_carried_rounds++;
    end

    // PERIODS
    if (reset_low) begin
      if (!fab_reset_before) begin
        fab_reset_start = $realtime;
        late_allowed    = period_active;
        if (period_active) begin
          ended_clear_edges = period_clear_edges;
          ended_core_reset  = period_core_reset;
          count_cut_clears++;
        end
      end
      period_active = 1'b0;
    end else begin
      if (period_active && model_fab_edges == period_fab_edge + 1) begin
        lower_started = 1'b1;
      end
      if (copy && period_active && clear_edge_seen && !copied_since_clear) begin
        if ($realtime - last_clear_edge > max_release) begin
          max_release = $realtime - last_clear_edge;
        end
        if ($realtime - last_clear_edge > RELEASE_LIMIT + MARGIN) begin
          fail($sformatf("copy of the carrying round %0.3f ns after its clear edge", ($realtime - last_clear_edge) / 1000.0));
        end
        copied_since_clear = 1'b1;
      end
      if (clear_write && pending && !fall) begin
        count_merged++;
      end else if (clear_write) begin
        if (fall) begin
          end_period();
          count_set_at_fall++;
        end
        start_period();
      end else if (fall && pending) begin
        end_period();
      end
    end
    fab_reset_before = reset_low;

    // REGISTER BLOCK
    hold = (clear_write && (!pending || fall)) || (pending && !fall && !done);
    enable_next = reset_low ? 1'b0 : (write ? data[0] : ctrl_enable);
    if (reset_low) begin
      fab_clear_pending = 1'b0;
    end else begin
      fab_clear_pending = clear_write || (pending && !fall);
    end
    if (regs_enable) begin
      if (enable_next && clear_write && hold && !fab_enable) begin
        enable_watch = 1'b1;
        enable_write = $realtime;
      end
      if (!enable_next) begin
        enable_watch = 1'b0;
      end
      ctrl_enable = enable_next;
      if ((enable_next && (fab_enable || !hold)) !== fab_enable) begin
        fab_enable    = enable_next && (fab_enable || !hold);
        enable_change = $realtime;
      end
    end

    // WRITE AT THE FALL
    #(200);
    if (write_at_fall && fab_clear_fall === 1'b1) begin
      write_at_fall = 1'b0;
      write_next    = 1'b1;
      write_data    = fall_data;
    end
  end

  // CLEAR EDGES, CLK_CORE
  always @(posedge clk_core) begin
    logic clear;
    logic capture;
    logic carried;
    logic reset_sampled;
    logic release_sampled;
    clear           = core_counter_clear;
    capture         = u_dut.capture;
    carried         = u_dut.clear_carried_q;
    reset_sampled   = core_reset;
    release_sampled = rst_core_n;

    if (reset_sampled === 1'b1 && period_active) begin
      period_core_reset = 1'b1;
    end
    if (period_active && lower_started) begin
      lower_edges++;
    end

    if (clear_checks) begin
      if (clear !== (capture === 1'b1 && carried === 1'b1)) begin
        fail($sformatf("core_counter_clear %b with capture %b and clear_carried_q %b", clear, capture, carried));
      end
      if (capture === 1'b1 && $realtime - carried_change < CORE_PERIOD - MARGIN) begin
        fail($sformatf("capture %0.3f ns after clear_carried_q changed", ($realtime - carried_change) / 1000.0));
      end
    end

    if (clear_checks && clear === 1'b1) begin
      count_clear_edges++;
      if (period_active) begin
        if (lower_edges < 3) begin
          fail($sformatf("clear edge at clk_core edge %0d after the first clk_fab edge after the write", lower_edges));
        end
        if (period_clear_edges == 0) begin
          if ($realtime - bound_start > max_clear_edge) max_clear_edge = $realtime - bound_start;
          if ($realtime - period_write < min_clear_edge) min_clear_edge = $realtime - period_write;
        end
        period_clear_edges++;
        if (period_clear_edges > (period_core_reset ? 2 : 1)) begin
          fail($sformatf("clear performed %0d times for one write", period_clear_edges));
        end
        if (period_clear_edges == 2) begin
          count_double_clears++;
        end
        clear_edge_seen    = 1'b1;
        copied_since_clear = 1'b0;
        last_clear_edge    = $realtime;
      end else if (late_allowed && $realtime - fab_reset_start <= LATE_CLEAR_LIMIT + MARGIN) begin
        late_allowed = 1'b0;
        count_late_clears++;
        if (ended_clear_edges > 0 && !ended_core_reset) begin
          fail("clear performed again after a fabric reset");
        end
      end else begin
        fail("clear edge with no clear pending");
      end
    end

    // CORE RELEASE
    if (release_sampled === 1'b1 && in_core_reset) begin
      in_core_reset = 1'b0;
      if (period_active && $realtime > bound_start) begin
        bound_start = $realtime;
      end
    end else if (release_sampled !== 1'b1) begin
      in_core_reset = 1'b1;
    end

    // BOUNDS FROM THE WRITE
    if (clear_checks && period_active && !in_core_reset) begin
      if (!clear_edge_seen && !edge_bound_failed && $realtime - bound_start > CLEAR_EDGE_LIMIT + MARGIN) begin
        fail("no clear edge within 12 clk_core and 8 clk_fab cycles");
        edge_bound_failed = 1'b1;
      end
      if (!fall_bound_failed && $realtime - bound_start > CLEAR_FALL_LIMIT + MARGIN) begin
        fail("clear still pending after 20 clk_core and 20 clk_fab cycles");
        fall_bound_failed = 1'b1;
      end
    end

    // ENABLE OF A CLEARING WRITE
    #(2);
    if (enable_watch && core_enable === 1'b1) begin
      realtime delay;
      delay = $realtime - 2.0 - enable_write;
      enable_watch = 1'b0;
      count_enable_rises++;
      if (delay > max_enable) begin
        max_enable = delay;
      end
      if (!(last_clear_edge > enable_write && last_clear_edge < $realtime - 2.0)) begin
        fail("enable reached the core before the clear edge");
      end
      if (delay > ENABLE_LIMIT + MARGIN) begin
        fail($sformatf("enable of a clearing write reached the core after %0.3f ns", delay / 1000.0));
      end
    end
  end

  // RANDOM CLEARS
  initial begin
    forever begin
      repeat ($urandom_range(5, 60)) @(posedge clk_fab);
      #(200);
      if (random_clears) begin
        write_next = 1'b1;
        write_data = {1'b1, 1'($urandom)};
      end
    end
  end

  // Both tasks return just after a clk_fab edge, once the model has taken that edge.
  task automatic write_ctrl(input bit [1:0] data);
    @(posedge clk_fab);
    #(300);
    write_next = 1'b1;
    write_data = data;
    @(posedge clk_fab);
    #(2);
  endtask

  task automatic wait_quiet();
    int cycles;
    cycles = 0;
    while ((fab_clear_pending !== 1'b0 || write_next || write_at_fall) && cycles < QUIET_LIMIT) begin
      @(posedge clk_fab);
      #(2);
      cycles++;
    end
    if (cycles == QUIET_LIMIT) begin
      fail("clear never fell");
      write_at_fall = 1'b0;
    end
    @(posedge clk_fab);
  endtask

  // Returns just after the clk_fab edge of the raise that carries the clear.
  task automatic wait_carrying_raise();
    int cycles;
    cycles = 0;
    while (u_dut.clear_sent_q !== 1'b1 && cycles < QUIET_LIMIT) begin
      @(posedge clk_fab);
      #(1);
      cycles++;
    end
    if (cycles == QUIET_LIMIT) begin
      fail("no raise carried the clear");
    end
  endtask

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
      if (carrying_sweep) begin
        phase_carrying[kind][phase]++;
      end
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
    clear_checks  = 1'b1;
    random_clears = 1'b1;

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

    // CLEARS
    // The register block model now drives the enable, so that a rise in a clearing write waits.
    random_clears = 1'b0;
    wait_quiet();
    enable_traffic = 1'b0;
    regs_enable    = 1'b1;
    write_ctrl(2'b00);
    wait_quiet();

    // A clear, and CTRL = 0x3 from disabled, written at every clk_fab cycle of two rounds after a copy.
    for (int offset = 0; offset < CLEAR_OFFSETS; offset++) begin
      for (int data = 2; data <= 3; data++) begin
        write_ctrl(2'b00);
        repeat (2) @(posedge clk_fab);
        wait_for_copy();
        repeat (offset) @(posedge clk_fab);
        write_ctrl(2'(data));
        wait_quiet();
      end
    end

    // A second clear written 1 to 30 clk_fab cycles behind the first.
    for (int gap = 1; gap <= 30; gap++) begin
      write_ctrl(2'b10);
      repeat (gap - 1) @(posedge clk_fab);
      write_ctrl(2'b10);
      wait_quiet();
    end

    // A clear, and CTRL = 0x3 from disabled, written at the edge at which the pending clear falls.
    for (int n = 0; n < 8; n++) begin
      write_ctrl(2'b00);
      repeat (2) @(posedge clk_fab);
      write_ctrl(2'b10);
      fall_data     = (n % 2 == 0) ? 2'b10 : 2'b11;
      write_at_fall = 1'b1;
      wait_quiet();
    end

    // Each reset, and both, started in every clk_core cycle from the raise that carries a clear.
    write_ctrl(2'b00);
    carrying_sweep = 1'b1;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        wait_quiet();
        write_ctrl(2'b10);
        wait_carrying_raise();
        repeat (step) @(posedge clk_core);
        next_core_cycle();
        reset_event(kind, CORE_RESET_CYCLES, FAB_RESET_CYCLES, 0);
      end
    end
    carrying_sweep = 1'b0;

    // A core reset sampled at the clear edge itself, so that the acknowledge may drop unseen.
    for (int n = 0; n < 16; n++) begin
      wait_quiet();
      write_ctrl(2'b10);
      wait_carrying_raise();
      while (u_dut.request_sync !== 1'b1) begin
        @(posedge clk_core);
      end
      #(100);
      reset_event(0, CORE_RESET_CYCLES, FAB_RESET_CYCLES, 0);
    end
    wait_quiet();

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
    for (int kind = 0; kind < 3; kind++) begin
      string line;
      line = $sformatf("%s from a carrying raise, phases", kind_name[kind]);
      for (int phase = 0; phase < 8; phase++) begin
        line = {line, $sformatf(" %0d", phase_carrying[kind][phase])};
        if (phase_carrying[kind][phase] == 0) begin
          fail($sformatf("%s never met handshake phase %0d of a carrying round", kind_name[kind], phase));
        end
      end
      $display("mfe_status_sync_tb: %s", line);
    end
    if (count_clears == 0 || count_merged == 0 || count_set_at_fall == 0 || count_falls == 0 || count_enable_rises == 0) begin
      fail("a clear, a merged clear, a set at the fall, a fall or a held enable never met");
    end
    if (count_cut_clears == 0 || count_late_clears == 0 || count_double_clears == 0) begin
      fail("a clear cut by a fabric reset, a clear edge after one or a clear performed again after a core reset never met");
    end
    $display("mfe_status_sync_tb: %0d clears, %0d merged, %0d set at the fall, %0d falls, %0d clear edges in %0d carrying rounds",
             count_clears, count_merged, count_set_at_fall, count_falls, count_clear_edges, count_carried_rounds);
    $display("mfe_status_sync_tb: %0d clears cut by a fabric reset, %0d clear edges after one, %0d clears performed again after a core reset",
             count_cut_clears, count_late_clears, count_double_clears);
    $display("mfe_status_sync_tb: clear edge %0.3f to %0.3f ns after the write, copy %0.3f ns after it, fall at most %0.3f ns, %0d held rises, enable at most %0.3f ns",
             min_clear_edge / 1000.0, max_clear_edge / 1000.0, max_release / 1000.0, max_clear_fall / 1000.0,
             count_enable_rises, max_enable / 1000.0);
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
