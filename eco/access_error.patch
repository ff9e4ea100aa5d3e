diff -ruN pa/rtl/mfe_regs.sv pb/rtl/mfe_regs.sv
--- pa/rtl/mfe_regs.sv
+++ pb/rtl/mfe_regs.sv
@@ -55,6 +55,8 @@
   logic        hreadyout_q;
   logic        hresp_q;
   logic [31:0] hrdata_q;
+  logic        status_read;       // legal STATUS read taken at this edge
+  logic        access_error_q;    // STATUS[4]
 
   assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
 
@@ -109,7 +111,7 @@
     read_word     = '0;
     case (ahb_haddr)
       ADDR_CTRL:         read_word[1:0] = {clear_pending_next, ctrl_enable_next};
-      ADDR_STATUS:       read_word[3:0] = {core_idle, core_enable, snapshot_valid, core_in_reset};
+      ADDR_STATUS:       read_word[4:0] = {access_error_q, core_idle, core_enable, snapshot_valid, core_in_reset};
       ADDR_LEVEL:        read_word[6:0] = level;
       ADDR_PAIRS_IN:     read_word      = pairs_in;
       ADDR_PAIRS_OUT:    read_word      = pairs_out;
@@ -144,6 +146,21 @@
     end
   end
 
+  // ACCESS ERROR FLAG
+  // Set in the first cycle of an ERROR response, when hreadyout_q is low, since no read can be taken
+  // before it. The set wins over a clear at the same edge, so that no ERROR goes unreported.
+  assign status_read = transfer & !ahb_hwrite & legal & (ahb_haddr == ADDR_STATUS);
+
+  always_ff @(posedge clk_fab) begin
+    if (!rst_fab_n) begin
+      access_error_q <= 1'b0;
+    end else if (!hreadyout_q) begin
+      access_error_q <= 1'b1;
+    end else if (status_read) begin
+      access_error_q <= 1'b0;
+    end
+  end
+
   assign ahb_hreadyout = hreadyout_q;
   assign ahb_hresp     = hresp_q;
   assign ahb_hrdata    = hrdata_q;
diff -ruN pa/tb/kalix_mfe_tb.sv pb/tb/kalix_mfe_tb.sv
--- pa/tb/kalix_mfe_tb.sv
+++ pb/tb/kalix_mfe_tb.sv
@@ -1187,6 +1187,8 @@
     logic        abandoned;
     logic        error;
     logic [31:0] rdata;
+    longint      taken_cycle;  // clk_fab edge that took the address phase, -1 if never taken
+    longint      taken_ps;
   } bus_result_t;
 
   bus_item_t   bus_queue[$];
@@ -1228,6 +1230,10 @@
   int          reads_checked = 0;
   int          empty_reads = 0;       // snapshot reads that must return the cleared snapshot
   int          errors_seen = 0;
+  logic        access_error_model = 1'b0;   // STATUS[4] as the next legal STATUS read must return it
+  longint      access_error_ps = -1;        // end of the last ERROR that set it
+  logic [7:0]  access_error_address = '0;
+  int          flag_reads = 0;              // STATUS reads that returned STATUS[4] set
 
   assign ahb_hready = data_owner_dut ? ahb_hreadyout : other_ready;
 
@@ -1378,7 +1384,17 @@
         check_ctrl(value, address_at, data_address_cycle);
       end
       STATUS: begin
