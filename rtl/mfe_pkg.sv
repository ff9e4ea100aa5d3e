// Shared sizes, field constants and cycle counts of Kalix-MFE.
package mfe_pkg;

  // DIGIT WIDTH
  localparam int DIGIT_WIDTH = 8;                                       // legal 6 to 12
  localparam int MONT_DIGITS = (256 + DIGIT_WIDTH - 1) / DIGIT_WIDTH;   // n = ceil(256/w)

  // FIELD AND GROUP
  localparam logic [255:0] FIELD_P = 256'h30644e72e131a029b85045b68181585d97816a916871ca8d3c208c16d87cfd47;
  localparam logic [255:0] ORDER_R = 256'h30644e72e131a029b85045b68181585d2833e84879b9709143e1f593f0000001;
  localparam logic [255:0] LAMBDA  = 256'hb3c4d79d41a917585bfc41088d8daaa78b17ea66b99c90dd;
  localparam logic [255:0] BETA    = 256'h59e26bcea0d48bacd4f263f1acdb5c4f5763473177fffffe;

  // REDUCED BASIS
  localparam logic [127:0] BASIS_A1     = 128'h89d3256894d213e3;
  localparam logic [127:0] BASIS_A2     = 128'h6f4d8248eeb859fd0be4e1541221250b;
  localparam logic [127:0] BASIS_B1_ABS = 128'h6f4d8248eeb859fc8211bbeb7d4f1128;
  localparam logic [129:0] ROUND_G1     = 130'h2d91d232ec7e0b3d7;
  localparam logic [129:0] ROUND_G2     = 130'h24ccef014a773d2cf7a7bd9d4391eb18e;

  // MONTGOMERY CONSTANTS
  // B = beta * 2^(n*w) mod p and -p^-1 mod 2^w; values printed by model/kalix_model.py --constants
  function automatic logic [255:0] mont_beta(int width);
    case (width)
      6:       return 256'h1fc010dbf5d044917fcffbefcd4c47f9d46a123fc5a36ce611ea8c02d4948d7f;
      7:       return 256'h0f1bd3450a6ee8f9474fb229191737961152b9ee22d50f3ee7b48beed0ac1db7;
      8:       return 256'h2c3b3f0d26594943aa303344d4741444a6bb947cffbe332371930c11d782e155;
      9:       return 256'h0c0afea1488a03bb64ee82ede2db85faadc97d2722e2726e62b1a3a46a337995;
      10:      return 256'h1e37a68a14ddd1f28e9f6452322e6f2c22a573dc45aa1e7dcf6917dda1583b6e;
      default: return 256'h2ff3a697631e7db16f23d1b8955ad777d6ca7ea7aea1c8e5d96c910c791ecf61;
    endcase
  endfunction

  function automatic logic [11:0] mont_inverse(int width);
    case (width)
      6:       return 12'd9;
      7:       return 12'd9;
      8:       return 12'd137;
      9:       return 12'd393;
      default: return 12'd905;
    endcase
  endfunction

  localparam logic [255:0] MONT_B   = mont_beta(DIGIT_WIDTH);
  localparam logic [11:0]  MONT_INV = mont_inverse(DIGIT_WIDTH);

  // CYCLE COUNTS
  localparam int ENDO_CYCLES    = 2 * MONT_DIGITS + 3;   // start to done of the endomorphism
  localparam int PAIR_INTERVAL  = ENDO_CYCLES + 1;       // least spacing of accepted y beats
  localparam int PAIR_LATENCY   = PAIR_INTERVAL + 12;    // y beat to first east beat
  localparam int SLOTS          = 64;

endpackage
