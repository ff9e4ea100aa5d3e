`timescale 1ps/1fs

module mfe_sequencer_counters_tb;

  import mfe_pkg::*;

  localparam realtime CORE_PERIOD = 888.889;
  localparam realtime DRIVE_DELAY = 100.0;   // inputs and deposits change this long after a rising edge
  localparam int      RESET_EDGES = 4;
  localparam int      START_WAIT  = PAIR_LATENCY + 20;

  // Each value is one below a carry into bit 7, 15, 27 or 31.
  localparam logic [31:0] BOUNDARIES [4] = '{32'h0000_007f, 32'h0000_7fff, 32'h07ff_ffff, 32'h7fff_ffff};

  typedef enum int {RANGE_ERRORS, PAIRS_IN, PAIRS_OUT} counter_t;

  string counter_names [3] = '{"range_errors", "pairs_in", "pairs_out"};

  // DUT
  logic                 clk = 1'b0;
  logic                 reset = 1'b1;
  logic                 k_accepted = 1'b0;
  logic                 y_accepted = 1'b0;
  logic                 range_error = 1'b0;
  logic                 counter_clear = 1'b0;
  logic                 pair_sent = 1'b0;
  logic                 output_start;
  logic [31:0]          pairs_in;
  logic [31:0]          pairs_out;
  logic [31:0]          range_errors;

  mfe_sequencer u_dut (
    .clk                       (clk),
    .reset                     (reset),
    .k_accepted                (k_accepted),
    .y_accepted                (y_accepted),
    .y_slot                    ('0),
    .range_error               (range_error),
    .counter_clear             (counter_clear),
    .fill_slot                 (),
    .slot_open                 (),
    .k_read                    (),
    .k_read_slot               (),
    .x_read                    (),
    .x_read_slot               (),
    .decompose_start           (),
    .decompose_busy            (1'b0),
    .decompose_done            (1'b0),
    .d_write                   (),
    .d_write_slot              (),
    .endomorphism_start        (),
    .endomorphism_busy         (1'b0),
    .endomorphism_done         (1'b0),
    .e_write                   (),
    .e_write_slot              (),
    .output_ready              (1'b1),
    .output_busy               (1'b0),
    .pair_sent                 (pair_sent),
    .output_start              (output_start),
    .output_slot               (),
    .decompose_clock_enable    (),
    .endomorphism_clock_enable (),
    .output_clock_enable       (),
    .level                     (),
    .pairs_in                  (pairs_in),
    .pairs_out                 (pairs_out),
    .range_errors              (range_errors),
    .idle                      ()
  );

  always #(CORE_PERIOD / 2) clk = ~clk;

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void report(string name, bit ok, string detail);
    if (ok) begin
      passed++;
      $display("check %s: pass, %s", name, detail);
    end else begin
      failed++;
      $display("FAIL check %s: %s", name, detail);
    end
  endfunction

  // DEPOSITS AND READS
  task automatic deposit(counter_t counter, logic [31:0] value, output logic [31:0] seen);
    case (counter)
      RANGE_ERRORS: u_dut.range_errors_q = value;
      PAIRS_IN:     u_dut.pairs_in_q = value;
      default:      u_dut.pairs_out_q = value;
    endcase
    #(1.0);
    seen = port(counter);
  endtask

  function automatic logic [31:0] port(counter_t counter);
    case (counter)
      RANGE_ERRORS: return range_errors;
      PAIRS_IN:     return pairs_in;
      default:      return pairs_out;
    endcase
  endfunction

  function automatic void check_count(counter_t counter, logic [31:0] start, logic [31:0] seen, bit clear,
                                      bit started = 1'b1);
    logic [31:0] expected;
    string name;
    string detail;
    expected = clear ? 32'd1 : start + 32'd1;
    name = clear ? $sformatf("%s cleared with an event", counter_names[counter]) :
                   $sformatf("%s from %h", counter_names[counter], start);
    detail = $sformatf("deposited %h, read back %h, %h after one event, expected %h", start, seen, port(counter),
                       expected);
    if (!started) begin
      detail = {detail, ", the output never started"};
    end
    report(name, started && seen == start && port(counter) == expected, detail);
  endfunction

  task automatic step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // ONE RANGE ERROR
  task automatic range_run(logic [31:0] start, bit clear);
    logic [31:0] seen;
    deposit(RANGE_ERRORS, start, seen);
    range_error = 1'b1;
    counter_clear = clear;
    step();
    range_error = 1'b0;
    counter_clear = 1'b0;
    check_count(RANGE_ERRORS, start, seen, clear);
  endtask

  // ONE PAIR IN AND OUT
  // The k beat keeps the buffer level at or above the due count, which an assertion in the sequencer requires.
  task automatic pair_run(logic [31:0] start, bit clear);
    logic [31:0] seen;
    int waited;
    k_accepted = 1'b1;
    step();
    k_accepted = 1'b0;
    step();

    deposit(PAIRS_IN, start, seen);
    y_accepted = 1'b1;
    counter_clear = clear;
    step();
    y_accepted = 1'b0;
    counter_clear = 1'b0;
    check_count(PAIRS_IN, start, seen, clear);

    waited = 0;
    while (output_start !== 1'b1 && waited < START_WAIT) begin
      step();
      waited++;
    end
    step();

    // pairs_out counts a beat 3 one edge after the port reports it.
    deposit(PAIRS_OUT, start, seen);
    pair_sent = 1'b1;
    step();
    pair_sent = 1'b0;
    counter_clear = clear;
    step();
    counter_clear = 1'b0;
    check_count(PAIRS_OUT, start, seen, clear, waited < START_WAIT);
  endtask

  // WATCHDOG
  initial begin
    #(2000.0 * CORE_PERIOD);
    $display("FAIL mfe_sequencer_counters_tb: time-out");
    $fatal(1);
  end

  // RUN
  initial begin
    logic [31:0] seen [3];

    repeat (RESET_EDGES) step();
    reset = 1'b0;
    step();
    report("reset", range_errors == '0 && pairs_in == '0 && pairs_out == '0,
           $sformatf("range_errors %h, pairs_in %h, pairs_out %h", range_errors, pairs_in, pairs_out));

    // CARRIES
    foreach (BOUNDARIES[i]) begin
      range_run(BOUNDARIES[i], 1'b0);
    end
    foreach (BOUNDARIES[i]) begin
      pair_run(BOUNDARIES[i], 1'b0);
    end

    // CLEAR
    range_run(BOUNDARIES[2], 1'b1);
    pair_run(BOUNDARIES[2], 1'b1);
    for (int c = 0; c < 3; c++) begin
      deposit(counter_t'(c), BOUNDARIES[3], seen[c]);
    end
    counter_clear = 1'b1;
    step();
    counter_clear = 1'b0;
    for (int c = 0; c < 3; c++) begin
      report($sformatf("%s cleared without an event", counter_names[c]),
             seen[c] == BOUNDARIES[3] && port(counter_t'(c)) == '0,
             $sformatf("deposited %h, read back %h, %h after the clear", BOUNDARIES[3], seen[c],
                       port(counter_t'(c))));
    end

    $display("mfe_sequencer_counters_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
