// ----------------------------------------------------------------------------
// bam_ingress.sv   switch port input and tunnel steering
// ----------------------------------------------------------------------------

module bam_ingress (
  input  logic         clk,
  input  logic         reset,

  input  logic         sw_rx_valid,
  input  logic         sw_rx_sop,
  input  logic         sw_rx_eop,
  input  logic [127:0] sw_rx_data,

  input  logic [1:0]   tunnel_enable,
  input  logic [10:0]  hopid0,
  input  logic [10:0]  hopid1,
  input  logic         irq_clear,

  output logic [1:0]   write_valid,
  output logic [127:0] write_data,
  output logic         write_first,
  output logic [1:0]   wake,
  output logic [1:0]   packet_open,
  output logic         ingress_active,

  output logic [31:0]  drop_packets,
  output logic [31:0]  lost_beats,
  output logic         irq_drop,
  output logic         irq_clear_done
);

  // --------------------------------------------------------------------------
  // Header check code
  // --------------------------------------------------------------------------

  function automatic logic [7:0] header_crc(input logic [23:0] message);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ message[i];
      crc = {crc[6:0], 1'b0} ^ {5'b00000, feedback, feedback, feedback};
    end
    return crc;
  endfunction

  // --------------------------------------------------------------------------
  // Input register (C0)
  // --------------------------------------------------------------------------

  logic         input_valid;
  logic         input_sop;
  logic         input_eop;
  logic [127:0] input_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= sw_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_sop <= sw_rx_sop;
    input_eop <= sw_rx_eop;
    input_data <= sw_rx_data;
  end

  // --------------------------------------------------------------------------
  // Header register (C1)
  // --------------------------------------------------------------------------

  // The check code is compared on the input register and the result travels
  // in the header register, so that only the hop-ID compare lies between the
  // header register and the tunnel clock gates.
  logic         header_valid;
  logic         header_sop;
  logic         header_eop;
  logic         header_crc_ok;
  logic [127:0] header_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    header_sop <= input_sop;
    header_eop <= input_eop;
    header_crc_ok <= header_crc(input_data[31:8]) == input_data[7:0];
    header_data <= input_data;
  end

  // --------------------------------------------------------------------------
  // Tunnel selection
  // --------------------------------------------------------------------------

  logic [10:0] header_hopid;
  logic        hit0;
  logic        hit1;
  logic        header_beat;
  logic        header_good;
  logic        header_accepted;
  logic        payload_beat;

  assign header_hopid = header_data[26:16];
  assign hit0 = tunnel_enable[0] && header_hopid == hopid0;
  assign hit1 = tunnel_enable[1] && header_hopid == hopid1;

  assign header_beat = header_valid & header_sop;
  assign header_good = header_beat & header_crc_ok;
  assign payload_beat = header_valid & ~header_sop;

  // open paths never share a HopID
  assign wake[0] = header_good & hit0;
  assign wake[1] = header_good & hit1;
  assign header_accepted = wake[0] | wake[1];

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  logic open;
  logic open_tunnel;
  logic open_enabled;
  logic payload_stored;

  assign open_enabled = open_tunnel ? tunnel_enable[1] : tunnel_enable[0];
  assign payload_stored = payload_beat & open & open_enabled;

  // A packet closes when its tunnel stops taking beats, so that a disabled
  // path never waits for an end of packet that the switch will not send.
  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      open_tunnel <= 1'b0;
    end else if (header_beat) begin
      open <= header_accepted & ~header_eop;
      open_tunnel <= ~hit0;
    end else begin
      open <= open & open_enabled & ~(payload_beat & header_eop);
    end
  end

  assign packet_open[0] = open & ~open_tunnel;
  assign packet_open[1] = open & open_tunnel;

  // --------------------------------------------------------------------------
  // Buffer write request
  // --------------------------------------------------------------------------

  assign write_valid[0] = wake[0] | (payload_stored & ~open_tunnel);
  assign write_valid[1] = wake[1] | (payload_stored & open_tunnel);
  assign write_first = header_sop;
  assign write_data = header_data;

  // --------------------------------------------------------------------------
  // Drop and lost-beat events
  // --------------------------------------------------------------------------

  logic drop_event;
  logic lost_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_event <= 1'b0;
      lost_event <= 1'b0;
    end else begin
      drop_event <= header_beat & ~header_accepted;
      lost_event <= header_valid & ~header_accepted & ~payload_stored;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_packets <= '0;
    end else if (drop_event) begin
      drop_packets <= drop_packets + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lost_beats <= '0;
    end else if (lost_event) begin
      lost_beats <= lost_beats + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Drop status and clear
  // --------------------------------------------------------------------------

  // The clear level stays high for one cycle after the done pulse, so it
  // is taken only while done is low.
  logic clear_taken;

  assign clear_taken = irq_clear & ~irq_clear_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_drop <= 1'b0;
      irq_clear_done <= 1'b0;
    end else begin
      irq_drop <= drop_event | (irq_drop & ~clear_taken);
      irq_clear_done <= clear_taken;
    end
  end

  // --------------------------------------------------------------------------
  // Region activity
  // --------------------------------------------------------------------------

  // A beat at the port opens the gate for the edge that takes it, so that a
  // beat sent without credit is still counted.
  assign ingress_active = sw_rx_valid | input_valid | header_valid | open | drop_event | lost_event | irq_clear_done;

endmodule
