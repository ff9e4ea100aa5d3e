// East stream output stage of Kalix-MFE.
module mfe_output
  import mfe_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // SEQUENCER
  input  logic             start,
  input  logic [5:0]       start_slot,
  output logic             ready,        // can take the next pair
  output logic             busy,
  output logic             pair_sent,    // beat 3 transferred at this edge

  // STAGING AND RESULT READS
  output logic             read,         // Y, D and E; X goes through the sequencer
  output logic [5:0]       read_slot,
  input  logic [255:0]     x_data,
  input  logic [255:0]     y_data,
  input  logic [255:0]     d_data,
  input  logic [255:0]     e_data,
  input  logic [SLOTS-1:0] range_flags,

  // EAST STREAM
  output logic [255:0]     out_data,
  output logic [67:0]      out_digits,
  output logic             out_valid,
  input  logic             out_ready
);

  localparam int WINDOWS = 8;
  localparam logic [15:0] HALF_WINDOW = 16'h8000;

  logic               fetch_d1_q;
  logic               fetch_d2_q;
  logic [5:0]         fetch_slot_q;
  logic               ready_q;

  logic [15:0]        window [2][WINDOWS-1];
  logic [WINDOWS-1:0] carry [2];
  logic [128:0]       low_difference;
  logic               stage_valid_q;
  logic               stage_valid_next;
  logic [255:0]       stage_x_q;
  logic [255:0]       stage_y_q;
  logic [255:0]       stage_e_q;
  logic [255:0]       stage_d_q;
  logic [127:0]       stage_low_q;      // low half of p - y
  logic               stage_borrow_q;
  logic               stage_y_zero_q;
  logic [13:0]        stage_carry_q;    // carry into windows 1 to 7 of both halves
  logic               stage_range_q;

  logic               move;
  logic [127:0]       high_difference;
  logic [255:0]       negated;
  logic [WINDOWS-1:0] carry_in [2];
  logic [255:0]       digits;
  logic               pair_valid_q;
  logic [1:0]         pair_beat_q;
  logic [255:0]       pair_x_q;
  logic [255:0]       pair_e_q;
  logic [255:0]       pair_y1_q;        // y of beat 1, negated when s1
  logic [255:0]       pair_y2_q;        // y of beat 3, negated when s2
  logic [255:0]       pair_digits_q;
  logic               pair_s1_q;
  logic               pair_s2_q;
  logic               pair_range_q;

  logic [255:0]       beat_data;
  logic [67:0]        beat_digits;
  logic               hand;
  logic               last;
  logic               load;
  logic               skid_valid_q;
  logic [255:0]       skid_data_q;
  logic [67:0]        skid_digits_q;
  logic [255:0]       stream_q;
  logic [67:0]        digits_q;
  logic               valid_q;

  // FETCH
  assign read      = start;
  assign read_slot = start_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_d1_q   <= 1'b0;
      fetch_d2_q   <= 1'b0;
      fetch_slot_q <= '0;
    end else begin
      fetch_d1_q <= start;
      fetch_d2_q <= fetch_d1_q;
      if (start) begin
        fetch_slot_q <= start_slot;
      end
    end
  end

  // STAGE 1, LOW NEGATION AND RECODING CARRIES
  // Window 7 holds at most 15 bits of the magnitude, so it never carries out
  // and needs no compare.
  assign low_difference = {1'b0, FIELD_P[127:0]} - {1'b0, y_data[127:0]};

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      carry[h][0] = 1'b0;
      for (int j = 0; j < WINDOWS - 1; j++) begin
        window[h][j]  = d_data[128*h + 16*j +: 16];
        carry[h][j+1] = (window[h][j] > HALF_WINDOW) | ((window[h][j] == HALF_WINDOW) & carry[h][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_d2_q) begin
      stage_x_q      <= x_data;
      stage_y_q      <= y_data;
      stage_e_q      <= e_data;
      stage_d_q      <= d_data;
      stage_low_q    <= low_difference[127:0];
      stage_borrow_q <= low_difference[128];
      stage_y_zero_q <= (y_data == '0);
      stage_range_q  <= range_flags[fetch_slot_q];
      stage_carry_q  <= {carry[1][WINDOWS-1:1], carry[0][WINDOWS-1:1]};
    end
  end

  assign stage_valid_next = fetch_d2_q | (stage_valid_q & ~move);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= stage_valid_next;
    end
  end

  // TAKE THE NEXT PAIR
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= ~start & ~fetch_d1_q & ~stage_valid_next;
    end
  end

  assign ready = ready_q;

  // STAGE 2, HIGH NEGATION
  assign high_difference = FIELD_P[255:128] - stage_y_q[255:128] - 128'(stage_borrow_q);
  assign negated         = stage_y_zero_q ? '0 : {high_difference, stage_low_q};

  // STAGE 2, RECODED DIGITS
  // The field of a digit is its window plus the carry in, modulo 2^16; a
  // negative digit and +32768 both come out right in that form.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      carry_in[h] = {stage_carry_q[(WINDOWS-1)*h +: WINDOWS-1], 1'b0};
      for (int j = 0; j < WINDOWS; j++) begin
        digits[128*h + 16*j +: 16] = {(j == WINDOWS - 1) ? 1'b0 : stage_d_q[128*h + 16*j + 15],
                                      stage_d_q[128*h + 16*j +: 15]} + 16'(carry_in[h][j]);
      end
    end
  end

  // PAIR BUFFER
  assign hand = pair_valid_q & ~skid_valid_q;
  assign last = hand & (pair_beat_q == 2'd3);
  assign move = stage_valid_q & (~pair_valid_q | last);

  always_ff @(posedge clk) begin
    if (move) begin
      pair_x_q      <= stage_x_q;
      pair_e_q      <= stage_e_q;
      pair_y1_q     <= stage_d_q[127] ? negated : stage_y_q;
      pair_y2_q     <= stage_d_q[255] ? negated : stage_y_q;
      pair_digits_q <= digits;
      pair_s1_q     <= stage_d_q[127];
      pair_s2_q     <= stage_d_q[255];
      pair_range_q  <= stage_range_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid_q <= 1'b0;
      pair_beat_q  <= 2'd0;
    end else if (move) begin
      pair_valid_q <= 1'b1;
      pair_beat_q  <= 2'd0;
    end else if (hand) begin
      pair_valid_q <= ~last;
      pair_beat_q  <= pair_beat_q + 2'd1;
    end
  end

  // BEAT SELECT
  always_comb begin
    case (pair_beat_q)
      2'd0:    beat_data = pair_x_q;
      2'd1:    beat_data = pair_y1_q;
      2'd2:    beat_data = pair_e_q;
      default: beat_data = pair_y2_q;
    endcase
  end

  assign beat_digits = {pair_range_q,
                        pair_beat_q,
                        pair_beat_q[1] ? pair_s2_q : pair_s1_q,
                        pair_digits_q[64*pair_beat_q +: 64]};

  // SKID BUFFER
  // Only the stream register's load enable and the valid flops see
  // out_ready. The beat select and the pair buffer see the skid flag, which
  // is out_ready one edge late.
  assign load = ~valid_q | out_ready;

  always_ff @(posedge clk) begin
    if (~skid_valid_q) begin
      skid_data_q   <= beat_data;
      skid_digits_q <= beat_digits;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid_q <= 1'b0;
    end else if (skid_valid_q) begin
      skid_valid_q <= ~load;
    end else begin
      skid_valid_q <= hand & ~load;
    end
  end

  // EAST STREAM REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_q <= '0;
      digits_q <= '0;
    end else if (load && (skid_valid_q || pair_valid_q)) begin
      stream_q <= skid_valid_q ? skid_data_q : beat_data;
      digits_q <= skid_valid_q ? skid_digits_q : beat_digits;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= skid_valid_q | pair_valid_q;
    end
  end

  assign out_data   = stream_q;
  assign out_digits = digits_q;
  assign out_valid  = valid_q;

  // START CHECK
  always_ff @(posedge clk) begin
    if (!reset) begin
      start_when_taken : assert (!start || ready_q);
    end
  end

  // SEQUENCER EVENTS
  assign pair_sent = valid_q & out_ready & (digits_q[66:65] == 2'd3);
  assign busy      = fetch_d1_q | fetch_d2_q | stage_valid_q | pair_valid_q | skid_valid_q | valid_q;

endmodule
