// Two-flop synchronizer into the clock domain of clk.
module mfe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Give WIDTH above 1 only to bits that are independent of each other, since each bit resolves on its own.
  logic [WIDTH-1:0] meta_q;   // first stage, may go metastable
  logic [WIDTH-1:0] sync_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      meta_q <= '0;
      sync_q <= '0;
    end else begin
      meta_q <= data_in;
      sync_q <= meta_q;
    end
  end

  assign data_out = sync_q;

endmodule
