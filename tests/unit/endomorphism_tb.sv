module endomorphism_tb;
  import mfe_pkg::*;

  localparam int BELOW_COUNT = 2000;
  localparam int WIDE_COUNT  = 200;
  localparam int ABORT_COUNT = 60;
  localparam int CYCLE_LIMIT = 2_000_000;

  localparam logic [255:0] ALL_ONES = '1;

  // CLOCK AND GATE
  logic         clk_free = 1'b0;
  logic         gate_open;
  logic         clk;
  logic         reset;
  logic         start;
  logic [255:0] operand;
  logic         busy;
  logic         done;
  logic [255:0] result;

  always #5 clk_free = ~clk_free;

  // The gate mirrors the parent's enable, so the engine sees no edge while it is idle.
  always_latch begin
    if (!clk_free) begin
      gate_open = busy | start | reset;
    end
  end

  assign clk = clk_free & gate_open;

  mfe_endomorphism u_dut (
    .clk     (clk),
    .reset   (reset),
    .start   (start),
    .operand (operand),
    .busy    (busy),
    .done    (done),
    .result  (result)
  );

  // REFERENCE
  function automatic logic [255:0] reference(logic [255:0] x);
    logic [511:0] product;
    product = 512'(x) * 512'(BETA);
    return 256'(product % 512'(FIELD_P));
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  function automatic logic [255:0] random_below_p();
    logic [255:0] word;
    do begin
      word = random_word() >> 2;
    end while (word >= FIELD_P);
    return word;
  endfunction

  function automatic int random_gap();
    int draw;
    draw = $urandom_range(0, 99);
    if (draw < 35) begin
      return 0;
    end
    if (draw < 55) begin
      return 1;
    end
    if (draw < 90) begin
      return $urandom_range(2, 12);
    end
    return $urandom_range(20, 150);
  endfunction

  // OPERATION LIST
  typedef enum logic [1:0] {
    KIND_CORNER,
    KIND_BELOW,
    KIND_WIDE,
    KIND_ABORT
  } kind_t;

  logic [255:0] operations [$];
  kind_t        kinds [$];

  task automatic build_list();
    logic [255:0] corners [$];
    int           position;
    corners.push_back(256'd0);
    corners.push_back(256'd1);
    corners.push_back(FIELD_P - 256'd1);
    corners.push_back(FIELD_P);
    corners.push_back(FIELD_P + 256'd1);
    corners.push_back((FIELD_P << 1) - 256'd1);
    corners.push_back(256'd1 << 255);
    corners.push_back(ALL_ONES);
    foreach (corners[i]) begin
      operations.push_back(corners[i]);
      kinds.push_back(KIND_CORNER);
    end
    for (int i = 0; i < BELOW_COUNT + WIDE_COUNT + ABORT_COUNT; i++) begin
      position = $urandom_range(corners.size(), operations.size());
      if (i < BELOW_COUNT) begin
        operations.insert(position, random_below_p());
        kinds.insert(position, KIND_BELOW);
      end else if (i < BELOW_COUNT + WIDE_COUNT) begin
        operations.insert(position, random_word());
        kinds.insert(position, KIND_WIDE);
      end else begin
        operations.insert(position, random_word());
        kinds.insert(position, KIND_ABORT);
      end
    end
  endtask

  // STIMULUS AND CHECKS
  // Inputs change and outputs are sampled at the falling edge, half a cycle from the engine's
  // edges, so the gated clock cannot race the bench.
  int           cycle;
  int           index;
  int           idle_left;
  int           reset_left;
  bit           pending;
  int           start_cycle;
  int           due_cycle;
  int           abort_cycle;
  kind_t        current_kind;
  logic [255:0] current_operand;
  logic [255:0] expected;
  int           checked [4];
  int           aborted;
  int           back_to_back;
  int           stopped_cycles;
  int           seed;

  always @(posedge clk_free) begin
    if (!gate_open) begin
      stopped_cycles++;
    end
  end

  task automatic fail(string message);
    $fatal(1, "endomorphism_tb: cycle %0d, w = %0d: %s", cycle, DIGIT_WIDTH, message);
  endtask

  task automatic check_outputs();
    if ($isunknown({busy, done})) begin
      fail("busy or done unknown");
    end
    if (busy !== pending) begin
      fail($sformatf("busy is %b, expected %b (start at cycle %0d)", busy, pending, start_cycle));
    end
    if (pending && cycle == due_cycle) begin
      if (done !== 1'b1) begin
        fail($sformatf("no done %0d cycles after the start", ENDO_CYCLES));
      end
      if (result !== expected) begin
        fail($sformatf("x = %h gives %h, expected %h", current_operand, result, expected));
      end
      checked[current_kind]++;
      pending = 1'b0;
      idle_left = random_gap();
    end else if (done !== 1'b0) begin
      fail($sformatf("done outside its cycle (start at cycle %0d)", start_cycle));
    end
  endtask

  task automatic drive_inputs();
    start = 1'b0;
    operand = 'x;
    reset = 1'b0;
    if (reset_left > 0) begin
      reset = 1'b1;
      reset_left--;
      return;
    end
    if (abort_cycle == cycle) begin
      reset = 1'b1;
      reset_left = $urandom_range(0, 2);
      pending = 1'b0;
      abort_cycle = -1;
      aborted++;
      idle_left = $urandom_range(0, 3);
      return;
    end
    if (pending || index == operations.size()) begin
      return;
    end
    if (idle_left > 0) begin
      idle_left--;
      return;
    end
    if (cycle == due_cycle) begin
      back_to_back++;
    end
    current_operand = operations[index];
    current_kind = kinds[index];
    index++;
    expected = reference(current_operand);
    start = 1'b1;
    operand = current_operand;
    pending = 1'b1;
    start_cycle = cycle;
    due_cycle = cycle + ENDO_CYCLES;
    abort_cycle = (current_kind == KIND_ABORT) ? cycle + $urandom_range(1, ENDO_CYCLES) : -1;
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    build_list();

    reset = 1'b1;
    start = 1'b0;
    operand = '0;
    cycle = 0;
    index = 0;
    idle_left = 2;
    reset_left = 0;
    pending = 1'b0;
    due_cycle = -1;
    abort_cycle = -1;
    checked = '{default: 0};
    aborted = 0;
    back_to_back = 0;
    stopped_cycles = 0;

    repeat (3) @(negedge clk_free);
    reset = 1'b0;

    while (index < operations.size() || pending || reset_left > 0) begin
      @(negedge clk_free);
      cycle++;
      check_outputs();
      drive_inputs();
      if (cycle > CYCLE_LIMIT) begin
        fail("time-out");
      end
    end

    // IDLE AFTER THE LAST OPERATION
    repeat (20) begin
      @(negedge clk_free);
      cycle++;
      check_outputs();
      drive_inputs();
    end

    if (checked[KIND_BELOW] != BELOW_COUNT || checked[KIND_WIDE] != WIDE_COUNT
        || checked[KIND_CORNER] != 8) begin
      fail($sformatf("checked %0d below p, %0d wide, %0d corner results", checked[KIND_BELOW],
                     checked[KIND_WIDE], checked[KIND_CORNER]));
    end
    if (aborted == 0 || back_to_back == 0 || stopped_cycles == 0) begin
      fail($sformatf("%0d resets, %0d back-to-back starts, %0d stopped cycles", aborted,
                     back_to_back, stopped_cycles));
    end
    $display("endomorphism_tb: PASS at w = %0d, %0d below p, %0d wide, %0d corner results, %0d resets in operation, %0d starts in the done cycle, %0d of %0d cycles with the clock stopped",
             DIGIT_WIDTH, checked[KIND_BELOW], checked[KIND_WIDE], checked[KIND_CORNER], aborted,
             back_to_back, stopped_cycles, cycle);
    $finish;
  end

endmodule
