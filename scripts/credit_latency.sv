// ----------------------------------------------------------------------------
// credit_latency.sv   buffer read to credit beat latency
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module credit_latency_tb #(
  parameter int DEPTH = 32
);

  localparam int LIMIT_CYCLES = 5;
  localparam int PACKETS      = 12;

  // ----------------------------------------------------------------------------
  // Clocks and ports
  // ----------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic dp0_clk  = 1'b0;
  logic dp1_clk  = 1'b0;
  logic hclk     = 1'b0;

  // core_clk runs at 1.0 ns unless +core_period_ns= gives a grade's period;
  // the latency is counted in core cycles.
  realtime core_half = 0.5;
  initial begin
    real period;
    if ($value$plusargs("core_period_ns=%f", period)) begin
      core_half = period / 2.0;
    end
  end
  always #(core_half) core_clk = ~core_clk;
  always #1.2345 dp0_clk = ~dp0_clk;
  always #1.2345 dp1_clk = ~dp1_clk;
  always #2.0   hclk     = ~hclk;

  logic         core_rst_n = 1'b0;
  logic         dp0_rst_n  = 1'b0;
  logic         dp1_rst_n  = 1'b0;
  logic         hresetn    = 1'b0;

  logic         sw_rx_valid = 1'b0;
  logic         sw_rx_sop   = 1'b0;
  logic         sw_rx_eop   = 1'b0;
  logic [127:0] sw_rx_data  = '0;
  logic         sw_crd_valid;
  logic [10:0]  sw_crd_hopid;
  logic [9:0]   sw_crd_count;

  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;

  logic [63:0]  dp0_tx_data;
  logic [7:0]   dp0_tx_k;
  logic         dp0_tx_valid;
  logic [63:0]  dp1_tx_data;
  logic [7:0]   dp1_tx_k;
  logic         dp1_tx_valid;
  logic [9:0]   scan_out;

  // The routed netlist (NETLIST defined) has no parameters, and its macros
  // keep their RTL paths as escaped names.
