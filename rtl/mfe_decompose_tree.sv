// Partial products of one digit and the carry-save tree of the decomposition array.
module mfe_decompose_tree
  import mfe_pkg::*;
(
  input  logic [255:0]               operand,
  input  logic [DIGIT_WIDTH-1:0]     digit,
  input  logic [255:0]               sum_in,
  input  logic [255:0]               carry_in,
  output logic [256+DIGIT_WIDTH-1:0] sum_out,
  output logic [256+DIGIT_WIDTH-1:0] carry_out
);

  localparam int W     = DIGIT_WIDTH;
  localparam int WIDTH = 256 + W;
  localparam int ROWS  = W + 2;

  // ROW COUNTS PER LEVEL
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  // 3:2 COMPRESSOR LEVELS
  // Every row stays below 2^WIDTH because the rows add up to less than that,
  // so dropping the carry out of the top column loses nothing.
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int COUNT = rows_at(l);

    logic [WIDTH-1:0] row [COUNT];

    if (l == 0) begin : partial
      for (genvar j = 0; j < W; j++) begin : product
        assign row[j] = WIDTH'(operand & {256{digit[j]}}) << j;
      end
      assign row[W]   = WIDTH'(sum_in);
      assign row[W+1] = WIDTH'(carry_in);
    end else begin : compress
      localparam int PREVIOUS = rows_at(l - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = level[l-1].row[3*g];
        assign b = level[l-1].row[3*g+1];
        assign c = level[l-1].row[3*g+2];
        assign row[2*g]   = a ^ b ^ c;
        assign row[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar g = 3 * GROUPS; g < PREVIOUS; g++) begin : pass
        assign row[g - GROUPS] = level[l-1].row[g];
      end
    end
  end

  assign sum_out   = level[LEVELS].row[0];
  assign carry_out = level[LEVELS].row[1];

endmodule
