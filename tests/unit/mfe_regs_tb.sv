`timescale 1ps/1fs

module mfe_regs_tb;

  localparam realtime FAB_PERIOD       = 2500.0;
  localparam realtime DRIVE_DELAY      = 300.0;
  localparam int      FAB_RESET_CYCLES = 4;
  localparam int      RANDOM_STEPS     = 4000;
  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;
  localparam logic [2:0] BYTE   = 3'b000;
  localparam logic [2:0] HALF   = 3'b001;
  localparam logic [2:0] WORD   = 3'b010;

  logic clk_fab = 1'b0;
  logic rst_fab_n = 1'b0;

  always #(FAB_PERIOD / 2) clk_fab = ~clk_fab;

  // MASTER, INTERCONNECT AND STATUS INPUTS
  logic        ahb_hsel = 1'b0;
  logic [7:0]  ahb_haddr = 8'h00;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = WORD;
  logic [31:0] ahb_hwdata = 32'h0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        enable;
  logic        other_hreadyout = 1'b1;
  logic        data_phase_ours = 1'b0;   // data phase owned by the slave under test
  logic        core_in_reset = 1'b0;
  logic        snapshot_valid = 1'b0;
  logic [6:0]  level = 7'd0;
  logic [31:0] pairs_in = 32'd0;
  logic [31:0] pairs_out = 32'd0;
  logic [31:0] range_errors = 32'd0;
  logic        core_enable = 1'b0;
  logic        core_idle = 1'b0;

  assign ahb_hready = data_phase_ours ? ahb_hreadyout : other_hreadyout;

  mfe_regs u_dut (
    .clk_fab        (clk_fab),
    .rst_fab_n      (rst_fab_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .enable         (enable),
    .core_in_reset  (core_in_reset),
    .snapshot_valid (snapshot_valid),
    .level          (level),
    .pairs_in       (pairs_in),
    .pairs_out      (pairs_out),
    .range_errors   (range_errors),
    .core_enable    (core_enable),
    .core_idle      (core_idle)
  );

  // TRANSFER PLAN
  typedef struct {
    bit        reset;    // hold rst_fab_n low for cycles edges instead of a transfer
    int        cycles;
    bit        sel;
    bit [1:0]  trans;
    bit [7:0]  addr;
    bit        write;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        waits;    // wait states of the other slave when sel is 0
  } step_t;

  step_t plan [$];

  function automatic step_t access(input bit write, input bit [7:0] addr, input bit [31:0] wdata = 32'h0,
                                   input bit [2:0] size = WORD, input bit [1:0] trans = NONSEQ);
    step_t step;
    step = '{reset: 0, cycles: 0, sel: 1, trans: trans, addr: addr, write: write, size: size, wdata: wdata, waits: 0};
    return step;
  endfunction

  function automatic step_t other(input int waits);
    step_t step;
    step = '{reset: 0, cycles: 0, sel: 0, trans: NONSEQ, addr: 8'h40, write: 0, size: WORD, wdata: 0, waits: waits};
    return step;
  endfunction

  function automatic step_t idle();
    step_t step;
    step = '{reset: 0, cycles: 0, sel: 0, trans: IDLE, addr: 8'h00, write: 0, size: WORD, wdata: 0, waits: 0};
    return step;
  endfunction

  function automatic step_t reset_for(input int cycles);
    step_t step;
    step = '{reset: 1, cycles: cycles, sel: 0, trans: IDLE, addr: 8'h00, write: 0, size: WORD, wdata: 0, waits: 0};
    return step;
  endfunction

  // REFERENCE MODEL
  bit model_enable = 1'b0;

  function automatic bit legal(input bit [7:0] addr, input bit [2:0] size, input bit write);
    bit known;
    known = addr inside {8'h00, 8'h04, 8'h08, 8'h0c, 8'h10, 8'h14};
    return known && size == WORD && (!write || addr == 8'h00);
  endfunction

  function automatic bit [31:0] register_word(input bit [7:0] addr);
    case (addr)
      8'h00:   return {31'd0, model_enable};
      8'h04:   return {28'd0, core_idle, core_enable, snapshot_valid, core_in_reset};
      8'h08:   return {25'd0, level};
      8'h0c:   return pairs_in;
      8'h10:   return pairs_out;
      8'h14:   return range_errors;
      default: return 32'd0;
    endcase
  endfunction

  // CHECKS
  int passed = 0;
  int failed = 0;
  int count_read = 0;
  int count_write = 0;
  int count_error = 0;
  int count_other_waits = 0;
  int count_after_reset = 0;
  int count_idle = 0;

  task automatic fail(input string what);
    failed++;
    $display("FAIL %0.3f ns: %s", $realtime / 1000.0, what);
  endtask

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      fail(what);
    end
  endtask

  // MASTER
  // The master keeps an address phase on the bus until an edge with ahb_hready high takes it, and
  // ends a data phase at such an edge, as AHB-Lite pipelines them.
  bit        start_in_reset;
  step_t     address;
  int        reset_left = 0;
  bit        first_after_reset = 1'b0;
  bit        data_active = 1'b0;
  bit        data_ours;
  bit        data_transfer;
  bit        data_legal;
  bit        data_write;
  bit [7:0]  data_addr;
  bit [31:0] data_expect;
  bit [31:0] data_wdata;
  int        data_waited;
  int        data_other_waits;
  int        other_left = 0;

  task automatic next_address();
    if (plan.size() > 0) begin
      address = plan.pop_front();
      if (address.reset) begin
        reset_left = address.cycles;
      end
    end else begin
      address = idle();
    end
  endtask

  task automatic run_plan();
    address = idle();
    while (plan.size() > 0 || reset_left > 0 || data_active) begin
      logic hready_sampled;
      logic reset_sampled;
      logic hresp_sampled;
      logic [31:0] hrdata_sampled;
      logic [31:0] hwdata_sampled;
      @(posedge clk_fab);
      hready_sampled = ahb_hready;
      reset_sampled  = rst_fab_n;
      hresp_sampled  = ahb_hresp;
      hrdata_sampled = ahb_hrdata;
      hwdata_sampled = ahb_hwdata;

      if (reset_sampled !== 1'b1) begin
        model_enable    = 1'b0;
        data_active     = 1'b0;
        data_phase_ours = 1'b0;
        other_left      = 0;
        if (reset_left > 0) begin
          reset_left--;
        end
        if (reset_left == 0) begin
          next_address();
        end
      end else if (hready_sampled) begin
        // DATA PHASE ENDS
        if (data_active && data_ours && data_transfer) begin
          check(hresp_sampled === !data_legal, $sformatf("hresp %b for %s of %h", hresp_sampled,
                data_write ? "write" : "read", data_addr));
          check(data_waited == (data_legal ? 0 : 1), $sformatf("%0d wait states for %h", data_waited, data_addr));
          if (data_legal && !data_write) begin
            check(hrdata_sampled === data_expect, $sformatf("read of %h gave %h, expected %h", data_addr,
                  hrdata_sampled, data_expect));
            count_read++;
          end
          if (data_legal && data_write) begin
            model_enable = hwdata_sampled[0];
            count_write++;
          end
          if (!data_legal) begin
            count_error++;
          end
        end else if (data_active && data_ours) begin
          check(hresp_sampled === 1'b0 && data_waited == 0, "IDLE or BUSY not answered OKAY at once");
          count_idle++;
        end else if (data_active) begin
          check(data_waited == data_other_waits, "wait states of another slave miscounted");
          check(hresp_sampled === 1'b0, "slave under test answered another slave's data phase");
        end

        // ADDRESS PHASE TAKEN
        data_active     = address.sel || address.trans[1];
        data_ours       = address.sel;
        data_transfer   = address.trans[1];
        data_legal      = legal(address.addr, address.size, address.write);
        data_write      = address.write;
        data_addr       = address.addr;
        data_wdata      = address.wdata;
        data_expect     = register_word(address.addr);
        data_waited     = 0;
        data_phase_ours = address.sel;
        other_left      = address.sel ? 0 : address.waits;
        data_other_waits = other_left;
        if (address.sel && address.trans[1] && first_after_reset) begin
          count_after_reset++;
        end
        if (!address.sel && address.waits > 0) begin
          count_other_waits++;
        end
        first_after_reset = 1'b0;
        next_address();
      end else begin
        // WAIT STATE
        data_waited++;
        if (data_active && data_ours) begin
          check(hresp_sampled === 1'b1 && !data_legal && data_waited == 1,
                "wait state from the slave under test other than the first cycle of an ERROR");
        end
      end

      #(DRIVE_DELAY);

      // RESET CHECKS
      if (reset_sampled !== 1'b1) begin
        check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "hreadyout low or hresp high in reset");
        check(enable === 1'b0 && ahb_hrdata === 32'd0, "registers not cleared in reset");
      end
      if (!data_phase_ours) begin
        check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "slave under test busy outside its data phase");
      end
      check(enable === model_enable, $sformatf("enable %b, expected %b", enable, model_enable));

      // DRIVE THE NEXT CYCLE
      if (reset_left > 0) begin
        rst_fab_n  = 1'b0;
        ahb_hsel   = start_in_reset;
        ahb_htrans = start_in_reset ? NONSEQ : IDLE;
        ahb_haddr  = 8'(($urandom_range(0, 5)) * 4);
        ahb_hwrite = 1'($urandom);
        ahb_hsize  = WORD;
        first_after_reset = 1'b1;
      end else begin
        rst_fab_n  = 1'b1;
        ahb_hsel   = address.sel;
        ahb_htrans = address.trans;
        ahb_haddr  = address.addr;
        ahb_hwrite = address.write;
        ahb_hsize  = address.size;
      end
      ahb_hwdata      = (data_active && data_ours && data_write) ? data_wdata : $urandom;
      other_hreadyout = !(other_left > 0);
      if (other_left > 0) begin
        other_left--;
      end
      core_in_reset  = 1'($urandom);
      snapshot_valid = 1'($urandom);
      level          = 7'($urandom);
      pairs_in       = $urandom;
      pairs_out      = $urandom;
      range_errors   = $urandom;
      core_enable    = 1'($urandom);
      core_idle      = 1'($urandom);
    end
  endtask

  // RANDOM STEPS
  function automatic step_t random_step();
    int pick;
    bit [7:0] addr;
    bit [2:0] size;
    pick = $urandom_range(0, 99);
    addr = ($urandom_range(0, 9) == 0) ? 8'($urandom) : 8'($urandom_range(0, 6) * 4);
    size = ($urandom_range(0, 9) == 0) ? 3'($urandom) : WORD;
    if (pick < 2) begin
      return reset_for(FAB_RESET_CYCLES + $urandom_range(0, 1) * $urandom_range(0, 4));
    end else if (pick < 12) begin
      return other($urandom_range(0, 3));
    end else if (pick < 17) begin
      return access(1'($urandom), addr, $urandom, size, IDLE);
    end else if (pick < 20) begin
      return access(1'($urandom), addr, $urandom, size, BUSY);
    end else if (pick < 25) begin
      return idle();
    end else if (pick < 45) begin
      return access(1, ($urandom_range(0, 3) == 0) ? addr : 8'h00, $urandom, size, NONSEQ);
    end else begin
      return access(0, addr, $urandom, size, ($urandom_range(0, 3) == 0) ? SEQ : NONSEQ);
    end
  endfunction

  // WATCHDOG
  initial begin
    #(200000000.0);
    $display("mfe_regs_tb: time-out");
    $fatal(1);
  end

  // SEQUENCE
  initial begin
    start_in_reset = $test$plusargs("start_in_reset");

    // Access in the first cycle after the reset ends, then CTRL written and read back at once.
    plan.push_back(reset_for(FAB_RESET_CYCLES));
    plan.push_back(access(0, 8'h00));
    plan.push_back(access(1, 8'h00, 32'h0000_0001));
    plan.push_back(access(0, 8'h00));
    plan.push_back(access(1, 8'h00, 32'hffff_fffe));
    plan.push_back(access(0, 8'h00));
    plan.push_back(access(1, 8'h00, 32'h0000_0003));

    // Every register.
    plan.push_back(access(0, 8'h04));
    plan.push_back(access(0, 8'h08));
    plan.push_back(access(0, 8'h0c));
    plan.push_back(access(0, 8'h10));
    plan.push_back(access(0, 8'h14));
    plan.push_back(access(0, 8'h00));

    // ERROR responses that change nothing.
    plan.push_back(access(1, 8'h04, 32'h0));
    plan.push_back(access(1, 8'h14, 32'h0));
    plan.push_back(access(0, 8'h18));
    plan.push_back(access(0, 8'hfc));
    plan.push_back(access(0, 8'h01));
    plan.push_back(access(0, 8'h02));
    plan.push_back(access(0, 8'h00, 32'h0, BYTE));
    plan.push_back(access(1, 8'h00, 32'h0, HALF));
    plan.push_back(access(1, 8'h01, 32'h0));
    plan.push_back(access(0, 8'h00));

    // IDLE and BUSY change nothing.
    plan.push_back(access(1, 8'h00, 32'h0, WORD, IDLE));
    plan.push_back(access(1, 8'h00, 32'h0, WORD, BUSY));
    plan.push_back(access(0, 8'h00));

    // Wait states of another slave with accesses of this one behind them.
    plan.push_back(other(3));
    plan.push_back(access(1, 8'h00, 32'h0));
    plan.push_back(other(2));
    plan.push_back(access(0, 8'h20));
    plan.push_back(other(1));
    plan.push_back(access(0, 8'h00));
    plan.push_back(access(1, 8'h00, 32'h1));

    // Reset in the first cycle of an ERROR, and a write in the first cycle after it.
    plan.push_back(access(0, 8'h30));
    plan.push_back(reset_for(FAB_RESET_CYCLES));
    plan.push_back(access(1, 8'h00, 32'h1));
    plan.push_back(access(0, 8'h00));
    plan.push_back(reset_for(FAB_RESET_CYCLES));
    plan.push_back(access(0, 8'h00));

    for (int n = 0; n < RANDOM_STEPS; n++) begin
      plan.push_back(random_step());
    end
    plan.push_back(idle());
    plan.push_back(idle());

    repeat (2) @(posedge clk_fab);
    #(DRIVE_DELAY);
    run_plan();

    $display("mfe_regs_tb: %0d reads, %0d writes, %0d errors, %0d IDLE or BUSY, %0d accesses after reset, %0d stalls of another slave",
             count_read, count_write, count_error, count_idle, count_after_reset, count_other_waits);
    $display("mfe_regs_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
