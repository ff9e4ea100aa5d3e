// West stream input stage of Kalix-MFE.
module mfe_input
  import mfe_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // WEST STREAM
  input  logic [255:0]     in_data,
  input  logic             in_valid,
  output logic             in_ready,

  // SEQUENCER
  input  logic             core_enable,
  input  logic             slot_open,      // a slot is free after this edge, if no k beat takes one
  input  logic [5:0]       fill_slot,      // slot that the next k beat takes
  output logic             k_accepted,     // k beat transferred at this edge
  output logic             y_accepted,     // y beat in the stream register
  output logic [5:0]       y_slot,
  output logic             range_error,    // pair closed with its range flag set

  // STAGING WRITES
  output logic             k_write,
  output logic             x_write,
  output logic             y_write,
  output logic [5:0]       write_slot,
  output logic [255:0]     write_data,

  output logic [SLOTS-1:0] range_flags
);

  localparam logic [1:0] BEAT_K = 2'd0;
  localparam logic [1:0] BEAT_X = 2'd1;
  localparam logic [1:0] BEAT_Y = 2'd2;

  localparam int PACE_WIDTH = $clog2(PAIR_INTERVAL + 1);
  localparam logic [PACE_WIDTH-1:0] PACE_FULL = PACE_WIDTH'(PAIR_INTERVAL);
  localparam logic [PACE_WIDTH-1:0] PACE_LAST = PACE_WIDTH'(PAIR_INTERVAL - 1);

  localparam int CHUNKS = 4;
  localparam int CHUNK_WIDTH = 256 / CHUNKS;

  logic [1:0]            beat_q;
  logic                  ready_q;
  logic                  ready_stay;       // ready for beat_q again
  logic                  ready_move;       // ready for the beat after beat_q
  logic                  transfer;
  logic [PACE_WIDTH-1:0] pace_q;           // cycles since the last y transfer, saturated
  logic [5:0]            pair_slot_q;

  logic [255:0]          stream_q;
  logic                  stream_k_q;
  logic                  stream_x_q;
  logic                  stream_y_q;
  logic [5:0]            stream_slot_q;

  logic [CHUNKS-1:0]     above_r;
  logic [CHUNKS-1:0]     equal_r;
  logic [CHUNKS-1:0]     above_p;
  logic [CHUNKS-1:0]     equal_p;
  logic [CHUNKS-1:0]     above_r_q;
  logic [CHUNKS-1:0]     equal_r_q;
  logic [CHUNKS-1:0]     above_p_q;
  logic [CHUNKS-1:0]     equal_p_q;
  logic                  check_k_q;
  logic                  check_x_q;
  logic                  check_y_q;
  logic [5:0]            check_slot_q;
  logic                  at_least_r;
  logic                  at_least_p;
  logic                  beat_flag;
  logic                  pair_flag;
  logic                  pair_flag_q;
  logic                  range_error_q;
  logic [SLOTS-1:0]      flags_q;

  // BEAT COUNTER
  assign transfer = in_valid & ready_q;
  assign in_ready = ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_q <= BEAT_K;
    end else if (transfer) begin
      beat_q <= (beat_q == BEAT_Y) ? BEAT_K : beat_q + 2'd1;
    end
  end

  // Y PACING
  // The count restarts from the y beat in the stream register, one edge
  // after the transfer. It is read only for an x or y beat, which are at
  // least two edges after the y.
  always_ff @(posedge clk) begin
    if (reset) begin
      pace_q <= PACE_FULL;
    end else if (stream_y_q) begin
      pace_q <= PACE_WIDTH'(2);
    end else if (pace_q != PACE_FULL) begin
      pace_q <= pace_q + PACE_WIDTH'(1);
    end
  end

  // READY FOR THE NEXT BEAT
  // Both outcomes are formed ahead of in_valid, which arrives late and only
  // selects. The pacing count is one short of the cycle that in_ready is for,
  // so it is compared with PAIR_INTERVAL - 1.
  always_comb begin
    case (beat_q)
      BEAT_K: begin
        ready_stay = core_enable & slot_open;
        ready_move = 1'b1;
      end
      BEAT_X: begin
        ready_stay = 1'b1;
        ready_move = (pace_q >= PACE_LAST);
      end
      default: begin
        ready_stay = (pace_q >= PACE_LAST);
        ready_move = core_enable & slot_open;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= transfer ? ready_move : ready_stay;
    end
  end

  // STREAM REGISTER
  // The register takes in_data at every edge, so in_valid drives no wide
  // enable. Only the beat flags say which cycles hold a transferred beat.
  always_ff @(posedge clk) begin
    stream_q <= in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_k_q    <= 1'b0;
      stream_x_q    <= 1'b0;
      stream_y_q    <= 1'b0;
      stream_slot_q <= '0;
      pair_slot_q   <= '0;
    end else begin
      stream_k_q    <= transfer & (beat_q == BEAT_K);
      stream_x_q    <= transfer & (beat_q == BEAT_X);
      stream_y_q    <= transfer & (beat_q == BEAT_Y);
      stream_slot_q <= (beat_q == BEAT_K) ? fill_slot : pair_slot_q;
      if (transfer && beat_q == BEAT_K) begin
        pair_slot_q <= fill_slot;
      end
    end
  end

  assign k_accepted = transfer & (beat_q == BEAT_K);
  assign y_accepted = stream_y_q;
  assign y_slot     = stream_slot_q;

  // STAGING WRITES
  assign k_write    = stream_k_q;
  assign x_write    = stream_x_q;
  assign y_write    = stream_y_q;
  assign write_slot = stream_slot_q;
  assign write_data = stream_q;

  // RANGE CHECK, CHUNK COMPARES
  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      above_r[c] = stream_q[c*CHUNK_WIDTH +: CHUNK_WIDTH] > ORDER_R[c*CHUNK_WIDTH +: CHUNK_WIDTH];
      equal_r[c] = stream_q[c*CHUNK_WIDTH +: CHUNK_WIDTH] == ORDER_R[c*CHUNK_WIDTH +: CHUNK_WIDTH];
      above_p[c] = stream_q[c*CHUNK_WIDTH +: CHUNK_WIDTH] > FIELD_P[c*CHUNK_WIDTH +: CHUNK_WIDTH];
      equal_p[c] = stream_q[c*CHUNK_WIDTH +: CHUNK_WIDTH] == FIELD_P[c*CHUNK_WIDTH +: CHUNK_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    above_r_q <= above_r;
    equal_r_q <= equal_r;
    above_p_q <= above_p;
    equal_p_q <= equal_p;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_k_q    <= 1'b0;
      check_x_q    <= 1'b0;
      check_y_q    <= 1'b0;
      check_slot_q <= '0;
    end else begin
      check_k_q    <= stream_k_q;
      check_x_q    <= stream_x_q;
      check_y_q    <= stream_y_q;
      check_slot_q <= stream_slot_q;
    end
  end

  // RANGE CHECK, MERGE
  always_comb begin
    at_least_r = 1'b1;
    at_least_p = 1'b1;
    for (int c = 0; c < CHUNKS; c++) begin
      at_least_r = above_r_q[c] | (equal_r_q[c] & at_least_r);
      at_least_p = above_p_q[c] | (equal_p_q[c] & at_least_p);
    end
  end

  assign beat_flag = check_k_q ? at_least_r : at_least_p;
  assign pair_flag = check_k_q ? beat_flag : (pair_flag_q | beat_flag);

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_flag_q   <= 1'b0;
      range_error_q <= 1'b0;
    end else begin
      if (check_k_q || check_x_q || check_y_q) begin
        pair_flag_q <= pair_flag;
      end
      range_error_q <= check_y_q & pair_flag;
    end
  end

  assign range_error = range_error_q;

  // RANGE FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      flags_q <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if ((check_k_q || check_x_q || check_y_q) && check_slot_q == 6'(i)) begin
          flags_q[i] <= pair_flag;
        end
      end
    end
  end

  assign range_flags = flags_q;

endmodule