`ifdef NETLIST
  dp_bam dut (
`else
  dp_bam #(
    .DEPTH (DEPTH)
  ) dut (
`endif
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .sw_rx_valid   (sw_rx_valid),
    .sw_rx_sop     (sw_rx_sop),
    .sw_rx_eop     (sw_rx_eop),
    .sw_rx_data    (sw_rx_data),
    .sw_crd_valid  (sw_crd_valid),
    .sw_crd_hopid  (sw_crd_hopid),
    .sw_crd_count  (sw_crd_count),
    .la_gen        (1'b1),
    .la_width      (1'b1),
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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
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
  // Read commands and credit beats
  // ----------------------------------------------------------------------------

  // Values seen at a falling edge are the ones that the next rising edge
  // takes, so each event is stamped with the number of that rising edge.
  longint edge_count = 0;

  // The run takes about 15,000 core cycles at any core period. A design that
  // stops answering ends it here, as a failure, after a bound in core cycles
  // rather than in time, so that it scales with the period.
  localparam longint WATCHDOG_CYCLES = 20000;

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
    if (edge_count == WATCHDOG_CYCLES) begin
      $error("credit latency: FAIL, the run did not end within %0d core cycles", WATCHDOG_CYCLES);
      $finish;
    end
  end

  logic [1:0] even_read;
  logic [1:0] odd_read;
  logic [1:0] banks_agree;

  // The wide-memory form (WIDE_BANKS defined) has one 256x128 macro a bank,
  // so there is no pair to compare.
`ifdef WIDE_BANKS
`ifdef NETLIST
  assign even_read[0] = dut.\g_tunnel[0].u_buffer.u_even.u_macro .ce_in
                      & ~dut.\g_tunnel[0].u_buffer.u_even.u_macro .we_in;
  assign odd_read[0]  = dut.\g_tunnel[0].u_buffer.u_odd.u_macro .ce_in
                      & ~dut.\g_tunnel[0].u_buffer.u_odd.u_macro .we_in;
  assign even_read[1] = dut.\g_tunnel[1].u_buffer.u_even.u_macro .ce_in
                      & ~dut.\g_tunnel[1].u_buffer.u_even.u_macro .we_in;
  assign odd_read[1]  = dut.\g_tunnel[1].u_buffer.u_odd.u_macro .ce_in
                      & ~dut.\g_tunnel[1].u_buffer.u_odd.u_macro .we_in;
`else
  assign even_read[0] = dut.g_tunnel[0].u_buffer.u_even.u_macro.ce_in
                      & ~dut.g_tunnel[0].u_buffer.u_even.u_macro.we_in;
  assign odd_read[0]  = dut.g_tunnel[0].u_buffer.u_odd.u_macro.ce_in
                      & ~dut.g_tunnel[0].u_buffer.u_odd.u_macro.we_in;
  assign even_read[1] = dut.g_tunnel[1].u_buffer.u_even.u_macro.ce_in
                      & ~dut.g_tunnel[1].u_buffer.u_even.u_macro.we_in;
  assign odd_read[1]  = dut.g_tunnel[1].u_buffer.u_odd.u_macro.ce_in
                      & ~dut.g_tunnel[1].u_buffer.u_odd.u_macro.we_in;
`endif
  assign banks_agree = 2'b11;

`elsif NETLIST
  assign even_read[0] = dut.\g_tunnel[0].u_buffer.u_even_low.u_macro .ce_in
                      & ~dut.\g_tunnel[0].u_buffer.u_even_low.u_macro .we_in;
  assign odd_read[0]  = dut.\g_tunnel[0].u_buffer.u_odd_low.u_macro .ce_in
                      & ~dut.\g_tunnel[0].u_buffer.u_odd_low.u_macro .we_in;
  assign even_read[1] = dut.\g_tunnel[1].u_buffer.u_even_low.u_macro .ce_in
                      & ~dut.\g_tunnel[1].u_buffer.u_even_low.u_macro .we_in;
  assign odd_read[1]  = dut.\g_tunnel[1].u_buffer.u_odd_low.u_macro .ce_in
                      & ~dut.\g_tunnel[1].u_buffer.u_odd_low.u_macro .we_in;

  // the high macro of a bank follows the low one
  assign banks_agree[0] = (dut.\g_tunnel[0].u_buffer.u_even_low.u_macro .ce_in
                       === dut.\g_tunnel[0].u_buffer.u_even_high.u_macro .ce_in)
                        & (dut.\g_tunnel[0].u_buffer.u_odd_low.u_macro .ce_in
                       === dut.\g_tunnel[0].u_buffer.u_odd_high.u_macro .ce_in);
  assign banks_agree[1] = (dut.\g_tunnel[1].u_buffer.u_even_low.u_macro .ce_in
                       === dut.\g_tunnel[1].u_buffer.u_even_high.u_macro .ce_in)
                        & (dut.\g_tunnel[1].u_buffer.u_odd_low.u_macro .ce_in
                       === dut.\g_tunnel[1].u_buffer.u_odd_high.u_macro .ce_in);

`else
  assign even_read[0] = dut.g_tunnel[0].u_buffer.u_even_low.u_macro.ce_in
                      & ~dut.g_tunnel[0].u_buffer.u_even_low.u_macro.we_in;
  assign odd_read[0]  = dut.g_tunnel[0].u_buffer.u_odd_low.u_macro.ce_in
                      & ~dut.g_tunnel[0].u_buffer.u_odd_low.u_macro.we_in;
  assign even_read[1] = dut.g_tunnel[1].u_buffer.u_even_low.u_macro.ce_in
                      & ~dut.g_tunnel[1].u_buffer.u_even_low.u_macro.we_in;
  assign odd_read[1]  = dut.g_tunnel[1].u_buffer.u_odd_low.u_macro.ce_in
                      & ~dut.g_tunnel[1].u_buffer.u_odd_low.u_macro.we_in;

  // the high macro of a bank follows the low one
  assign banks_agree[0] = (dut.g_tunnel[0].u_buffer.u_even_low.u_macro.ce_in
                       === dut.g_tunnel[0].u_buffer.u_even_high.u_macro.ce_in)
                        & (dut.g_tunnel[0].u_buffer.u_odd_low.u_macro.ce_in
                       === dut.g_tunnel[0].u_buffer.u_odd_high.u_macro.ce_in);
  assign banks_agree[1] = (dut.g_tunnel[1].u_buffer.u_even_low.u_macro.ce_in
                       === dut.g_tunnel[1].u_buffer.u_even_high.u_macro.ce_in)
                        & (dut.g_tunnel[1].u_buffer.u_odd_low.u_macro.ce_in
                       === dut.g_tunnel[1].u_buffer.u_odd_high.u_macro.ce_in);

`endif

  logic [10:0] hopid [2] = '{11'd8, 11'd9};
  int          tunnel      = 0;
  bit          measuring   = 1'b0;
  longint      read_edges [$];
  int          measured [2];
  int          worst [2];
  int          best [2];
  int          errors      = 0;
  int          grant_beats = 0;

  always @(negedge core_clk) begin
    if (core_rst_n && measuring) begin
      if (banks_agree != 2'b11) begin
        $display("ERROR edge %0d: low and high macros of a bank disagree", edge_count + 1);
        errors++;
      end
      if (even_read[tunnel] === 1'b1) begin
        read_edges.push_back(edge_count + 1);
      end
      if (odd_read[tunnel] === 1'b1) begin
        read_edges.push_back(edge_count + 1);
      end
    end
  end

  // An unknown credit beat can be neither counted nor ruled out, so the run
  // ends at the first one. A netlist full of unknown values simulates many
  // times slower, and would take most of a minute to reach the watchdog.
  always @(negedge core_clk) begin
    if (core_rst_n && (sw_crd_valid !== 1'b0)
        && $isunknown({sw_crd_valid, sw_crd_hopid, sw_crd_count})) begin
      $error("credit latency: FAIL, edge %0d: credit beat unknown (valid %b, hop %h, count %h)",
             edge_count, sw_crd_valid, sw_crd_hopid, sw_crd_count);
      $finish;
    end
  end

  // A beat presented by edge k is seen at the falling edge after it
  always @(negedge core_clk) begin
    if (core_rst_n && sw_crd_valid === 1'b1 && sw_crd_hopid == hopid[tunnel]) begin
      if (!measuring) begin
        grant_beats++;
      end else if (sw_crd_count > read_edges.size()) begin
        $display("ERROR edge %0d: credit beat of %0d with %0d reads outstanding",
                 edge_count, sw_crd_count, read_edges.size());
        errors++;
        read_edges.delete();
      end else begin
        for (int credit = 0; credit < sw_crd_count; credit++) begin
          int cycles;
          cycles = int'(edge_count - read_edges.pop_front());
          measured[tunnel]++;
          if (cycles > worst[tunnel]) begin
            worst[tunnel] = cycles;
          end
          if (measured[tunnel] == 1 || cycles < best[tunnel]) begin
            best[tunnel] = cycles;
          end
        end
      end
    end else if (core_rst_n && sw_crd_valid === 1'b1 && measuring) begin
      $display("ERROR edge %0d: credit beat on hop %0d, so the return is contended",
               edge_count, sw_crd_hopid);
      errors++;
    end
  end

  // ----------------------------------------------------------------------------
  // Switch port and register bus
  // ----------------------------------------------------------------------------

  function automatic logic [7:0] header_hec(logic [23:0] bits);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  task automatic send_beat(logic sop, logic eop, logic [127:0] data);
    sw_rx_valid <= 1'b1;
    sw_rx_sop   <= sop;
    sw_rx_eop   <= eop;
    sw_rx_data  <= data;
    @(posedge core_clk);
    sw_rx_valid <= 1'b0;
    sw_rx_sop   <= 1'b0;
    sw_rx_eop   <= 1'b0;
  endtask

  task automatic send_video_packet(logic [10:0] hop, int payload_beats);
    logic [23:0] covered;
    covered = {4'h1, 1'b0, hop, 8'(payload_beats)};
    send_beat(1'b1, 1'b0, {96'd0, covered, header_hec(covered)});
    for (int beat = 0; beat < payload_beats; beat++) begin
      send_beat(1'b0, beat == payload_beats - 1, {$urandom, $urandom, $urandom, $urandom});
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
    end
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    @(posedge hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
    end
    if (ahb_hresp !== 1'b0) begin
      $display("ERROR write of %h to %h answered ERROR", data, address);
      errors++;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  // One tunnel enabled at a time, so every return is uncontended. Its request
  // gives the full pacing limit, or the re-pacer would take no data word.
  task automatic measure(int selected);
    tunnel      = selected;
    grant_beats = 0;
    ahb_write(12'h010 + 12'(4 * selected), 32'd2592);
    ahb_write(12'h004, 32'(1 << selected));
    repeat (300) @(posedge core_clk);
    if (grant_beats == 0) begin
      $display("ERROR no credit grant on hop %0d after the enable", hopid[selected]);
      errors++;
    end
    measuring = 1'b1;

    // packets far apart, then one burst of back-to-back beats
    for (int packet = 0; packet < PACKETS; packet++) begin
      send_video_packet(hopid[selected], 1 + packet % 4);
      repeat (200 + 37 * packet) @(posedge core_clk);
    end
    send_video_packet(hopid[selected], 16);
    repeat (2000) @(posedge core_clk);
    measuring = 1'b0;

    if (read_edges.size() != 0) begin
      $display("ERROR %0d reads of tunnel %0d never returned a credit", read_edges.size(), selected);
      errors++;
      read_edges.delete();
    end
    if (measured[selected] == 0) begin
      $display("ERROR no buffer read of tunnel %0d was measured", selected);
      errors++;
    end else begin
      $display("credit latency, tunnel %0d: %0d reads, %0d to %0d core cycles, limit %0d",
               selected, measured[selected], best[selected], worst[selected], LIMIT_CYCLES);
    end
    if (worst[selected] > LIMIT_CYCLES) begin
      $display("ERROR credit latency of tunnel %0d is %0d core cycles, over %0d",
               selected, worst[selected], LIMIT_CYCLES);
      errors++;
    end

    ahb_write(12'h004, 32'h0);
    repeat (100) @(posedge core_clk);
  endtask

  initial begin
    repeat (10) @(posedge hclk);
    core_rst_n <= 1'b1;
    dp0_rst_n  <= 1'b1;
    dp1_rst_n  <= 1'b1;
    hresetn    <= 1'b1;
    repeat (100) @(posedge core_clk);

    measure(0);
    measure(1);

    if (errors != 0) begin
      $error("credit latency: FAIL, %0d errors", errors);
    end else begin
      $display("credit latency: PASS, at most %0d core cycles", worst[0] > worst[1] ? worst[0] : worst[1]);
    end
    $finish;
  end

endmodule
