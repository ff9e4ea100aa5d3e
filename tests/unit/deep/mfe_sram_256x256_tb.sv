`timescale 1ps/1fs

module mfe_sram_256x256_tb;

  localparam realtime CORE_PERIOD   = 888.889;
  localparam realtime SHIFT_PERIOD  = 10000.0;
  localparam realtime DRIVE_DELAY   = 100.0;   // inputs change this long after a rising edge
  localparam int      SLOTS         = 256;
  localparam int      ALIAS         = 64;      // slots this far apart agree in their low six bits
  localparam int      RANDOM_CYCLES = 20000;
  localparam int      SHIFT_CYCLES  = 600;
  localparam int      SHIFT_ENTRIES = 4;
  localparam int      RESET_CYCLES  = 4;

  typedef enum {FUNC, SHIFT, RESET} mode_t;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         scan_en = 1'b0;
  logic         write = 1'b0;
  logic [7:0]   write_slot = '0;
  logic [255:0] write_data = '0;
  logic         read = 1'b0;
  logic [7:0]   read_slot = '0;
  logic         read_valid;
  logic [255:0] read_data;

  mfe_sram_256x256 u_dut (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .write      (write),
    .write_slot (write_slot),
    .write_data (write_data),
    .read       (read),
    .read_slot  (read_slot),
    .read_valid (read_valid),
    .read_data  (read_data)
  );

  // CLOCK
  // The rise time is taken before the edge, so the macro edge check needs no ordering of processes.
  bit      shift_clock = 1'b0;
  realtime rise_time = -1.0;

  task automatic half_cycle();
    if (shift_clock) #(SHIFT_PERIOD / 2);
    else #(CORE_PERIOD / 2);
  endtask

  always begin
    half_cycle();
    rise_time = $realtime;
    clk = 1'b1;
    half_cycle();
    clk = 1'b0;
  end

  // RESULTS
  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic fail(input string what);
    failed++;
    $display("FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime / 1000.0, what);
  endtask

  // MACRO CLOCK EDGES
  int macro_edges = 0;

  always @(posedge u_dut.u_macro.clk) begin
    macro_edges++;
    if ($realtime != rise_time) begin
      fail($sformatf("macro clock edge off the core clock edge, last core edge at %0.3f ns",
                     rise_time / 1000.0));
    end
  end

  // STIMULUS, SIMULATOR-INDEPENDENT
  bit [63:0] state = 64'h9e37_79b9_7f4a_7c15;

  function automatic bit [31:0] next_random();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic int pick(input int count);
    return int'(next_random() % count);
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++) begin
      word[part*32 +: 32] = next_random();
    end
    return word;
  endfunction

  // REFERENCE MODEL
  // memory_word is what the macro holds. The holding register is modelled from the requests alone.
  logic [255:0] memory_word [SLOTS];
  bit           memory_known [SLOTS];
  bit           held = 1'b0;
  logic [7:0]   held_slot;
  logic [255:0] held_word;

  // Expected read results, [0] issued in the last cycle and [1] in the one before.
  bit           pipe_care [2] = '{0, 0};
  bit           pipe_valid [2];
  bit           pipe_known [2];
  logic [255:0] pipe_word [2];
  int           pipe_cycle [2];
  string        pipe_source [2];

  // COVERAGE
  int forwarded_write = 0;
  int forwarded_hold = 0;
  int macro_reads = 0;
  int drains = 0;
  int drains_with_write = 0;
  int direct_writes = 0;
  int closed_cycles = 0;
  int shift_requests = 0;
  int shift_entries_held = 0;
  int shift_held_idle = 0;
  int readback_checks = 0;
  bit readback = 1'b0;
  int alias_writes [3] = '{0, 0, 0};    // read beside a write 64, 128 or 192 slots away
  int alias_holds [3] = '{0, 0, 0};     // read beside a held write that far away

  // ONE CYCLE
  // Drives one cycle's requests, advances the model and checks the macro edge at the end of the cycle
  // and the read that comes out two cycles after its request.
  task automatic step(input mode_t mode, input bit do_write, input int wslot, input bit do_read, input int rslot);
    logic [255:0] word;
    bit           enable;
    bit           was_held;
    int           edges_before;

    word = random_word();
    if (mode == RESET) begin
      do_write = 1'b0;
      do_read  = 1'b0;
    end
    if (do_write && do_read && held) begin
      $display("mfe_sram_256x256_tb: bench error, write with a read and a held write in cycle %0d", cycle);
      $fatal(1);
    end

    reset      = mode == RESET;
    scan_en    = mode == SHIFT;
    write      = do_write;
    write_slot = 8'(wslot);
    write_data = word;
    read       = do_read;
    read_slot  = 8'(rslot);
    edges_before = macro_edges;

    // expected read
    pipe_care[1]   = pipe_care[0];
    pipe_valid[1]  = pipe_valid[0];
    pipe_known[1]  = pipe_known[0];
    pipe_word[1]   = pipe_word[0];
    pipe_cycle[1]  = pipe_cycle[0];
    pipe_source[1] = pipe_source[0];
    pipe_care[0]   = mode != SHIFT;
    pipe_valid[0]  = do_read;
    pipe_known[0]  = 1'b1;
    pipe_cycle[0]  = cycle;
    if (mode == FUNC && do_read && do_write && wslot != rslot && (wslot - rslot + SLOTS) % ALIAS == 0) begin
      alias_writes[(wslot - rslot + SLOTS) % SLOTS / ALIAS - 1]++;
    end
    if (mode == FUNC && do_read && held && int'(held_slot) != rslot && (int'(held_slot) - rslot + SLOTS) % ALIAS == 0) begin
      alias_holds[(int'(held_slot) - rslot + SLOTS) % SLOTS / ALIAS - 1]++;
    end
    if (do_read && do_write && wslot == rslot) begin
      pipe_word[0]   = word;
      pipe_source[0] = "same-cycle write";
      if (mode == FUNC) forwarded_write++;
    end else if (do_read && held && held_slot == 8'(rslot)) begin
      pipe_word[0]   = held_word;
      pipe_source[0] = "held write";
      if (mode == FUNC) forwarded_hold++;
    end else begin
      pipe_word[0]   = memory_word[rslot];
      pipe_known[0]  = memory_known[rslot];
      pipe_source[0] = "macro";
      if (mode == FUNC && do_read) macro_reads++;
    end

    // expected gate
    was_held = held;
    enable = mode == FUNC && (do_read || do_write || held);
    if (mode == FUNC && !enable) closed_cycles++;
    if (mode == SHIFT && (do_read || do_write)) shift_requests++;
    if (mode == SHIFT && held && !do_read && !do_write) shift_held_idle++;

    // macro and holding register
    // In shift the holding register follows the requests as in function, but nothing reaches the macro.
    if (mode == RESET) begin
      if (held) begin
        memory_known[held_slot] = 1'b0;
      end
      held = 1'b0;
    end else if (do_read) begin
      if (do_write) begin
        held      = 1'b1;
        held_slot = 8'(wslot);
        held_word = word;
      end
    end else begin
      if (held && mode == FUNC) begin
        memory_word[held_slot]  = held_word;
        memory_known[held_slot] = 1'b1;
        drains++;
        if (do_write) drains_with_write++;
      end
      if (do_write && held) begin
        held_slot = 8'(wslot);
        held_word = word;
      end else if (do_write) begin
        if (mode == FUNC) begin
          memory_word[wslot]  = word;
          memory_known[wslot] = 1'b1;
          direct_writes++;
        end
      end else begin
        held = 1'b0;
      end
    end

    @(posedge clk);
    #(DRIVE_DELAY);
    cycle++;

    // gate check
    if (mode != RESET) begin
      if (macro_edges - edges_before != int'(enable)) begin
        fail($sformatf("%s cycle %0d (write %b, read %b, held write %b): %0d macro clock edges, expected %0d",
                       mode.name(), cycle - 1, do_write, do_read, was_held, macro_edges - edges_before, enable));
      end else begin
        passed++;
      end
    end

    // read check
    // The outputs of a cycle after a shift or reset cycle are not checked.
    if (mode == FUNC && pipe_care[1]) begin
      if (read_valid !== pipe_valid[1]) begin
        fail($sformatf("read_valid %b, expected %b for cycle %0d", read_valid, pipe_valid[1], pipe_cycle[1]));
      end else if (pipe_valid[1] && pipe_known[1]) begin
        if (read_data !== pipe_word[1]) begin
          fail($sformatf("read of cycle %0d from the %s: read_data %h, expected %h", pipe_cycle[1],
                         pipe_source[1], read_data, pipe_word[1]));
        end else begin
          passed++;
          if (readback) readback_checks++;
        end
      end else if (pipe_valid[1]) begin
        fail($sformatf("read of cycle %0d from a slot never written", pipe_cycle[1]));
      end else begin
        passed++;
      end
    end
  endtask

  task automatic func(input bit do_write, input int wslot, input bit do_read, input int rslot);
    step(FUNC, do_write, wslot, do_read, rslot);
  endtask

  task automatic idle();
    step(FUNC, 0, 0, 0, 0);
  endtask

  // MACRO CONTENTS
  logic [255:0] snapshot [SLOTS];

  task automatic take_snapshot();
    for (int slot = 0; slot < SLOTS; slot++) begin
      snapshot[slot] = u_dut.u_macro.words[slot];
      if (memory_known[slot] && snapshot[slot] !== memory_word[slot]) begin
        fail($sformatf("macro word %0d is %h before shift, expected %h", slot, snapshot[slot], memory_word[slot]));
      end
    end
  endtask

  task automatic compare_snapshot();
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (u_dut.u_macro.words[slot] !== snapshot[slot]) begin
        fail($sformatf("macro word %0d changed in shift from %h to %h", slot, snapshot[slot],
                       u_dut.u_macro.words[slot]));
      end else begin
        passed++;
      end
    end
  endtask

  // RANDOM REQUESTS
  // Slots come from a few hot ones a quarter of the time, and reads often hit the held or written slot
  // or one that agrees with it in the low six bits.
  task automatic random_step(input mode_t mode);
    bit do_write;
    bit do_read;
    int wslot;
    int rslot;
    do_write = pick(5) < 2;
    do_read  = pick(9) < 4;
    wslot = pick(4) == 0 ? pick(4) : pick(SLOTS);
    rslot = pick(4) == 0 ? pick(4) : pick(SLOTS);
    case (pick(6))
      0: rslot = wslot;
      1: if (held) rslot = int'(held_slot);
      2: rslot = (wslot + ALIAS * (1 + pick(3))) % SLOTS;
      3: if (held) rslot = (int'(held_slot) + ALIAS * (1 + pick(3))) % SLOTS;
      default: ;
    endcase
    if (do_write && do_read && held) begin
      if (pick(2) == 0) do_write = 1'b0;
      else do_read = 1'b0;
    end
    step(mode, do_write, wslot, do_read, rslot);
  endtask

  // WATCHDOG
  initial begin
    #(400000000.0);
    $display("FAIL mfe_sram_256x256_tb: time-out");
    $fatal(1);
  end

  initial begin
    int first_slot;
    int alias_slot;
    memory_known = '{default: 0};

    // RESET AND FIRST WRITE OF EVERY SLOT
    repeat (RESET_CYCLES) step(RESET, 0, 0, 0, 0);
    for (int slot = 0; slot < SLOTS; slot++) begin
      func(1, slot, 0, 0);
    end
    idle();

    // PLAIN WRITE THEN READ
    func(1, 3, 0, 0);
    func(0, 0, 1, 3);
    idle();
    idle();
    idle();

    // WRITE AND READ OF ONE SLOT IN ONE CYCLE
    func(1, 5, 1, 5);
    func(0, 0, 1, 5);
    idle();
    func(0, 0, 1, 5);
    idle();
    idle();

    // HELD WRITE READ IN ITS DRAIN CYCLE
    // The read takes the drain cycle, so the word is forwarded twice before it drains.
    func(1, 7, 1, 3);
    func(0, 0, 1, 7);
    func(0, 0, 1, 7);
    idle();
    func(0, 0, 1, 7);
    idle();
    idle();

    // HELD WRITE READ IN THE CYCLE AFTER ITS DRAIN
    func(1, 8, 1, 3);
    idle();
    func(0, 0, 1, 8);
    idle();
    idle();

    // SECOND WRITE TO THE HELD SLOT
    func(1, 9, 1, 3);
    func(1, 9, 0, 0);
    func(0, 0, 1, 9);
    idle();
    func(0, 0, 1, 9);
    idle();
    idle();

    // SECOND WRITE TO THE HELD SLOT, READ AFTER BOTH DRAINED
    func(1, 10, 1, 10);
    func(1, 10, 0, 0);
    idle();
    func(0, 0, 1, 10);
    idle();
    idle();

    // WRITE MEETS AN OLDER HELD WRITE
    func(1, 11, 1, 3);
    func(1, 12, 0, 0);
    func(0, 0, 1, 11);
    func(0, 0, 1, 12);
    idle();
    func(0, 0, 1, 12);
    idle();
    idle();

    // CHAIN OF HELD WRITES
    func(1, 13, 1, 13);
    func(1, 14, 0, 0);
    func(1, 13, 0, 0);
    func(0, 0, 1, 14);
    func(0, 0, 1, 13);
    idle();
    func(0, 0, 1, 13);
    func(0, 0, 1, 14);
    idle();
    idle();

    // HELD WRITE KEPT BY BACK-TO-BACK READS
    func(1, 16, 1, 3);
    func(0, 0, 1, 4);
    func(0, 0, 1, 16);
    func(0, 0, 1, 5);
    func(0, 0, 1, 16);
    idle();
    func(0, 0, 1, 16);
    idle();
    idle();

    // SLOTS 64, 128 AND 192 APART
    // A write beside a read of a slot that agrees with it in the low six bits, then a held write beside
    // such a read, in both orders of the two slots.
    for (int distance = ALIAS; distance < SLOTS; distance += ALIAS) begin
      for (int round = 0; round < 4; round++) begin
        first_slot = pick(SLOTS);
        alias_slot = (first_slot + distance) % SLOTS;
        if (round % 2 == 1) begin
          alias_slot = first_slot;
          first_slot = (alias_slot + distance) % SLOTS;
        end
        func(1, alias_slot, 1, first_slot);
        func(0, 0, 1, alias_slot);
        idle();
        func(0, 0, 1, alias_slot);
        func(1, first_slot, 1, (first_slot + 1) % SLOTS);
        func(0, 0, 1, alias_slot);
        func(0, 0, 1, first_slot);
        idle();
        func(0, 0, 1, first_slot);
        func(0, 0, 1, alias_slot);
        idle();
        idle();
      end
    end

    // RANDOM REQUESTS
    for (int count = 0; count < RANDOM_CYCLES; count++) begin
      random_step(FUNC);
    end
    idle();
    idle();

    // SHIFT
    // Entered several times with a write held, and left through a core reset, since the shift leaves
    // the wrapper's flip-flops at random values. The fate of that held write is outside the function,
    // so its slot is written again before the read-back.
    for (int entry = 0; entry < SHIFT_ENTRIES; entry++) begin
      repeat (pick(20)) random_step(FUNC);
      if (!held) begin
        func(1, pick(SLOTS), 1, pick(SLOTS));
      end
      if (held) begin
        memory_known[held_slot] = 1'b0;
        shift_entries_held++;
      end
      take_snapshot();
      shift_clock = 1'b1;
      step(SHIFT, 0, 0, 0, 0);
      repeat (SHIFT_CYCLES / SHIFT_ENTRIES) random_step(SHIFT);
      compare_snapshot();
      shift_clock = 1'b0;
      repeat (RESET_CYCLES) step(RESET, 0, 0, 0, 0);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!memory_known[slot]) func(1, slot, 0, 0);
      end
    end
    idle();

    // READ-BACK OF EVERY SLOT
    readback = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      func(0, 0, 1, slot);
    end
    idle();
    idle();
    readback = 1'b0;

    $display("mfe_sram_256x256_tb: %0d cycles, reads from a same-cycle write %0d, a held write %0d, the macro %0d",
             cycle, forwarded_write, forwarded_hold, macro_reads);
    $display("mfe_sram_256x256_tb: drains %0d (%0d beside a new write), direct writes %0d, closed cycles %0d",
             drains, drains_with_write, direct_writes, closed_cycles);
    $display("mfe_sram_256x256_tb: shift entries with a held write %0d, shift cycles with a request %0d, with only a held write %0d",
             shift_entries_held, shift_requests, shift_held_idle);
    $display("mfe_sram_256x256_tb: read-back of %0d slots", readback_checks);
    $display("mfe_sram_256x256_tb: reads beside a write 64, 128 and 192 slots away %0d %0d %0d, beside a held write %0d %0d %0d",
             alias_writes[0], alias_writes[1], alias_writes[2], alias_holds[0], alias_holds[1], alias_holds[2]);
    for (int d = 0; d < 3; d++) begin
      if (alias_writes[d] == 0 || alias_holds[d] == 0) begin
        fail($sformatf("no read beside a write or held write %0d slots away", (d + 1) * ALIAS));
      end
    end
    if (forwarded_write == 0 || forwarded_hold == 0 || macro_reads == 0 || drains == 0 ||
        drains_with_write == 0 || direct_writes == 0 || closed_cycles == 0) begin
      fail("a functional case was never reached");
    end
    if (shift_entries_held != SHIFT_ENTRIES || shift_requests == 0 || shift_held_idle < SHIFT_ENTRIES) begin
      fail("a shift case was never reached");
    end
    if (readback_checks != SLOTS) begin
      fail($sformatf("read-back checked %0d of %0d slots", readback_checks, SLOTS));
    end
    $display("mfe_sram_256x256_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
