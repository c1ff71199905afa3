// ----------------------------------------------------------------------------
// scan_shift.sv   shift test of every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS       = 10;
  localparam int PATTERN_BITS = 160;
  localparam int MAX_LENGTH   = 4096;
  localparam int REPORT_LIMIT = 3;

  // ----------------------------------------------------------------------------
  // Chains from the netlist trace
  // ----------------------------------------------------------------------------

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan shift: the netlist trace gives no plusargs for %0d chains", CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain_inverted%0d=%%d", chain), value)) begin
        $fatal(1, "scan shift: chain %0d has no traced length", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan shift: chain %0d length %0d out of range", chain, length[chain]);
      end
      inverted[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Design in shift mode, every clock at 100 MHz
  // ----------------------------------------------------------------------------

  logic       shift_clk = 1'b0;
  logic [9:0] scan_in   = '0;
  logic [9:0] scan_out;

  always #5 shift_clk = ~shift_clk;

  dp_bam dut (
    .core_clk      (shift_clk),
    .core_rst_n    (1'b1),
    .sw_rx_valid   (1'b0),
    .sw_rx_sop     (1'b0),
    .sw_rx_eop     (1'b0),
    .sw_rx_data    (128'd0),
    .sw_crd_valid  (),
    .sw_crd_hopid  (),
    .sw_crd_count  (),
    .la_gen        (1'b0),
    .la_width      (1'b0),
    .la_up         (1'b0),
    .dp0_clk       (shift_clk),
    .dp0_rst_n     (1'b1),
    .dp0_tx_data   (),
    .dp0_tx_k      (),
    .dp0_tx_valid  (),
    .dp1_clk       (shift_clk),
    .dp1_rst_n     (1'b1),
    .dp1_tx_data   (),
    .dp1_tx_k      (),
    .dp1_tx_valid  (),
    .hclk          (shift_clk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_irq       (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  // Bit k enters at rising edge k and shows at scan_out after edge
  // k + length - 1, so it is compared at the falling edge before edge k + length.
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int    cycles;
    int    errors;
    string start;

    // The start state tells which simulation ran: unknown in four states,
    // random in two.
    #1;
    $display("scan_out before the shift: %b", scan_out);
    if ($value$plusargs("start=%s", start)) begin
      if (start == "unknown" && !$isunknown(scan_out)) begin
        $fatal(1, "scan shift: four-state run, but the chains start known");
      end
      if (start == "known" && $isunknown(scan_out)) begin
        $fatal(1, "scan shift: two-state run, but the chains start unknown");
      end
    end

    cycles = longest + PATTERN_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      // a fixed head of both values, then random bits
      pattern[chain] = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0};
      while (pattern[chain].size() < cycles) begin
        pattern[chain].push_back(1'($urandom));
      end
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < REPORT_LIMIT) begin
              $display("ERROR chain %0d bit %0d: scan_out %b, expected %b",
                       chain, cycle - length[chain], scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] <= pattern[chain][cycle];
      end
    end

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %4d flops, %s, %0d bits checked, %0d wrong", chain, length[chain],
               inverted[chain] ? "inverted" : "true    ", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < PATTERN_BITS) begin
        errors++;
      end
    end
    if (errors != 0) begin
      $error("scan shift: FAIL, %0d of %0d chains broken", errors, CHAINS);
    end else begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
