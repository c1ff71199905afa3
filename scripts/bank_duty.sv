// ----------------------------------------------------------------------------
// bank_duty.sv   SRAM bank enable duty on a testbench run
// ----------------------------------------------------------------------------

module bank_duty_probe (
  input logic clk,
  input logic even_enable,
  input logic odd_enable
);

  longint edges;
  longint even_edges;
  longint odd_edges;

  initial begin
    edges      = 0;
    even_edges = 0;
    odd_edges  = 0;
  end

  // Each edge of the tunnel clock reaches all four macros of the buffer, and
  // a bank clock gate passes only the edges at which its enable is 1.
  always @(posedge clk) begin
    edges <= edges + 1;
    if (even_enable === 1'b1) begin
      even_edges <= even_edges + 1;
    end
    if (odd_enable === 1'b1) begin
      odd_edges <= odd_edges + 1;
    end
  end

  final begin
    $display("BANK_DUTY %m time_ns %0.3f tunnel_edges %0d even_edges %0d odd_edges %0d", $realtime, edges, even_edges,
             odd_edges);
  end

endmodule

bind bam_buffer bank_duty_probe u_bank_duty (
  .clk         (clk),
  .even_enable (even_enable),
  .odd_enable  (odd_enable)
);
