// ----------------------------------------------------------------------------
// four_state.sv   unknown outputs after each reset from power-up
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb #(
  parameter int DEPTH = 32
);

  localparam int SETTLE_CYCLES = 4;
  localparam int REPORT_LIMIT  = 3;

  // ----------------------------------------------------------------------------
  // Clocks and ports
  // ----------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic dp0_clk  = 1'b0;
  logic dp1_clk  = 1'b0;
  logic hclk     = 1'b0;

  // dp0 at the fastest link rate and dp1 at the slowest
  always #0.5    core_clk = ~core_clk;
  always #1.2345 dp0_clk  = ~dp0_clk;
  always #6.1728 dp1_clk  = ~dp1_clk;
  always #2.0    hclk     = ~hclk;

  // Every reset starts released, so the design runs from unknown state until
  // its own reset arrives.
  logic         core_rst_n = 1'b1;
  logic         dp0_rst_n  = 1'b1;
  logic         dp1_rst_n  = 1'b1;
  logic         hresetn    = 1'b1;

  logic         sw_crd_valid;
  logic [10:0]  sw_crd_hopid;
  logic [9:0]   sw_crd_count;
  logic [63:0]  dp0_tx_data;
  logic [7:0]   dp0_tx_k;
  logic         dp0_tx_valid;
  logic [63:0]  dp1_tx_data;
  logic [7:0]   dp1_tx_k;
  logic         dp1_tx_valid;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic [9:0]   scan_out;

  dp_bam #(
    .DEPTH (DEPTH)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .sw_rx_valid   (1'b0),
    .sw_rx_sop     (1'b0),
    .sw_rx_eop     (1'b0),
    .sw_rx_data    (128'd0),
    .sw_crd_valid  (sw_crd_valid),
    .sw_crd_hopid  (sw_crd_hopid),
    .sw_crd_count  (sw_crd_count),
    .la_gen        (1'b1),
    .la_width      (1'b0),
    .la_up         (1'b1),
    .dp0_clk       (dp0_clk),
    .dp0_rst_n     (dp0_rst_n),
    .dp0_tx_data   (dp0_tx_data),
    .dp0_tx_k      (dp0_tx_k),
    .dp0_tx_valid  (dp0_tx_valid),
    .dp1_clk       (dp1_clk),
    .dp1_rst_n     (dp1_rst_n),
    .dp1_tx_data   (dp1_tx_data),
    .dp1_tx_k      (dp1_tx_k),
    .dp1_tx_valid  (dp1_tx_valid),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  bit core_acted = 1'b0;
  bit ahb_acted  = 1'b0;
  bit all_acted  = 1'b0;
  int errors     = 0;
  int reported [string];

  task automatic check_known(string name, logic [127:0] value, int width);
    logic [127:0] mask;
    mask = (width == 128) ? '1 : ((128'd1 << width) - 128'd1);
    if ($isunknown(value & mask)) begin
      errors++;
      if (!reported.exists(name)) begin
        reported[name] = 0;
      end
      if (reported[name] < REPORT_LIMIT) begin
        $display("ERROR %0t: %s has %0d unknown bits", $time, name, $countbits(value & mask, 1'bx, 1'bz));
      end
      reported[name]++;
    end
  endtask

  always @(negedge core_clk) begin
    check_known("scan_out", 128'(scan_out), 10);
    if (core_acted) begin
      check_known("sw_crd_valid", 128'(sw_crd_valid), 1);
    end
    if (all_acted) begin
      check_known("sw_crd_hopid", 128'(sw_crd_hopid), 11);
      check_known("sw_crd_count", 128'(sw_crd_count), 10);
    end
  end

  // The core reset holds both link FIFOs in reset on both sides, so the
  // link valids are checked from then on.
  always @(negedge dp0_clk) begin
    if (core_acted) begin
      check_known("dp0_tx_valid", 128'(dp0_tx_valid), 1);
    end
    if (all_acted) begin
      check_known("dp0_tx_data", 128'(dp0_tx_data), 64);
      check_known("dp0_tx_k", 128'(dp0_tx_k), 8);
    end
  end

  always @(negedge dp1_clk) begin
    if (core_acted) begin
      check_known("dp1_tx_valid", 128'(dp1_tx_valid), 1);
    end
    if (all_acted) begin
      check_known("dp1_tx_data", 128'(dp1_tx_data), 64);
      check_known("dp1_tx_k", 128'(dp1_tx_k), 8);
    end
  end

  always @(negedge hclk) begin
    if (ahb_acted) begin
      check_known("ahb_hreadyout", 128'(ahb_hreadyout), 1);
      check_known("ahb_hresp", 128'(ahb_hresp), 1);
      check_known("ahb_irq", 128'(ahb_irq), 1);
    end
    if (all_acted) begin
      check_known("ahb_hrdata", 128'(ahb_hrdata), 32);
    end
  end

  // ----------------------------------------------------------------------------
  // Resets, one at a time
  // ----------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // Registers carry no initial value, so every flopped output starts unknown
    #0.1;
    if (!$isunknown(sw_crd_valid) || !$isunknown(dp0_tx_valid) || !$isunknown(ahb_hreadyout)) begin
      $fatal(1, "four-state: outputs known before the first clock edge, so the run did not start unknown");
    end
    repeat (20) @(posedge core_clk);

    $display("%0t: core_rst_n asserted", $time);
    core_rst_n <= 1'b0;
    repeat (SETTLE_CYCLES) @(posedge dp1_clk);
    core_acted = 1'b1;
    repeat (10) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (50) @(posedge core_clk);

    $display("%0t: dp0_rst_n asserted", $time);
    dp0_rst_n <= 1'b0;
    repeat (10) @(posedge dp0_clk);
    dp0_rst_n <= 1'b1;
    repeat (20) @(posedge dp0_clk);

    $display("%0t: dp1_rst_n asserted", $time);
    dp1_rst_n <= 1'b0;
    repeat (10) @(posedge dp1_clk);
    dp1_rst_n <= 1'b1;
    repeat (20) @(posedge dp1_clk);

    // The interrupt level comes from the core, which is out of reset by now
    $display("%0t: hresetn asserted", $time);
    @(posedge hclk);
    hresetn <= 1'b0;
    repeat (SETTLE_CYCLES) @(posedge hclk);
    ahb_acted = 1'b1;
    repeat (10) @(posedge hclk);
    hresetn <= 1'b1;

    repeat (SETTLE_CYCLES) @(posedge dp1_clk);
    $display("%0t: every output checked from here", $time);
    all_acted = 1'b1;
    repeat (100) @(posedge dp1_clk);

    foreach (reported[name]) begin
      $display("ERROR %s unknown at %0d samples", name, reported[name]);
    end
    if (errors != 0) begin
      $error("four-state: FAIL, %0d unknown samples", errors);
    end else begin
      $display("four-state: PASS, no unknown output after its reset");
    end
    $finish;
  end

endmodule
