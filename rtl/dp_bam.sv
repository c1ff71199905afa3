// ----------------------------------------------------------------------------
// dp_bam.sv   DisplayPort tunnel bandwidth-allocation manager
// ----------------------------------------------------------------------------

module dp_bam #(
  parameter int DEPTH = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         sw_rx_valid,
  input  logic         sw_rx_sop,
  input  logic         sw_rx_eop,
  input  logic [127:0] sw_rx_data,
  output logic         sw_crd_valid,
  output logic [10:0]  sw_crd_hopid,
  output logic [9:0]   sw_crd_count,

  input  logic         la_gen,
  input  logic         la_width,
  input  logic         la_up,

  input  logic         dp0_clk,
  input  logic         dp0_rst_n,
  output logic [63:0]  dp0_tx_data,
  output logic [7:0]   dp0_tx_k,
  output logic         dp0_tx_valid,

  input  logic         dp1_clk,
  input  logic         dp1_rst_n,
  output logic [63:0]  dp1_tx_data,
  output logic [7:0]   dp1_tx_k,
  output logic         dp1_tx_valid,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  // clocks, resets and synchronized inputs
  logic         ingress_clk;
  logic         tunnel_clk [2];
  logic         manager_clk;
  logic         reset;
  logic [1:0]   link_reset;
  logic         ahb_request_sync;
  logic         ahb_link_ready_sync;
  logic         la_gen_sampled;
  logic         la_width_sampled;
  logic         la_up_sampled;
  logic         la_change;

  // ingress region
  logic [1:0]   tunnel_enable;
  logic [10:0]  hopid0;
  logic [10:0]  hopid1;
  logic [1:0]   path_enabled;
  logic [10:0]  path_hopid0;
  logic [10:0]  path_hopid1;
  logic [1:0]   write_valid;
  logic [127:0] write_data;
  logic         write_first;
  logic [1:0]   wake;
  logic [1:0]   packet_open;
  logic         ingress_active;
  logic [31:0]  drop_packets;
  logic [31:0]  lost_beats;
  logic         irq_drop;
  logic         irq_drop_clear_done;
  logic [9:0]   outstanding0;
  logic [9:0]   outstanding1;
  logic         credit_active;

  // tunnel regions
  logic [1:0]   read_issued;
  logic [9:0]   occupancy [2];
  logic [1:0]   buffer_active;
  logic [1:0]   repacer_active;
  logic [1:0]   pace_ack;
  logic [6:0]   pace_in_use [2];
  logic [31:0]  underruns [2];
  logic [1:0]   irq_underrun;
  logic [1:0]   irq_underrun_clear_done;

  // manager region
  logic [9:0]   credit_limit0;
  logic [9:0]   credit_limit1;
  logic [6:0]   pace_limit [2];
  logic [1:0]   pace_req;
  logic [11:0]  bw_est0;
  logic [11:0]  bw_est1;
  logic [11:0]  bw_req0;
  logic [11:0]  bw_req1;
  logic [11:0]  bw_reserved;
  logic [11:0]  available;
  logic         config_write;
  logic         busy;
  logic         irq_lane;
  logic         bwmgr_active;
  logic         regs_active;
  logic         irq_clear_ingress;
  logic [1:0]   irq_clear_tunnel;
  logic         irq_clear_manager;
  logic         irq_clear_done_manager;
  logic         ahb_request;
  logic         ahb_link_ready;
  logic         ahb_acknowledge;
  logic [9:0]   ahb_address;
  logic         ahb_write;
  logic [11:0]  ahb_write_data;
  logic [31:0]  ahb_read_data;
  logic         ahb_error;
  logic         irq_level;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  bam_clock_ctrl u_clock_ctrl (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .dp0_rst_n           (dp0_rst_n),
    .dp1_rst_n           (dp1_rst_n),
    .hresetn             (hresetn),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .la_gen              (la_gen),
    .la_width            (la_width),
    .la_up               (la_up),
    .ahb_request         (ahb_request),
    .ahb_link_ready      (ahb_link_ready),
    .ahb_acknowledge     (ahb_acknowledge),
    .tunnel_enable       (tunnel_enable),
    .ingress_active      (ingress_active),
    .credit_active       (credit_active),
    .read_issued         (read_issued),
    .irq_clear_ingress   (irq_clear_ingress),
    .wake                (wake),
    .packet_open         (packet_open),
    .buffer_active       (buffer_active),
    .repacer_active      (repacer_active),
    .irq_clear_tunnel0   (irq_clear_tunnel[0]),
    .irq_clear_tunnel1   (irq_clear_tunnel[1]),
    .bwmgr_active        (bwmgr_active),
    .regs_active         (regs_active),
    .irq_clear_manager   (irq_clear_manager),
    .reset               (reset),
    .link_reset          (link_reset),
    .ahb_request_sync    (ahb_request_sync),
    .ahb_link_ready_sync (ahb_link_ready_sync),
    .la_gen_sampled      (la_gen_sampled),
    .la_width_sampled    (la_width_sampled),
    .la_up_sampled       (la_up_sampled),
    .la_change           (la_change),
    .ingress_clk         (ingress_clk),
    .tunnel0_clk         (tunnel_clk[0]),
    .tunnel1_clk         (tunnel_clk[1]),
    .manager_clk         (manager_clk)
  );

  // --------------------------------------------------------------------------
  // Ingress region
  // --------------------------------------------------------------------------

  // A tunnel takes beats only while its path is open in the credit unit, and
  // only on the HopID that the path opened on, so that beats sent before a
  // path clear never reach a re-advertised buffer.
  logic [1:0] tunnel_accepting;

  assign tunnel_accepting = tunnel_enable & path_enabled;

  bam_ingress u_ingress (
    .clk            (ingress_clk),
    .reset          (reset),
    .sw_rx_valid    (sw_rx_valid),
    .sw_rx_sop      (sw_rx_sop),
    .sw_rx_eop      (sw_rx_eop),
    .sw_rx_data     (sw_rx_data),
    .tunnel_enable  (tunnel_accepting),
    .hopid0         (path_hopid0),
    .hopid1         (path_hopid1),
    .irq_clear      (irq_clear_ingress),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .write_first    (write_first),
    .wake           (wake),
    .packet_open    (packet_open),
    .ingress_active (ingress_active),
    .drop_packets   (drop_packets),
    .lost_beats     (lost_beats),
    .irq_drop       (irq_drop),
    .irq_clear_done (irq_drop_clear_done)
  );

  bam_credit u_credit (
    .clk           (ingress_clk),
    .reset         (reset),
    .tunnel_enable (tunnel_enable),
    .hopid0        (hopid0),
    .hopid1        (hopid1),
    .credit_limit0 (credit_limit0),
    .credit_limit1 (credit_limit1),
    .read_issued   (read_issued),
    .occupancy0    (occupancy[0]),
    .occupancy1    (occupancy[1]),
    .packet_open   (packet_open),
    .sw_crd_valid  (sw_crd_valid),
    .sw_crd_hopid  (sw_crd_hopid),
    .sw_crd_count  (sw_crd_count),
    .outstanding0  (outstanding0),
    .outstanding1  (outstanding1),
    .path_enabled  (path_enabled),
    .path_hopid0   (path_hopid0),
    .path_hopid1   (path_hopid1),
    .credit_active (credit_active)
  );

  // --------------------------------------------------------------------------
  // Tunnel regions
  // --------------------------------------------------------------------------

  logic         dp_clk      [2];
  logic [63:0]  tx_data     [2];
  logic [7:0]   tx_k        [2];
  logic [1:0]   tx_valid;
  logic [1:0]   link_pin_rst_n;
  logic [1:0]   link_core_rst_n;
  logic [1:0]   link_read_reset;

  assign dp_clk[0] = dp0_clk;
  assign dp_clk[1] = dp1_clk;

  // The link and core resets each have their own synchronizer, fed straight
  // from the pin. The simulator did not re-evaluate an AND of the two pins
  // as the testbench drives them, which held the read side in reset.
  bam_reset_sync u_dp0_link_reset (
    .clk         (dp0_clk),
    .async_rst_n (dp0_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (link_pin_rst_n[0])
  );

  bam_reset_sync u_dp0_core_reset (
    .clk         (dp0_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (link_core_rst_n[0])
  );

  bam_reset_sync u_dp1_link_reset (
    .clk         (dp1_clk),
    .async_rst_n (dp1_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (link_pin_rst_n[1])
  );

  bam_reset_sync u_dp1_core_reset (
    .clk         (dp1_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (link_core_rst_n[1])
  );

  assign link_read_reset = ~(link_pin_rst_n & link_core_rst_n);

  for (genvar n = 0; n < 2; n++) begin : g_tunnel
    logic         entry_valid;
    logic [127:0] entry_data;
    logic         entry_first;
    logic         entry_ready;
    logic         fifo_full;
    logic [5:0]   fifo_level;
    logic         fifo_write;
    logic [71:0]  fifo_word;

    bam_buffer u_buffer (
      .clk           (tunnel_clk[n]),
      .test_enable   (scan_en),
      .reset         (reset),
      .write_valid   (write_valid[n]),
      .write_data    (write_data),
      .write_first   (write_first),
      .entry_ready   (entry_ready),
      .read_enable   (~link_reset[n]),
      .entry_valid   (entry_valid),
      .entry_data    (entry_data),
      .entry_first   (entry_first),
      .read_issued   (read_issued[n]),
      .occupancy     (occupancy[n]),
      .buffer_active (buffer_active[n])
    );

    bam_repacer u_repacer (
      .clk            (tunnel_clk[n]),
      .reset          (reset),
      .link_reset     (link_reset[n]),
      .tunnel_enable  (tunnel_enable[n]),
      .entry_valid    (entry_valid),
      .entry_data     (entry_data),
      .entry_first    (entry_first),
      .buffer_active  (buffer_active[n]),
      .write_seen     (write_valid[n]),
      .wake           (wake[n]),
      .pace_limit     (pace_limit[n]),
      .pace_req       (pace_req[n]),
      .fifo_full      (fifo_full),
      .fifo_level     (fifo_level),
      .irq_clear      (irq_clear_tunnel[n]),
      .entry_ready    (entry_ready),
      .pace_ack       (pace_ack[n]),
      .pace_in_use    (pace_in_use[n]),
      .fifo_write     (fifo_write),
      .fifo_word      (fifo_word),
      .underruns      (underruns[n]),
      .irq_underrun   (irq_underrun[n]),
      .irq_clear_done (irq_underrun_clear_done[n]),
      .repacer_active (repacer_active[n])
    );

    bam_link_fifo #(
      .DEPTH (DEPTH)
    ) u_link_fifo (
      .write_clk   (tunnel_clk[n]),
      .write_reset (reset | link_reset[n]),
      .write       (fifo_write),
      .write_word  (fifo_word),
      .full        (fifo_full),
      .level       (fifo_level),
      .read_clk    (dp_clk[n]),
      .read_reset  (link_read_reset[n]),
      .tx_data     (tx_data[n]),
      .tx_k        (tx_k[n]),
      .tx_valid    (tx_valid[n])
    );
  end

  assign dp0_tx_data = tx_data[0];
  assign dp0_tx_k = tx_k[0];
  assign dp0_tx_valid = tx_valid[0];
  assign dp1_tx_data = tx_data[1];
  assign dp1_tx_k = tx_k[1];
  assign dp1_tx_valid = tx_valid[1];

  // --------------------------------------------------------------------------
  // Manager region
  // --------------------------------------------------------------------------

  bam_bwmgr u_bwmgr (
    .clk            (manager_clk),
    .reset          (reset),
    .la_gen         (la_gen_sampled),
    .la_width       (la_width_sampled),
    .la_up          (la_up_sampled),
    .la_change      (la_change),
    .tunnel_enable  (tunnel_enable),
    .bw_req0        (bw_req0),
    .bw_req1        (bw_req1),
    .bw_reserved    (bw_reserved),
    .config_write   (config_write),
    .pace_ack       (pace_ack),
    .irq_clear      (irq_clear_manager),
    .bw_est0        (bw_est0),
    .bw_est1        (bw_est1),
    .credit_limit0  (credit_limit0),
    .credit_limit1  (credit_limit1),
    .pace_limit0    (pace_limit[0]),
    .pace_limit1    (pace_limit[1]),
    .pace_req       (pace_req),
    .available      (available),
    .busy           (busy),
    .irq_lane       (irq_lane),
    .irq_clear_done (irq_clear_done_manager),
    .bwmgr_active   (bwmgr_active)
  );

  bam_regs u_regs (
    .clk                    (manager_clk),
    .reset                  (reset),
    .ahb_request_sync       (ahb_request_sync),
    .ahb_link_ready_sync    (ahb_link_ready_sync),
    .ahb_address            (ahb_address),
    .ahb_write              (ahb_write),
    .ahb_write_data         (ahb_write_data),
    .ahb_acknowledge        (ahb_acknowledge),
    .ahb_read_data          (ahb_read_data),
    .ahb_error              (ahb_error),
    .irq_level              (irq_level),
    .la_gen                 (la_gen_sampled),
    .la_width               (la_width_sampled),
    .la_up                  (la_up_sampled),
    .busy                   (busy),
    .available              (available),
    .bw_est0                (bw_est0),
    .bw_est1                (bw_est1),
    .credit_limit0          (credit_limit0),
    .credit_limit1          (credit_limit1),
    .irq_lane               (irq_lane),
    .pace_in_use0           (pace_in_use[0]),
    .pace_in_use1           (pace_in_use[1]),
    .outstanding0           (outstanding0),
    .outstanding1           (outstanding1),
    .occupancy0             (occupancy[0]),
    .occupancy1             (occupancy[1]),
    .drop_packets           (drop_packets),
    .lost_beats             (lost_beats),
    .underruns0             (underruns[0]),
    .underruns1             (underruns[1]),
    .irq_drop               (irq_drop),
    .irq_underrun           (irq_underrun),
    .irq_clear_ingress      (irq_clear_ingress),
    .irq_clear_tunnel       (irq_clear_tunnel),
    .irq_clear_manager      (irq_clear_manager),
    .irq_clear_done_ingress (irq_drop_clear_done),
    .irq_clear_done_tunnel  (irq_underrun_clear_done),
    .irq_clear_done_manager (irq_clear_done_manager),
    .tunnel_enable          (tunnel_enable),
    .hopid0                 (hopid0),
    .hopid1                 (hopid1),
    .bw_req0                (bw_req0),
    .bw_req1                (bw_req1),
    .bw_reserved            (bw_reserved),
    .config_write           (config_write),
    .regs_active            (regs_active)
  );

  bam_ahb u_ahb (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_irq             (ahb_irq),
    .ahb_request         (ahb_request),
    .ahb_link_ready      (ahb_link_ready),
    .ahb_address         (ahb_address),
    .ahb_write           (ahb_write),
    .ahb_write_data      (ahb_write_data),
    .ahb_acknowledge     (ahb_acknowledge),
    .ahb_read_data       (ahb_read_data),
    .ahb_error           (ahb_error),
    .ahb_link_ready_sync (ahb_link_ready_sync),
    .irq_level           (irq_level)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
