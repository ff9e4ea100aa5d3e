// Load, change and clock gate counts of the workload run, bound into the RTL of release 1.6.

// UNIT PATH
// A bound monitor's path is the bench's scope, the unit's instance path and the monitor's own name.
function automatic string unit_path(string monitor);
  int last;
  last = -1;
  for (int i = 0; i < monitor.len(); i++) begin
    if (monitor.getc(i) == ".") last = i;
  end
  for (int i = 0; i + 2 < last; i++) begin
    if (monitor.getc(i) == "." && monitor.getc(i + 1) == "u" && monitor.getc(i + 2) == "_") begin
      return monitor.substr(i + 1, last - 1);
    end
  end
  $fatal(1, "load count: no unit instance in the path %s", monitor);
  return "";
endfunction

// REGISTER GROUP
module load_count #(
  parameter string REGISTER = ""
) (
  input logic         clk,
  input logic         enable,
  input logic [511:0] value    // zero-extended
);

  longint unsigned edges;
  longint unsigned loads;
  longint unsigned changes;
  logic [511:0]    seen;
  bit              known;

  // Values are compared at the next edge, so a change at the last edge is picked up at the end.
  function automatic void compare();
    if (!$isunknown(value)) begin
      if (known && value != seen) changes++;
      seen  = value;
      known = 1'b1;
    end
  endfunction

  initial begin
    edges   = 0;
    loads   = 0;
    changes = 0;
    known   = 1'b0;
  end

  always @(posedge clk) begin
    if (clk === 1'b1) begin
      edges++;
      if (enable === 1'b1) loads++;
      compare();
    end
  end

  final begin
    compare();
    $display("group,%s.%s,%0d,%0d,%0d", unit_path($sformatf("%m")), REGISTER, edges, loads, changes);
  end

endmodule

// CLOCK GATE
module gate_count (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  longint unsigned edges;
  longint unsigned open;
  longint unsigned enabled;

  initial begin
    edges   = 0;
    open    = 0;
    enabled = 0;
  end

  always @(posedge clk) begin
    if (clk === 1'b1) begin
      edges++;
      if ((enable | test_enable) === 1'b1) enabled++;
    end
  end

  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) open++;
  end

  final $display("gate,%s,%0d,%0d,%0d", unit_path($sformatf("%m")), edges, open, enabled);

endmodule

// PAIRS DELIVERED
module pair_count (
  input logic clk_core,
  input logic clk_fab,
  input logic delivered
);

  longint unsigned core_edges;
  longint unsigned fab_edges;
  longint unsigned pairs;

  initial begin
    core_edges = 0;
    fab_edges  = 0;
    pairs      = 0;
  end

  always @(posedge clk_core) begin
    if (clk_core === 1'b1) begin
      core_edges++;
      if (delivered === 1'b1) pairs++;
    end
  end

  always @(posedge clk_fab) begin
    if (clk_fab === 1'b1) fab_edges++;
  end

  final $display("pairs,kalix_mfe,%0d,%0d,%0d", core_edges, pairs, fab_edges);

endmodule

// BINDINGS
bind kalix_mfe pair_count count_pairs (
  .clk_core  (clk_core),
  .clk_fab   (clk_fab),
  .delivered (out_valid & out_ready & (out_digits[66:65] == 2'd3))
);

bind mfe_clock_gate gate_count count_gate (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);

// DECOMPOSITION, BEHIND U_GATE_DECOMPOSE
bind mfe_decompose load_count #(.REGISTER("lane0_digits_q")) count_lane0_digits_q (
  .clk (clk), .enable (1'b1), .value (lane0_digits_q));
bind mfe_decompose load_count #(.REGISTER("lane1_digits_q")) count_lane1_digits_q (
  .clk (clk), .enable (1'b1), .value (lane1_digits_q));
bind mfe_decompose load_count #(.REGISTER("acc_sum_q")) count_acc_sum_q (
  .clk (clk), .enable (1'b1), .value (acc_sum_q));
bind mfe_decompose load_count #(.REGISTER("acc_carry_q")) count_acc_carry_q (
  .clk (clk), .enable (1'b1), .value (acc_carry_q));
bind mfe_decompose load_count #(.REGISTER("operand_q")) count_operand_q (
  .clk (clk), .enable (start || cycle_q == T_GAP), .value (operand_q));
bind mfe_decompose load_count #(.REGISTER("k_low_q")) count_k_low_q (
  .clk (clk), .enable (start), .value (k_low_q));
bind mfe_decompose load_count #(.REGISTER("result_q")) count_result_q (
  .clk (clk), .enable (cycle_q == T_SIGN), .value (result_q));
bind mfe_decompose load_count #(.REGISTER("c2_sum_q")) count_c2_sum_q (
  .clk (clk), .enable (cycle_q == T_PHASE2 || c2_emit), .value (c2_sum_q));
bind mfe_decompose load_count #(.REGISTER("c2_carry_q")) count_c2_carry_q (
  .clk (clk), .enable (cycle_q == T_PHASE2 || c2_emit), .value (c2_carry_q));
bind mfe_decompose load_count #(.REGISTER("c1_sum_q")) count_c1_sum_q (
  .clk (clk), .enable (cycle_q == T_GAP || c1_emit), .value (c1_sum_q));
bind mfe_decompose load_count #(.REGISTER("c1_carry_q")) count_c1_carry_q (
  .clk (clk), .enable (cycle_q == T_GAP || c1_emit), .value (c1_carry_q));
bind mfe_decompose load_count #(.REGISTER("v1_q")) count_v1_q (
  .clk (clk), .enable (cycle_q == T_FINAL), .value (v1_q));
bind mfe_decompose load_count #(.REGISTER("v2_q")) count_v2_q (
  .clk (clk), .enable (cycle_q == T_FINAL), .value (v2_q));

// ENDOMORPHISM, BEHIND U_GATE_ENDOMORPHISM
bind mfe_endomorphism load_count #(.REGISTER("partial_sum_q")) count_partial_sum_q (
  .clk (clk), .enable (1'b1), .value (partial_sum_q));
bind mfe_endomorphism load_count #(.REGISTER("partial_carry_q")) count_partial_carry_q (
  .clk (clk), .enable (1'b1), .value (partial_carry_q));
bind mfe_endomorphism load_count #(.REGISTER("acc_sum_q")) count_acc_sum_q (
  .clk (clk), .enable (1'b1), .value (acc_sum_q));
bind mfe_endomorphism load_count #(.REGISTER("acc_carry_q")) count_acc_carry_q (
  .clk (clk), .enable (1'b1), .value (acc_carry_q));
bind mfe_endomorphism load_count #(.REGISTER("operand_q")) count_operand_q (
  .clk (clk), .enable (start || final_sum_q || reduce_q || (busy_q && count_q[0])), .value (operand_q));

// INPUT STAGE
bind mfe_input load_count #(.REGISTER("stream_q")) count_stream_q (
  .clk (clk), .enable (1'b1), .value (stream_q));
bind mfe_input load_count #(.REGISTER("flags_q")) count_flags_q (
  .clk (clk), .enable (reset || check_k_q || check_x_q || check_y_q), .value (flags_q));

// STATUS CROSSINGS, SHADOW ON CLK_FAB
bind mfe_status_sync load_count #(.REGISTER("snapshot_q")) count_snapshot_q (
  .clk (clk_core), .enable (capture), .value (snapshot_q));
bind mfe_status_sync load_count #(.REGISTER("shadow_q")) count_shadow_q (
  .clk (clk_fab), .enable (fab_reset || copy), .value (shadow_q));

// OUTPUT STAGE, BEHIND U_GATE_OUTPUT
bind mfe_output load_count #(.REGISTER("skid_data_q")) count_skid_data_q (
  .clk (clk), .enable (!skid_valid_q), .value (skid_data_q));
bind mfe_output load_count #(.REGISTER("stream_q")) count_stream_q (
  .clk (clk), .enable (reset || (load && (skid_valid_q || pair_valid_q))), .value (stream_q));
bind mfe_output load_count #(.REGISTER("stage_x_q")) count_stage_x_q (
  .clk (clk), .enable (fetch_d2_q), .value (stage_x_q));
bind mfe_output load_count #(.REGISTER("stage_y_q")) count_stage_y_q (
  .clk (clk), .enable (fetch_d2_q), .value (stage_y_q));
bind mfe_output load_count #(.REGISTER("stage_d_q")) count_stage_d_q (
  .clk (clk), .enable (fetch_d2_q), .value (stage_d_q));
bind mfe_output load_count #(.REGISTER("pair_y1_q")) count_pair_y1_q (
  .clk (clk), .enable (move), .value (pair_y1_q));
bind mfe_output load_count #(.REGISTER("pair_y2_q")) count_pair_y2_q (
  .clk (clk), .enable (move), .value (pair_y2_q));
bind mfe_output load_count #(.REGISTER("pair_digits_q")) count_pair_digits_q (
  .clk (clk), .enable (move), .value (pair_digits_q));
