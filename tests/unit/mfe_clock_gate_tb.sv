`timescale 1ps/1fs

module mfe_clock_gate_tb;

  localparam realtime CORE_PERIOD = 888.889;
  localparam int      CYCLES = 3000;
  localparam realtime EDGE_GUARD = 20.0;   // stimulus keeps this far from clock edges

  logic    clk = 1'b0;
  logic    enable = 1'b0;
  logic    test_enable = 1'b0;
  logic    gated_clk;
  realtime clk_change_time = 0.0;
  bit      trace;
  int      passed = 0;
  int      failed = 0;
  int      cycle = 0;
  int      gated_rises = 0;
  int      glitches = 0;
  bit [31:0] signature = 32'h0;
  bit [31:0] state = 32'h1234_5678;
  bit        flop_mode = 1'b1;

  mfe_clock_gate u_dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // CLOCK
  // The change time is taken before the edge so that the glitch check needs no ordering of processes.
  always begin
    #(CORE_PERIOD / 2);
    clk_change_time = $realtime;
    clk = ~clk;
  end

  // STIMULUS, SIMULATOR-INDEPENDENT
  function automatic bit [31:0] next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic fail(input string what);
    failed++;
    $display("FAIL %0.3f ns: %s", $realtime / 1000.0, what);
  endtask

  // Enable from a flop on the ungated clock, as the parents drive it.
  always @(posedge clk) begin
    if (flop_mode) begin
      enable <= next_random() % 3 != 0;
    end
  end

  // Enable and test enable at random times, also while the clock is high.
  initial begin
    wait (!flop_mode);
    forever begin
      realtime delay;
      realtime phase;
      delay = real'(next_random() % 1000) * CORE_PERIOD / 700.0;
      #(delay);
      phase = $realtime - clk_change_time;
      if (phase > EDGE_GUARD && phase < CORE_PERIOD / 2 - EDGE_GUARD) begin
        if (next_random() % 5 == 0) begin
          test_enable = ~test_enable;
        end else begin
          enable = ~enable;
        end
      end
    end
  end

  // GATED CLOCK CHECKS
  always @(gated_clk) begin
    if ($realtime != clk_change_time || gated_clk === 1'bx) begin
      glitches++;
      fail($sformatf("gated clock changed to %b away from a clock edge", gated_clk));
    end
  end

  always @(posedge clk) begin
    logic expected;
    expected = enable | test_enable;
    cycle++;
    #(1);
    if (gated_clk !== expected) begin
      fail($sformatf("gated clock %b at the rising edge, expected %b", gated_clk, expected));
    end else begin
      passed++;
    end
    if (gated_clk === 1'b1) begin
      gated_rises++;
      signature = (signature << 1 | signature >> 31) ^ 32'(cycle);
      if (trace) begin
        $display("gated rise at cycle %0d", cycle);
      end
    end
  end

  always @(negedge clk) begin
    #(1);
    if (gated_clk !== 1'b0) begin
      fail("gated clock high in the low phase");
    end else begin
      passed++;
    end
  end

  // WATCHDOG
  initial begin
    #(100000000.0);
    $display("mfe_clock_gate_tb: time-out");
    $fatal(1);
  end

  initial begin
    trace = $test$plusargs("trace");
    repeat (CYCLES) @(posedge clk);
    flop_mode = 1'b0;
    repeat (CYCLES) @(posedge clk);
    #(CORE_PERIOD / 4);
    $display("mfe_clock_gate_tb: %0d gated rising edges in %0d cycles, signature %h, %0d glitches",
             gated_rises, cycle, signature, glitches);
    $display("mfe_clock_gate_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
