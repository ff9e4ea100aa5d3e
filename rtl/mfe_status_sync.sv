// Crossings of the enable, the core reset and the status snapshot between clk_core and clk_fab.
module mfe_status_sync (
  // CORE SIDE
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        rst_core_n,
  input  logic [6:0]  level,
  input  logic [31:0] pairs_in,
  input  logic [31:0] pairs_out,
  input  logic [31:0] range_errors,
  input  logic        core_idle,
  output logic        core_enable,

  // FABRIC SIDE
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        fab_enable,
  output logic        fab_core_in_reset,
  output logic        fab_snapshot_valid,
  output logic [6:0]  fab_level,
  output logic [31:0] fab_pairs_in,
  output logic [31:0] fab_pairs_out,
  output logic [31:0] fab_range_errors,
  output logic        fab_core_enable,
  output logic        fab_core_idle
);

  localparam int SNAPSHOT_WIDTH = 105;

  logic                      fab_reset;
  logic                      fab_core_running;
  logic                      request_q;          // clk_fab
  logic                      request_sync;       // clk_core
  logic                      acknowledge_q;      // clk_core
  logic                      acknowledge_sync;   // clk_fab
  logic                      capture;
  logic                      copy;
  logic [SNAPSHOT_WIDTH-1:0] snapshot_q;         // clk_core, no reset
  logic [SNAPSHOT_WIDTH-1:0] shadow_q;           // clk_fab
  logic                      shadow_valid_q;

  assign fab_reset = !rst_fab_n;

  // ENABLE TO THE CORE
  mfe_sync u_sync_enable (
    .clk      (clk_core),
    .reset    (core_reset),
    .data_in  (fab_enable),
    .data_out (core_enable)
  );

  // CORE RESET TO THE FABRIC
  // The synchronizer clears to "in reset", so STATUS reports the core in reset during a fabric
  // reset and for two clk_fab cycles after it, whatever the core does.
  mfe_sync u_sync_core_reset (
    .clk      (clk_fab),
    .reset    (fab_reset),
    .data_in  (rst_core_n),
    .data_out (fab_core_running)
  );

  assign fab_core_in_reset = !fab_core_running;

  // REQUEST, CLK_FAB
  // The request is the inverse of the acknowledge as seen here, so the fabric raises a new request
  // as soon as the last acknowledge has gone, and drops it in the cycle that copies the snapshot.
  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      request_q <= 1'b0;
    end else begin
      request_q <= !acknowledge_sync;
    end
  end

  mfe_sync u_sync_request (
    .clk      (clk_core),
    .reset    (core_reset),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  // CAPTURE AND ACKNOWLEDGE, CLK_CORE
  assign capture = request_sync & !acknowledge_q & !core_reset;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture) begin
      snapshot_q <= {core_idle, core_enable, range_errors, pairs_out, pairs_in, level};
    end
  end

  mfe_sync u_sync_acknowledge (
    .clk      (clk_fab),
    .reset    (fab_reset),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_sync)
  );

  // COPY TO THE SHADOW, CLK_FAB
  // snapshot_q loaded with the acknowledge, at least two clk_fab cycles before this copy, and cannot
  // load again until the core has seen this request withdrawn, so every copy is of one capture.
  assign copy = request_q & acknowledge_sync;

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      shadow_q       <= '0;
      shadow_valid_q <= 1'b0;
    end else if (copy) begin
      shadow_q       <= snapshot_q;
      shadow_valid_q <= 1'b1;
    end
  end

  // SHADOW FIELDS
  assign fab_snapshot_valid = shadow_valid_q;
  assign fab_level          = shadow_q[6:0];
  assign fab_pairs_in       = shadow_q[38:7];
  assign fab_pairs_out      = shadow_q[70:39];
  assign fab_range_errors   = shadow_q[102:71];
  assign fab_core_enable    = shadow_q[103];
  assign fab_core_idle      = shadow_q[104];

endmodule
