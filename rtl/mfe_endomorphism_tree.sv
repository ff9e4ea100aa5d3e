// Carry-save tree of 3:2 compressors that reduces a set of rows to a sum and a carry word.
module mfe_endomorphism_tree #(
  parameter int WIDTH = 264,
  parameter int ROWS  = 10
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  input  logic                       carry_in,   // added at bit 0, needs ROWS of 3 or more
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS    = ROWS / 3;
  localparam int NEXT_ROWS = ROWS - GROUPS;

  if (ROWS <= 2) begin : g_last
    assign sum = rows[0];
    assign carry = (ROWS == 2) ? rows[ROWS-1] : '0;
  end else begin : g_level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // COMPRESSORS
    // Each compressor drops the carry out of the top bit, so the caller sizes WIDTH to hold the
    // total of the rows.
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;
      logic             carry_low;

      assign a = rows[3*g];
      assign b = rows[3*g+1];
      assign c = rows[3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign carry_low = (g == 0) ? carry_in : 1'b0;

      assign next_rows[2*g] = a ^ b ^ c;
      assign next_rows[2*g+1] = {majority[WIDTH-2:0], carry_low};
    end

    // Rows that fill no group pass down at the end of the list, so the last inputs, which
    // should be the latest to arrive, skip levels first.
    for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_pass
      assign next_rows[r-GROUPS] = rows[r];
    end

    // NEXT LEVEL
    mfe_endomorphism_tree #(
      .WIDTH (WIDTH),
      .ROWS  (NEXT_ROWS)
    ) u_next (
      .rows     (next_rows),
      .carry_in (1'b0),
      .sum      (sum),
      .carry    (carry)
    );
  end

endmodule
