// Top level of Kalix-MFE, the GLV decomposition and point-mapping front end.
module kalix_mfe
  import mfe_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,
  output logic [255:0] out_data,
  output logic [67:0]  out_digits,
  output logic         out_valid,
  input  logic         out_ready,
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic             core_reset;

  logic             core_enable;
  logic             slot_open;
  logic [5:0]       fill_slot;
  logic             k_accepted;
  logic             y_accepted;
  logic [5:0]       y_slot;
  logic             range_error;
  logic             k_write;
  logic             x_write;
  logic             y_write;
  logic [5:0]       stream_slot;
  logic [255:0]     stream_data;
  logic [SLOTS-1:0] range_flags;

  logic             k_read;
  logic [5:0]       k_read_slot;
  logic             x_read;
  logic [5:0]       x_read_slot;
  logic [255:0]     k_data;
  logic [255:0]     x_data;
  logic [255:0]     y_data;
  logic [255:0]     d_data;
  logic [255:0]     e_data;

  logic             decompose_clk;
  logic             decompose_clock_enable;
  logic             decompose_start;
  logic             decompose_busy;
  logic             decompose_done;
  logic [255:0]     decompose_result;
  logic             d_write;
  logic [5:0]       d_write_slot;

  logic             endomorphism_clk;
  logic             endomorphism_clock_enable;
  logic             endomorphism_start;
  logic             endomorphism_busy;
  logic             endomorphism_done;
  logic [255:0]     endomorphism_result;
  logic             e_write;
  logic [5:0]       e_write_slot;

  logic             output_clk;
  logic             output_clock_enable;
  logic             output_start;
  logic [5:0]       output_slot;
  logic             output_ready;
  logic             output_busy;
  logic             pair_sent;
  logic             output_read;
  logic [5:0]       output_read_slot;

  logic [6:0]       level;
  logic [31:0]      pairs_in;
  logic [31:0]      pairs_out;
  logic [31:0]      range_errors;
  logic             idle;

  logic             fab_enable;
  logic             fab_core_in_reset;
  logic             fab_snapshot_valid;
  logic [6:0]       fab_level;
  logic [31:0]      fab_pairs_in;
  logic [31:0]      fab_pairs_out;
  logic [31:0]      fab_range_errors;
  logic             fab_core_enable;
  logic             fab_core_idle;

  // CORE RESET
  always_ff @(posedge clk_core) begin
    core_reset <= ~rst_core_n;
  end

  // INPUT STAGE
  mfe_input u_input (
    .clk         (clk_core),
    .reset       (core_reset),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .core_enable (core_enable),
    .slot_open   (slot_open),
    .fill_slot   (fill_slot),
    .k_accepted  (k_accepted),
    .y_accepted  (y_accepted),
    .y_slot      (y_slot),
    .range_error (range_error),
    .k_write     (k_write),
    .x_write     (x_write),
    .y_write     (y_write),
    .write_slot  (stream_slot),
    .write_data  (stream_data),
    .range_flags (range_flags)
  );

  // SEQUENCER
  mfe_sequencer u_sequencer (
    .clk                       (clk_core),
    .reset                     (core_reset),
    .k_accepted                (k_accepted),
    .y_accepted                (y_accepted),
    .y_slot                    (y_slot),
    .range_error               (range_error),
    .fill_slot                 (fill_slot),
    .slot_open                 (slot_open),
    .k_read                    (k_read),
    .k_read_slot               (k_read_slot),
    .x_read                    (x_read),
    .x_read_slot               (x_read_slot),
    .decompose_start           (decompose_start),
    .decompose_busy            (decompose_busy),
    .decompose_done            (decompose_done),
    .d_write                   (d_write),
    .d_write_slot              (d_write_slot),
    .endomorphism_start        (endomorphism_start),
    .endomorphism_busy         (endomorphism_busy),
    .endomorphism_done         (endomorphism_done),
    .e_write                   (e_write),
    .e_write_slot              (e_write_slot),
    .output_ready              (output_ready),
    .output_busy               (output_busy),
    .pair_sent                 (pair_sent),
    .output_start              (output_start),
    .output_slot               (output_slot),
    .decompose_clock_enable    (decompose_clock_enable),
    .endomorphism_clock_enable (endomorphism_clock_enable),
    .output_clock_enable       (output_clock_enable),
    .level                     (level),
    .pairs_in                  (pairs_in),
    .pairs_out                 (pairs_out),
    .range_errors              (range_errors),
    .idle                      (idle)
  );

  // CLOCK GATES
  mfe_clock_gate u_gate_decompose (
    .clk         (clk_core),
    .enable      (decompose_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (decompose_clk)
  );

  mfe_clock_gate u_gate_endomorphism (
    .clk         (clk_core),
    .enable      (endomorphism_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (endomorphism_clk)
  );

  mfe_clock_gate u_gate_output (
    .clk         (clk_core),
    .enable      (output_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // ENGINES
  mfe_decompose u_decompose (
    .clk     (decompose_clk),
    .reset   (core_reset),
    .start   (decompose_start),
    .operand (k_data),
    .busy    (decompose_busy),
    .done    (decompose_done),
    .result  (decompose_result)
  );

  mfe_endomorphism u_endomorphism (
    .clk     (endomorphism_clk),
    .reset   (core_reset),
    .start   (endomorphism_start),
    .operand (x_data),
    .busy    (endomorphism_busy),
    .done    (endomorphism_done),
    .result  (endomorphism_result)
  );

  // OUTPUT STAGE
  mfe_output u_output (
    .clk         (output_clk),
    .reset       (core_reset),
    .start       (output_start),
    .start_slot  (output_slot),
    .ready       (output_ready),
    .busy        (output_busy),
    .pair_sent   (pair_sent),
    .read        (output_read),
    .read_slot   (output_read_slot),
    .x_data      (x_data),
    .y_data      (y_data),
    .d_data      (d_data),
    .e_data      (e_data),
    .range_flags (range_flags),
    .out_data    (out_data),
    .out_digits  (out_digits),
    .out_valid   (out_valid),
    .out_ready   (out_ready)
  );

  // MEMORIES
  mfe_sram_64x256 u_sram_k (
    .clk        (clk_core),
    .reset      (core_reset),
    .write      (k_write),
    .write_slot (stream_slot),
    .write_data (stream_data),
    .read       (k_read),
    .read_slot  (k_read_slot),
    .read_valid (),
    .read_data  (k_data)
  );

  mfe_sram_64x256 u_sram_x (
    .clk        (clk_core),
    .reset      (core_reset),
    .write      (x_write),
    .write_slot (stream_slot),
    .write_data (stream_data),
    .read       (x_read),
    .read_slot  (x_read_slot),
    .read_valid (),
    .read_data  (x_data)
  );

  mfe_sram_64x256 u_sram_y (
    .clk        (clk_core),
    .reset      (core_reset),
    .write      (y_write),
    .write_slot (stream_slot),
    .write_data (stream_data),
    .read       (output_read),
    .read_slot  (output_read_slot),
    .read_valid (),
    .read_data  (y_data)
  );

  mfe_sram_64x256 u_sram_d (
    .clk        (clk_core),
    .reset      (core_reset),
    .write      (d_write),
    .write_slot (d_write_slot),
    .write_data (decompose_result),
    .read       (output_read),
    .read_slot  (output_read_slot),
    .read_valid (),
    .read_data  (d_data)
  );

  mfe_sram_64x256 u_sram_e (
    .clk        (clk_core),
    .reset      (core_reset),
    .write      (e_write),
    .write_slot (e_write_slot),
    .write_data (endomorphism_result),
    .read       (output_read),
    .read_slot  (output_read_slot),
    .read_valid (),
    .read_data  (e_data)
  );

  // CROSSINGS
  mfe_status_sync u_status_sync (
    .clk_core           (clk_core),
    .core_reset         (core_reset),
    .rst_core_n         (rst_core_n),
    .level              (level),
    .pairs_in           (pairs_in),
    .pairs_out          (pairs_out),
    .range_errors       (range_errors),
    .core_idle          (idle),
    .core_enable        (core_enable),
    .clk_fab            (clk_fab),
    .rst_fab_n          (rst_fab_n),
    .fab_enable         (fab_enable),
    .fab_core_in_reset  (fab_core_in_reset),
    .fab_snapshot_valid (fab_snapshot_valid),
    .fab_level          (fab_level),
    .fab_pairs_in       (fab_pairs_in),
    .fab_pairs_out      (fab_pairs_out),
    .fab_range_errors   (fab_range_errors),
    .fab_core_enable    (fab_core_enable),
    .fab_core_idle      (fab_core_idle)
  );

  // REGISTER BLOCK
  mfe_regs u_regs (
    .clk_fab        (clk_fab),
    .rst_fab_n      (rst_fab_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .enable         (fab_enable),
    .core_in_reset  (fab_core_in_reset),
    .snapshot_valid (fab_snapshot_valid),
    .level          (fab_level),
    .pairs_in       (fab_pairs_in),
    .pairs_out      (fab_pairs_out),
    .range_errors   (fab_range_errors),
    .core_enable    (fab_core_enable),
    .core_idle      (fab_core_idle)
  );

  // SCAN
  // The chains are stitched after placement, so the RTL ties the outputs.
  assign scan_out = '0;

endmodule
