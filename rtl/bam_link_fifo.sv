// ----------------------------------------------------------------------------
// bam_link_fifo.sv   asynchronous FIFO from core to link clock
// ----------------------------------------------------------------------------
module bam_link_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        write,
  input  logic [71:0] write_word,
  output logic        full,
  output logic [5:0]  level,
  input  logic        read_clk,
  input  logic        read_reset,
  output logic [63:0] tx_data,
  output logic [7:0]  tx_k,
  output logic        tx_valid
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  if (DEPTH < 8 || DEPTH > 32 || (DEPTH & (DEPTH - 1)) != 0) begin : g_depth_check
    $error("bam_link_fifo: DEPTH must be 8, 16 or 32");
  end

  logic [71:0] words [DEPTH];

  // --------------------------------------------------------------------------
  // Write side, core clock
  // --------------------------------------------------------------------------
  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic [ADDRESS_BITS:0] write_gray_next;
  logic [ADDRESS_BITS:0] read_gray_synced;
  logic [ADDRESS_BITS:0] full_pattern;
  logic                  push;

  assign push              = write & ~full & ~write_reset;
  assign write_binary_next = write_binary + {{ADDRESS_BITS{1'b0}}, push};
  assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);

  // Full when the write pointer is one lap ahead of the read pointer
  assign full_pattern = {~read_gray_synced[ADDRESS_BITS:ADDRESS_BITS-1], read_gray_synced[ADDRESS_BITS-2:0]};

  always_ff @(posedge write_clk) begin
    if (push) begin
      words[write_binary[ADDRESS_BITS-1:0]] <= write_word;
    end
  end

  // Level as the writer sees it. The synchronized read pointer lags, so the
  // level can only overstate the words that the read side still holds.
  logic [ADDRESS_BITS:0] read_binary_synced;
  logic [ADDRESS_BITS:0] level_next;

  always_comb begin
    for (int bit_index = 0; bit_index <= ADDRESS_BITS; bit_index++) begin
      read_binary_synced[bit_index] = ^(read_gray_synced >> bit_index);
    end
  end

  assign level_next = write_binary_next - read_binary_synced;

  // Full stays asserted during reset, so no word is taken then
  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray   <= '0;
      full         <= 1'b1;
      level        <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_gray_next;
      full         <= write_gray_next == full_pattern;
      level        <= 6'(level_next);
    end
  end

  // --------------------------------------------------------------------------
  // Pointer crossings
  // --------------------------------------------------------------------------
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] write_gray_synced;

  bam_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  bam_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  // --------------------------------------------------------------------------
  // Read side, link clock
  // --------------------------------------------------------------------------
  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_binary_next;
  logic                  pop;

  assign pop              = (read_gray != write_gray_synced) & ~read_reset;
  assign read_binary_next = read_binary + {{ADDRESS_BITS{1'b0}}, pop};

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray   <= '0;
      tx_valid    <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      tx_valid    <= pop;
    end
  end

  // Output register holds its word while no word is read. It is cleared in
  // reset so that the DP OUT adapter never sees an unknown symbol.
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      {tx_k, tx_data} <= '0;
    end else if (pop) begin
      {tx_k, tx_data} <= words[read_binary[ADDRESS_BITS-1:0]];
    end
  end

endmodule
