// ----------------------------------------------------------------------------
// bam_clock_ctrl.sv   core resets, synchronizers and regional clock gates
// ----------------------------------------------------------------------------

module bam_clock_ctrl (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       dp0_rst_n,
  input  logic       dp1_rst_n,
  input  logic       hresetn,
  input  logic       scan_en,
  input  logic       scan_mode,

  input  logic       la_gen,
  input  logic       la_width,
  input  logic       la_up,

  input  logic       ahb_request,
  input  logic       ahb_link_ready,
  input  logic       ahb_acknowledge,

  input  logic [1:0] tunnel_enable,
  input  logic       ingress_active,
  input  logic       credit_active,
  input  logic [1:0] read_issued,
  input  logic       irq_clear_ingress,

  input  logic [1:0] wake,
  input  logic [1:0] packet_open,
  input  logic [1:0] buffer_active,
  input  logic [1:0] repacer_active,
  input  logic       irq_clear_tunnel0,
  input  logic       irq_clear_tunnel1,

  input  logic       bwmgr_active,
  input  logic       regs_active,
  input  logic       irq_clear_manager,

  output logic       reset,
  output logic [1:0] link_reset,
  output logic       ahb_request_sync,
  output logic       ahb_link_ready_sync,
  output logic       la_gen_sampled,
  output logic       la_width_sampled,
  output logic       la_up_sampled,
  output logic       la_change,

  output logic       ingress_clk,
  output logic       tunnel0_clk,
  output logic       tunnel1_clk,
  output logic       manager_clk
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic reset_tail;

  bam_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_sync_n)
  );

  assign reset = ~core_rst_sync_n;

  // keeps every gate open for the first edge after release
  always_ff @(posedge core_clk) begin
    reset_tail <= reset;
  end

  // --------------------------------------------------------------------------
  // Other domain resets
  // --------------------------------------------------------------------------

  // Plain two-flop copies without an asynchronous pin, so that an edge of
  // these resets reaches core_clk logic only at a core_clk edge.
  logic [2:0] domain_rst_n;
  logic       ahb_reset;

  bam_sync #(
    .WIDTH (3)
  ) u_domain_reset (
    .clk (core_clk),
    .d   ({hresetn, dp1_rst_n, dp0_rst_n}),
    .q   (domain_rst_n)
  );

  assign link_reset[0] = ~domain_rst_n[0];
  assign link_reset[1] = ~domain_rst_n[1];
  assign ahb_reset = ~domain_rst_n[2];

  // --------------------------------------------------------------------------
  // Register access request
  // --------------------------------------------------------------------------

  bam_sync #(
    .WIDTH (2)
  ) u_ahb_request (
    .clk (core_clk),
    .d   ({ahb_link_ready, ahb_request}),
    .q   ({ahb_link_ready_sync, ahb_request_sync})
  );

  // --------------------------------------------------------------------------
  // Lane-state sampling
  // --------------------------------------------------------------------------

  logic [2:0] lane_input;
  logic [2:0] lane_previous;

  always_ff @(posedge core_clk) begin
    lane_input <= {la_gen, la_width, la_up};
    lane_previous <= lane_input;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      la_change <= 1'b0;
    end else begin
      la_change <= lane_input != lane_previous;
    end
  end

  assign la_gen_sampled = lane_previous[2];
  assign la_width_sampled = lane_previous[1];
  assign la_up_sampled = lane_previous[0];

  // --------------------------------------------------------------------------
  // Gate enables
  // --------------------------------------------------------------------------

  logic core_reset_term;
  logic ingress_enable;
  logic tunnel0_enable;
  logic tunnel1_enable;
  logic manager_enable;

  assign core_reset_term = reset | reset_tail;

  assign ingress_enable = core_reset_term | |tunnel_enable | ingress_active | credit_active | |read_issued | irq_clear_ingress;

  // wake is the late term, straight from the ingress header register
  assign tunnel0_enable = core_reset_term | link_reset[0] | wake[0] | packet_open[0] | buffer_active[0] | repacer_active[0] | irq_clear_tunnel0;
  assign tunnel1_enable = core_reset_term | link_reset[1] | wake[1] | packet_open[1] | buffer_active[1] | repacer_active[1] | irq_clear_tunnel1;

  assign manager_enable = core_reset_term | ahb_reset | (ahb_request_sync != ahb_acknowledge) | la_change | bwmgr_active | regs_active | irq_clear_manager | irq_clear_ingress | irq_clear_tunnel0 | irq_clear_tunnel1;

  // --------------------------------------------------------------------------
  // Regional clock gates
  // --------------------------------------------------------------------------

  bam_clock_gate u_ingress_gate (
    .clk         (core_clk),
    .enable      (ingress_enable),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  bam_clock_gate u_tunnel0_gate (
    .clk         (core_clk),
    .enable      (tunnel0_enable),
    .test_enable (scan_en),
    .gated_clk   (tunnel0_clk)
  );

  bam_clock_gate u_tunnel1_gate (
    .clk         (core_clk),
    .enable      (tunnel1_enable),
    .test_enable (scan_en),
    .gated_clk   (tunnel1_clk)
  );

  bam_clock_gate u_manager_gate (
    .clk         (core_clk),
    .enable      (manager_enable),
    .test_enable (scan_en),
    .gated_clk   (manager_clk)
  );

endmodule
