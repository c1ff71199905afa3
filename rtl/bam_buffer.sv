// ----------------------------------------------------------------------------
// bam_buffer.sv   tunnel credit buffer in even and odd SRAM banks
// ----------------------------------------------------------------------------
module bam_buffer (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         reset,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic         write_first,
  input  logic         entry_ready,
  input  logic         read_enable,
  output logic         entry_valid,
  output logic [127:0] entry_data,
  output logic         entry_first,
  output logic         read_issued,
  output logic [9:0]   occupancy,
  output logic         buffer_active
);

  // --------------------------------------------------------------------------
  // Write register
  // --------------------------------------------------------------------------
  logic         write_valid_q;
  logic [127:0] write_data_q;
  logic         write_first_q;
  logic         write_even;
  logic         write_odd;
  logic [8:0]   write_pointer;
  logic         write_bank;

  // The bank enables get their own flops so that the macro controls start at
  // a register. The beat goes to the bank after the one being written now.
  assign write_bank = write_pointer[0] ^ write_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_q <= 1'b0;
      write_even    <= 1'b0;
      write_odd     <= 1'b0;
    end else begin
      write_valid_q <= write_valid;
      write_even    <= write_valid & ~write_bank;
      write_odd     <= write_valid & write_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_data_q  <= write_data;
      write_first_q <= write_first;
    end
  end

  // --------------------------------------------------------------------------
  // Bank scheduling
  // --------------------------------------------------------------------------
  logic [8:0] read_pointer;
  logic [1:0] slot_count;
  logic       slots_reserved;
  logic       entry_taken;
  logic       entry_stored;
  logic       bank_conflict;
  logic       read_go;

  logic       read_even;
  logic       read_odd;
  logic       even_enable;
  logic       odd_enable;
  logic [7:0] even_address;
  logic [7:0] odd_address;

  assign entry_taken = entry_valid & entry_ready;

  // Reads stop while the two read slots and the read in flight are spoken for
  assign slots_reserved = (slot_count == 2'd2) | ((slot_count == 2'd1) & read_issued);

  // Occupancy drops one edge after each read command, so the entry read on
  // the last edge is taken off here. Pointers alone can't tell empty from
  // 512 entries stored, which credits allow while the read slots hold two.
  assign entry_stored  = occupancy != {9'd0, read_issued};
  assign bank_conflict = read_pointer[0] ? write_odd : write_even;
  // No read while the re-pacer is stopped by a link reset, because each read
  // frees a credit and the stopped link must not free any.
  assign read_go       = read_enable & entry_stored & ~bank_conflict & (~slots_reserved | entry_taken);

  assign read_even  = read_go & ~read_pointer[0];
  assign read_odd   = read_go & read_pointer[0];

  assign even_enable  = write_even | read_even;
  assign odd_enable   = write_odd | read_odd;
  assign even_address = write_even ? write_pointer[8:1] : read_pointer[8:1];
  assign odd_address  = write_odd ? write_pointer[8:1] : read_pointer[8:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
    end else begin
      if (write_valid_q) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_go) begin
        read_pointer <= read_pointer + 9'd1;
      end
      occupancy <= occupancy + {9'd0, write_valid_q} - {9'd0, read_issued};
    end
  end

  // --------------------------------------------------------------------------
  // SRAM banks
  // --------------------------------------------------------------------------
  logic [63:0] even_low_data;
  logic [63:0] even_high_data;
  logic [63:0] odd_low_data;
  logic [63:0] odd_high_data;
  logic        even_clk;
  logic        odd_clk;

  // A bank's macros take a clock edge only where the bank is enabled, so the
  // gate passes exactly the edges at which the macros act on it.
  bam_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_enable),
    .test_enable (test_enable),
    .gated_clk   (even_clk)
  );

  bam_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (odd_enable),
    .test_enable (test_enable),
    .gated_clk   (odd_clk)
  );

  bam_sram_256x64 u_even_low (
    .clk        (even_clk),
    .enable     (even_enable),
    .write      (write_even),
    .address    (even_address),
    .write_data (write_data_q[63:0]),
    .read_data  (even_low_data)
  );

  bam_sram_256x64 u_even_high (
    .clk        (even_clk),
    .enable     (even_enable),
    .write      (write_even),
    .address    (even_address),
    .write_data (write_data_q[127:64]),
    .read_data  (even_high_data)
  );

  bam_sram_256x64 u_odd_low (
    .clk        (odd_clk),
    .enable     (odd_enable),
    .write      (write_odd),
    .address    (odd_address),
    .write_data (write_data_q[63:0]),
    .read_data  (odd_low_data)
  );

  bam_sram_256x64 u_odd_high (
    .clk        (odd_clk),
    .enable     (odd_enable),
    .write      (write_odd),
    .address    (odd_address),
    .write_data (write_data_q[127:64]),
    .read_data  (odd_high_data)
  );

  // --------------------------------------------------------------------------
  // Header flags
  // --------------------------------------------------------------------------
  logic [511:0] header_flags;

  always_ff @(posedge clk) begin
    if (write_valid_q) begin
      header_flags[write_pointer] <= write_first_q;
    end
  end

  // --------------------------------------------------------------------------
  // Read command stage
  // --------------------------------------------------------------------------
  logic read_bank;
  logic read_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_bank  <= read_pointer[0];
      read_first <= header_flags[read_pointer];
    end
  end

  // --------------------------------------------------------------------------
  // Read register, two slots
  // --------------------------------------------------------------------------
  logic [127:0] slot_data [2];
  logic [1:0]   slot_first;
  logic         slot_write;
  logic         slot_read;

  // Only the bank select and the slot load enable sit between macro and slot
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (read_issued && slot_write == slot[0]) begin
        slot_data[slot]  <= read_bank ? {odd_high_data, odd_low_data} : {even_high_data, even_low_data};
        slot_first[slot] <= read_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count <= '0;
      slot_write <= 1'b0;
      slot_read  <= 1'b0;
    end else begin
      if (read_issued) begin
        slot_write <= ~slot_write;
      end
      if (entry_taken) begin
        slot_read <= ~slot_read;
      end
      slot_count <= slot_count + {1'b0, read_issued} - {1'b0, entry_taken};
    end
  end

  assign entry_valid = slot_count != 2'd0;
  assign entry_data  = slot_data[slot_read];
  assign entry_first = slot_first[slot_read];

  // --------------------------------------------------------------------------
  // Gate request
  // --------------------------------------------------------------------------
  assign buffer_active = write_valid_q | read_issued | entry_valid | (occupancy != 10'd0);

endmodule
