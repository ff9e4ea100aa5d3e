`timescale 1ns/1ps

package kalix_mfe_tb_pkg;

  // FIELD, GROUP AND BASIS
  localparam logic [255:0] PRIME_P  = 256'h30644e72e131a029b85045b68181585d97816a916871ca8d3c208c16d87cfd47;
  localparam logic [255:0] ORDER_R  = 256'h30644e72e131a029b85045b68181585d2833e84879b9709143e1f593f0000001;
  localparam logic [255:0] BETA     = 256'h59e26bcea0d48bacd4f263f1acdb5c4f5763473177fffffe;
  localparam logic [255:0] BASIS_A1 = 256'h89d3256894d213e3;
  localparam logic [255:0] BASIS_A2 = 256'h6f4d8248eeb859fd0be4e1541221250b;
  localparam logic [255:0] BASIS_B1 = 256'h6f4d8248eeb859fc8211bbeb7d4f1128;
  localparam logic [255:0] ROUND_G1 = 256'h2d91d232ec7e0b3d7;
  localparam logic [255:0] ROUND_G2 = 256'h24ccef014a773d2cf7a7bd9d4391eb18e;

  // BEATS
  typedef logic [323:0] beat_t;              // {out_digits, out_data}
  typedef logic [3:0][323:0] pair_beats_t;
  typedef logic [7:0][15:0] digits_t;

  typedef struct packed {
    logic         sign;
    logic [126:0] magnitude;
  } half_t;

  // ARITHMETIC
  function automatic logic [511:0] widen(logic [255:0] value);
    return {256'd0, value};
  endfunction

  function automatic logic [255:0] rounded_quotient(logic [255:0] k, logic [255:0] g);
    logic [511:0] product;
    product = widen(k) * widen(g) + (512'd1 << 255);
    return product[511:256];
  endfunction

  function automatic half_t signed_half(logic [127:0] value);
    half_t half;
    logic [127:0] negated;
    negated = 128'd0 - value;
    half.sign = value[127];
    half.magnitude = value[127] ? negated[126:0] : value[126:0];
    return half;
  endfunction

  function automatic void decompose(input logic [255:0] k, output half_t first, output half_t second);
    logic [255:0] c1;
    logic [255:0] c2;
    logic [511:0] v1;
    logic [511:0] v2;
    c1 = rounded_quotient(k, ROUND_G1);
    c2 = rounded_quotient(k, ROUND_G2);
    v1 = widen(k) - widen(c1) * widen(BASIS_A1) - widen(c2) * widen(BASIS_A2);
    v2 = widen(c1) * widen(BASIS_B1) - widen(c2) * widen(BASIS_A1);
    first = signed_half(v1[127:0]);
    second = signed_half(v2[127:0]);
  endfunction

  // A digit keeps the low 16 bits of window plus carry: 0x8000 stands for +32768 and
  // anything above it is the negative digit, which borrows one from the next window.
  function automatic digits_t recode(input logic [126:0] magnitude, output logic carry_out);
    digits_t digits;
    logic [127:0] wide;
    logic [16:0] sum;
    logic carry;
    wide = {1'b0, magnitude};
    carry = 1'b0;
    for (int j = 0; j < 8; j++) begin
      sum = {1'b0, wide[16*j +: 16]} + {16'd0, carry};
      digits[j] = sum[15:0];
      carry = sum > 17'h08000;
    end
    carry_out = carry;
    return digits;
  endfunction

  function automatic logic [511:0] digit_sum(digits_t digits);
    logic [511:0] total;
    total = '0;
    for (int j = 0; j < 8; j++) begin
      if (digits[j] > 16'h8000) begin
        total = total - ((512'h10000 - {496'd0, digits[j]}) << (16 * j));
      end else begin
        total = total + ({496'd0, digits[j]} << (16 * j));
      end
    end
    return total;
  endfunction

  function automatic logic [255:0] endomorphism_x(logic [255:0] x);
    logic [511:0] product;
    product = (widen(x) * widen(BETA)) % widen(PRIME_P);
    return product[255:0];
  endfunction

  function automatic logic [255:0] negated_y(logic [255:0] y);
    return (y == 256'd0) ? 256'd0 : PRIME_P - y;
  endfunction

  function automatic logic range_flag(logic [255:0] k, logic [255:0] x, logic [255:0] y);
    return (k >= ORDER_R) || (x >= PRIME_P) || (y >= PRIME_P);
  endfunction

  // EXPECTED BEATS
  function automatic pair_beats_t expected_beats(logic [255:0] k, logic [255:0] x, logic [255:0] y);
    pair_beats_t beats;
    half_t first;
    half_t second;
    digits_t first_digits;
    digits_t second_digits;
    logic carry;
    logic flag;
    logic [255:0] image;
    logic [255:0] negated;
    decompose(k, first, second);
    first_digits = recode(first.magnitude, carry);
    second_digits = recode(second.magnitude, carry);
    flag = range_flag(k, x, y);
    image = endomorphism_x(x);
    negated = negated_y(y);
    beats[0] = {flag, 2'd0, first.sign, first_digits[3:0], x};
    beats[1] = {flag, 2'd1, first.sign, first_digits[7:4], first.sign ? negated : y};
    beats[2] = {flag, 2'd2, second.sign, second_digits[3:0], image};
    beats[3] = {flag, 2'd3, second.sign, second_digits[7:4], second.sign ? negated : y};
    return beats;
  endfunction

  // REFERENCE SELF-CHECKS
  // Each returns an empty string when the identities that define the arithmetic hold.
  function automatic string constants_fault(logic [255:0] lambda);
    logic [511:0] cube;
    cube = (widen(BETA) * widen(BETA)) % widen(PRIME_P);
    cube = (cube * widen(BETA)) % widen(PRIME_P);
    if (cube != 512'd1) begin
      return "beta is not a cube root of unity modulo p";
    end
    cube = (widen(lambda) * widen(lambda)) % widen(ORDER_R);
    cube = (cube * widen(lambda)) % widen(ORDER_R);
    if (cube != 512'd1) begin
      return "lambda is not a cube root of unity modulo r";
    end
    return "";
  endfunction

  function automatic string decomposition_fault(logic [255:0] k, logic [255:0] lambda);
    half_t first;
    half_t second;
    digits_t digits;
    logic carry;
    logic [126:0] magnitude;
    logic [511:0] term;
    logic [511:0] total;
    decompose(k, first, second);
    for (int half = 0; half < 2; half++) begin
      magnitude = (half == 0) ? first.magnitude : second.magnitude;
      digits = recode(magnitude, carry);
      if (carry) begin
        return $sformatf("recoding of half %0d carries out of window 7", half + 1);
      end
      if (digit_sum(digits) != {385'd0, magnitude}) begin
        return $sformatf("digits of half %0d do not sum to its magnitude", half + 1);
      end
    end
    if (k < ORDER_R) begin
      total = first.sign ? widen(ORDER_R) - {385'd0, first.magnitude} : {385'd0, first.magnitude};
      term = ({385'd0, second.magnitude} * widen(lambda)) % widen(ORDER_R);
      if (second.sign && term != 0) begin
        term = widen(ORDER_R) - term;
      end
      total = (total + term) % widen(ORDER_R);
      if (total[255:0] != k) begin
        return "halves do not recombine to k modulo r";
      end
    end
    return "";
  endfunction

endpackage
