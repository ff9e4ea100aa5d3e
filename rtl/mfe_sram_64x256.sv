// One 64-word by 256-bit SRAM with its read register and a write holding register.
module mfe_sram_64x256 (
  input  logic         clk,
  input  logic         reset,
  input  logic         write,
  input  logic [5:0]   write_slot,
  input  logic [255:0] write_data,
  input  logic         read,
  input  logic [5:0]   read_slot,
  output logic         read_valid,
  output logic [255:0] read_data
);

  logic         hold_valid_q;
  logic [5:0]   hold_slot_q;
  logic [255:0] hold_data_q;     // no reset, qualified by hold_valid_q
  logic         hold_load;
  logic         hit_write;
  logic         hit_hold;
  logic         forward;
  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_slot;
  logic [255:0] macro_data;
  logic [255:0] macro_read_data;
  logic         read_issued_q;
  logic         forward_q;
  logic         read_valid_q;
  logic [255:0] read_data_q;     // no reset, qualified by read_valid_q

  // MACRO PORT
  assign macro_enable = read | hold_valid_q | write;
  assign macro_write  = !read;
  assign macro_slot   = read ? read_slot : (hold_valid_q ? hold_slot_q : write_slot);
  assign macro_data   = hold_valid_q ? hold_data_q : write_data;

  fakeram7_64x256 u_macro (
    .rd_out  (macro_read_data),
    .addr_in (macro_slot),
    .we_in   (macro_write),
    .wd_in   (macro_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

  // WRITE HOLDING REGISTER
  assign hold_load = write & (read | hold_valid_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid_q <= 1'b0;
      hold_slot_q  <= '0;
    end else if (hold_load) begin
      hold_valid_q <= 1'b1;
      hold_slot_q  <= write_slot;
    end else if (!read) begin
      hold_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_data_q <= write_data;
    end
  end

  // READ FORWARDING
  // Both forwarded cases find their word in hold_data_q one cycle later: a write that meets the
  // read is loaded there, and a held write stays there, since a second write would overflow.
  assign hit_write = write & (write_slot == read_slot);
  assign hit_hold  = hold_valid_q & (hold_slot_q == read_slot);
  assign forward   = read & (hit_write | hit_hold);

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued_q <= 1'b0;
      forward_q     <= 1'b0;
      read_valid_q  <= 1'b0;
    end else begin
      read_issued_q <= read;
      forward_q     <= forward;
      read_valid_q  <= read_issued_q;
    end
  end

  always_ff @(posedge clk) begin
    read_data_q <= forward_q ? hold_data_q : macro_read_data;
  end

  assign read_valid = read_valid_q;
  assign read_data  = read_data_q;

  // HOLDING REGISTER OVERFLOW
  always_ff @(posedge clk) begin
    if (!reset) begin
      hold_overflow : assert (!(write && read && hold_valid_q));
    end
  end

endmodule
