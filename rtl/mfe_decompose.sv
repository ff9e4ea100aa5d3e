// GLV decomposition of a scalar into sign-magnitude halves k1 and k2 on a digit-serial carry-save array.
module mfe_decompose
  import mfe_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [255:0] operand,
  output logic         busy,
  output logic         done,
  output logic [255:0] result
);

  // SIZES
  localparam int W           = DIGIT_WIDTH;
  localparam int WIDTH       = 256 + W;
  localparam int G2_DIGITS   = (130 + W - 1) / W;
  localparam int G1_DIGITS   = (66 + W - 1) / W;
  localparam int LANE_DIGITS = (128 + W - 1) / W;
  localparam int C2_BASE     = WIDTH - G2_DIGITS * W;      // accumulator bit that holds bit 0 of c2
  localparam int C1_BASE     = WIDTH - G1_DIGITS * W;      // accumulator bit that holds bit 0 of c1
  localparam int C1_BITS     = 66;                         // c1 never exceeds g1
  localparam int STORE_BITS  = (2 * LANE_DIGITS - 1) * W;

  localparam logic [G2_DIGITS*W-1:0] G2_WORD = (G2_DIGITS * W)'(ROUND_G2);
  localparam logic [G1_DIGITS*W-1:0] G1_WORD = (G1_DIGITS * W)'(ROUND_G1);
  localparam logic [(G2_DIGITS+G1_DIGITS)*W-1:0] CONSTANT_DIGITS = {G1_WORD, G2_WORD};

  // SCHEDULE
  localparam int T_PHASE2  = G2_DIGITS + 1;                // first cycle on g1, c2 captured
  localparam int T_GAP     = G2_DIGITS + G1_DIGITS + 1;    // c1 captured, first digit of c1 formed
  localparam int T_LANE_C1 = T_GAP + 1;
  localparam int T_LANE_C2 = T_GAP + LANE_DIGITS + 1;
  localparam int T_FINAL   = T_GAP + 2 * LANE_DIGITS + 1;  // last lane digits, k1 and k2 formed
  localparam int T_SIGN    = T_FINAL + 1;

  localparam int CYCLES     = T_SIGN + 1;
  localparam int COUNT_BITS = $clog2(CYCLES + 1);

  typedef logic [COUNT_BITS-1:0] count_t;

  function automatic logic [127:0] sign_magnitude(logic [127:0] value);
    logic sign;
    sign = value[127];
    return {sign, (value[126:0] ^ {127{sign}}) + 127'(sign)};
  endfunction

  // CONTROL
  count_t cycle_q;
  count_t cycle_next;
  logic   busy_q;
  logic   done_q;
  logic   keep_q;    // accumulator continues the current pass
  logic   cross_q;   // shifted bits cross bit 128
  logic   round_q;   // rounding term 2^255 enters

  always_comb begin
    cycle_next = '0;
    if (start) begin
      cycle_next = count_t'(1);
    end else if (busy_q && cycle_q != count_t'(CYCLES)) begin
      cycle_next = cycle_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_q <= '0;
      busy_q  <= 1'b0;
      done_q  <= 1'b0;
      keep_q  <= 1'b0;
      cross_q <= 1'b0;
      round_q <= 1'b0;
    end else begin
      cycle_q <= cycle_next;
      busy_q  <= cycle_next != '0;
      done_q  <= cycle_next == count_t'(CYCLES);
      keep_q  <= cycle_next > count_t'(1)
              && cycle_next < count_t'(T_FINAL)
              && cycle_next != count_t'(T_PHASE2)
              && cycle_next != count_t'(T_GAP)
              && cycle_next != count_t'(T_LANE_C1)
              && cycle_next != count_t'(T_LANE_C2);
      cross_q <= cycle_next > count_t'(1)
              && cycle_next < count_t'(T_GAP)
              && cycle_next != count_t'(T_PHASE2);
      round_q <= cycle_next == count_t'(1) || cycle_next == count_t'(T_PHASE2);
    end
  end

  assign busy = busy_q;
  assign done = done_q;

  // OPERAND
  logic [255:0] operand_q;
  logic [127:0] k_low_q;

  always_ff @(posedge clk) begin
    if (start) begin
      operand_q <= operand;
      k_low_q   <= operand[127:0];
    end else if (cycle_q == count_t'(T_GAP)) begin
      operand_q <= {BASIS_A2, BASIS_A1};
    end
  end

  // ARRAY AND ACCUMULATOR
  logic [W-1:0]     digit_q;
  logic [W-1:0]     digit_next;
  logic [WIDTH-1:0] acc_sum_q;
  logic [WIDTH-1:0] acc_carry_q;
  logic [255:0]     sum_shift;
  logic [255:0]     carry_shift;
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;

  // In lane mode only the shift is cut at bit 128. Lane 0 holds a1, which is
  // below 2^64, so its sum never reaches bit 128 and no carry gate is needed.
  always_comb begin
    sum_shift             = acc_sum_q[WIDTH-1:W] & {256{keep_q}};
    carry_shift           = acc_carry_q[WIDTH-1:W] & {256{keep_q}};
    sum_shift[127-:W]     = acc_sum_q[127+W-:W] & {W{cross_q}};
    carry_shift[127-:W]   = acc_carry_q[127+W-:W] & {W{cross_q}};
    sum_shift[255]        = sum_shift[255] | round_q;
  end

  mfe_decompose_tree u_tree (
    .operand   (operand_q),
    .digit     (digit_q),
    .sum_in    (sum_shift),
    .carry_in  (carry_shift),
    .sum_out   (tree_sum),
    .carry_out (tree_carry)
  );

  always_ff @(posedge clk) begin
    acc_sum_q   <= tree_sum;
    acc_carry_q <= tree_carry;
    digit_q     <= digit_next;
  end

  // LANE ADDERS
  logic [W:0] lane0_total;
  logic [W:0] lane1_total;
  logic       lane0_cin_q;
  logic       lane1_cin_q;

  assign lane0_total = {1'b0, acc_sum_q[W-1:0]} + {1'b0, acc_carry_q[W-1:0]} + (W+1)'(lane0_cin_q);
  assign lane1_total = {1'b0, acc_sum_q[128+:W]} + {1'b0, acc_carry_q[128+:W]} + (W+1)'(lane1_cin_q);

  always_ff @(posedge clk) begin
    lane0_cin_q <= keep_q & lane0_total[W];
    lane1_cin_q <= keep_q & lane1_total[W];
  end

  // C2 CAPTURE
  // Only c2 mod 2^128 reaches k1 and k2, so its upper bits are not kept.
  logic [C2_BASE:0] c2_low;
  logic [127:0]     c2_sum_q;
  logic [127:0]     c2_carry_q;
  logic             c2_cin_q;
  logic [W:0]       c2_step;
  logic             c2_emit;

  assign c2_low  = {1'b0, acc_sum_q[C2_BASE-1:0]} + {1'b0, acc_carry_q[C2_BASE-1:0]} + (C2_BASE+1)'(lane0_cin_q);
  assign c2_step = {1'b0, c2_sum_q[W-1:0]} + {1'b0, c2_carry_q[W-1:0]} + (W+1)'(c2_cin_q);
  assign c2_emit = cycle_q >= count_t'(T_GAP + LANE_DIGITS) && cycle_q < count_t'(T_GAP + 2 * LANE_DIGITS);

  always_ff @(posedge clk) begin
    if (cycle_q == count_t'(T_PHASE2)) begin
      c2_sum_q   <= acc_sum_q[C2_BASE+:128];
      c2_carry_q <= acc_carry_q[C2_BASE+:128];
      c2_cin_q   <= c2_low[C2_BASE];
    end else if (c2_emit) begin
      c2_sum_q   <= c2_sum_q >> W;
      c2_carry_q <= c2_carry_q >> W;
      c2_cin_q   <= c2_step[W];
    end
  end

  // C1 CAPTURE
  logic [C1_BASE+W:0]     c1_head;
  logic [C1_BITS-W-1:0]   c1_sum_q;
  logic [C1_BITS-W-1:0]   c1_carry_q;
  logic                   c1_cin_q;
  logic [W:0]             c1_step;
  logic                   c1_emit;

  assign c1_head = {1'b0, acc_sum_q[C1_BASE+W-1:0]} + {1'b0, acc_carry_q[C1_BASE+W-1:0]} + (C1_BASE+W+1)'(lane0_cin_q);
  assign c1_step = {1'b0, c1_sum_q[W-1:0]} + {1'b0, c1_carry_q[W-1:0]} + (W+1)'(c1_cin_q);
  assign c1_emit = cycle_q > count_t'(T_GAP) && cycle_q < count_t'(T_GAP + LANE_DIGITS);

  always_ff @(posedge clk) begin
    if (cycle_q == count_t'(T_GAP)) begin
      c1_sum_q   <= acc_sum_q[C1_BASE+W+:C1_BITS-W];
      c1_carry_q <= acc_carry_q[C1_BASE+W+:C1_BITS-W];
      c1_cin_q   <= c1_head[C1_BASE+W];
    end else if (c1_emit) begin
      c1_sum_q   <= c1_sum_q >> W;
      c1_carry_q <= c1_carry_q >> W;
      c1_cin_q   <= c1_step[W];
    end
  end

  // DIGIT SELECTION
  always_comb begin
    digit_next = '0;
    if (start) begin
      digit_next = CONSTANT_DIGITS[W-1:0];
    end else if (cycle_q < count_t'(G2_DIGITS + G1_DIGITS)) begin
      digit_next = W'(CONSTANT_DIGITS >> (cycle_q * W));
    end else if (cycle_q == count_t'(T_GAP)) begin
      digit_next = c1_head[C1_BASE+:W];
    end else if (c1_emit) begin
      digit_next = c1_step[W-1:0];
    end else if (c2_emit) begin
      digit_next = c2_step[W-1:0];
    end
  end

  // LANE DIGIT STORES
  // The stores shift on every edge without an enable, so the products line up
  // in them only in cycle T_FINAL, which is when they are read.
  logic [STORE_BITS-1:0] lane0_digits_q;
  logic [STORE_BITS-1:0] lane1_digits_q;

  always_ff @(posedge clk) begin
    lane0_digits_q <= {lane0_total[W-1:0], lane0_digits_q[STORE_BITS-1:W]};
    lane1_digits_q <= {lane1_total[W-1:0], lane1_digits_q[STORE_BITS-1:W]};
  end

  // K1 AND K2
  // The last digits of c2*a1 and c2*a2 enter as their unresolved sum and carry
  // words, so that one carry network serves each half. Their carry out lands
  // at or above bit 128 and drops out.
  localparam int TOP = (LANE_DIGITS - 1) * W;

  logic [127:0] c1_a1;
  logic [127:0] c1_a2;
  logic [127:0] c2_a1_low;
  logic [127:0] c2_a2_low;
  logic [127:0] c2_a1_top;
  logic [127:0] c2_a2_top;
  logic [127:0] v1_q;
  logic [127:0] v2_q;

  assign c1_a1     = lane0_digits_q[127:0];
  assign c1_a2     = lane1_digits_q[127:0];
  assign c2_a1_low = 128'(lane0_digits_q[STORE_BITS-1:LANE_DIGITS*W]);
  assign c2_a2_low = 128'(lane1_digits_q[STORE_BITS-1:LANE_DIGITS*W]);
  assign c2_a1_top = (128'(acc_sum_q[W-1:0]) << TOP) + (128'(acc_carry_q[W-1:0]) << TOP) + (128'(lane0_cin_q) << TOP);
  assign c2_a2_top = (128'(acc_sum_q[128+:W]) << TOP) + (128'(acc_carry_q[128+:W]) << TOP) + (128'(lane1_cin_q) << TOP);

  always_ff @(posedge clk) begin
    if (cycle_q == count_t'(T_FINAL)) begin
      v1_q <= k_low_q - c1_a1 - c2_a2_low - c2_a2_top;
      v2_q <= c1_a2 - c1_a1 - c2_a1_low - c2_a1_top;
    end
  end

  // SIGN AND MAGNITUDE
  logic [255:0] result_q;

  always_ff @(posedge clk) begin
    if (cycle_q == count_t'(T_SIGN)) begin
      result_q <= {sign_magnitude(v2_q), sign_magnitude(v1_q)};
    end
  end

  assign result = result_q;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!reset) begin
      start_while_busy : assert (!start || !busy_q || done_q);
    end
  end

endmodule
