// Digit-serial Montgomery multiplier that maps an x coordinate to beta*x mod p.
module mfe_endomorphism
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

  localparam int CYCLES = ENDO_CYCLES;
  localparam int W      = DIGIT_WIDTH;
  localparam int N      = MONT_DIGITS;

  // T stays below B + p < 2^255 for every 256-bit x, since B < p and x < 2^(nw). One
  // iteration then stays below 2^w * (B + p) < 2^(255+w), and T + x_j*B below 2^(254+w).
  localparam int ACC_WIDTH     = 255;
  localparam int PARTIAL_WIDTH = ACC_WIDTH + W - 1;
  localparam int PRODUCT_WIDTH = ACC_WIDTH + W;
  localparam int COUNT_WIDTH   = $clog2(CYCLES + 1);

  localparam logic [W-1:0] INVERSE   = MONT_INV[W-1:0];
  localparam logic [W-1:0] B_INVERSE = W'(MONT_B[W-1:0] * INVERSE);

  logic [COUNT_WIDTH-1:0]   count_q;              // cycles since start, minus one
  logic                     busy_q;
  logic                     first_q;              // T reads as zero in the first iteration
  logic                     final_sum_q;
  logic                     reduce_q;
  logic                     done_q;

  logic [255:0]             operand_q;
  logic [ACC_WIDTH-1:0]     acc_sum_q;
  logic [ACC_WIDTH-1:0]     acc_carry_q;
  logic                     acc_carry_in_q;       // carry out of the dropped digit
  logic [PARTIAL_WIDTH-1:0] partial_sum_q;
  logic [PARTIAL_WIDTH-1:0] partial_carry_q;
  logic [W-1:0]             quotient_q;

  logic [W-1:0]             digit;
  logic [ACC_WIDTH-1:0]     acc_sum;
  logic [ACC_WIDTH-1:0]     acc_carry;
  logic                     acc_carry_in;
  logic [W+1:0][PARTIAL_WIDTH-1:0] partial_rows;
  logic [PARTIAL_WIDTH-1:0] partial_sum;
  logic [PARTIAL_WIDTH-1:0] partial_carry;
  logic [W-1:0]             quotient;

  logic [W+1:0][PRODUCT_WIDTH-1:0] product_rows;
  logic [PRODUCT_WIDTH-1:0] product_sum;
  logic [PRODUCT_WIDTH-1:0] product_carry;

  logic [ACC_WIDTH-1:0]     total;
  logic [ACC_WIDTH-1:0]     difference;
  logic                     borrow;
  logic [ACC_WIDTH-1:0]     reduced;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
      busy_q <= 1'b0;
      first_q <= 1'b0;
      final_sum_q <= 1'b0;
      reduce_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      if (start) begin
        count_q <= '0;
      end else if (busy_q) begin
        count_q <= count_q + 1'b1;
      end
      busy_q <= start | (busy_q & ~done_q);
      first_q <= start | (first_q & ~count_q[0]);
      final_sum_q <= busy_q & (count_q == COUNT_WIDTH'(2 * N - 1));
      reduce_q <= final_sum_q;
      done_q <= reduce_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      start_when_idle: assert (!start || !busy_q || done_q);
    end
  end

  assign busy = busy_q;
  assign done = done_q;

  // OPERAND AND RESULT
  // The last iteration consumes the final digit, so the same register then takes the final sum
  // and the reduced result.
  always_ff @(posedge clk) begin
    if (start) begin
      operand_q <= operand;
    end else if (final_sum_q) begin
      operand_q <= 256'(total);
    end else if (reduce_q) begin
      operand_q <= 256'(reduced);
    end else if (busy_q && count_q[0]) begin
      operand_q <= operand_q >> W;
    end
  end

  assign result = operand_q;

  // STAGE 1
  // Both stages load in every cycle, so the stage registers need no enable. The digit stays for
  // two cycles and T reads as zero in both cycles of the first iteration, so each stage register
  // takes the same value twice and no stale word toggles the trees.
  assign digit = operand_q[W-1:0];
  assign acc_sum = first_q ? '0 : acc_sum_q;
  assign acc_carry = first_q ? '0 : acc_carry_q;
  assign acc_carry_in = first_q ? 1'b0 : acc_carry_in_q;

  assign partial_rows[0] = PARTIAL_WIDTH'(acc_sum);
  assign partial_rows[1] = PARTIAL_WIDTH'(acc_carry);
  for (genvar i = 0; i < W; i++) begin : g_partial_rows
    assign partial_rows[i+2] = digit[i] ? PARTIAL_WIDTH'(MONT_B) << i : '0;
  end

  mfe_endomorphism_tree #(
    .WIDTH (PARTIAL_WIDTH),
    .ROWS  (W + 2)
  ) u_partial_tree (
    .rows     (partial_rows),
    .carry_in (acc_carry_in),
    .sum      (partial_sum),
    .carry    (partial_carry)
  );

  // q comes from the low digits of the inputs in parallel with the tree, with B*(-1/p) mod 2^w
  // folded into one constant.
  assign quotient = acc_sum[W-1:0] * INVERSE
                  + acc_carry[W-1:0] * INVERSE
                  + W'(acc_carry_in) * INVERSE
                  + digit * B_INVERSE;

  always_ff @(posedge clk) begin
    partial_sum_q <= partial_sum;
    partial_carry_q <= partial_carry;
    quotient_q <= quotient;
  end

  // STAGE 2
  assign product_rows[0] = PRODUCT_WIDTH'(partial_sum_q);
  assign product_rows[1] = PRODUCT_WIDTH'(partial_carry_q);
  for (genvar i = 0; i < W; i++) begin : g_product_rows
    assign product_rows[i+2] = quotient_q[i] ? PRODUCT_WIDTH'(FIELD_P) << i : '0;
  end

  mfe_endomorphism_tree #(
    .WIDTH (PRODUCT_WIDTH),
    .ROWS  (W + 2)
  ) u_product_tree (
    .rows     (product_rows),
    .carry_in (1'b0),
    .sum      (product_sum),
    .carry    (product_carry)
  );

  // The low digit of the total is zero, so the low digits of the two words add to 0 or 2^w,
  // and the carry out of them is set exactly when the carry word's low digit is not zero.
  always_ff @(posedge clk) begin
    acc_sum_q <= product_sum[PRODUCT_WIDTH-1:W];
    acc_carry_q <= product_carry[PRODUCT_WIDTH-1:W];
    acc_carry_in_q <= |product_carry[W-1:0];
  end

  // FINAL SUM AND REDUCTION
  assign total = acc_sum_q + acc_carry_q + ACC_WIDTH'(acc_carry_in_q);
  assign {borrow, difference} = {1'b0, operand_q[ACC_WIDTH-1:0]} - {1'b0, FIELD_P[ACC_WIDTH-1:0]};
  assign reduced = borrow ? operand_q[ACC_WIDTH-1:0] : difference;

endmodule
