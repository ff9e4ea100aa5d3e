`timescale 1ps/1fs

module mfe_sram_64x256_tb;

  localparam realtime CORE_PERIOD = 888.889;
  localparam int      RANDOM_CYCLES = 20000;

  logic         clk = 1'b0;
  logic         reset;
  logic         write;
  logic [5:0]   write_slot;
  logic [255:0] write_data;
  logic         read;
  logic [5:0]   read_slot;
  logic         read_valid;
  logic [255:0] read_data;

  mfe_sram_64x256 u_dut (
    .clk        (clk),
    .reset      (reset),
    .write      (write),
    .write_slot (write_slot),
    .write_data (write_data),
    .read       (read),
    .read_slot  (read_slot),
    .read_valid (read_valid),
    .read_data  (read_data)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;

  // REFERENCE MODEL
  logic [255:0] model_word [64];
  bit           model_known [64];
  bit           expect_valid [3];
  bit           expect_known [3];
  logic [255:0] expect_word [3];
  int           passed = 0;
  int           failed = 0;
  int           forwarded_write = 0;
  int           forwarded_hold = 0;
  int           held_writes = 0;

  task automatic fail(input string what);
    failed++;
    $display("FAIL %0.3f ns: %s", $realtime / 1000.0, what);
  endtask

  // Check the read issued two edges ago, then take this cycle's requests into the model.
  always @(posedge clk) begin
    if (reset !== 1'b0) begin
      expect_valid = '{default: 0};
    end else begin
      if (read_valid !== expect_valid[1]) begin
        fail($sformatf("read_valid %b, expected %b", read_valid, expect_valid[1]));
      end else if (expect_valid[1] && expect_known[1]) begin
        if (read_data !== expect_word[1]) begin
          fail($sformatf("read_data %h, expected %h", read_data, expect_word[1]));
        end else begin
          passed++;
        end
      end
      expect_valid[1] = expect_valid[0];
      expect_known[1] = expect_known[0];
      expect_word[1]  = expect_word[0];
      if (write) begin
        model_word[write_slot]  = write_data;
        model_known[write_slot] = 1'b1;
        if (read || u_dut.hold_valid_q) begin
          held_writes++;
        end
      end
      if (read && write && write_slot == read_slot) begin
        forwarded_write++;
      end else if (read && u_dut.hold_valid_q && u_dut.hold_slot_q == read_slot) begin
        forwarded_hold++;
      end
      expect_valid[0] = read;
      expect_known[0] = read && model_known[read_slot];
      expect_word[0]  = model_word[read_slot];
    end
  end

  // REQUEST DRIVER
  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic idle_cycle();
    @(posedge clk);
    #(100);
    write = 1'b0;
    read  = 1'b0;
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #(100);
  endtask

  function automatic void drive(input bit do_write, input int wslot, input bit do_read, input int rslot);
    write      = do_write;
    write_slot = 6'(wslot);
    write_data = random_word();
    read       = do_read;
    read_slot  = 6'(rslot);
  endfunction

  task automatic request(input bit do_write, input int wslot, input bit do_read, input int rslot);
    next_cycle();
    drive(do_write, wslot, do_read, rslot);
  endtask

  // WATCHDOG
  initial begin
    #(200000000.0);
    $display("mfe_sram_64x256_tb: time-out");
    $fatal(1);
  end

  bit overflow_case;
  int write_gap;
  int read_history;

  initial begin
    overflow_case = $test$plusargs("overflow");
    reset = 1'b1;
    write = 1'b0;
    read = 1'b0;
    write_slot = '0;
    read_slot = '0;
    write_data = '0;
    model_known = '{default: 0};
    repeat (4) @(posedge clk);
    #(100);
    reset = 1'b0;

    if (overflow_case) begin
      // A write that meets a read while another write is held has nowhere to go.
      request(1, 1, 1, 2);
      request(1, 3, 1, 4);
      idle_cycle();
      repeat (3) idle_cycle();
      $display("mfe_sram_64x256_tb: overflow driven, hold_overflow must have failed this run");
      $finish;
    end

    // PLAIN WRITE THEN READ
    request(1, 3, 0, 0);
    idle_cycle();
    idle_cycle();
    request(0, 0, 1, 3);
    idle_cycle();
    idle_cycle();

    // WRITE AND READ OF ONE SLOT IN ONE CYCLE
    request(1, 5, 1, 5);
    idle_cycle();
    idle_cycle();
    request(0, 0, 1, 5);
    idle_cycle();
    idle_cycle();

    // READ WHILE THE WRITE IS HELD
    request(1, 7, 1, 3);
    request(0, 0, 1, 7);
    idle_cycle();
    idle_cycle();
    request(0, 0, 1, 7);
    idle_cycle();
    idle_cycle();

    // HELD WRITE KEPT BY A SECOND READ
    request(1, 8, 1, 3);
    request(0, 0, 1, 5);
    request(0, 0, 1, 8);
    request(0, 0, 1, 8);
    idle_cycle();
    idle_cycle();

    // WRITE MEETS AN OLDER HELD WRITE
    request(1, 9, 1, 3);
    request(1, 10, 0, 0);
    request(0, 0, 1, 10);
    request(0, 0, 1, 9);
    idle_cycle();
    idle_cycle();

    // BACK-TO-BACK READS
    request(0, 0, 1, 3);
    request(0, 0, 1, 5);
    request(0, 0, 1, 5);
    request(0, 0, 1, 7);
    idle_cycle();
    idle_cycle();

    // RESET DROPS THE HELD WRITE AND THE READ PIPELINE
    request(1, 11, 1, 3);
    @(posedge clk);
    #(100);
    write = 1'b0;
    read  = 1'b0;
    reset = 1'b1;
    model_known[11] = 1'b0;
    @(posedge clk);
    #(100);
    if (read_valid !== 1'b0 || u_dut.hold_valid_q !== 1'b0) begin
      fail("reset left a read or a held write");
    end
    reset = 1'b0;
    idle_cycle();

    // RANDOM TRAFFIC AT THE RATE LIMITS
    // At most one write in any 3 cycles and at most two reads in any 4.
    write_gap = 3;
    read_history = 0;
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      bit do_write;
      bit do_read;
      int wslot;
      int rslot;
      next_cycle();
      do_write = write_gap >= 3 && ($urandom_range(0, 2) == 0);
      do_read  = $countones(read_history[2:0]) < 2 && ($urandom_range(0, 1) == 0);
      wslot = $urandom_range(0, 63);
      rslot = ($urandom_range(0, 3) == 0) ? wslot : $urandom_range(0, 63);
      if (do_read && $urandom_range(0, 1) == 0 && u_dut.hold_valid_q) begin
        rslot = int'(u_dut.hold_slot_q);
      end
      drive(do_write, wslot, do_read, rslot);
      write_gap    = do_write ? 1 : write_gap + 1;
      read_history = (read_history << 1) | int'(do_read);
    end
    idle_cycle();
    idle_cycle();
    idle_cycle();

    $display("mfe_sram_64x256_tb: %0d forwarded from a same-cycle write, %0d from a held write, %0d writes held",
             forwarded_write, forwarded_hold, held_writes);
    if (forwarded_write == 0 || forwarded_hold == 0 || held_writes == 0) begin
      fail("a forwarding case was never reached");
    end
    $display("mfe_sram_64x256_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
