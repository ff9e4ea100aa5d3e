// Unit testbench of mfe_decompose against the arithmetic of the interface specification.
module decompose_tb;
  import mfe_pkg::*;

  // CONSTANTS OF THE SPECIFICATION
  localparam logic [255:0] R  = 256'h30644e72e131a029b85045b68181585d2833e84879b9709143e1f593f0000001;
  localparam logic [255:0] A1 = 256'h89d3256894d213e3;
  localparam logic [255:0] A2 = 256'h6f4d8248eeb859fd0be4e1541221250b;
  localparam logic [255:0] B1 = 256'h6f4d8248eeb859fc8211bbeb7d4f1128;
  localparam logic [255:0] G1 = 256'h2d91d232ec7e0b3d7;
  localparam logic [255:0] G2 = 256'h24ccef014a773d2cf7a7bd9d4391eb18e;

  localparam int RANDOM_BELOW_R = 2000;
  localparam int RANDOM_WIDE    = 200;
  localparam int RESET_TRIALS   = 60;

  // REFERENCE
  function automatic logic [127:0] half_word(logic [511:0] value);
    logic [127:0] v;
    logic [127:0] magnitude;
    v = value[127:0];
    magnitude = v[127] ? 128'((513'(1) << 128) - 513'(v)) : v;
    return {v[127], magnitude[126:0]};
  endfunction

  function automatic logic [255:0] reference(logic [255:0] k);
    logic [511:0] c1;
    logic [511:0] c2;
    logic [511:0] v1;
    logic [511:0] v2;
    c1 = (512'(k) * 512'(G1) + (512'(1) << 255)) >> 256;
    c2 = (512'(k) * 512'(G2) + (512'(1) << 255)) >> 256;
    v1 = 512'(k) - c1 * 512'(A1) - c2 * 512'(A2);
    v2 = c1 * 512'(B1) - c2 * 512'(A1);
    return {half_word(v2), half_word(v1)};
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i+:32] = $urandom();
    end
    return word;
  endfunction

  function automatic logic [255:0] random_below_r();
    logic [255:0] word;
    do begin
      word = random_word() & {2'b00, {254{1'b1}}};
    end while (word >= R);
    return word;
  endfunction

  // CLOCK AND GATE
  logic         clk_free;
  logic         gate_latch;
  logic         gate_force;
  logic         clk;
  logic         reset;
  logic         start;
  logic [255:0] operand;
  logic         busy;
  logic         done;
  logic [255:0] result;

  initial clk_free = 1'b0;
  always #5 clk_free = ~clk_free;

  // The gate opens as the parent opens it, and sometimes also while idle.
  always_latch begin
    if (!clk_free) begin
      gate_latch = busy | start | reset | gate_force;
    end
  end

  assign clk = clk_free & gate_latch;

  mfe_decompose dut (
    .clk     (clk),
    .reset   (reset),
    .start   (start),
    .operand (operand),
    .busy    (busy),
    .done    (done),
    .result  (result)
  );

  int cycles;

  initial cycles = dut.CYCLES;

  // SCOREBOARD
  int           cycle;
  int           start_cycle;
  logic         pending;
  logic [255:0] expected;
  int           errors;
  int           results_checked;
  int           results_expected;
  int           stopped_cycles;
  int           forced_cycles;

  initial begin
    cycle            = 0;
    pending          = 1'b0;
    errors           = 0;
    results_checked  = 0;
    results_expected = 0;
    stopped_cycles   = 0;
    forced_cycles    = 0;
  end

  always @(posedge clk_free) begin
    cycle <= cycle + 1;
    if (reset) begin
      pending <= 1'b0;
    end else if (start) begin
      pending     <= 1'b1;
      start_cycle <= cycle;
      expected    <= reference(operand);
    end else if (pending && cycle == start_cycle + cycles) begin
      pending <= 1'b0;
    end
  end

  always @(negedge clk_free) begin
    if (!busy && !start && !reset) begin
      if (gate_force) begin
        forced_cycles++;
      end else begin
        stopped_cycles++;
      end
    end
    if (cycle > 2) begin
      logic window;
      logic due;
      window = pending && cycle > start_cycle && cycle <= start_cycle + cycles;
      due    = pending && cycle == start_cycle + cycles;
      if (busy !== window) begin
        $error("cycle %0d: busy %b, expected %b", cycle, busy, window);
        errors++;
      end
      if (done !== due) begin
        $error("cycle %0d: done %b, expected %b", cycle, done, due);
        errors++;
      end
      if (due) begin
        results_checked++;
        if (result !== expected) begin
          $error("cycle %0d: result %h, expected %h", cycle, result, expected);
          errors++;
        end
      end
    end
  end

  // STIMULUS
  task automatic idle(int count);
    repeat (count) @(negedge clk_free);
  endtask

  task automatic issue(logic [255:0] k);
    start   = 1'b1;
    operand = k;
    @(negedge clk_free);
    start   = 1'b0;
    operand = random_word();
  endtask

  // Wait for the done cycle, then start the next operation in it or later.
  task automatic finish_with_gap();
    int gap;
    int choice;
    choice = $urandom_range(9);
    gap = choice < 4 ? 0 : choice < 7 ? $urandom_range(3, 1) : $urandom_range(40, 4);
    while (cycle < start_cycle + cycles) begin
      @(negedge clk_free);
    end
    if (gap > 0) begin
      gate_force = $urandom_range(3) == 0;
      idle(gap);
      gate_force = 1'b0;
    end
  endtask

  task automatic run(logic [255:0] k);
    issue(k);
    results_expected++;
    finish_with_gap();
  endtask

  // An offset of one less than the cycle count puts the reset in the done cycle.
  task automatic reset_during_operation();
    int offset;
    issue(random_below_r());
    offset = $urandom_range(cycles, 0);
    if (offset >= cycles - 1) begin
      results_expected++;
    end
    idle(offset);
    reset = 1'b1;
    idle($urandom_range(3, 1));
    reset = 1'b0;
    idle($urandom_range(2));
  endtask

  logic [255:0] corners [7];

  initial begin
    corners[0] = '0;
    corners[1] = 256'd1;
    corners[2] = R - 1;
    corners[3] = R;
    corners[4] = '1;
    corners[5] = R + 1;
    corners[6] = 256'd1 << 255;

    reset      = 1'b1;
    start      = 1'b0;
    gate_force = 1'b0;
    operand    = '0;
    idle(4);
    reset = 1'b0;
    idle(2);

    if (cycles > ENDO_CYCLES) begin
      $error("cycle count %0d exceeds ENDO_CYCLES %0d", cycles, ENDO_CYCLES);
      errors++;
    end

    foreach (corners[i]) begin
      run(corners[i]);
    end
    for (int i = 0; i < RANDOM_BELOW_R; i++) begin
      run(random_below_r());
    end
    for (int i = 0; i < RANDOM_WIDE; i++) begin
      run(random_word());
    end

    for (int i = 0; i < RESET_TRIALS; i++) begin
      reset_during_operation();
      if ($urandom_range(1)) begin
        issue(random_below_r());
        reset = 1'b1;
        idle(1);
        reset = 1'b0;
        idle(1);
      end
      run(random_below_r());
    end

    // Reset in the same cycle as a start.
    start   = 1'b1;
    reset   = 1'b1;
    operand = random_word();
    idle(1);
    start = 1'b0;
    reset = 1'b0;
    idle(3);
    run(corners[2]);
    idle(cycles);

    if (results_checked != results_expected) begin
      $error("%0d results checked, %0d expected", results_checked, results_expected);
      errors++;
    end
    if (stopped_cycles < 1000 || forced_cycles < 100) begin
      $error("idle cycles: %0d with the clock stopped, %0d with it running", stopped_cycles, forced_cycles);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors, digit width %0d", errors, DIGIT_WIDTH);
    end
    $display("PASS: %0d results, digit width %0d, %0d cycles", results_checked, DIGIT_WIDTH, cycles);
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    #((RANDOM_BELOW_R + RANDOM_WIDE + 2 * RESET_TRIALS + 20) * (cycles + 45) * 10);
    $fatal(1, "FAIL: time-out");
  end

endmodule
