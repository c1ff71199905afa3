// ----------------------------------------------------------------------------
// four_state_banks.sv   bank clock gate enables after reset
// ----------------------------------------------------------------------------

module bank_enable_check (
  input logic clk,
  input logic reset,
  input logic even_enable,
  input logic odd_enable
);

  localparam int REPORT_LIMIT = 3;

  bit reset_seen = 1'b0;
  int errors     = 0;

  // Each gate takes its enable at the rising edge of the tunnel clock, so
  // both enables must be known there from the first edge in reset on.
  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && $isunknown({even_enable, odd_enable})) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("ERROR %0t: %m bank gate enables even %b odd %b", $time, even_enable, odd_enable);
      end
    end
  end

  final begin
    if (!reset_seen) begin
      $error("four-state: %m saw no reset, so its bank gate enables were not checked");
    end else if (errors != 0) begin
      $error("four-state: FAIL, %m bank gate enables unknown at %0d edges after reset", errors);
    end else begin
      $display("four-state: %m bank gate enables known at every edge after reset");
    end
  end

endmodule

bind bam_buffer bank_enable_check u_bank_enable_check (
  .clk         (clk),
  .reset       (reset),
  .even_enable (even_enable),
  .odd_enable  (odd_enable)
);