-        if ($isunknown(value) || value[31:4] != 0) fail($sformatf("STATUS read %h, bits [31:4] must be 0", value));
+        if ($isunknown(value) || value[31:5] != 0) fail($sformatf("STATUS read %h, bits [31:5] must be 0", value));
+        if (value[4] !== access_error_model) begin
+          if (access_error_model) begin
+            fail($sformatf("STATUS[4] read %b, but the ERROR at %h that ended at %0.3f ns has not been read yet",
+                           value[4], access_error_address, access_error_ps / 1000.0));
+          end else begin
+            fail($sformatf("STATUS[4] read %b, but no ERROR ended since the last STATUS read or fabric reset", value[4]));
+          end
+        end
+        if (value[4] === 1'b1) flag_reads++;
+        access_error_model = 1'b0;
         reset_view = core_reset_view(address_at, data_at);
         if (reset_view != 2 && int'(value[0]) != reset_view) begin
           fail($sformatf("STATUS[0] core in reset read %b, expected %0d (address phase %0d ps, last core reset %0d to %0d ps)",
@@ -1466,6 +1482,8 @@
       result.abandoned = abandoned;
       result.error = error;
       result.rdata = rdata;
+      result.taken_cycle = data_address_cycle;
+      result.taken_ps = data_address_ps;
       bus_results[data_item.tag] = result;
     end
     data_busy = 1'b0;
@@ -1479,6 +1497,11 @@
       fail($sformatf("AHB %s at %h size %0d answered %s, expected %s", data_item.write ? "write" : "read",
                      data_item.address, data_item.size, error ? "ERROR" : "OKAY", expected ? "ERROR" : "OKAY"));
     end
+    if (expected) begin
+      access_error_model = 1'b1;
+      access_error_ps = at;
+      access_error_address = data_item.address;
+    end
     if (!expected && data_item.write) begin
       ctrl_write(data_item.wdata, at, fab_cycle);
     end
@@ -1540,7 +1563,7 @@
 
   function automatic void abandon_bus();
     if (data_busy) finish_item(1'b1, 1'b0, 32'd0);
-    if (address_busy && address_item.tag != 0) bus_results[address_item.tag] = '{1'b1, 1'b1, 1'b0, 32'd0};
+    if (address_busy && address_item.tag != 0) bus_results[address_item.tag] = '{1'b1, 1'b1, 1'b0, 32'd0, -1, -1};
     address_busy = 1'b0;
     data_busy = 1'b0;
     data_owner_dut <= 1'b0;
@@ -1549,6 +1572,7 @@
 
   function automatic void fabric_reset_acts(longint at);
     ctrl_model = 1'b0;
+    access_error_model = 1'b0;
     snapshot_seen_valid = 1'b0;
     clear_fabric_reset(at);
     enable_change(at, at + 5 * core_period_ps - 1, 1'b0);
@@ -1664,7 +1688,7 @@
     end
     if (!bus_results.exists(tag)) begin
       fail($sformatf("AHB access %0d never completed", tag));
-      result = '{1'b0, 1'b1, 1'b0, 32'd0};
+      result = '{1'b0, 1'b1, 1'b0, 32'd0, -1, -1};
     end else begin
       result = bus_results[tag];
       bus_results.delete(tag);
@@ -3071,6 +3095,444 @@
     final_counts();
   endtask
 
+  // ACCESS ERROR HELPERS
+  int flag_checks = 0;           // directed STATUS[4] checks
+  int reads_behind = 0;          // STATUS reads taken at the edge that ended an ERROR
+  int accesses_after_reset = 0;  // accesses taken at the first clk_fab edge after a reset
+
+  function automatic bus_item_t error_item(int kind, int index);
+    plain_access_t plain;
+    plain = error_access(kind, index);
+    return dut_access(plain.write, plain.address, 32'hffff_ffff, plain.size);
+  endfunction
+
+  function automatic bus_item_t random_error_item();
+    return error_item(random_below(ERROR_KINDS), random_below(ERROR_CASES));
+  endfunction
+
+  // Accesses that leave the flag as it is
+  function automatic bus_item_t neutral_access(int pick);
+    case (pick)
+      0:       return dut_access(1'b0, CTRL);
+      1:       return dut_access(1'b0, LEVEL);
+      2:       return dut_access(1'b0, PAIRS_IN);
+      3:       return dut_access(1'b0, PAIRS_OUT);
+      4:       return dut_access(1'b0, RANGE_ERRORS);
+      5:       return dut_access(1'b0, STATUS, 32'd0, 3'd2, IDLE);
+      default: return dut_access(1'b0, STATUS, 32'd0, 3'd2, BUSY);
+    endcase
+  endfunction
+
+  function automatic bus_item_t status_read();
+    return dut_access(1'b0, STATUS);
+  endfunction
+
+  task automatic run_accesses(bus_item_t items[$], ref bus_result_t results[$]);
+    bus_result_t result;
+    int tags[$];
+    results.delete();
+    foreach (items[i]) tags.push_back(push_access(items[i]));
+    foreach (tags[i]) begin
+      wait_access(tags[i], result);
+      results.push_back(result);
+    end
+  endtask
+
+  function automatic void expect_flag(bus_result_t result, logic expected, string label);
+    flag_checks++;
+    if (result.abandoned || result.error) begin
+      fail($sformatf("%s: the STATUS read was %s", label, result.abandoned ? "not completed" : "answered ERROR"));
+    end else if (result.rdata[4] !== expected) begin
+      fail($sformatf("%s: STATUS[4] read %b, expected %b", label, result.rdata[4], expected));
+    end
+  endfunction
+
+  function automatic void expect_error(bus_result_t result, string label);
+    if (result.abandoned || !result.error) fail($sformatf("%s: the access %s", label, result.abandoned ? "was not completed" : "got OKAY"));
+  endfunction
+
+  // The STATUS read behind an ERROR is taken at the edge that ends the second ERROR cycle.
+  function automatic void expect_behind(bus_result_t error, bus_result_t read, string label);
+    if (read.taken_cycle != error.taken_cycle + 2) begin
+      fail($sformatf("%s: STATUS read taken %0d clk_fab edges after the ERROR's address phase, not 2",
+                     label, read.taken_cycle - error.taken_cycle));
+    end else begin
+      reads_behind++;
+    end
+  endfunction
+
+  task automatic wait_bus_idle();
+    while (bus_queue.size() > 0 || address_busy || data_busy) fab_cycles(1);
+  endtask
+
+  // Items queued while rst_fab_n is low, the first of them taken at the first edge that samples it high.
+  task automatic queue_in_fabric_reset(bus_item_t items[$], ref int tags[$]);
+    tags.delete();
+    while (rst_fab_n === 1'b1) @(posedge clk_fab);
+    foreach (items[i]) tags.push_back(push_access(items[i]));
+  endtask
+
+  task automatic fabric_reset_then(int edges, bus_item_t items[$], ref bus_result_t results[$], input string label);
+    bus_result_t result;
+    int tags[$];
+    results.delete();
+    fork
+      fab_reset(edges);
+      queue_in_fabric_reset(items, tags);
+    join
+    foreach (tags[i]) begin
+      wait_access(tags[i], result);
+      results.push_back(result);
+    end
+    check_first_after_fabric_reset(results[0], label);
+  endtask
+
+  function automatic void check_first_after_fabric_reset(bus_result_t result, string label);
+    if (result.taken_cycle != fab_release_cycle) begin
+      fail($sformatf("%s: the first access was taken %0d clk_fab edges after the fabric reset ended, not in its first cycle",
+                     label, result.taken_cycle - fab_release_cycle));
+    end else begin
+      accesses_after_reset++;
+    end
+  endfunction
+
+  // The access is driven from the last clk_fab edge before rst_core_n rises, so that its address phase
+  // is taken at the first clk_fab edge after the core reset ends.
+  task automatic core_reset_then(int edges, bus_item_t item, output bus_result_t result, input string label);
+    int resets;
+    int tag;
+    longint rise_ps;
+    longint next_edge_ps;
+    resets = core_reset_from.size();
+    tag = 0;
+    rise_ps = NEVER_PS;
+    fork
+      core_reset(edges);
+      begin
+        while (core_reset_from.size() <= resets) @(posedge clk_core);
+        rise_ps = core_reset_from[resets] + edges * core_period_ps;
+        while (tag == 0) begin
+          @(negedge clk_fab);
+          next_edge_ps = now_ps() + fab_period_ps - fab_high_ps;
+          if (next_edge_ps + fab_period_ps > rise_ps) tag = push_access(item);
+        end
+      end
+    join
+    wait_access(tag, result);
+    if (result.taken_ps <= rise_ps || result.taken_ps - fab_period_ps > rise_ps) begin
+      fail($sformatf("%s: the access was taken %0.3f ns after rst_core_n rose, not at the first clk_fab edge after it",
+                     label, (result.taken_ps - rise_ps) / 1000.0));
+    end else begin
+      accesses_after_reset++;
+    end
+  endtask
+
+  // 0 sampled low at the edge that ends the ERROR's first cycle, 1 at the edge after the ERROR ends.
+  task automatic fabric_reset_in_error(bus_item_t error, int when, ref bus_result_t results[$], input string label);
+    bus_result_t result;
+    bus_item_t items[$];
+    int error_tag;
+    int tags[$];
+    error_tag = push_access(error);
+    while (!(address_busy && address_item.tag == error_tag)) @(negedge clk_fab);
+    if (when == 1) @(negedge clk_fab);
+    fab_reset_request = 4;
+    items.push_back(status_read());
+    items.push_back(status_read());
+    queue_in_fabric_reset(items, tags);
+    wait_access(error_tag, result);
+    if (when == 0 && !result.abandoned) fail($sformatf("%s: the ERROR was not cut by the fabric reset", label));
+    if (when == 1 && (result.abandoned || !result.error)) fail($sformatf("%s: the ERROR did not end before the fabric reset", label));
+    results.delete();
+    foreach (tags[i]) begin
+      wait_access(tags[i], result);
+      results.push_back(result);
+    end
+    check_first_after_fabric_reset(results[0], label);
+  endtask
+
+  // Pairs in flight, with a y beat taken, for the resets of the access runs.
+  task automatic traffic_in_flight();
+    east_mode = EAST_RANDOM;
+    east_stall_percent = 15;
+    east_stall_longest = 8;
+    if (west_queue.size() < 6) begin
+      for (int i = 0; i < 4; i++) queue_random_pair(4);
+    end
+    wait_for(2, y_taken + 1, 6 * SPACING);
+    core_cycles(random_below(SPACING));
+  endtask
+
+  // TEST: ACCESS ERROR FLAG
+  task automatic test_access_error();
+    bus_item_t items[$];
+    bus_result_t results[$];
+    logic [31:0] value;
+    int count;
+    int errors_before;
+    int reads_before;
+    string label;
+    start_up();
+    enable_core();
+    east_mode = EAST_RANDOM;
+    east_stall_percent = 10;
+    east_stall_longest = 6;
+    for (int i = 0; i < 16; i++) queue_random_pair(6);
+
+    // CLEAR AFTER THE RESETS
+    bus_read(STATUS, value);
+    if (value[4] !== 1'b0) fail("STATUS[4] read 1 after the fabric reset, before any ERROR");
+
+    // EACH KIND, READ RIGHT BEHIND
+    for (int kind = 0; kind < ERROR_KINDS; kind++) begin
+      for (int index = 0; index < ERROR_CASES; index++) begin
+        label = $sformatf("%s, case %0d", error_kind_name(kind), index);
+        items = '{error_item(kind, index), status_read(), status_read()};
+        run_accesses(items, results);
+        expect_error(results[0], label);
+        expect_flag(results[1], 1'b1, {label, ", read right behind"});
+        expect_flag(results[2], 1'b0, {label, ", second read"});
+        expect_behind(results[0], results[1], label);
+        fab_cycles(random_below(3));
+      end
+    end
+
+    // EACH KIND, READ AFTER OTHER REGISTERS, IDLE AND BUSY STATUS, AND ANOTHER SLAVE'S WAIT STATES
+    for (int kind = 0; kind < ERROR_KINDS; kind++) begin
+      for (int round = 0; round < 3; round++) begin
+        label = $sformatf("%s, read after other accesses", error_kind_name(kind));
+        items = '{error_item(kind, random_below(ERROR_CASES))};
+        count = 1 + random_below(6);
+        for (int i = 0; i < count; i++) items.push_back(neutral_access(random_below(7)));
+        if (round == 1) items.push_back(dut_access(1'b1, CTRL, 32'd1));
+        items.push_back(other_access(1 + random_below(4), round == 2));
+        items.push_back(status_read());
+        items.push_back(status_read());
+        run_accesses(items, results);
+        expect_error(results[0], label);
+        expect_flag(results[results.size() - 2], 1'b1, label);
+        expect_flag(results[results.size() - 1], 1'b0, {label, ", second read"});
+        fab_cycles(random_below(12));
+      end
+    end
+
+    // SEVERAL ERRORS BEFORE ONE READ
+    for (int round = 0; round < 6; round++) begin
+      label = $sformatf("%0d ERRORs before one read", round + 2);
+      items.delete();
+      for (int i = 0; i < round + 2; i++) items.push_back(random_error_item());
+      items.push_back(status_read());
+      items.push_back(status_read());
+      run_accesses(items, results);
+      expect_flag(results[round + 2], 1'b1, label);
+      expect_flag(results[round + 3], 1'b0, {label, ", second read"});
+      expect_behind(results[round + 1], results[round + 2], label);
+    end
+    items = '{random_error_item(), status_read(), random_error_item(), random_error_item(), status_read(), status_read()};
+    run_accesses(items, results);
+    expect_flag(results[1], 1'b1, "first of two flagged reads");
+    expect_flag(results[4], 1'b1, "second of two flagged reads");
+    expect_flag(results[5], 1'b0, "read after two flagged reads");
+
+    // ERRORS ON STATUS ITSELF, WITH THE FLAG SET
+    // None of them may clear it.
+    for (int round = 0; round < 2; round++) begin
+      items = '{error_item(round, random_below(ERROR_CASES))};
+      for (int index = 0; index < ERROR_CASES; index++) items.push_back(error_item(4, index));
+      items.push_back(status_read());
+      items.push_back(status_read());
+      run_accesses(items, results);
+      for (int index = 1; index <= ERROR_CASES; index++) expect_error(results[index], $sformatf("ERROR access %0d to STATUS", index - 1));
+      expect_flag(results[ERROR_CASES + 1], 1'b1, "after ERROR accesses to STATUS with the flag set");
+      expect_flag(results[ERROR_CASES + 2], 1'b0, "second read after ERROR accesses to STATUS");
+    end
+
+    // STATUS READ RIGHT BEFORE AN ERROR
+    for (int round = 0; round < 4; round++) begin
+      items = '{status_read(), random_error_item(), status_read(), status_read()};
+      run_accesses(items, results);
+      expect_flag(results[0], 1'b0, "read right before an ERROR");
+      expect_flag(results[2], 1'b1, "read right behind the ERROR after a read");
+      expect_flag(results[3], 1'b0, "second read behind the ERROR after a read");
+    end
+
+    // RANDOM ACCESSES UNDER TRAFFIC
+    // The register model checks every STATUS read.
+    errors_before = errors_seen;
+    reads_before = flag_reads;
+    for (int round = 0; round < 12; round++) begin
+      items.delete();
+      for (int i = 0; i < 16; i++) begin
+        case (random_below(8))
+          0, 1:    items.push_back(random_error_item());
+          2, 3:    items.push_back(status_read());
+          4:       items.push_back(neutral_access(random_below(7)));
+          5:       items.push_back(other_access(random_below(3), random_below(2) == 1));
+          6:       items.push_back(dut_access(1'b1, CTRL, 32'd1, 3'd2, random_below(3) == 0 ? IDLE : NONSEQ));
+          default: items.push_back(dut_access(1'b0, 8'(4 * random_below(6))));
+        endcase
+      end
+      run_accesses(items, results);
+      if (west_queue.size() < 6) for (int i = 0; i < 4; i++) queue_random_pair(6);
+      fab_cycles(random_below(8));
+    end
+    $display("access error: %0d ERRORs and %0d flagged STATUS reads in the random accesses",
+             errors_seen - errors_before, flag_reads - reads_before);
+    if (flag_reads - reads_before < 10) fail($sformatf("only %0d STATUS reads returned the flag in the random accesses", flag_reads - reads_before));
+
+    wait_drained(drain_limit());
+    final_counts();
+    $display("access error: %0d directed flag checks, %0d reads right behind an ERROR, %0d flagged reads in all",
+             flag_checks, reads_behind, flag_reads);
+  endtask
+
+  // TEST: ACCESS ERROR FLAG ACROSS RESETS
+  task automatic test_access_reset();
+    bus_item_t items[$];
+    bus_result_t results[$];
+    bus_result_t result;
+    string label;
+    start_up();
+    enable_core();
+    poll_mode = 1;
+
+    // FABRIC RESET IN MID-TRAFFIC AFTER AN ERROR
+    for (int round = 0; round < 4; round++) begin
+      label = $sformatf("fabric reset %0d after an ERROR", round);
+      traffic_in_flight();
+      poll_on = 1'b1;
+      items = '{error_item(round, random_below(ERROR_CASES))};
+      run_accesses(items, results);
+      expect_error(results[0], label);
+      fab_cycles(random_below(6));
+      items = '{status_read(), status_read()};
+      fabric_reset_then(4 + round % 2, items, results, label);
+      expect_flag(results[0], 1'b0, {label, ", first read after it"});
+      expect_flag(results[1], 1'b0, {label, ", second read after it"});
+      poll_on = 1'b0;
+      bus_write(CTRL, 32'd1);
+    end
+
+    // FABRIC RESET IN THE ERROR'S FIRST CYCLE AND RIGHT AFTER THE ERROR
+    for (int when = 0; when < 2; when++) begin
+      for (int round = 0; round < 2; round++) begin
+        label = $sformatf("fabric reset %s the ERROR", when == 0 ? "in the first cycle of" : "right after");
+        traffic_in_flight();
+        wait_bus_idle();
+        fabric_reset_in_error(random_error_item(), when, results, label);
+        expect_flag(results[0], 1'b0, {label, ", first read after it"});
+        expect_flag(results[1], 1'b0, {label, ", second read after it"});
+        bus_write(CTRL, 32'd1);
+      end
+    end
+
+    // ERROR AS THE FIRST ACCESS AFTER A FABRIC RESET
+    for (int round = 0; round < 2; round++) begin
+      label = "ERROR in the first cycle after a fabric reset";
+      traffic_in_flight();
+      wait_bus_idle();
+      items = '{random_error_item(), status_read(), status_read()};
+      fabric_reset_then(4, items, results, label);
+      expect_error(results[0], label);
+      expect_flag(results[1], 1'b1, {label, ", read right behind"});
+      expect_flag(results[2], 1'b0, {label, ", second read"});
+      expect_behind(results[0], results[1], label);
+      bus_write(CTRL, 32'd1);
+    end
+
+    // CORE RESET ALONE AFTER AN ERROR, LEAST LENGTH, IN MID-TRAFFIC
+    // The flag survives the synchronized copy of the core reset that STATUS[0] shows.
+    for (int round = 0; round < 4; round++) begin
+      label = $sformatf("core reset %0d alone after an ERROR", round);
+      traffic_in_flight();
+      poll_on = round % 2 == 1;
+      items = '{random_error_item()};
+      run_accesses(items, results);
+      core_reset(16);
+      fab_cycles(random_below(8));
+      poll_on = 1'b0;
+      items = '{status_read(), status_read()};
+      run_accesses(items, results);
+      expect_flag(results[0], 1'b1, {label, ", first read after it"});
+      expect_flag(results[1], 1'b0, {label, ", second read after it"});
+    end
+
+    // STATUS READ INSIDE A CORE RESET
+    for (int round = 0; round < 2; round++) begin
+      label = "STATUS read inside a core reset";
+      traffic_in_flight();
+      items = '{random_error_item()};
+      run_accesses(items, results);
+      fork
+        core_reset(32);
+        begin
+          fab_cycles(5);
+          items = '{status_read()};
+          run_accesses(items, results);
+        end
+      join
+      if (results[0].rdata[0] !== 1'b1) fail($sformatf("%s: STATUS[0] read 0, the read was not inside the core reset", label));
+      expect_flag(results[0], 1'b1, label);
+      items = '{status_read()};
+      run_accesses(items, results);
+      expect_flag(results[0], 1'b0, {label, ", read after it"});
+    end
+
+    // FIRST ACCESS AFTER A CORE RESET
+    for (int round = 0; round < 4; round++) begin
+      label = "STATUS read in the first cycle after a core reset";
+      traffic_in_flight();
+      items = '{random_error_item()};
+      run_accesses(items, results);
+      core_reset_then(16, status_read(), result, label);
+      expect_flag(result, 1'b1, label);
+      items = '{status_read()};
+      run_accesses(items, results);
+      expect_flag(results[0], 1'b0, {label, ", second read"});
+
+      label = "ERROR in the first cycle after a core reset";
+      traffic_in_flight();
+      core_reset_then(16, random_error_item(), result, label);
+      expect_error(result, label);
+      items = '{status_read(), status_read()};
+      run_accesses(items, results);
+      expect_flag(results[0], 1'b1, label);
+      expect_flag(results[1], 1'b0, {label, ", second read"});
+    end
+
+    // BOTH RESETS TOGETHER AFTER AN ERROR
+    for (int round = 0; round < 4; round++) begin
+      label = $sformatf("both resets %0d after an ERROR", round);
+      traffic_in_flight();
+      items = '{random_error_item()};
+      run_accesses(items, results);
+      if (round < 2) items = '{status_read(), status_read()};
+      else items = '{random_error_item(), status_read(), status_read()};
+      fork
+        core_reset(16);
+        begin
+          fab_cycles(random_below(3));
+          fabric_reset_then(4, items, results, label);
+        end
+      join
+      if (round < 2) begin
+        expect_flag(results[0], 1'b0, {label, ", first read after them"});
+        expect_flag(results[1], 1'b0, {label, ", second read after them"});
+      end else begin
+        expect_error(results[0], {label, ", ERROR first after them"});
+        expect_flag(results[1], 1'b1, {label, ", read behind the ERROR first after them"});
+        expect_flag(results[2], 1'b0, {label, ", second read"});
+      end
+      bus_write(CTRL, 32'd1);
+    end
+
+    wait_drained(drain_limit());
+    final_counts();
+    $display("access reset: %0d directed flag checks, %0d accesses in the first cycle after a reset, %0d flagged reads in all",
+             flag_checks, accesses_after_reset, flag_reads);
+    if (accesses_after_reset != 22) fail($sformatf("%0d accesses landed in the first cycle after a reset, expected 22", accesses_after_reset));
+  endtask
+
   // WATCHDOG
   initial begin : watchdog
     longint limit_ns;
@@ -3128,6 +3590,18 @@
         fork test_clear_enable(); join
       end
       "clear_reset": fork test_clear_reset(); join
+      "clear_all": begin
+        fork test_clear(); join
+        fork test_clear_readback(); join
+        fork test_clear_merge(); join
+        fork test_clear_batches(); join
+        fork test_clear_workload(); join
+        fork test_clear_phase(); join
+        fork test_clear_enable(); join
+        fork test_clear_reset(); join
+      end
+      "access_error": fork test_access_error(); join
+      "access_reset": fork test_access_reset(); join
       default:    fail($sformatf("unknown test '%s'", test_name));
     endcase
 
diff -ruN pa/tb/kalix_mfe_tb_pkg.sv pb/tb/kalix_mfe_tb_pkg.sv
--- pa/tb/kalix_mfe_tb_pkg.sv
+++ pb/tb/kalix_mfe_tb_pkg.sv
@@ -124,6 +124,43 @@
     return beats;
   endfunction
 
+  // ERROR ACCESSES
+  // Kinds 0 to 3 are an unknown address, a write to a register other than CTRL, a size other than a
+  // word and a misaligned address. Kind 4 is an access to STATUS that gets an ERROR itself.
+  localparam int ERROR_KINDS = 5;
+  localparam int ERROR_CASES = 6;
+
+  typedef struct packed {
+    logic       write;
+    logic [7:0] address;
+    logic [2:0] size;
+  } plain_access_t;
+
+  function automatic plain_access_t error_access(int kind, int index);
+    plain_access_t cases [ERROR_KINDS][ERROR_CASES];
+    cases = '{'{'{1'b0, 8'h18, 3'd2}, '{1'b1, 8'h18, 3'd2}, '{1'b0, 8'h80, 3'd2},
+                '{1'b1, 8'hfc, 3'd2}, '{1'b0, 8'h3c, 3'd2}, '{1'b0, 8'hf0, 3'd2}},
+              '{'{1'b1, 8'h04, 3'd2}, '{1'b1, 8'h08, 3'd2}, '{1'b1, 8'h0c, 3'd2},
+                '{1'b1, 8'h10, 3'd2}, '{1'b1, 8'h14, 3'd2}, '{1'b1, 8'h08, 3'd2}},
+              '{'{1'b0, 8'h00, 3'd0}, '{1'b0, 8'h0c, 3'd1}, '{1'b1, 8'h00, 3'd0},
+                '{1'b0, 8'h10, 3'd3}, '{1'b1, 8'h00, 3'd1}, '{1'b0, 8'h14, 3'd7}},
+              '{'{1'b0, 8'h01, 3'd2}, '{1'b0, 8'h0a, 3'd2}, '{1'b1, 8'h02, 3'd2},
+                '{1'b0, 8'h13, 3'd2}, '{1'b1, 8'h03, 3'd2}, '{1'b0, 8'h0d, 3'd2}},
+              '{'{1'b0, 8'h04, 3'd0}, '{1'b0, 8'h04, 3'd1}, '{1'b1, 8'h04, 3'd2},
+                '{1'b1, 8'h04, 3'd0}, '{1'b0, 8'h05, 3'd2}, '{1'b0, 8'h06, 3'd2}}};
+    return cases[kind][index];
+  endfunction
+
+  function automatic string error_kind_name(int kind);
+    case (kind)
+      0:       return "unknown address";
+      1:       return "write to a read-only register";
+      2:       return "size other than a word";
+      3:       return "misaligned address";
+      default: return "ERROR access to STATUS";
+    endcase
+  endfunction
+
   // REFERENCE SELF-CHECKS
   // Each returns an empty string when the identities that define the arithmetic hold.
   function automatic string constants_fault(logic [255:0] lambda);
