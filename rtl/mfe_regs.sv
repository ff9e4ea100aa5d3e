// AHB-Lite register slave for control, status and the core counters.
module mfe_regs (
  input  logic        clk_fab,
  input  logic        rst_fab_n,

  // AHB-LITE SLAVE
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // CONTROL AND STATUS
  output logic        enable,
  input  logic        core_in_reset,
  input  logic        snapshot_valid,
  input  logic [6:0]  level,
  input  logic [31:0] pairs_in,
  input  logic [31:0] pairs_out,
  input  logic [31:0] range_errors,
  input  logic        core_enable,
  input  logic        core_idle
);

  // REGISTER MAP
  localparam logic [7:0] ADDR_CTRL         = 8'h00;
  localparam logic [7:0] ADDR_STATUS       = 8'h04;
  localparam logic [7:0] ADDR_LEVEL        = 8'h08;
  localparam logic [7:0] ADDR_PAIRS_IN     = 8'h0c;
  localparam logic [7:0] ADDR_PAIRS_OUT    = 8'h10;
  localparam logic [7:0] ADDR_RANGE_ERRORS = 8'h14;
  localparam logic [2:0] SIZE_WORD         = 3'b010;

  logic        transfer;          // address phase taken at this edge
  logic        known_address;
  logic        legal;
  logic        write_done;        // CTRL write data phase ends at this edge
  logic        enable_next;
  logic [31:0] read_word;
  logic        write_pending_q;
  logic        enable_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];

  // CTRL WRITE
  assign write_done  = write_pending_q & ahb_hready;
  assign enable_next = write_done ? ahb_hwdata[0] : enable_q;

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      write_pending_q <= 1'b0;
    end else if (ahb_hready) begin
      write_pending_q <= transfer & ahb_hwrite & legal;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable_next;
    end
  end

  assign enable = enable_q;

  // ADDRESS DECODE AND READ MUX
  // A read of CTRL right behind a CTRL write takes the written bit, which lands at the same edge.
  always_comb begin
    known_address = 1'b1;
    read_word     = '0;
    case (ahb_haddr)
      ADDR_CTRL:         read_word[0]   = enable_next;
      ADDR_STATUS:       read_word[3:0] = {core_idle, core_enable, snapshot_valid, core_in_reset};
      ADDR_LEVEL:        read_word[6:0] = level;
      ADDR_PAIRS_IN:     read_word      = pairs_in;
      ADDR_PAIRS_OUT:    read_word      = pairs_out;
      ADDR_RANGE_ERRORS: read_word      = range_errors;
      default:           known_address  = 1'b0;
    endcase
  end

  assign legal = known_address & (ahb_hsize == SIZE_WORD) & (!ahb_hwrite | (ahb_haddr == ADDR_CTRL));

  // RESPONSE
  // An ERROR holds hreadyout low for its first cycle and keeps hresp high through the second.
  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end else if (transfer & !legal) begin
      hreadyout_q <= 1'b0;
      hresp_q     <= 1'b1;
    end else if (!hreadyout_q) begin
      hreadyout_q <= 1'b1;
    end else begin
      hresp_q     <= 1'b0;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      hrdata_q <= '0;
    end else if (transfer & !ahb_hwrite & legal) begin
      hrdata_q <= read_word;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;

  // SEGMENT RESET RULE
  // rst_fab_n also resets the master, which must hold IDLE until the reset ends.
  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      no_transfer_in_reset : assert (!transfer);
    end
  end

endmodule
