// Slot, engine and output scheduling of Kalix-MFE.
module mfe_sequencer
  import mfe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // INPUT STAGE
  input  logic        k_accepted,
  input  logic        y_accepted,
  input  logic [5:0]  y_slot,
  input  logic        range_error,
  output logic [5:0]  fill_slot,
  output logic        slot_open,      // a slot is free after this edge, if no k beat takes one

  // STAGING READS
  output logic        k_read,
  output logic [5:0]  k_read_slot,
  output logic        x_read,
  output logic [5:0]  x_read_slot,

  // DECOMPOSITION
  output logic        decompose_start,
  input  logic        decompose_busy,
  input  logic        decompose_done,
  output logic        d_write,
  output logic [5:0]  d_write_slot,

  // ENDOMORPHISM
  output logic        endomorphism_start,
  input  logic        endomorphism_busy,
  input  logic        endomorphism_done,
  output logic        e_write,
  output logic [5:0]  e_write_slot,

  // OUTPUT STAGE
  input  logic        output_ready,   // output stage can take the next pair
  input  logic        output_busy,
  input  logic        pair_sent,      // beat 3 transferred at this edge
  output logic        output_start,
  output logic [5:0]  output_slot,

  // CLOCK GATES
  output logic        decompose_clock_enable,
  output logic        endomorphism_clock_enable,
  output logic        output_clock_enable,

  // STATUS
  output logic [6:0]  level,
  output logic [31:0] pairs_in,
  output logic [31:0] pairs_out,
  output logic [31:0] range_errors,
  output logic        idle
);

  // The output stage presents beat 0 this many cycles after its start.
  localparam int OUTPUT_LEAD = 5;

  // A pair becomes due one cycle after its stamp matches, and its stamp is
  // taken in the cycle after the y transfer.
  localparam int DUE_OFFSET  = PAIR_LATENCY - OUTPUT_LEAD - 2;
  localparam int STAMP_WIDTH = $clog2(PAIR_LATENCY) + 1;

  logic                   accepted_q;     // k beat at the last edge
  logic                   sent_q;         // beat 3 at the last edge
  logic [6:0]             level_q;        // slots held before the last edge
  logic [6:0]             held;           // slots held now
  logic [5:0]             fill_q;
  logic [5:0]             drain_q;        // slot of the next pair to start output
  logic                   idle_q;

  logic                   k_read_d1_q;
  logic [5:0]             k_slot_d1_q;
  logic                   decompose_start_q;
  logic [5:0]             decompose_start_slot_q;
  logic [5:0]             decompose_slot_q;

  logic                   endomorphism_read;
  logic [5:0]             endomorphism_read_slot;
  logic                   x_wait_q;       // endomorphism read moved by an output read
  logic [5:0]             x_wait_slot_q;
  logic                   x_read_d1_q;
  logic [5:0]             x_slot_d1_q;
  logic                   endomorphism_start_q;
  logic [5:0]             endomorphism_start_slot_q;
  logic [5:0]             endomorphism_slot_q;

  logic [STAMP_WIDTH-1:0] cycle_q;
  logic [STAMP_WIDTH-1:0] stamp_q [2];
  logic [1:0]             queued_q;
  logic                   due_match;
  logic [6:0]             due_count_q;
  logic [6:0]             due_count_next;
  logic                   pending_q;

  logic [31:0]            pairs_in_q;
  logic [31:0]            pairs_out_q;
  logic [31:0]            range_errors_q;

  // SLOTS AND BUFFER LEVEL
  // k_accepted and pair_sent come late from the ports, so the level and the
  // fill pointer count them one edge later. The next k beat is at least two
  // edges away, and slot_open adds the beat 3 of this edge itself.
  assign held      = level_q + 7'(accepted_q) - 7'(sent_q);
  assign slot_open = (held != 7'(SLOTS)) | pair_sent;
  assign fill_slot = fill_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_q <= 1'b0;
      sent_q     <= 1'b0;
      level_q    <= '0;
      idle_q     <= 1'b1;
      fill_q     <= '0;
    end else begin
      accepted_q <= k_accepted;
      sent_q     <= pair_sent;
      level_q    <= held;
      idle_q     <= (held == '0);
      if (accepted_q) begin
        fill_q <= fill_q + 6'd1;
      end
    end
  end

  // DECOMPOSITION READ AND START
  assign k_read      = y_accepted;
  assign k_read_slot = y_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      k_read_d1_q            <= 1'b0;
      k_slot_d1_q            <= '0;
      decompose_start_q      <= 1'b0;
      decompose_start_slot_q <= '0;
      decompose_slot_q       <= '0;
    end else begin
      k_read_d1_q            <= k_read;
      k_slot_d1_q            <= k_read_slot;
      decompose_start_q      <= k_read_d1_q;
      decompose_start_slot_q <= k_slot_d1_q;
      if (decompose_start_q) begin
        decompose_slot_q <= decompose_start_slot_q;
      end
    end
  end

  assign decompose_start = decompose_start_q;
  assign d_write         = decompose_done;
  assign d_write_slot    = decompose_slot_q;

  // X PORT ARBITRATION
  // The output stage wins the X port, and the endomorphism reads one cycle
  // later. Its slack covers the wait.
  assign endomorphism_read      = (y_accepted & ~output_start) | x_wait_q;
  assign endomorphism_read_slot = x_wait_q ? x_wait_slot_q : y_slot;
  assign x_read                 = output_start | endomorphism_read;
  assign x_read_slot            = output_start ? drain_q : endomorphism_read_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      x_wait_q      <= 1'b0;
      x_wait_slot_q <= '0;
    end else begin
      x_wait_q <= y_accepted & output_start;
      if (y_accepted) begin
        x_wait_slot_q <= y_slot;
      end
    end
  end

  // ENDOMORPHISM START
  always_ff @(posedge clk) begin
    if (reset) begin
      x_read_d1_q               <= 1'b0;
      x_slot_d1_q               <= '0;
      endomorphism_start_q      <= 1'b0;
      endomorphism_start_slot_q <= '0;
      endomorphism_slot_q       <= '0;
    end else begin
      x_read_d1_q               <= endomorphism_read;
      x_slot_d1_q               <= endomorphism_read_slot;
      endomorphism_start_q      <= x_read_d1_q;
      endomorphism_start_slot_q <= x_slot_d1_q;
      if (endomorphism_start_q) begin
        endomorphism_slot_q <= endomorphism_start_slot_q;
      end
    end
  end

  assign endomorphism_start = endomorphism_start_q;
  assign e_write            = endomorphism_done;
  assign e_write_slot       = endomorphism_slot_q;

  // DUE QUEUE
  // Two entries suffice because y transfers are at least PAIR_INTERVAL apart
  // and a pair is due less than two intervals after its y transfer.
  assign due_match = (queued_q != 2'd0) && (stamp_q[0] == cycle_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_q    <= '0;
      queued_q   <= '0;
      stamp_q[0] <= '0;
      stamp_q[1] <= '0;
    end else begin
      cycle_q <= cycle_q + STAMP_WIDTH'(1);
      case ({y_accepted, due_match})
        2'b10: begin
          stamp_q[queued_q[0]] <= cycle_q + STAMP_WIDTH'(DUE_OFFSET);
          queued_q             <= queued_q + 2'd1;
        end
        2'b01: begin
          stamp_q[0] <= stamp_q[1];
          queued_q   <= queued_q - 2'd1;
        end
        2'b11: begin
          if (queued_q == 2'd2) begin
            stamp_q[0] <= stamp_q[1];
            stamp_q[1] <= cycle_q + STAMP_WIDTH'(DUE_OFFSET);
          end else begin
            stamp_q[0] <= cycle_q + STAMP_WIDTH'(DUE_OFFSET);
          end
        end
        default: begin
        end
      endcase
    end
  end

  // DUE PAIRS AND OUTPUT START
  assign output_start   = pending_q & output_ready;
  assign output_slot    = drain_q;
  assign due_count_next = due_count_q + 7'(due_match) - 7'(output_start);

  always_ff @(posedge clk) begin
    if (reset) begin
      due_count_q <= '0;
      pending_q   <= 1'b0;
      drain_q     <= '0;
    end else begin
      due_count_q <= due_count_next;
      pending_q   <= (due_count_next != '0);
      drain_q     <= drain_q + 6'(output_start);
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      pairs_in_q     <= '0;
      pairs_out_q    <= '0;
      range_errors_q <= '0;
    end else begin
      if (y_accepted) begin
        pairs_in_q <= pairs_in_q + 32'd1;
      end
      if (sent_q) begin
        pairs_out_q <= pairs_out_q + 32'd1;
      end
      if (range_error) begin
        range_errors_q <= range_errors_q + 32'd1;
      end
    end
  end

  assign level        = level_q;
  assign pairs_in     = pairs_in_q;
  assign pairs_out    = pairs_out_q;
  assign range_errors = range_errors_q;
  assign idle         = idle_q;

  // SCHEDULE CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      due_queue_overflow : assert (!(y_accepted && !due_match && queued_q == 2'd2));
      x_port_twice       : assert (!(x_wait_q && output_start));
    end
  end

  // CLOCK GATES
  assign decompose_clock_enable    = decompose_busy | decompose_start_q | reset;
  assign endomorphism_clock_enable = endomorphism_busy | endomorphism_start_q | reset;
  assign output_clock_enable       = output_busy | output_start | reset;

endmodule
