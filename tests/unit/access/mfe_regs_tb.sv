`timescale 1ps/1fs

module mfe_regs_tb;

  localparam realtime FAB_PERIOD       = 2500.0;
  localparam realtime DRIVE_DELAY      = 300.0;
  localparam int      FAB_RESET_CYCLES = 4;
  localparam int      RANDOM_STEPS     = 4000;
  localparam int      ALIGN_LIMIT      = 200;     // clk_fab edges an alignment may wait
  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;
  localparam logic [2:0] BYTE   = 3'b000;
  localparam logic [2:0] HALF   = 3'b001;
  localparam logic [2:0] WORD   = 3'b010;

  // Alignments of the next access to the handshake
  localparam int NO_ALIGN    = 0;
  localparam int ALIGN_RAISE = 1;   // raise of the snapshot request
  localparam int ALIGN_COPY  = 2;   // copy of the round that carries the clear
  localparam int ALIGN_FALL  = 3;   // copy at which the pending clear falls
  localparam int ALIGN_QUIET = 4;   // no clear pending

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
  logic        clear_pending;
  logic        clear_fall = 1'b0;
  logic        clear_done = 1'b0;
  logic        other_hreadyout = 1'b1;
  logic        data_phase_ours = 1'b0;   // data phase owned by the slave under test
  logic        hready_forced = 1'b0;     // ahb_hready high whatever the slaves answer
  logic        core_in_reset = 1'b0;
  logic        snapshot_valid = 1'b0;
  logic [6:0]  level = 7'd0;
  logic [31:0] pairs_in = 32'd0;
  logic [31:0] pairs_out = 32'd0;
  logic [31:0] range_errors = 32'd0;
  logic        core_enable = 1'b0;
  logic        core_idle = 1'b0;

  assign ahb_hready = hready_forced | (data_phase_ours ? ahb_hreadyout : other_hreadyout);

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
    .clear_pending  (clear_pending),
    .clear_fall     (clear_fall),
    .clear_done     (clear_done),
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
    int        align;    // hold the master idle until the next access lands as asked
    int        shift;    // edge of the next data phase's end, counted from the aligned edge
    bit        forced;   // drive ahb_hready high in the cycle of this address phase
    int        core_reset;  // hold core_in_reset high for this many cycles from here
  } step_t;

  step_t plan [$];

  function automatic step_t blank();
    step_t step;
    step = '{reset: 0, cycles: 0, sel: 0, trans: IDLE, addr: 8'h00, write: 0, size: WORD, wdata: 0, waits: 0,
             align: NO_ALIGN, shift: 0, forced: 0, core_reset: 0};
    return step;
  endfunction

  function automatic step_t access(input bit write, input bit [7:0] addr, input bit [31:0] wdata = 32'h0,
                                   input bit [2:0] size = WORD, input bit [1:0] trans = NONSEQ);
    step_t step;
    step = blank();
    step.sel   = 1;
    step.trans = trans;
    step.addr  = addr;
    step.write = write;
    step.size  = size;
    step.wdata = wdata;
    return step;
  endfunction

  function automatic step_t other(input int waits);
    step_t step;
    step = blank();
    step.trans = NONSEQ;
    step.addr  = 8'h40;
    step.waits = waits;
    return step;
  endfunction

  function automatic step_t idle();
    return blank();
  endfunction

  // A STATUS read presented in the first cycle of an ERROR with ahb_hready forced high, which no
  // AHB-Lite interconnect does. Its address phase is taken at the edge that sets the flag.
  function automatic step_t forced_status_read();
    step_t step;
    step = access(0, 8'h04);
    step.forced = 1;
    return step;
  endfunction

  function automatic step_t core_reset_for(input int cycles);
    step_t step;
    step = blank();
    step.core_reset = cycles;
    return step;
  endfunction

  function automatic step_t reset_for(input int cycles);
    step_t step;
    step = blank();
    step.reset  = 1;
    step.cycles = cycles;
    return step;
  endfunction

  // The access after this step ends its data phase shift edges after the aligned edge (-3 to 1).
  function automatic step_t align_to(input int align, input int shift = 0);
    step_t step;
    step = blank();
    step.align = align;
    step.shift = shift;
    return step;
  endfunction

  // STATUS SYNCHRONIZER, FABRIC SIDE
  // The core side is reduced to a random delay of the acknowledge. A raise carries a pending clear
  // once, its clear edge is seen at that round's copy, and the flag falls at the next round's copy.
  bit sync_request = 1'b0;
  bit sync_acknowledge = 1'b0;
  int sync_wait = 0;          // clk_fab edges until the acknowledge toggles
  bit sync_carried = 1'b0;
  bit sync_sent = 1'b0;

  function automatic int acknowledge_delay();
    return ($urandom_range(0, 19) == 0) ? $urandom_range(8, 24) : $urandom_range(2, 5);
  endfunction

  function automatic bit sync_fall();
    return sync_request && sync_acknowledge && sync_sent && !sync_carried;
  endfunction

  function automatic bit sync_done();
    return sync_sent && (!sync_carried || sync_acknowledge || !sync_request);
  endfunction

  function automatic int edges_to_copy();
    if (!sync_request) begin
      return -1;
    end
    return sync_acknowledge ? 1 : sync_wait + 1;
  endfunction

  function automatic int edges_to_raise();
    if (sync_request) begin
      return -1;
    end
    return sync_acknowledge ? sync_wait + 1 : 1;
  endfunction

  // REFERENCE MODEL
  bit model_enable = 1'b0;        // CTRL.enable as written
  bit model_pending = 1'b0;       // CTRL[1]
  bit model_core_enable = 1'b0;   // enable as sent to the core
  bit model_flag = 1'b0;          // STATUS[4]

  function automatic bit legal(input bit [7:0] addr, input bit [2:0] size, input bit write);
    bit known;
    known = addr inside {8'h00, 8'h04, 8'h08, 8'h0c, 8'h10, 8'h14};
    return known && size == WORD && (!write || addr == 8'h00);
  endfunction

  function automatic bit [31:0] register_word(input bit [7:0] addr);
    case (addr)
      8'h00:   return {30'd0, model_pending, model_enable};
      8'h04:   return {27'd0, model_flag, core_idle, core_enable, snapshot_valid, core_in_reset};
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
  int count_clear = 0;
  int count_merged = 0;
  int count_set_at_fall = 0;
  int count_fall = 0;
  int count_held = 0;
  int count_released = 0;
  int count_enable_fall = 0;
  int count_error_clear = 0;
  int count_reset_pending = 0;
  int count_cut_write = 0;
  int count_flag_read = 0;        // STATUS reads that returned the flag set
  int count_flag_clear = 0;       // legal STATUS reads with the flag set and nothing setting it
  int count_set_and_clear = 0;
  int count_reset_and_set = 0;
  int count_flag_core_reset = 0;  // edges with the flag set and core_in_reset high
  int count_held_read = 0;        // STATUS reads held by another slave's wait states with the flag set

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

  // Model of one clk_fab edge
  task automatic step_model(input bit write, input bit [31:0] wdata);
    bit copy;
    bit raise;
    bit fall;
    bit done;
    bit clear_write;
    bit enable_next;
    bit hold;
    bit pending_before;
    copy  = sync_request && sync_acknowledge;
    raise = !sync_request && !sync_acknowledge;
    fall  = sync_fall();
    done  = sync_done();
    clear_write = write && wdata[1];
    enable_next = write ? wdata[0] : model_enable;

    // Only a rise waits, from a new clear's write until the copy of the round that carries it.
    hold = (clear_write && (!model_pending || fall)) || (model_pending && !fall && !done);

    if (clear_write && !model_pending) count_clear++;
    if (clear_write && model_pending && !fall) count_merged++;
    if (clear_write && fall) count_set_at_fall++;
    if (fall && !clear_write) count_fall++;
    if (enable_next && !model_core_enable && hold) count_held++;
    if (enable_next && !model_core_enable && !hold && copy && sync_carried && sync_sent) count_released++;
    if (!enable_next && model_core_enable && model_pending) count_enable_fall++;

    pending_before    = model_pending;
    model_core_enable = enable_next && (model_core_enable || !hold);
    model_enable      = enable_next;
    model_pending     = clear_write || (model_pending && !fall);

    if (sync_wait > 0) begin
      sync_wait--;
      if (sync_wait == 0) begin
        sync_acknowledge = !sync_acknowledge;
      end
    end
    if (raise) begin
      sync_carried = pending_before && !sync_sent;
      sync_sent    = sync_sent || sync_carried;
      sync_request = 1'b1;
      sync_wait    = acknowledge_delay();
    end
    if (copy) begin
      sync_sent    = sync_sent && !fall;
      sync_request = 1'b0;
      sync_wait    = acknowledge_delay();
    end
  endtask

  task automatic reset_model();
    model_enable      = 1'b0;
    model_pending     = 1'b0;
    model_core_enable = 1'b0;
    model_flag        = 1'b0;
    sync_request        = 1'b0;
    sync_acknowledge            = 1'b0;
    sync_wait           = 0;
    sync_sent           = 1'b0;
  endtask

  // MASTER
  // The master keeps an address phase on the bus until an edge with ahb_hready high takes it, and
  // ends a data phase at such an edge, as AHB-Lite pipelines them.
  bit        start_in_reset;
  step_t     address;
  step_t     align_step;
  bit        aligning = 1'b0;
  int        align_waited = 0;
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
  int        core_reset_left = 0;
  bit        data_forced = 1'b0;

  task automatic next_address();
    if (plan.size() > 0) begin
      address = plan.pop_front();
      if (address.core_reset > 0) begin
        core_reset_left = address.core_reset;
      end
      if (address.reset) begin
        reset_left = address.cycles;
      end
      if (address.align != NO_ALIGN) begin
        align_step   = address;
        aligning     = 1'b1;
        align_waited = 0;
        address      = idle();
      end
    end else begin
      address = idle();
    end
  endtask

  // Called at an edge that took an idle address phase. The next address phase is taken at the next
  // edge, so its data phase ends two edges from now.
  function automatic bit aligned();
    int edges;
    if (data_ours && data_transfer && !data_legal) begin
      return 1'b0;
    end
    case (align_step.align)
      ALIGN_RAISE: edges = edges_to_raise();
      ALIGN_COPY:  edges = (sync_sent && sync_carried) ? edges_to_copy() : -1;
      ALIGN_FALL:  edges = (sync_sent && !sync_carried) ? edges_to_copy() : -1;
      ALIGN_QUIET: return !model_pending;
      default:     return 1'b1;
    endcase
    return edges > 0 && edges == 2 - align_step.shift;
  endfunction

  task automatic run_plan();
    address = idle();
    while (plan.size() > 0 || reset_left > 0 || data_active || aligning) begin
      logic hready_sampled;
      logic reset_sampled;
      logic hresp_sampled;
      logic [31:0] hrdata_sampled;
      logic [31:0] hwdata_sampled;
      bit ctrl_write;
      bit flag_set;
      bit flag_clear;
      @(posedge clk_fab);
      hready_sampled = ahb_hready;
      reset_sampled  = rst_fab_n;
      hresp_sampled  = ahb_hresp;
      hrdata_sampled = ahb_hrdata;
      hwdata_sampled = ahb_hwdata;
      ctrl_write     = 1'b0;
      flag_set       = 1'b0;
      flag_clear     = 1'b0;

      if (reset_sampled !== 1'b1) begin
        if (model_pending) count_reset_pending++;
        if (data_active && data_ours && data_transfer && !data_legal && data_waited == 0) count_reset_and_set++;
        if (data_active && data_ours && data_transfer && data_legal && data_write) count_cut_write++;
        reset_model();
        data_active     = 1'b0;
        data_phase_ours = 1'b0;
        other_left      = 0;
        if (reset_left > 0) begin
          reset_left--;
        end
        if (reset_left == 0) begin
          next_address();
        end
      end else begin
        // The flag is set at the edge that ends the first cycle of an ERROR.
        flag_set = data_active && data_ours && data_transfer && !data_legal && data_waited == 0;

        if (hready_sampled) begin
          // DATA PHASE ENDS
          if (data_active && data_ours && data_transfer && data_forced) begin
            // The forced read's data phase lies in the ERROR's second cycle, so its response is not checked.
          end else if (data_active && data_ours && data_transfer) begin
            check(hresp_sampled === !data_legal, $sformatf("hresp %b for %s of %h", hresp_sampled,
                  data_write ? "write" : "read", data_addr));
            check(data_waited == (data_legal ? 0 : 1) || (address.forced && !data_legal),
                  $sformatf("%0d wait states for %h", data_waited, data_addr));
            if (data_legal && !data_write) begin
              check(hrdata_sampled === data_expect, $sformatf("read of %h gave %h, expected %h", data_addr,
                    hrdata_sampled, data_expect));
              count_read++;
              if (data_addr == 8'h04 && data_expect[4]) count_flag_read++;
            end
            if (data_legal && data_write) begin
              ctrl_write = 1'b1;
              count_write++;
            end
            if (!data_legal) begin
              count_error++;
              if (data_write && hwdata_sampled[1]) count_error_clear++;
            end
          end else if (data_active && data_ours) begin
            check(hresp_sampled === 1'b0 && data_waited == 0, "IDLE or BUSY not answered OKAY at once");
            count_idle++;
          end else if (data_active) begin
            check(data_waited == data_other_waits, "wait states of another slave miscounted");
            check(hresp_sampled === 1'b0, "slave under test answered another slave's data phase");
          end
        end else begin
          // WAIT STATE
          data_waited++;
          if (model_flag && !data_ours && address.sel && address.trans[1] && !address.write && address.addr == 8'h04) begin
            count_held_read++;
          end
          if (data_active && data_ours) begin
            check(hresp_sampled === 1'b1 && !data_legal && data_waited == 1,
                  "wait state from the slave under test other than the first cycle of an ERROR");
          end
        end

        step_model(ctrl_write, hwdata_sampled);

        if (hready_sampled) begin
          // ADDRESS PHASE TAKEN
          data_active     = address.sel || address.trans[1];
          data_ours       = address.sel;
          data_transfer   = address.trans[1];
          data_legal      = legal(address.addr, address.size, address.write);
          data_write      = address.write;
          data_addr       = address.addr;
          data_wdata      = address.wdata;
          data_expect     = register_word(address.addr);
          data_forced     = address.forced;
          flag_clear      = address.sel && address.trans[1] && !address.write && address.addr == 8'h04
                            && legal(address.addr, address.size, address.write);
          if (address.forced) begin
            check(flag_set, "forced STATUS read outside the first cycle of an ERROR");
          end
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
          if (!aligning) begin
            next_address();
          end else if (aligned()) begin
            aligning = 1'b0;
            next_address();
          end else if (++align_waited > ALIGN_LIMIT) begin
            fail($sformatf("alignment %0d, shift %0d never met", align_step.align, align_step.shift));
            aligning = 1'b0;
            next_address();
          end
        end
      end

      // FLAG, SET BEFORE CLEAR
      if (reset_sampled === 1'b1) begin
        if (flag_set && flag_clear) count_set_and_clear++;
        if (model_flag && flag_clear && !flag_set) count_flag_clear++;
        if (model_flag && core_in_reset) count_flag_core_reset++;
        model_flag = flag_set || (model_flag && !flag_clear);
      end

      #(DRIVE_DELAY);

      // RESET CHECKS
      if (reset_sampled !== 1'b1) begin
        check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "hreadyout low or hresp high in reset");
        check(enable === 1'b0 && ahb_hrdata === 32'd0, "registers not cleared in reset");
        check(clear_pending === 1'b0, "clear still pending in reset");
      end
      if (!data_phase_ours) begin
        check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "slave under test busy outside its data phase");
      end
      check(enable === model_core_enable, $sformatf("enable %b, expected %b (CTRL.enable %b, clear pending %b)",
            enable, model_core_enable, model_enable, model_pending));
      check(clear_pending === model_pending, $sformatf("clear_pending %b, expected %b", clear_pending, model_pending));

      // DRIVE THE NEXT CYCLE
      if (reset_left > 0) begin
        rst_fab_n  = 1'b0;
        hready_forced = 1'b0;
        ahb_hsel   = start_in_reset;
        ahb_htrans = start_in_reset ? NONSEQ : IDLE;
        ahb_haddr  = 8'(($urandom_range(0, 5)) * 4);
        ahb_hwrite = 1'($urandom);
        ahb_hsize  = WORD;
        first_after_reset = 1'b1;
      end else begin
        rst_fab_n  = 1'b1;
        hready_forced = address.forced;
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
      clear_fall     = sync_fall();
      clear_done     = sync_done();
      core_in_reset  = (core_reset_left > 0) ? 1'b1 : 1'($urandom);
      if (core_reset_left > 0) begin
        core_reset_left--;
      end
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

  // CLEAR CASES
  task automatic plan_clear_cases();
    plan.push_back(reset_for(FAB_RESET_CYCLES));

    // A clear alone, read back behind its write and after it has fallen.
    plan.push_back(access(1, 8'h00, 32'h0000_0002));
    plan.push_back(access(0, 8'h00));
    plan.push_back(access(0, 8'h00));
    plan.push_back(align_to(ALIGN_QUIET));
    plan.push_back(access(0, 8'h00));

    // A write of 0 to bit 1 leaves the pending clear, and its rise of the enable waits.
    plan.push_back(access(1, 8'h00, 32'h0000_0002));
    plan.push_back(access(1, 8'h00, 32'h0000_0001));
    plan.push_back(access(0, 8'h00));
    plan.push_back(access(1, 8'h00, 32'h0000_0000));
    plan.push_back(access(0, 8'h00));
    plan.push_back(align_to(ALIGN_QUIET));

    // ERROR, IDLE and BUSY accesses with bit 1 set, without and with a clear pending.
    for (int pending = 0; pending < 2; pending++) begin
      if (pending != 0) begin
        plan.push_back(access(1, 8'h00, 32'h0000_0002));
      end
      plan.push_back(access(1, 8'h04, 32'h0000_0003));
      plan.push_back(access(1, 8'h14, 32'h0000_0003));
      plan.push_back(access(1, 8'h18, 32'h0000_0003));
      plan.push_back(access(1, 8'h01, 32'h0000_0003));
      plan.push_back(access(1, 8'h02, 32'h0000_0003));
      plan.push_back(access(1, 8'h00, 32'h0000_0003, HALF));
      plan.push_back(access(1, 8'h00, 32'h0000_0003, BYTE));
      plan.push_back(access(1, 8'h00, 32'h0000_0003, WORD, IDLE));
      plan.push_back(access(1, 8'h00, 32'h0000_0003, WORD, BUSY));
      plan.push_back(access(0, 8'h00));
      plan.push_back(align_to(ALIGN_QUIET));
      plan.push_back(access(0, 8'h00));
    end

    // CTRL = 0x3 from disabled, written at every edge of a round from three edges before a raise.
    for (int shift = -3; shift <= 12; shift++) begin
      plan.push_back(access(1, 8'h00, 32'h0000_0000));
      plan.push_back(align_to(ALIGN_QUIET));
      plan.push_back(idle());
      plan.push_back(align_to(ALIGN_RAISE, (shift < 1) ? shift : 1));
      for (int n = 1; n < shift; n++) begin
        plan.push_back(idle());
      end
      plan.push_back(access(1, 8'h00, 32'h0000_0003));
      plan.push_back(access(0, 8'h00));
      plan.push_back(align_to(ALIGN_QUIET));
    end

    // 0x3 from enabled, 0x3 then 0 from enabled, 0x3 then 0 from disabled.
    plan.push_back(access(1, 8'h00, 32'h0000_0001));
    plan.push_back(align_to(ALIGN_QUIET));
    plan.push_back(access(1, 8'h00, 32'h0000_0003));
    plan.push_back(access(0, 8'h00));
    plan.push_back(align_to(ALIGN_QUIET));
    plan.push_back(access(1, 8'h00, 32'h0000_0003));
    plan.push_back(access(1, 8'h00, 32'h0000_0000));
    plan.push_back(access(0, 8'h00));
    plan.push_back(align_to(ALIGN_QUIET));
    plan.push_back(access(1, 8'h00, 32'h0000_0003));
    plan.push_back(access(1, 8'h00, 32'h0000_0000));
    plan.push_back(access(0, 8'h00));
    plan.push_back(align_to(ALIGN_QUIET));

    // Merged clears, and a rise in a merged write around the copy of the carrying round.
    plan.push_back(access(1, 8'h00, 32'h0000_0002));
    plan.push_back(idle());
    plan.push_back(access(1, 8'h00, 32'h0000_0002));
    plan.push_back(access(1, 8'h00, 32'h0000_0002));
    plan.push_back(access(0, 8'h00));
    plan.push_back(align_to(ALIGN_QUIET));
    for (int shift = -1; shift <= 1; shift++) begin
      plan.push_back(access(1, 8'h00, 32'h0000_0002));
      plan.push_back(align_to(ALIGN_COPY, shift));
      plan.push_back(access(1, 8'h00, 32'h0000_0003));
      plan.push_back(access(0, 8'h00));
      plan.push_back(align_to(ALIGN_QUIET));
      plan.push_back(access(1, 8'h00, 32'h0000_0000));
    end

    // A clear written one edge before, at and one edge after the edge at which CTRL[1] falls.
    for (int shift = -1; shift <= 1; shift++) begin
      for (int data = 2; data <= 3; data++) begin
        plan.push_back(access(1, 8'h00, 32'h0000_0000));
        plan.push_back(access(1, 8'h00, 32'h0000_0002));
        plan.push_back(align_to(ALIGN_FALL, shift));
        plan.push_back(access(1, 8'h00, 32'(data)));
        plan.push_back(access(0, 8'h00));
        plan.push_back(access(0, 8'h00));
        plan.push_back(align_to(ALIGN_QUIET));
      end
    end

    // Fabric reset with a clear pending, with a rise held, and at the end of a write's data phase.
    plan.push_back(access(1, 8'h00, 32'h0000_0002));
    plan.push_back(reset_for(FAB_RESET_CYCLES));
    plan.push_back(access(0, 8'h00));
    plan.push_back(access(1, 8'h00, 32'h0000_0003));
    plan.push_back(idle());
    plan.push_back(reset_for(FAB_RESET_CYCLES));
    plan.push_back(access(0, 8'h00));
    plan.push_back(access(1, 8'h00, 32'h0000_0002));
    plan.push_back(align_to(ALIGN_COPY, 0));
    plan.push_back(reset_for(FAB_RESET_CYCLES));
    plan.push_back(access(0, 8'h00));
    plan.push_back(access(1, 8'h00, 32'h0000_0003));
    plan.push_back(reset_for(FAB_RESET_CYCLES));
    plan.push_back(access(0, 8'h00));
  endtask

  // ACCESS ERROR CASES
  task automatic plan_flag_cases();
    step_t errors [$];
    errors = '{access(0, 8'h18), access(1, 8'hfc), access(1, 8'h04), access(1, 8'h10), access(0, 8'h00, 32'h0, BYTE),
               access(1, 8'h00, 32'h3, HALF), access(0, 8'h0c, 32'h0, 3'b011), access(0, 8'h02), access(1, 8'h01, 32'h3),
               access(0, 8'h04, 32'h0, BYTE), access(0, 8'h04, 32'h0, HALF), access(0, 8'h05), access(1, 8'h04, 32'h0, BYTE)};
    plan.push_back(reset_for(FAB_RESET_CYCLES));
    plan.push_back(access(0, 8'h04));

    // Each ERROR read right behind, and once more.
    foreach (errors[i]) begin
      plan.push_back(errors[i]);
      plan.push_back(access(0, 8'h04));
      plan.push_back(access(0, 8'h04));
    end

    // Several ERRORs before one read, and ERRORs on STATUS itself with the flag set.
    plan.push_back(errors[0]);
    plan.push_back(errors[4]);
    plan.push_back(idle());
    plan.push_back(errors[7]);
    plan.push_back(access(0, 8'h04));
    plan.push_back(access(0, 8'h04));
    plan.push_back(errors[1]);
    for (int i = 9; i < errors.size(); i++) begin
      plan.push_back(errors[i]);
    end
    plan.push_back(access(1, 8'h04, 32'h0));
    plan.push_back(access(0, 8'h04));
    plan.push_back(access(0, 8'h04));

    // Other registers, IDLE and BUSY at STATUS, and a read held by another slave's wait states.
    plan.push_back(errors[2]);
    plan.push_back(access(0, 8'h00));
    plan.push_back(access(0, 8'h08));
    plan.push_back(access(0, 8'h0c));
    plan.push_back(access(0, 8'h10));
    plan.push_back(access(0, 8'h14));
    plan.push_back(access(1, 8'h00, 32'h1));
    plan.push_back(access(0, 8'h04, 32'h0, WORD, IDLE));
    plan.push_back(access(0, 8'h04, 32'h0, WORD, BUSY));
    plan.push_back(other(3));
    plan.push_back(access(0, 8'h04));
    plan.push_back(access(0, 8'h04));

    // Set and clear at one edge, with the flag clear and with it set.
    plan.push_back(errors[3]);
    plan.push_back(forced_status_read());
    plan.push_back(access(0, 8'h04));
    plan.push_back(access(0, 8'h04));
    plan.push_back(errors[5]);
    plan.push_back(idle());
    plan.push_back(errors[6]);
    plan.push_back(forced_status_read());
    plan.push_back(access(0, 8'h04));
    plan.push_back(access(0, 8'h04));

    // Core reset alone keeps the flag.
    plan.push_back(errors[8]);
    plan.push_back(core_reset_for(6));
    for (int i = 0; i < 8; i++) begin
      plan.push_back((i % 2 == 0) ? idle() : access(0, 8'h08));
    end
    plan.push_back(access(0, 8'h04));
    plan.push_back(access(0, 8'h04));
    plan.push_back(errors[0]);
    plan.push_back(core_reset_for(3));
    plan.push_back(access(0, 8'h04));
    plan.push_back(access(0, 8'h04));

    // Fabric reset in the first ERROR cycle, after an ERROR, and an ERROR first after it.
    plan.push_back(errors[1]);
    plan.push_back(reset_for(FAB_RESET_CYCLES));
    plan.push_back(access(0, 8'h04));
    plan.push_back(errors[4]);
    plan.push_back(idle());
    plan.push_back(reset_for(FAB_RESET_CYCLES));
    plan.push_back(access(0, 8'h04));
    plan.push_back(reset_for(FAB_RESET_CYCLES));
    plan.push_back(errors[10]);
    plan.push_back(access(0, 8'h04));
    plan.push_back(access(0, 8'h04));
  endtask

  // WATCHDOG
  initial begin
    #(200000000.0);
    $display("mfe_regs_tb: time-out");
    $fatal(1);
  end

  // PLAN
  initial begin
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

    plan_clear_cases();
    plan_flag_cases();

    for (int n = 0; n < RANDOM_STEPS; n++) begin
      plan.push_back(random_step());
    end
    plan.push_back(idle());
    plan.push_back(idle());
  end

  // SEQUENCE
  initial begin
    start_in_reset = $test$plusargs("start_in_reset");
    repeat (2) @(posedge clk_fab);
    #(DRIVE_DELAY);
    run_plan();

    // CASES REACHED
    check(count_clear > 0 && count_merged > 0 && count_set_at_fall > 0 && count_fall > 0,
          "a clear, a merged clear, a set at the fall or a fall never met");
    check(count_held > 0 && count_released > 0 && count_enable_fall > 0,
          "a held rise, its release at the copy or a fall of the enable with a clear pending never met");
    check(count_error_clear > 0 && count_reset_pending > 0 && count_cut_write > 0,
          "an ERROR write with bit 1 set, a reset with a clear pending or a write cut by a reset never met");
    check(count_flag_read > 0 && count_flag_clear > 0 && count_set_and_clear > 1 && count_reset_and_set > 0,
          "a flagged read, a clearing read, a set and a clear at one edge or a reset at a set never met");
    check(count_flag_core_reset > 0 && count_held_read > 0,
          "the flag under core_in_reset or a STATUS read held by another slave with the flag set never met");

    $display("mfe_regs_tb: %0d reads, %0d writes, %0d errors, %0d IDLE or BUSY, %0d accesses after reset, %0d stalls of another slave",
             count_read, count_write, count_error, count_idle, count_after_reset, count_other_waits);
    $display("mfe_regs_tb: %0d clears, %0d merged, %0d set at the fall, %0d falls, %0d edges with a rise held, %0d rises at the copy",
             count_clear, count_merged, count_set_at_fall, count_fall, count_held, count_released);
    $display("mfe_regs_tb: %0d falls of the enable with a clear pending, %0d ERROR writes with bit 1, %0d reset edges with a clear pending, %0d writes cut by a reset",
             count_enable_fall, count_error_clear, count_reset_pending, count_cut_write);
    $display("mfe_regs_tb: %0d flagged STATUS reads, %0d clearing reads, %0d sets and clears at one edge, %0d resets at a set, %0d flagged edges in core_in_reset, %0d held flagged reads",
             count_flag_read, count_flag_clear, count_set_and_clear, count_reset_and_set, count_flag_core_reset, count_held_read);
    $display("mfe_regs_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
