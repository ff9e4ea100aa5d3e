`timescale 1ns/1ps

module kalix_mfe_tb;

  import kalix_mfe_tb_pkg::*;

  // SIZES FROM THE DIGIT WIDTH
  localparam int WIDTH   = mfe_pkg::DIGIT_WIDTH;
  localparam int DIGITS  = (256 + WIDTH - 1) / WIDTH;
  localparam int SPACING = 2 * DIGITS + 4;
  localparam int LATENCY = SPACING + 12;
  localparam int SLOTS   = 64;

  // REGISTER MAP
  localparam logic [7:0] CTRL         = 8'h00;
  localparam logic [7:0] STATUS       = 8'h04;
  localparam logic [7:0] LEVEL        = 8'h08;
  localparam logic [7:0] PAIRS_IN     = 8'h0c;
  localparam logic [7:0] PAIRS_OUT    = 8'h10;
  localparam logic [7:0] RANGE_ERRORS = 8'h14;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  localparam longint SNAPSHOT_AGE_PS = 100000;
  localparam int KNOWN_PAIRS = 64;

  // EAST SINK MODES
  localparam int EAST_READY  = 0;
  localparam int EAST_RANDOM = 1;
  localparam int EAST_STALL  = 2;

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic [255:0] in_data = '0;
  logic         in_valid = 1'b0;
  wire          in_ready;
  wire  [255:0] out_data;
  wire  [67:0]  out_digits;
  wire          out_valid;
  logic         out_ready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = '0;
  logic [1:0]   ahb_htrans = IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  kalix_mfe dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .out_data      (out_data),
    .out_digits    (out_digits),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string  test_name = "";
  int     seed = 1;
  real    core_period_ns = 0.888889;
  real    fab_period_ns = 2.5;
  longint core_high_ps = 444;
  longint core_period_ps = 889;
  longint fab_high_ps = 1250;
  longint fab_period_ps = 2500;
  longint snapshot_slack_ps = 8000;
  string  known_path = "tests/cases/known_answers.hex";
  bit     clocks_running = 1'b0;
  longint core_cycle = 0;
  longint fab_cycle = 0;

  // CLOCKS
  initial begin : core_clock
    wait (clocks_running);
    forever begin
      #((core_period_ps - core_high_ps) / 1000.0) clk_core = 1'b1;
      #(core_high_ps / 1000.0) clk_core = 1'b0;
    end
  end

  initial begin : fab_clock
    wait (clocks_running);
    forever begin
      #((fab_period_ps - fab_high_ps) / 1000.0) clk_fab = 1'b1;
      #(fab_high_ps / 1000.0) clk_fab = 1'b0;
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_fab) fab_cycle <= fab_cycle + 1;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // FAILURES
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 60) begin
      $display("ERROR %0.3f ns, core cycle %0d, fab cycle %0d: %s", $realtime, core_cycle, fab_cycle, message);
    end
    if (failures == 60) begin
      $display("ERROR further errors are counted but not printed");
    end
    if (failures >= 400) begin
      $display("BENCH FAIL (%0d errors, run stopped)", failures);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h9e3779b97f4a7c15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int bound);
    return (bound <= 1) ? 0 : int'(random32() % bound);
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = random32();
    end
    return word;
  endfunction

  function automatic logic [255:0] random_scalar();
    int pick;
    pick = random_below(100);
    if (pick < 80) return random_word() % ORDER_R;
    if (pick < 85) return ORDER_R + random_word() % (256'd0 - ORDER_R);
    if (pick < 88) return 256'd0;
    if (pick < 91) return ORDER_R - 1;
    if (pick < 94) return ORDER_R;
    if (pick < 97) return {224'd0, random32()};
    return '1;
  endfunction

  function automatic logic [255:0] random_coordinate(bit is_y);
    int pick;
    pick = random_below(100);
    if (pick < 86) return random_word() % PRIME_P;
    if (pick < 90) return PRIME_P + random_word() % (256'd0 - PRIME_P);
    if (pick < 94) return 256'd0;
    if (pick < 97) return PRIME_P - 1;
    return is_y ? 256'd1 : '1;
  endfunction

  // WEST DRIVER
  typedef struct packed {
    logic [255:0] data;
    logic [1:0]   kind;          // 0 k, 1 x, 2 y
    int           gap;           // idle cycles before the beat is offered
    longint       not_before;    // earliest edge of the transfer
  } west_beat_t;

  west_beat_t west_queue[$];
  bit west_front_started = 1'b0;
  int west_wait = 0;

  function automatic void queue_pair(logic [255:0] k, logic [255:0] x, logic [255:0] y,
                                     int gap_k = 0, int gap_x = 0, int gap_y = 0,
                                     longint at_k = 0, longint at_x = 0, longint at_y = 0);
    west_queue.push_back('{k, 2'd0, gap_k, at_k});
    west_queue.push_back('{x, 2'd1, gap_x, at_x});
    west_queue.push_back('{y, 2'd2, gap_y, at_y});
  endfunction

  function automatic void queue_random_pair(int max_gap = 0);
    logic [255:0] k;
    logic [255:0] x;
    logic [255:0] y;
    k = random_scalar();
    x = random_coordinate(1'b0);
    y = random_coordinate(1'b1);
    if (max_gap == 0) begin
      queue_pair(k, x, y);
    end else begin
      queue_pair(k, x, y, random_gap(max_gap), random_gap(max_gap), random_gap(max_gap));
    end
  endfunction

  function automatic int random_gap(int max_gap);
    int pick;
    pick = random_below(10);
    if (pick < 5) return 0;
    if (pick < 9) return random_below(4);
    return random_below(max_gap + 1);
  endfunction

  always @(posedge clk_core) begin : west_driver
    if (in_valid === 1'b1 && in_ready === 1'b1 && west_queue.size() > 0) begin
      void'(west_queue.pop_front());
      west_front_started = 1'b0;
    end

    // A core reset cuts the pair in flight, so the rest of it is dropped and framing restarts at k.
    if (rst_core_n !== 1'b1) begin
      while (west_queue.size() > 0 && west_queue[0].kind != 2'd0) begin
        void'(west_queue.pop_front());
        west_front_started = 1'b0;
      end
    end

    if (west_queue.size() > 0 && !west_front_started) begin
      west_front_started = 1'b1;
      west_wait = west_queue[0].gap;
    end
    if (west_queue.size() > 0 && west_wait == 0 && core_cycle + 1 >= west_queue[0].not_before) begin
      in_valid <= 1'b1;
      in_data <= west_queue[0].data;
    end else begin
      if (west_wait > 0) begin
        west_wait--;
      end
      in_valid <= 1'b0;
      in_data <= random_word();
    end
  end

  // EAST SINK
  int east_mode = EAST_READY;
  int east_stall_percent = 20;
  int east_stall_longest = 12;
  int east_stall_left = 0;

  always @(posedge clk_core) begin : east_sink
    case (east_mode)
      EAST_STALL: out_ready <= 1'b0;
      EAST_RANDOM: begin
        if (east_stall_left > 0) begin
          east_stall_left--;
          out_ready <= 1'b0;
        end else if (random_below(100) < east_stall_percent) begin
          east_stall_left = random_below(east_stall_longest);
          out_ready <= 1'b0;
        end else begin
          out_ready <= 1'b1;
        end
      end
      default: out_ready <= 1'b1;
    endcase
  end

  // KNOWN ANSWERS
  beat_t known_words [KNOWN_PAIRS * 7];
  bit    known_loaded = 1'b0;

  function automatic bit known_lookup(logic [255:0] k, logic [255:0] x, logic [255:0] y,
                                      output pair_beats_t beats);
    if (!known_loaded) return 1'b0;
    for (int i = 0; i < KNOWN_PAIRS; i++) begin
      if (known_words[7*i][255:0] == k && known_words[7*i+1][255:0] == x && known_words[7*i+2][255:0] == y) begin
        for (int b = 0; b < 4; b++) begin
          beats[b] = known_words[7*i+3+b];
        end
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // CORE MODEL
  typedef struct packed {
    logic [255:0] k;
    pair_beats_t  beats;
    longint       y_cycle;
    int           number;
  } pending_pair_t;

  typedef struct packed {
    longint at_ps;
    logic   enable;
    logic   enable_known;
    int     level;
    int     pairs_in;
    int     pairs_out;
    int     range_errors;
  } snapshot_t;

  typedef struct packed {
    longint from_ps;
    longint to_ps;
    logic   value;
  } enable_event_t;

  pending_pair_t east_queue[$];
  int     east_beat = 0;
  int     level = 0;
  int     pairs_in = 0;
  int     pairs_out = 0;
  int     range_errors = 0;
  int     west_phase = 0;
  logic [255:0] held_k = '0;
  logic [255:0] held_x = '0;
  longint last_y_cycle = 0;
  bit     have_last_y = 1'b0;
  longint last_out_cycle = 0;
  bit     have_last_out = 1'b0;
  int     accepted_total = 0;
  int     delivered_total = 0;
  int     beats_checked = 0;
  int     k_taken = 0;
  int     x_taken = 0;
  int     y_taken = 0;
  longint accepted_y_cycles[$];
  int     latency_min = 1 << 30;
  int     latency_max = 0;
  int     latency_count = 0;
  int     west_pairs_cut = 0;
  int     east_pairs_cut = 0;

  bit     core_checks_on = 1'b0;
  int     core_low_edges = 0;
  int     core_high_edges = 0;
  int     core_age = 0;
  bit     core_enable_visible = 1'b0;
  bit     ready_episode = 1'b0;
  bit     valid_episode = 1'b0;
  int     content_reported = -1;
  bit     core_x_reported = 1'b0;
  bit     data_x_reported = 1'b0;

  snapshot_t     history[$];
  enable_event_t enable_events[$];
  logic   enable_base = 1'b0;
  logic   enable_core_model = 1'b0;
  longint core_reset_from[$];
  longint core_reset_to[$];

  function automatic void record_state(longint at);
    snapshot_t entry;
    entry.at_ps = at;
    entry.enable = enable_core_model;
    entry.enable_known = core_enable_visible;
    entry.level = level;
    entry.pairs_in = pairs_in;
    entry.pairs_out = pairs_out;
    entry.range_errors = range_errors;
    history.push_back(entry);
    while (history.size() > 2 && history[1].at_ps < at - 5000000) begin
      void'(history.pop_front());
    end
  endfunction

  function automatic void enable_change(longint from, longint latest, logic value);
    enable_event_t change;
    change.from_ps = from;
    change.to_ps = latest;
    change.value = value;
    enable_events.push_back(change);
    enable_core_model = value;
    record_state(from);
  endfunction

  // 0 or 1 where the enable seen by the core is settled, 2 where it may be either.
  function automatic int enable_view(longint at);
    int view;
    while (enable_events.size() > 1 && enable_events[0].to_ps < at - 1000000) begin
      enable_base = enable_events[0].value;
      void'(enable_events.pop_front());
    end
    view = enable_base;
    foreach (enable_events[i]) begin
      if (at > enable_events[i].to_ps) begin
        view = enable_events[i].value;
      end else if (at > enable_events[i].from_ps && view != int'(enable_events[i].value)) begin
        view = 2;
      end
    end
    return view;
  endfunction

  function automatic void flush_core(longint at);
    if (west_phase != 0) west_pairs_cut++;
    if (east_beat != 0) east_pairs_cut++;
    east_queue.delete();
    east_beat = 0;
    level = 0;
    pairs_in = 0;
    pairs_out = 0;
    range_errors = 0;
    west_phase = 0;
    have_last_y = 1'b0;
    have_last_out = 1'b0;
    core_enable_visible = 1'b0;
    record_state(at);
  endfunction

  function automatic string beat_difference(beat_t expected, beat_t seen);
    string text;
    text = "";
    if (seen[255:0] !== expected[255:0]) begin
      text = {text, $sformatf(" out_data expected %h got %h;", expected[255:0], seen[255:0])};
    end
    for (int j = 0; j < 4; j++) begin
      if (seen[256+16*j +: 16] !== expected[256+16*j +: 16]) begin
        text = {text, $sformatf(" out_digits[%0d:%0d] expected %h got %h;", 16*j+15, 16*j,
                                expected[256+16*j +: 16], seen[256+16*j +: 16])};
      end
    end
    if (seen[320] !== expected[320]) text = {text, $sformatf(" out_digits[64] sign expected %b got %b;", expected[320], seen[320])};
    if (seen[322:321] !== expected[322:321]) text = {text, $sformatf(" out_digits[66:65] beat expected %0d got %b;", expected[322:321], seen[322:321])};
    if (seen[323] !== expected[323]) text = {text, $sformatf(" out_digits[67] range expected %b got %b;", expected[323], seen[323])};
    return text;
  endfunction

  function automatic void accept_pair(logic [255:0] y, longint cycle, longint at);
    pending_pair_t pair;
    pair_beats_t known;
    string fault;
    pair.k = held_k;
    pair.beats = expected_beats(held_k, held_x, y);
    if (known_lookup(held_k, held_x, y, known)) begin
      pair.beats = known;
    end
    fault = decomposition_fault(held_k, mfe_pkg::LAMBDA);
    if (fault != "") begin
      fail($sformatf("reference self-check, k %h: %s", held_k, fault));
    end
    pair.y_cycle = cycle;
    pair.number = accepted_total;
    east_queue.push_back(pair);
    accepted_total++;
    pairs_in++;
    if (pair.beats[0][323]) range_errors++;
    accepted_y_cycles.push_back(cycle);
    record_state(at);
  endfunction

  function automatic void check_west_ready(longint at, int age);
    int expected;
    string beat_name;
    if ($isunknown(in_ready)) return;
    case (west_phase)
      0: begin
        beat_name = "k";
        expected = (level >= SLOTS) ? 0 : enable_view(at);
      end
      1: begin
        beat_name = "x";
        expected = 1;
      end
      default: begin
        beat_name = "y";
        expected = (!have_last_y || core_cycle - last_y_cycle >= SPACING) ? 1 : 0;
      end
    endcase
    if (expected != 2 && int'(in_ready) != expected && !(in_ready == 1'b0 && age >= 2 && age <= 4)) begin
      if (!ready_episode) begin
        fail($sformatf("in_ready is %b before a %s beat, expected %0d (level %0d, %0d cycles since the last y)",
                       in_ready, beat_name, expected, level, have_last_y ? core_cycle - last_y_cycle : -1));
      end
      ready_episode = 1'b1;
    end else begin
      ready_episode = 1'b0;
    end
  endfunction

  function automatic void check_east();
    logic expected;
    longint due;
    string text;
    if (east_queue.size() == 0) begin
      expected = 1'b0;
      due = 0;
    end else if (east_beat > 0) begin
      expected = 1'b1;
      due = 0;
    end else begin
      due = east_queue[0].y_cycle + LATENCY;
      if (have_last_out && last_out_cycle + 1 > due) due = last_out_cycle + 1;
      expected = core_cycle >= due;
    end
    if ($isunknown(out_valid)) return;
    if (out_valid != expected) begin
      if (!valid_episode) begin
        if (east_queue.size() == 0) begin
          fail("out_valid is 1 with no pair held");
        end else if (east_beat > 0) begin
          fail($sformatf("out_valid fell inside pair %0d before beat %0d", east_queue[0].number, east_beat));
        end else begin
          fail($sformatf("out_valid is %b for beat 0 of pair %0d, expected %b (y taken at cycle %0d, beat 0 due at cycle %0d)",
                         out_valid, east_queue[0].number, expected, east_queue[0].y_cycle, due));
        end
      end
      valid_episode = 1'b1;
    end else begin
      valid_episode = 1'b0;
    end
    if (out_valid === 1'b1 && east_queue.size() > 0) begin
      text = beat_difference(east_queue[0].beats[east_beat], {out_digits, out_data});
      if (text != "" && content_reported != 4 * east_queue[0].number + east_beat) begin
        content_reported = 4 * east_queue[0].number + east_beat;
        fail($sformatf("pair %0d beat %0d (k %h):%s", east_queue[0].number, east_beat, east_queue[0].k, text));
      end
    end
  endfunction

  always @(posedge clk_core) begin : core_monitor
    longint at;
    bit east_fire;
    bit west_fire;
    at = now_ps();

    // RESET STATE
    if (rst_core_n !== 1'b1) begin
      core_low_edges++;
      core_age = (core_low_edges == 1) ? core_high_edges + 1 : 0;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
      core_age = core_high_edges;
    end
    if (core_low_edges == 3) core_checks_on = 1'b1;
    if (core_high_edges == 4) begin
      core_enable_visible = 1'b1;
      record_state(at);
    end

    // OUTPUT CHECKS
    if (core_checks_on) begin
      if (($isunknown(in_ready) || $isunknown(out_valid)) && !core_x_reported) begin
        core_x_reported = 1'b1;
        fail($sformatf("control output unknown after the core reset: in_ready %b out_valid %b", in_ready, out_valid));
      end
      if (($isunknown(out_data) || $isunknown(out_digits)) && !data_x_reported) begin
        data_x_reported = 1'b1;
        fail("out_data or out_digits unknown after the core reset");
      end
      if (core_low_edges >= 3 || core_high_edges == 1) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
          if (!ready_episode) begin
            fail($sformatf("in_ready %b, out_valid %b in core reset (edge %0d sampling it low, %0d high)",
                           in_ready, out_valid, core_low_edges, core_high_edges));
          end
          ready_episode = 1'b1;
        end else begin
          ready_episode = 1'b0;
        end
      end else if (core_low_edges <= 1) begin
        check_west_ready(at, core_age);
        check_east();
      end
    end

    // EAST TRANSFERS
    east_fire = (out_valid === 1'b1) && (out_ready === 1'b1);
    if (core_checks_on && east_fire && core_low_edges <= 1 && core_high_edges != 1 && east_queue.size() > 0) begin
      beats_checked++;
      if (east_beat == 0) begin
        if (core_cycle - east_queue[0].y_cycle < latency_min) latency_min = int'(core_cycle - east_queue[0].y_cycle);
        if (core_cycle - east_queue[0].y_cycle > latency_max) latency_max = int'(core_cycle - east_queue[0].y_cycle);
        latency_count++;
      end
      east_beat++;
      if (east_beat == 4) begin
        void'(east_queue.pop_front());
        east_beat = 0;
        level--;
        pairs_out++;
        delivered_total++;
        last_out_cycle = core_cycle;
        have_last_out = 1'b1;
        record_state(at);
      end
    end

    // WEST TRANSFERS
    west_fire = (in_valid === 1'b1) && (in_ready === 1'b1);
    if (core_checks_on && west_fire && core_low_edges == 0 && core_high_edges >= 2) begin
      case (west_phase)
        0: begin
          held_k = in_data;
          level++;
          k_taken++;
          west_phase = 1;
          record_state(at);
        end
        1: begin
          held_x = in_data;
          x_taken++;
          west_phase = 2;
        end
        default: begin
          y_taken++;
          accept_pair(in_data, core_cycle, at);
          last_y_cycle = core_cycle;
          have_last_y = 1'b1;
          west_phase = 0;
        end
      endcase
    end

    if (core_low_edges == 1) flush_core(at);
  end

  // AHB-LITE MASTER AND INTERCONNECT
  typedef struct packed {
    logic        selected;
    logic [1:0]  trans;
    logic        write;
    logic [7:0]  address;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          waits;        // wait states of another slave
    int          tag;
  } bus_item_t;

  typedef struct packed {
    logic        done;
    logic        abandoned;
    logic        error;
    logic [31:0] rdata;
  } bus_result_t;

  bus_item_t   bus_queue[$];
  bus_item_t   address_item;
  bit          address_busy = 1'b0;
  bus_item_t   data_item;
  bit          data_busy = 1'b0;
  longint      data_address_ps = 0;
  bit          data_after_reset = 1'b0;
  bit          data_error_cycle = 1'b0;
  int          data_waits = 0;
  int          other_waits_left = 0;
  logic        data_owner_dut = 1'b0;
  logic        other_ready = 1'b1;
  bus_result_t bus_results [int];
  int          next_tag = 1;
  bit          poll_on = 1'b0;
  int          poll_index = 0;
  int          fab_reset_request = 0;
  int          fab_reset_left = 0;
  int          fab_low_edges = 0;
  int          fab_high_edges = 0;
  bit          fab_checks_on = 1'b0;
  bit          fab_x_reported = 1'b0;
  longint      fab_release_ps = 0;
  longint      fab_release_cycle = 0;
  logic        ctrl_model = 1'b0;
  bit          snapshot_seen_valid = 1'b0;
  int          reads_checked = 0;
  int          empty_reads = 0;       // snapshot reads that must return the cleared snapshot
  int          errors_seen = 0;

  assign ahb_hready = data_owner_dut ? ahb_hreadyout : other_ready;

  // The master is held by rst_fab_n with the rest of the segment.
  assert property (@(posedge clk_fab) !rst_fab_n |-> !(ahb_hsel && ahb_htrans[1]))
    else fail("bench master started a transfer while rst_fab_n is low");

  function automatic bit access_is_error(bus_item_t item);
    if (item.size != 3'd2 || item.address[1:0] != 2'b00) return 1'b1;
    if (item.address > RANGE_ERRORS) return 1'b1;
    return item.write && item.address != CTRL;
  endfunction

  function automatic longint window_start(longint at);
    longint start;
    start = at - SNAPSHOT_AGE_PS - snapshot_slack_ps;
    for (int i = core_reset_from.size() - 1; i >= 0; i--) begin
      if ((core_reset_to[i] < 0 || core_reset_to[i] >= start) && core_reset_from[i] <= at
          && core_reset_from[i] - SNAPSHOT_AGE_PS - snapshot_slack_ps < start) begin
        start = core_reset_from[i] - SNAPSHOT_AGE_PS - snapshot_slack_ps;
      end
    end
    return start;
  endfunction

  function automatic bit snapshot_may_be_empty(longint at);
    longint reach;
    reach = SNAPSHOT_AGE_PS + snapshot_slack_ps;
    if (at - fab_release_ps <= reach) return 1'b1;
    foreach (core_reset_from[i]) begin
      if (core_reset_from[i] <= fab_release_ps + reach
          && (core_reset_to[i] < 0 || (core_reset_to[i] >= fab_release_ps && at - core_reset_to[i] <= reach))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The fabric reset clears the snapshot and a core in reset takes none, so when a fabric reset ends
  // inside a core reset, every snapshot register keeps its cleared value until that core reset ends.
  function automatic bit snapshot_must_be_empty(longint address_at);
    foreach (core_reset_from[i]) begin
      if (core_reset_from[i] <= fab_release_ps - 2 * core_period_ps
          && (core_reset_to[i] < 0 || core_reset_to[i] >= address_at)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic longint snapshot_field(snapshot_t entry, int field);
    case (field)
      0:       return {62'd0, entry.level == 0, entry.enable};
      1:       return entry.level;
      2:       return entry.pairs_in;
      3:       return entry.pairs_out;
      default: return entry.range_errors;
    endcase
  endfunction

  function automatic bit history_holds(longint from, longint latest, int field, longint value, output string seen);
    longint begins;
    longint ends;
    bit found;
    found = 1'b0;
    seen = "";
    for (int i = 0; i < history.size(); i++) begin
      begins = history[i].at_ps;
      ends = (i + 1 < history.size()) ? history[i+1].at_ps : latest + 1;
      if (ends > begins && begins <= latest && ends > from) begin
        if (snapshot_field(history[i], field) == value) found = 1'b1;
        if (field == 0 && !history[i].enable_known && snapshot_field(history[i], field) == (value ^ 64'd1)) found = 1'b1;
        seen = {seen, $sformatf(" %0d", snapshot_field(history[i], field))};
      end
    end
    return found;
  endfunction

  // 1 or 0 where STATUS[0] is settled, 2 where the synchronizer may show either.
  // The synchronizer restarts with the fabric reset, so STATUS[0] settles a few cycles after it too.
  function automatic int core_reset_view(longint address_at, longint data_at);
    if (address_at - fab_release_ps <= 4 * fab_period_ps) return 2;
    foreach (core_reset_from[i]) begin
      if (core_reset_from[i] <= address_at - 3 * fab_period_ps && (core_reset_to[i] < 0 || core_reset_to[i] > data_at)) begin
        return 1;
      end
    end
    foreach (core_reset_from[i]) begin
      if (core_reset_from[i] <= data_at && (core_reset_to[i] < 0 || core_reset_to[i] >= address_at - 4 * fab_period_ps)) begin
        return 2;
      end
    end
    return 0;
  endfunction

  function automatic void check_read(logic [7:0] address, logic [31:0] value, longint address_at, longint data_at);
    string seen;
    int field;
    bit may_be_empty;
    bit must_be_empty;
    longint from;
    int reset_view;
    reads_checked++;
    may_be_empty = snapshot_may_be_empty(address_at);
    must_be_empty = snapshot_must_be_empty(address_at);
    if (must_be_empty && address != CTRL) empty_reads++;
    from = window_start(address_at);
    case (address)
      CTRL: begin
        if (value !== {31'd0, ctrl_model}) fail($sformatf("CTRL read %h, expected %h", value, {31'd0, ctrl_model}));
      end
      STATUS: begin
        if ($isunknown(value) || value[31:4] != 0) fail($sformatf("STATUS read %h, bits [31:4] must be 0", value));
        reset_view = core_reset_view(address_at, data_at);
        if (reset_view != 2 && int'(value[0]) != reset_view) begin
          fail($sformatf("STATUS[0] core in reset read %b, expected %0d (address phase %0d ps, last core reset %0d to %0d ps)",
                         value[0], reset_view, address_at, core_reset_from[core_reset_from.size() - 1], core_reset_to[core_reset_to.size() - 1]));
        end
        if (must_be_empty && value[3:1] !== 3'b000) begin
          fail($sformatf("STATUS[3:1] read %b after a fabric reset that ended inside the core reset still going on, expected 000",
                         value[3:1]));
        end
        if (value[1] === 1'b0) begin
          if (!may_be_empty) fail("STATUS[1] snapshot valid read 0 long after the fabric reset");
          if (snapshot_seen_valid) fail("STATUS[1] snapshot valid fell back to 0 without a fabric reset");
          if (value[3:2] !== 2'b00) fail($sformatf("STATUS[3:2] read %b before the first snapshot, expected 00", value[3:2]));
        end else begin
          snapshot_seen_valid = 1'b1;
          if (!history_holds(from, data_at, 0, {62'd0, value[3:2]}, seen)) begin
            fail($sformatf("STATUS[3:2] idle, enable read %b, not held together in the snapshot window (idle,enable as 2-bit values:%s)",
                           value[3:2], seen));
          end
        end
      end
      default: begin
        field = (address == LEVEL) ? 1 : (address == PAIRS_IN) ? 2 : (address == PAIRS_OUT) ? 3 : 4;
        if (address == LEVEL && value[31:7] !== 25'd0) fail($sformatf("LEVEL read %h, bits [31:7] must be 0", value));
        if (must_be_empty && value !== 32'd0) begin
          fail($sformatf("register %h read %h after a fabric reset that ended inside the core reset still going on, expected 0",
                         address, value));
        end
        if (!(may_be_empty && value === 32'd0) && !history_holds(from, data_at, field, {32'd0, value}, seen)) begin
          fail($sformatf("register %h read %0d (%h), which the core did not hold in the window (values:%s)",
                         address, value, value, seen));
        end
      end
    endcase
  endfunction

  function automatic bus_item_t poll_item();
    bus_item_t item;
    logic [7:0] addresses [6];
    addresses = '{STATUS, LEVEL, PAIRS_IN, PAIRS_OUT, RANGE_ERRORS, CTRL};
    item = '{1'b1, NONSEQ, 1'b0, addresses[poll_index], 3'd2, 32'd0, 0, 0};
    poll_index = (poll_index + 1) % 6;
    return item;
  endfunction

  function automatic void drive_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= IDLE;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= random32();
  endfunction

  function automatic void drive_next_address();
    bus_item_t item;
    if (bus_queue.size() == 0 && poll_on) bus_queue.push_back(poll_item());
    if (bus_queue.size() > 0) begin
      item = bus_queue.pop_front();
      address_item = item;
      address_busy = 1'b1;
      ahb_hsel <= item.selected;
      ahb_htrans <= item.trans;
      ahb_hwrite <= item.write;
      ahb_haddr <= item.address;
      ahb_hsize <= item.size;
    end else begin
      address_busy = 1'b0;
      drive_idle();
    end
  endfunction

  function automatic void finish_item(bit abandoned, bit error, logic [31:0] rdata);
    bus_result_t result;
    if (data_item.tag != 0) begin
      result.done = 1'b1;
      result.abandoned = abandoned;
      result.error = error;
      result.rdata = rdata;
      bus_results[data_item.tag] = result;
    end
    data_busy = 1'b0;
  endfunction

  function automatic void complete_dut_access(bit error, longint at);
    bit expected;
    expected = access_is_error(data_item);
    if (error) errors_seen++;
    if (error != expected) begin
      fail($sformatf("AHB %s at %h size %0d answered %s, expected %s", data_item.write ? "write" : "read",
                     data_item.address, data_item.size, error ? "ERROR" : "OKAY", expected ? "ERROR" : "OKAY"));
    end
    if (!expected && data_item.write) begin
      ctrl_model = data_item.wdata[0];
      enable_change(at, at + 5 * core_period_ps, data_item.wdata[0]);
    end
    if (!expected && !error && !data_item.write) begin
      check_read(data_item.address, ahb_hrdata, data_address_ps, at);
      if (data_after_reset && data_item.address != CTRL && (data_item.address == STATUS ? ahb_hrdata[3:1] : ahb_hrdata) !== 0) begin
        fail($sformatf("register %h read %h in the first cycle after the fabric reset, before any snapshot could arrive",
                       data_item.address, ahb_hrdata));
      end
    end
    finish_item(1'b0, error, ahb_hrdata);
  endfunction

  function automatic void data_phase_step(bit ready, longint at);
    if (!data_item.selected) begin
      if (ready) begin
        finish_item(1'b0, 1'b0, 32'd0);
      end else begin
        other_waits_left--;
        if (other_waits_left <= 0) other_ready <= 1'b1;
      end
    end else if (!data_item.trans[1]) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("%s transfer at %h answered hreadyout %b hresp %b, expected OKAY with no wait state",
                       data_item.trans == BUSY ? "BUSY" : "IDLE", data_item.address, ahb_hreadyout, ahb_hresp));
      end
      finish_item(1'b0, 1'b0, 32'd0);
    end else if (!data_error_cycle) begin
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp !== 1'b0) fail($sformatf("hresp %b with hreadyout high in the first data cycle at %h", ahb_hresp, data_item.address));
        complete_dut_access(1'b0, at);
      end else if (ahb_hresp === 1'b1) begin
        data_error_cycle = 1'b1;
      end else begin
        data_waits++;
        if (data_waits == 1) fail($sformatf("wait state (hreadyout %b, hresp %b) in the data phase at %h", ahb_hreadyout, ahb_hresp, data_item.address));
        if (data_waits > 32) begin
          data_owner_dut <= 1'b0;
          other_ready <= 1'b1;
          finish_item(1'b1, 1'b0, 32'd0);
        end
      end
    end else begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1) begin
        fail($sformatf("second ERROR cycle at %h answered hreadyout %b hresp %b, expected 1 1", data_item.address, ahb_hreadyout, ahb_hresp));
      end
      if (ahb_hreadyout === 1'b1) begin
        complete_dut_access(1'b1, at);
      end else begin
        data_waits++;
        if (data_waits > 32) begin
          data_owner_dut <= 1'b0;
          other_ready <= 1'b1;
          finish_item(1'b1, 1'b1, 32'd0);
        end
      end
    end
  endfunction

  function automatic void abandon_bus();
    if (data_busy) finish_item(1'b1, 1'b0, 32'd0);
    if (address_busy && address_item.tag != 0) bus_results[address_item.tag] = '{1'b1, 1'b1, 1'b0, 32'd0};
    address_busy = 1'b0;
    data_busy = 1'b0;
    data_owner_dut <= 1'b0;
    other_ready <= 1'b1;
  endfunction

  function automatic void fabric_reset_acts(longint at);
    ctrl_model = 1'b0;
    snapshot_seen_valid = 1'b0;
    enable_change(at, at + 5 * core_period_ps - 1, 1'b0);
  endfunction

  always @(posedge clk_fab) begin : fab_engine
    longint at;
    bit ready;
    at = now_ps();
    ready = (ahb_hready === 1'b1);

    // RESET STATE
    if (rst_fab_n !== 1'b1) begin
      fab_low_edges++;
      if (fab_low_edges == 1) fabric_reset_acts(at);
      if (fab_low_edges == 2) fab_checks_on = 1'b1;
    end
    if (fab_checks_on && ((rst_fab_n !== 1'b1 && fab_low_edges >= 2) || (rst_fab_n === 1'b1 && fab_low_edges > 1))) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b, hresp %b during rst_fab_n, expected 1 and 0", ahb_hreadyout, ahb_hresp));
      end
    end
    if (rst_fab_n === 1'b1) begin
      if (fab_low_edges > 0) begin
        fab_release_ps = at;
        fab_release_cycle = fab_cycle;
      end
      fab_low_edges = 0;
      fab_high_edges++;
    end else begin
      fab_high_edges = 0;
    end
    if (fab_checks_on && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) && !fab_x_reported) begin
      fab_x_reported = 1'b1;
      fail($sformatf("control output unknown after the fabric reset: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end

    // BUS
    if (rst_fab_n !== 1'b1) begin
      abandon_bus();
      if (fab_reset_left > 0) fab_reset_left--;
      if (fab_reset_left == 0) begin
        rst_fab_n <= 1'b1;
        drive_next_address();
      end else begin
        drive_idle();
      end
    end else begin
      if (data_busy) data_phase_step(ready, at);
      if (ready) begin
        if (address_busy) begin
          data_item = address_item;
          data_busy = 1'b1;
          data_address_ps = at;
          data_after_reset = fab_high_edges == 1;
          data_error_cycle = 1'b0;
          data_waits = 0;
          data_owner_dut <= address_item.selected;
          ahb_hwdata <= address_item.write ? address_item.wdata : random32();
          other_waits_left = address_item.waits;
          other_ready <= address_item.selected || address_item.waits == 0;
        end else begin
          data_owner_dut <= 1'b0;
          other_ready <= 1'b1;
        end
        address_busy = 1'b0;
        if (fab_reset_request > 0) begin
          rst_fab_n <= 1'b0;
          fab_reset_left = fab_reset_request;
          fab_reset_request = 0;
          drive_idle();
        end else begin
          drive_next_address();
        end
      end
    end
  end

  // BUS ACCESS TASKS
  function automatic bus_item_t dut_access(logic write, logic [7:0] address, logic [31:0] wdata = 32'd0,
                                           logic [2:0] size = 3'd2, logic [1:0] trans = NONSEQ);
    bus_item_t item;
    item = '{1'b1, trans, write, address, size, wdata, 0, 0};
    return item;
  endfunction

  function automatic bus_item_t other_access(int waits, logic write = 1'b0);
    bus_item_t item;
    item = '{1'b0, NONSEQ, write, 8'h00, 3'd2, 32'd0, waits, 0};
    return item;
  endfunction

  function automatic int push_access(bus_item_t item);
    item.tag = next_tag;
    next_tag++;
    bus_queue.push_back(item);
    return item.tag;
  endfunction

  task automatic wait_access(int tag, output bus_result_t result);
    int waited;
    waited = 0;
    while (!bus_results.exists(tag) && waited < 400) begin
      @(posedge clk_fab);
      waited++;
    end
    if (!bus_results.exists(tag)) begin
      fail($sformatf("AHB access %0d never completed", tag));
      result = '{1'b0, 1'b1, 1'b0, 32'd0};
    end else begin
      result = bus_results[tag];
      bus_results.delete(tag);
    end
  endtask

  task automatic bus_write(logic [7:0] address, logic [31:0] wdata);
    bus_result_t result;
    wait_access(push_access(dut_access(1'b1, address, wdata)), result);
  endtask

  task automatic bus_read(logic [7:0] address, output logic [31:0] rdata);
    bus_result_t result;
    wait_access(push_access(dut_access(1'b0, address)), result);
    rdata = result.rdata;
  endtask

  // SEQUENCING HELPERS
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic fab_cycles(int count);
    repeat (count) @(posedge clk_fab);
  endtask

  task automatic core_reset(int edges);
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    core_reset_from.push_back(now_ps());
    core_reset_to.push_back(-1);
    repeat (edges) @(posedge clk_core);
    rst_core_n <= 1'b1;
    core_reset_to[core_reset_to.size() - 1] = now_ps();
  endtask

  task automatic fab_reset(int edges);
    int waited;
    fab_reset_request = edges;
    waited = 0;
    while ((fab_reset_request > 0 || fab_reset_left > 0 || rst_fab_n !== 1'b1) && waited < 400) begin
      @(posedge clk_fab);
      waited++;
    end
    if (waited >= 400) fail("the fabric reset was not applied");
  endtask

  task automatic start_up(int core_edges = 20, int fab_edges = 6);
    fab_reset_left = fab_edges;
    clocks_running = 1'b1;
    fork
      begin
        repeat (core_edges) @(posedge clk_core);
        rst_core_n <= 1'b1;
        core_reset_to[0] = now_ps();
      end
      begin
        while (rst_fab_n !== 1'b1) @(posedge clk_fab);
      end
    join
  endtask

  task automatic enable_core();
    bus_write(CTRL, 32'd1);
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while ((west_queue.size() > 0 || east_queue.size() > 0 || level > 0 || west_phase != 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain in %0d cycles: %0d west beats unsent, %0d pairs held, %0d awaiting beat 0",
                     limit, west_queue.size(), level, east_queue.size()));
      west_queue.delete();
    end
  endtask

  function automatic int beats_taken(int kind);
    case (kind)
      0:       return k_taken;
      1:       return x_taken;
      2:       return y_taken;
      default: return level;
    endcase
  endfunction

  // kind 0 to 2 counts k, x and y transfers, 3 is the buffer level
  task automatic wait_for(int kind, int target, int limit);
    int waited;
    waited = 0;
    while (beats_taken(kind) < target && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (beats_taken(kind) < target) fail($sformatf("waited %0d cycles for count %0d of kind %0d to reach %0d", limit, beats_taken(kind), kind, target));
  endtask

  function automatic int drain_limit();
    return (west_queue.size() / 3 + level + 4) * (SPACING + 8) * 3 + LATENCY + 2000;
  endfunction

  function automatic int settle_cycles();
    return int'((SNAPSHOT_AGE_PS + snapshot_slack_ps) / core_period_ps) + 20;
  endfunction

  // Once the core has been quiet for longer than the snapshot age, each counter reads exactly.
  task automatic final_counts();
    logic [31:0] value;
    int expected [4];
    logic [7:0] addresses [4];
    addresses = '{LEVEL, PAIRS_IN, PAIRS_OUT, RANGE_ERRORS};
    expected = '{level, pairs_in, pairs_out, range_errors};
    core_cycles(settle_cycles());
    for (int i = 0; i < 4; i++) begin
      bus_read(addresses[i], value);
      if (value !== expected[i]) fail($sformatf("register %h read %0d after the traffic drained, expected %0d", addresses[i], value, expected[i]));
    end
    bus_read(STATUS, value);
    if (value[3] !== (level == 0)) fail($sformatf("STATUS[3] idle read %b after the traffic drained", value[3]));
    $display("counters: LEVEL %0d PAIRS_IN %0d PAIRS_OUT %0d RANGE_ERRORS %0d", expected[0], expected[1], expected[2], expected[3]);
  endtask

  // TEST: SUSTAINED WORKLOAD
  task automatic test_workload();
    real spacing;
    start_up();
    enable_core();
    east_mode = EAST_READY;
    accepted_y_cycles.delete();
    latency_min = 1 << 30;
    latency_max = 0;
    latency_count = 0;
    for (int i = 0; i < 40; i++) queue_random_pair();
    wait_drained(drain_limit());
    if (accepted_y_cycles.size() < 40 || latency_count < 40) begin
      fail($sformatf("workload accepted %0d pairs and delivered %0d, expected 40", accepted_y_cycles.size(), latency_count));
    end else begin
      spacing = real'(accepted_y_cycles[39] - accepted_y_cycles[4]) / 35.0;
      $display("FIGURE cycles_per_pair %0.3f", spacing);
      $display("FIGURE latency_min_cycles %0d", latency_min);
      $display("FIGURE latency_max_cycles %0d", latency_max);
      if (spacing != real'(SPACING)) fail($sformatf("steady spacing %0.3f cycles per pair, expected %0d", spacing, SPACING));
    end
    $display("FIGURE digit_width %0d", WIDTH);
    final_counts();
  endtask

  // TEST: RANDOM TRAFFIC
  task automatic test_random();
    logic [31:0] value;
    start_up();
    enable_core();
    poll_on = 1'b1;

    // SHORT GAPS AND STALLS
    east_mode = EAST_RANDOM;
    east_stall_percent = 15;
    east_stall_longest = 16;
    for (int i = 0; i < 40; i++) queue_random_pair(12);
    while (west_queue.size() > 0) core_cycles(1);

    // FILL EVERY SLOT
    east_mode = EAST_STALL;
    for (int i = 0; i < SLOTS + 6; i++) queue_random_pair(3);
    wait_for(3, SLOTS, (SLOTS + 8) * (SPACING + 12));
    core_cycles(2 * SPACING + settle_cycles());
    if (west_phase != 0 || west_queue.size() == 0) fail("the west side was not held at a k beat with every slot full");
    bus_read(LEVEL, value);
    $display("full: LEVEL read %0d with %0d west beats waiting", value, west_queue.size());

    // DRAIN WITH GAPS AND STALLS
    east_mode = EAST_RANDOM;
    east_stall_percent = 30;
    east_stall_longest = 40;
    for (int i = 0; i < 20; i++) queue_random_pair(8);
    wait_drained(drain_limit());
    poll_on = 1'b0;
    final_counts();
  endtask

  // TEST: KNOWN ANSWERS
  task automatic test_known();
    beat_t sentinel;
    pair_beats_t beats;
    int windows [2][2];
    logic [15:0] digit;
    sentinel = {4'hd, {80{4'hb}}};
    foreach (known_words[i]) known_words[i] = sentinel;
    $readmemh(known_path, known_words);
    for (int i = 0; i < KNOWN_PAIRS * 7; i++) begin
      if ($isunknown(known_words[i]) || known_words[i] === sentinel) begin
        fail($sformatf("known-answer file %s has no word %0d", known_path, i));
        break;
      end
      if (i % 7 < 3 && known_words[i][323:256] != 0) fail($sformatf("known-answer word %0d is not a zero-extended input", i));
    end
    known_loaded = 1'b1;
    windows = '{'{0, 0}, '{0, 0}};
    for (int i = 0; i < KNOWN_PAIRS; i++) begin
      beats = expected_beats(known_words[7*i][255:0], known_words[7*i+1][255:0], known_words[7*i+2][255:0]);
      for (int b = 0; b < 4; b++) begin
        if (beats[b] !== known_words[7*i+3+b]) begin
          fail($sformatf("reference disagrees with known pair %0d beat %0d:%s", i, b, beat_difference(known_words[7*i+3+b], beats[b])));
        end
        for (int j = 0; j < 4; j++) begin
          digit = known_words[7*i+3+b][256+16*j +: 16];
          if (digit == 16'h8000) windows[b / 2][0]++;
          if (digit == 16'h8001) windows[b / 2][1]++;
        end
      end
    end
    $display("known answers: window sums 2^15 and 2^15+1 in half 1: %0d %0d, in half 2: %0d %0d",
             windows[0][0], windows[0][1], windows[1][0], windows[1][1]);
    if (windows[0][0] == 0 || windows[0][1] == 0 || windows[1][0] == 0 || windows[1][1] == 0) begin
      fail("known-answer file lacks a window sum of 2^15 or 2^15+1 in one of the halves");
    end

    start_up();
    enable_core();
    poll_on = 1'b1;
    east_mode = EAST_RANDOM;
    east_stall_percent = 10;
    east_stall_longest = 8;
    for (int i = 0; i < KNOWN_PAIRS; i++) begin
      queue_pair(known_words[7*i][255:0], known_words[7*i+1][255:0], known_words[7*i+2][255:0],
                 random_gap(6), random_gap(6), random_gap(6));
    end
    wait_drained(drain_limit());
    poll_on = 1'b0;
    if (delivered_total != KNOWN_PAIRS) fail($sformatf("%0d known pairs delivered, expected %0d", delivered_total, KNOWN_PAIRS));
    final_counts();
  endtask

  // TEST: WINDOW SUMS OF 2^15 AND 2^15 + 1
  // Kinds 0 and 1 make window plus carry 0x8000 (0x8000 with no carry, 0x7fff with one),
  // kinds 2 and 3 make 0x8001 (0x8001 with no carry, 0x8000 with one).
  function automatic logic [126:0] window_magnitude(int window, int kind);
    logic [127:0] value;
    logic [15:0] below;
    value = {random32(), random32(), random32(), random32()};
    value[127:124] = 4'd0;
    below = random32();
    value[16*window +: 16] = (kind == 1) ? 16'h7fff : (kind == 2) ? 16'h8001 : 16'h8000;
    value[16*window-16 +: 16] = (kind == 1 || kind == 3) ? (below | 16'hf000) : (below & 16'h7ffe);
    return value[126:0];
  endfunction

  function automatic logic [255:0] scalar_of(logic [126:0] first, logic first_sign, logic [126:0] second, logic second_sign);
    logic [511:0] total;
    logic [511:0] term;
    total = first_sign ? widen(ORDER_R) - {385'd0, first} : {385'd0, first};
    term = ({385'd0, second} * widen(mfe_pkg::LAMBDA)) % widen(ORDER_R);
    if (second_sign && term != 0) term = widen(ORDER_R) - term;
    total = (total + term) % widen(ORDER_R);
    return total[255:0];
  endfunction

  task automatic test_windows();
    logic [126:0] magnitudes [2];
    logic signs [2];
    logic [255:0] k;
    half_t first;
    half_t second;
    digits_t digits;
    logic carry;
    int built;
    int hits [2][2];
    int windows [3];
    windows = '{1, 3, 6};
    start_up();
    enable_core();
    poll_on = 1'b1;
    east_mode = EAST_RANDOM;
    east_stall_percent = 10;
    east_stall_longest = 6;
    built = 0;
    hits = '{'{0, 0}, '{0, 0}};
    for (int half = 0; half < 2; half++) begin
      for (int kind = 0; kind < 4; kind++) begin
        for (int w = 0; w < 3; w++) begin
          for (int sign = 0; sign < 2; sign++) begin
            magnitudes[half] = window_magnitude(windows[w], kind);
            magnitudes[1 - half] = (sign == 1) ? window_magnitude(windows[2 - w], 3 - kind)
                                               : {7'd0, random32(), random32(), random32(), random32()} & {2'd0, {125{1'b1}}};
            signs[half] = sign[0];
            signs[1 - half] = random32() & 1;
            k = scalar_of(magnitudes[0], signs[0], magnitudes[1], signs[1]);
            decompose(k, first, second);
            if (first.magnitude != magnitudes[0] || second.magnitude != magnitudes[1]
                || first.sign != signs[0] || second.sign != signs[1]) begin
              fail($sformatf("built scalar %h does not decompose into the halves it was built from", k));
            end
            for (int h = 0; h < 2; h++) begin
              digits = recode(h == 0 ? first.magnitude : second.magnitude, carry);
              for (int j = 0; j < 8; j++) begin
                if (digits[j] == 16'h8000) hits[h][0]++;
                if (digits[j] == 16'h8001) hits[h][1]++;
              end
            end
            queue_pair(k, random_word() % PRIME_P, random_word() % PRIME_P, random_gap(4), random_gap(4), random_gap(4));
            built++;
          end
        end
      end
    end
    $display("built %0d scalars: window sums 2^15 and 2^15+1 in half 1: %0d %0d, in half 2: %0d %0d",
             built, hits[0][0], hits[0][1], hits[1][0], hits[1][1]);
    if (hits[0][0] == 0 || hits[0][1] == 0 || hits[1][0] == 0 || hits[1][1] == 0) begin
      fail("built scalars miss a window sum of 2^15 or 2^15+1 in one of the halves");
    end
    wait_drained(drain_limit());
    poll_on = 1'b0;
    final_counts();
  endtask

  // TEST: PAIR SPACING
  task automatic test_spacing();
    longint next_y;
    longint gaps[$];
    int first;
    start_up();
    enable_core();
    east_mode = EAST_READY;
    core_cycles(20);

    // SPACING SWEEP, X ONE CYCLE BEFORE Y
    first = accepted_total;
    next_y = core_cycle + 40;
    for (int spacing = SPACING; spacing <= SPACING + 20; spacing++) begin
      for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
        queue_pair(random_scalar(), random_coordinate(1'b0), random_coordinate(1'b1), 0, 0, 0,
                   next_y - 2 - random_below(6), next_y - 1, next_y);
        gaps.push_back(spacing);
        next_y += spacing;
      end
    end

    // GAPS OF P, P + 8 AND EVERY GAP UP TO L + 8, IN A ROW
    for (int gap = SPACING; gap <= LATENCY + 8; gap++) begin
      queue_pair(random_scalar(), random_coordinate(1'b0), random_coordinate(1'b1), 0, 0, 0, 0, 0, next_y);
      gaps.push_back(SPACING);
      next_y += SPACING;
      queue_pair(random_scalar(), random_coordinate(1'b0), random_coordinate(1'b1), 0, 0, 0, 0, 0, next_y);
      gaps.push_back(SPACING + 8);
      next_y += SPACING + 8;
      queue_pair(random_scalar(), random_coordinate(1'b0), random_coordinate(1'b1), 0, 0, 0, 0, 0, next_y);
      gaps.push_back(gap);
      next_y += gap;
    end
    latency_min = 1 << 30;
    latency_max = 0;
    wait_drained(drain_limit());
    for (int i = first + 1; i < accepted_y_cycles.size() && i - first < gaps.size(); i++) begin
      if (accepted_y_cycles[i] - accepted_y_cycles[i-1] != gaps[i - first - 1]) begin
        fail($sformatf("pair %0d y taken %0d cycles after the previous y, scheduled %0d", i,
                       accepted_y_cycles[i] - accepted_y_cycles[i-1], gaps[i - first - 1]));
        break;
      end
    end
    $display("spacing sweep: latency %0d to %0d cycles over %0d pairs", latency_min, latency_max, accepted_total - first);
    if (latency_min != LATENCY || latency_max != LATENCY) fail($sformatf("latency ranged %0d to %0d, expected %0d for every pair", latency_min, latency_max, LATENCY));

    // DRAIN AFTER AN EAST STALL, WITH BEAT GAPS
    east_mode = EAST_STALL;
    for (int i = 0; i < 24; i++) queue_random_pair(2);
    wait_for(3, 20, 40 * SPACING);
    east_mode = EAST_RANDOM;
    east_stall_percent = 25;
    east_stall_longest = 6;
    for (int i = 0; i < 24; i++) queue_random_pair(5);
    wait_drained(drain_limit());
    final_counts();
  endtask

  // TEST: ENABLE

  task automatic test_enable();
    int count_before;
    int taken;
    int mid_pair;
    mid_pair = 0;
    start_up();
    enable_core();
    poll_on = 1'b1;
    east_mode = EAST_READY;
    for (int round = 0; round < 12; round++) begin
      for (int i = 0; i < 4; i++) queue_random_pair(round % 3 == 0 ? 0 : 20);
      count_before = k_taken;
      wait_for(0, count_before + 1 + round % 2, 4 * SPACING);
      case (round % 4)
        0: ;
        1: wait_for(1, k_taken, 2 * SPACING);
        2: core_cycles(random_below(SPACING));
        default: core_cycles(random_below(4));
      endcase
      bus_write(CTRL, 32'd0);
      if (west_phase != 0) mid_pair++;
      taken = k_taken;
      core_cycles(SPACING * 2 + random_below(40));
      if (k_taken > taken + 1) fail($sformatf("%0d k beats taken after the enable fell", k_taken - taken));
      if (west_phase != 0) fail("a pair whose k beat was taken did not complete with the enable at 0");
      if (round == 5) begin
        bus_write(CTRL, 32'd1);
        bus_write(CTRL, 32'd0);
        core_cycles(30);
      end
      if (round == 9) begin
        bus_write(CTRL, 32'd1);
        fab_cycles(random_below(20));
        fab_reset(4);
        core_cycles(SPACING * 2);
      end
      bus_write(CTRL, 32'd1);
      core_cycles(random_below(SPACING));
    end
    wait_drained(drain_limit());
    poll_on = 1'b0;
    $display("enable: %0d of 12 disables landed between the k and the y beat of a pair", mid_pair);
    if (mid_pair < 4) fail($sformatf("only %0d disables landed inside a pair", mid_pair));
    final_counts();
  endtask

  // TEST: AHB-LITE SLAVE
  task automatic test_ahb();
    logic [31:0] value;
    bus_result_t result;
    int tags[$];
    logic [7:0] bad_addresses [8];
    bad_addresses = '{8'h18, 8'h1c, 8'h20, 8'h40, 8'h7c, 8'h80, 8'hf0, 8'hfc};
    start_up(20, 4);

    // RESET VALUES
    core_cycles(settle_cycles());
    bus_read(CTRL, value);
    bus_read(STATUS, value);
    if (value[1] !== 1'b1) fail("STATUS[1] snapshot valid is 0 after the snapshot age");
    bus_read(LEVEL, value);
    bus_read(PAIRS_IN, value);
    bus_read(PAIRS_OUT, value);
    bus_read(RANGE_ERRORS, value);

    // CTRL
    bus_write(CTRL, 32'hffff_ffff);
    bus_read(CTRL, value);
    bus_write(CTRL, 32'hffff_fffe);
    bus_read(CTRL, value);
    bus_write(CTRL, 32'h0000_0001);
    bus_read(CTRL, value);

    // TRAFFIC FOR NONZERO COUNTERS
    east_mode = EAST_RANDOM;
    for (int i = 0; i < 10; i++) queue_random_pair(4);

    // ERRORS
    for (int i = 0; i < 8; i++) begin
      tags.push_back(push_access(dut_access(1'b0, bad_addresses[i])));
      tags.push_back(push_access(dut_access(1'b1, bad_addresses[i], 32'd0)));
    end
    for (logic [7:0] address = STATUS; address <= RANGE_ERRORS; address += 4) begin
      tags.push_back(push_access(dut_access(1'b1, address, 32'hffff_ffff)));
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        tags.push_back(push_access(dut_access(1'b1, CTRL, 32'd0, size[2:0])));
        tags.push_back(push_access(dut_access(1'b0, PAIRS_IN, 32'd0, size[2:0])));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      tags.push_back(push_access(dut_access(1'b1, CTRL + offset, 32'd0)));
      tags.push_back(push_access(dut_access(1'b0, STATUS + offset)));
      tags.push_back(push_access(dut_access(1'b1, PAIRS_OUT + offset, 32'd0, offset == 2 ? 3'd1 : 3'd0)));
    end
    tags.push_back(push_access(dut_access(1'b0, CTRL)));
    foreach (tags[i]) wait_access(tags[i], result);
    tags.delete();

    // IDLE, BUSY AND UNSELECTED TRANSFERS
    for (int i = 0; i < 6; i++) begin
      tags.push_back(push_access(dut_access(1'b1, CTRL, 32'd0, 3'd2, i % 2 == 0 ? IDLE : BUSY)));
      tags.push_back(push_access(dut_access(1'b0, STATUS, 32'd0, 3'd0, BUSY)));
      tags.push_back(push_access(other_access(0, 1'b1)));
      tags.push_back(push_access(dut_access(1'b0, CTRL)));
    end
    foreach (tags[i]) wait_access(tags[i], result);
    tags.delete();

    // WAIT STATES FROM OTHER SLAVES
    for (int waits = 1; waits <= 4; waits++) begin
      tags.push_back(push_access(other_access(waits, waits % 2 == 1)));
      tags.push_back(push_access(dut_access(1'b0, PAIRS_IN)));
      tags.push_back(push_access(other_access(waits)));
      tags.push_back(push_access(dut_access(1'b1, CTRL, 32'd0)));
      tags.push_back(push_access(other_access(waits)));
      tags.push_back(push_access(dut_access(1'b1, CTRL, 32'd1)));
      tags.push_back(push_access(other_access(waits)));
      tags.push_back(push_access(dut_access(1'b1, LEVEL, 32'd0)));
      tags.push_back(push_access(dut_access(1'b0, CTRL)));
      tags.push_back(push_access(other_access(waits, 1'b1)));
      tags.push_back(push_access(dut_access(1'b0, 8'h44)));
      tags.push_back(push_access(other_access(waits)));
      tags.push_back(push_access(dut_access(1'b0, STATUS)));
    end
    foreach (tags[i]) wait_access(tags[i], result);
    tags.delete();

    // BACK TO BACK
    for (int i = 0; i < 4; i++) begin
      tags.push_back(push_access(dut_access(1'b1, CTRL, i % 2)));
      tags.push_back(push_access(dut_access(1'b0, CTRL)));
      tags.push_back(push_access(dut_access(1'b0, STATUS)));
      tags.push_back(push_access(dut_access(1'b1, CTRL + 1, 32'd1)));
      tags.push_back(push_access(dut_access(1'b0, CTRL)));
      tags.push_back(push_access(dut_access(1'b1, CTRL, 32'd1)));
      tags.push_back(push_access(dut_access(1'b0, LEVEL)));
      tags.push_back(push_access(dut_access(1'b0, PAIRS_OUT)));
    end
    foreach (tags[i]) wait_access(tags[i], result);
    tags.delete();

    wait_drained(drain_limit());
    final_counts();
  endtask

  // TEST: RESETS
  task automatic reset_sweep_point(int offset, bit stalled, bit both);
    // Counters reach values of several set bits and hold them past the snapshot age, so a torn read matches nothing held.
    east_mode = stalled ? EAST_STALL : EAST_READY;
    for (int i = 0; i < 3; i++) queue_pair(ORDER_R + random_word() % 1024, random_word() % PRIME_P, random_word() % PRIME_P);
    while (west_queue.size() > 0 || west_phase != 0) core_cycles(1);
    if (!stalled) wait_drained(drain_limit());
    core_cycles(settle_cycles());
    while ((fab_cycle - fab_release_cycle) % 64 != 0) fab_cycles(1);
    core_cycles(offset);
    if (both) begin
      fork
        core_reset(16);
        fab_reset(4);
      join
      bus_write(CTRL, 32'd1);
    end else begin
      core_reset(16);
    end
    east_mode = EAST_READY;
  endtask

  // Range errors make every counter of the snapshot nonzero before the core reset clears them.
  task automatic fabric_reset_in_core_reset(int round);
    for (int i = 0; i < 3; i++) queue_pair(ORDER_R + random_word() % 1024, random_word() % PRIME_P, random_word() % PRIME_P);
    wait_drained(drain_limit());
    core_cycles(settle_cycles());
    fork
      core_reset(240);
      begin
        core_cycles(6 + random_below(24));
        fab_reset(4 + round);
      end
    join
    bus_write(CTRL, 32'd1);
  endtask

  // Held pairs drain early in a fabric reset of 160 ns, so by the first reads after it a snapshot
  // from before the reset is older than 100 ns and matches nothing that the core held since.
  task automatic long_fabric_reset_point(int offset);
    bus_result_t result;
    int tags[$];
    logic [7:0] addresses [3];
    addresses = '{STATUS, LEVEL, PAIRS_OUT};
    east_mode = EAST_STALL;
    for (int i = 0; i < 2; i++) queue_random_pair();
    while (west_queue.size() > 0 || west_phase != 0) core_cycles(1);
    core_cycles(LATENCY + settle_cycles());
    while ((fab_cycle - fab_release_cycle) % 64 != 0) fab_cycles(1);
    fab_cycles(offset);
    fork
      fab_reset(64);
      begin
        while (rst_fab_n === 1'b1) @(posedge clk_fab);
        east_mode = EAST_READY;
        for (int i = 0; i < 6; i++) tags.push_back(push_access(dut_access(1'b0, addresses[i % 3])));
      end
    join
    foreach (tags[i]) begin
      wait_access(tags[i], result);
      if (result.abandoned) fail("a read queued during the long fabric reset was not taken after it");
    end
    if (level != 0) fail($sformatf("%0d held pairs did not drain during the long fabric reset", level));
    bus_write(CTRL, 32'd1);
  endtask

  task automatic test_reset();
    logic [31:0] value;
    int count_before;
    bus_result_t result;
    int tag;
    start_up(16, 4);
    enable_core();
    poll_on = 1'b1;

    // CORE RESET IN MID-TRAFFIC
    east_mode = EAST_RANDOM;
    for (int i = 0; i < 8; i++) queue_random_pair(3);
    wait_for(2, y_taken + 3, 6 * SPACING);
    core_cycles(random_below(SPACING));
    core_reset(16);
    wait_drained(drain_limit());

    // FRAMING RESTARTS AT K AFTER A CUT PAIR
    for (int cut = 0; cut < 3; cut++) begin
      queue_pair(random_scalar(), random_coordinate(1'b0), random_coordinate(1'b1), 0, 30, 30);
      queue_random_pair();
      count_before = k_taken;
      wait_for(0, count_before + 1, 4 * SPACING);
      if (cut > 0) begin
        count_before = x_taken;
        wait_for(1, count_before + 1, 60);
      end
      if (cut == 2) core_cycles(10);
      core_reset(16 + cut);
      queue_random_pair();
      wait_drained(drain_limit());
    end

    // CORE RESET INSIDE AN EAST PAIR
    east_mode = EAST_RANDOM;
    east_stall_percent = 40;
    east_stall_longest = 6;
    for (int round = 0; round < 4; round++) begin
      east_mode = EAST_RANDOM;
      for (int i = 0; i < 3; i++) queue_random_pair();
      wait_for(2, y_taken + 1, 6 * SPACING);
      while (east_beat != 1 + round % 2 && east_queue.size() > 0) core_cycles(1);
      east_mode = EAST_STALL;
      core_reset(16);
      east_mode = EAST_RANDOM;
      wait_drained(drain_limit());
    end
    east_mode = EAST_READY;
    $display("reset: %0d west pairs and %0d east pairs cut by core resets", west_pairs_cut, east_pairs_cut);
    if (west_pairs_cut < 3) fail($sformatf("core resets cut only %0d pairs on the west side", west_pairs_cut));
    if (east_pairs_cut < 4) fail($sformatf("core resets cut only %0d pairs on the east side", east_pairs_cut));

    // FABRIC RESET IN MID-TRAFFIC
    east_mode = EAST_RANDOM;
    for (int i = 0; i < 6; i++) queue_random_pair(3);
    wait_for(2, y_taken + 2, 6 * SPACING);
    fab_reset(4);
    core_cycles(2 * SPACING);
    if (west_phase != 0) fail("a pair whose k beat was taken did not complete after the fabric reset");
    tag = push_access(dut_access(1'b1, CTRL, 32'd1));
    wait_access(tag, result);
    wait_drained(drain_limit());

    // A TRANSFER IN THE FIRST CYCLE AFTER THE FABRIC RESET
    for (int i = 0; i < 6; i++) begin
      fab_reset_request = 4 + i % 3;
      tag = push_access(dut_access(i == 0, i == 0 ? CTRL : 8'(4 * i), 32'd1));
      wait_access(tag, result);
      if (result.abandoned) fail("the AHB access queued across the fabric reset was not taken after it");
      bus_write(CTRL, 32'd1);
    end

    // BOTH RESETS TOGETHER IN MID-TRAFFIC
    for (int i = 0; i < 6; i++) queue_random_pair(2);
    wait_for(2, y_taken + 2, 6 * SPACING);
    tag = push_access(dut_access(1'b1, CTRL, 32'd1));
    fork
      core_reset(16);
      begin
        fab_cycles(random_below(3));
        fab_reset(4);
      end
    join
    wait_access(tag, result);
    bus_write(CTRL, 32'd1);
    wait_drained(drain_limit());

    // FABRIC RESET INSIDE A LONG CORE RESET
    for (int round = 0; round < 4; round++) fabric_reset_in_core_reset(round);
    $display("reset: %0d snapshot reads between a fabric reset and the end of the core reset around it", empty_reads);
    if (empty_reads < 80) fail($sformatf("only %0d snapshot reads fell inside a core reset after a fabric reset", empty_reads));

    // LONG FABRIC RESET, RELEASE SWEPT OVER THE CORE CLOCK PHASE
    for (int point = 0; point < 16; point++) long_fabric_reset_point(point);

    // CORE RESET SWEPT ACROSS THE SNAPSHOT TRANSFER
    for (int point = 0; point < 96; point++) begin
      reset_sweep_point(2 * point + random_below(2), point % 2 == 1, point % 8 == 7);
    end
    for (int i = 0; i < 6; i++) queue_random_pair(4);
    wait_drained(drain_limit());
    poll_on = 1'b0;
    final_counts();
  endtask

  // WATCHDOG
  initial begin : watchdog
    longint limit_ns;
    limit_ns = 400000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    $display("ERROR watchdog: run exceeded %0d ns", limit_ns);
    $display("BENCH FAIL");
    $finish;
  end

  // RUN
  initial begin : run
    string message;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("fab_period_ns=%f", fab_period_ns));
    void'($value$plusargs("known_answers=%s", known_path));
    random_state = {32'h2545f491, seed[31:0]} ^ 64'h9e3779b97f4a7c15;
    if (random_state == 0) random_state = 64'd1;
    core_period_ps = longint'($floor(core_period_ns * 1000.0 + 0.5));
    core_high_ps = core_period_ps / 2;
    fab_period_ps = longint'($floor(fab_period_ns * 1000.0 + 0.5));
    fab_high_ps = fab_period_ps / 2;
    // Counters may follow their handshakes by a few core cycles, and read data is taken one fabric cycle after its address.
    snapshot_slack_ps = 6 * core_period_ps + fab_period_ps;
    core_reset_from.push_back(0);
    core_reset_to.push_back(-1);
    record_state(0);
    message = constants_fault(mfe_pkg::LAMBDA);
    if (message != "") fail({"reference constants: ", message});
    $display("test %s, seed %0d, clk_core %0d ps, clk_fab %0d ps, n %0d, P %0d, L %0d",
             test_name, seed, core_period_ps, fab_period_ps, DIGITS, SPACING, LATENCY);

    case (test_name)
      "workload": test_workload();
      "random":   test_random();
      "known":    test_known();
      "windows":  test_windows();
      "spacing":  test_spacing();
      "enable":   test_enable();
      "ahb":      test_ahb();
      "reset":    test_reset();
      default:    fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (west_queue.size() != 0 || east_queue.size() != 0) fail("traffic left over at the end of the run");
    $display("%0d pairs accepted, %0d delivered, %0d beats checked, %0d register reads checked, %0d ERROR responses, %0d errors",
             accepted_total, delivered_total, beats_checked, reads_checked, errors_seen, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
