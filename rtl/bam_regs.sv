// ----------------------------------------------------------------------------
// bam_regs.sv   register file and core side of the AHB crossing
// ----------------------------------------------------------------------------

module bam_regs (
  input  logic        clk,
  input  logic        reset,

  input  logic        ahb_request_sync,
  input  logic        ahb_link_ready_sync,
  input  logic [9:0]  ahb_address,
  input  logic        ahb_write,
  input  logic [11:0] ahb_write_data,
  output logic        ahb_acknowledge,
  output logic [31:0] ahb_read_data,
  output logic        ahb_error,
  output logic        irq_level,

  input  logic        la_gen,
  input  logic        la_width,
  input  logic        la_up,
  input  logic        busy,
  input  logic [11:0] available,
  input  logic [11:0] bw_est0,
  input  logic [11:0] bw_est1,
  input  logic [9:0]  credit_limit0,
  input  logic [9:0]  credit_limit1,
  input  logic        irq_lane,

  input  logic [6:0]  pace_in_use0,
  input  logic [6:0]  pace_in_use1,
  input  logic [9:0]  outstanding0,
  input  logic [9:0]  outstanding1,
  input  logic [9:0]  occupancy0,
  input  logic [9:0]  occupancy1,
  input  logic [31:0] drop_packets,
  input  logic [31:0] lost_beats,
  input  logic [31:0] underruns0,
  input  logic [31:0] underruns1,
  input  logic        irq_drop,
  input  logic [1:0]  irq_underrun,

  output logic        irq_clear_ingress,
  output logic [1:0]  irq_clear_tunnel,
  output logic        irq_clear_manager,
  input  logic        irq_clear_done_ingress,
  input  logic [1:0]  irq_clear_done_tunnel,
  input  logic        irq_clear_done_manager,

  output logic [1:0]  tunnel_enable,
  output logic [10:0] hopid0,
  output logic [10:0] hopid1,
  output logic [11:0] bw_req0,
  output logic [11:0] bw_req1,
  output logic [11:0] bw_reserved,
  output logic        config_write,
  output logic        regs_active
);

  localparam int          REGISTER_COUNT = 20;
  localparam logic [31:0] BLOCK_ID       = 32'h0DBA_0001;

  // word offsets
  localparam int ID             = 0;
  localparam int CTRL           = 1;
  localparam int TUN0_HOPID     = 2;
  localparam int TUN1_HOPID     = 3;
  localparam int TUN0_BW_REQ    = 4;
  localparam int TUN1_BW_REQ    = 5;
  localparam int BW_RESERVED    = 6;
  localparam int LINK_STATUS    = 7;
  localparam int TUN0_BW_EST    = 8;
  localparam int TUN1_BW_EST    = 9;
  localparam int TUN0_LIMITS    = 10;
  localparam int TUN1_LIMITS    = 11;
  localparam int TUN0_CREDITS   = 12;
  localparam int TUN1_CREDITS   = 13;
  localparam int IRQ_STATUS     = 14;
  localparam int IRQ_ENABLE     = 15;
  localparam int DROP_PACKETS   = 16;
  localparam int LOST_BEATS     = 17;
  localparam int TUN0_UNDERRUNS = 18;
  localparam int TUN1_UNDERRUNS = 19;

  // --------------------------------------------------------------------------
  // Access crossing
  // --------------------------------------------------------------------------

  // The core reset is sampled once here. The acknowledge and its response
  // then take one decision even when the reset asserts between two edges.
  logic access_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_reset <= 1'b1;
    end else begin
      access_reset <= 1'b0;
    end
  end

  // The synchronized ready level is also the echo that the AHB side waits
  // for. While it is low the core takes no request and holds the
  // acknowledge at 0, which the AHB side matches by clearing its toggle
  // before it raises ready again. Nothing on this side then depends on the
  // toggle's state from before, including an unknown one at power-up.
  logic link_up;

  assign link_up = ahb_link_ready_sync;

  logic        request_pending;
  logic        decode_pending;
  logic        respond_pending;
  logic        access_busy;
  logic        access_take;
  logic        access_refuse;
  logic        access_done;
  logic        link_lost;
  logic        clears_idle;
  logic        command_toggle;
  logic [9:0]  command_address;
  logic        command_write;
  logic [11:0] command_data;
  logic [31:0] read_value;

  assign request_pending = ahb_request_sync != ahb_acknowledge;
  assign access_busy = decode_pending | respond_pending;
  assign access_take = ~access_reset & link_up & request_pending & ~access_busy;
  assign access_refuse = access_reset & link_up;
  assign clears_idle = ~irq_clear_ingress & ~(|irq_clear_tunnel) & ~irq_clear_manager;
  assign access_done = ~access_reset & respond_pending & clears_idle;

  // command capture, decode, response
  always_ff @(posedge clk) begin
    if (access_reset) begin
      decode_pending  <= 1'b0;
      respond_pending <= 1'b0;
    end else if (access_take) begin
      decode_pending <= 1'b1;
    end else if (decode_pending) begin
      decode_pending  <= 1'b0;
      respond_pending <= 1'b1;
    end else if (access_done) begin
      respond_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_reset) begin
      command_toggle  <= 1'b0;
      command_address <= '0;
      command_write   <= 1'b0;
      command_data    <= '0;
    end else if (access_take) begin
      command_toggle  <= ahb_request_sync;
      command_address <= ahb_address;
      command_write   <= ahb_write;
      command_data    <= ahb_write_data;
    end
  end

  // An access taken before the link went down still runs to its end, but
  // answers with the acknowledge at 0 like the rest of the link-down state.
  always_ff @(posedge clk) begin
    if (access_reset | access_take) begin
      link_lost <= 1'b0;
    end else if (access_busy & ~link_up) begin
      link_lost <= 1'b1;
    end
  end

  // During a core reset a request is answered at once with ERROR, by letting
  // the acknowledge follow the toggle.
  always_ff @(posedge clk) begin
    if (access_refuse) begin
      ahb_acknowledge <= ahb_request_sync;
    end else if (access_done) begin
      ahb_acknowledge <= command_toggle & ~link_lost & link_up;
    end else if (~access_busy & ~link_up) begin
      ahb_acknowledge <= 1'b0;
    end
  end

  // The AHB side samples the response only after it has seen the acknowledge
  // change, and the response of the request before was taken before this one
  // was sent. The read data can therefore load on every response cycle. Both
  // fields have no reset value: one written after an OKAY acknowledge would
  // change them while the AHB side samples them.
  always_ff @(posedge clk) begin
    if (respond_pending) begin
      ahb_read_data <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (access_refuse & request_pending) begin
      ahb_error <= 1'b1;
    end else if (access_done) begin
      ahb_error <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  logic [3:0] irq_enable;
  logic       register_write;
  logic       status_write;

  assign register_write = decode_pending & command_write;
  assign status_write = register_write & (command_address == 10'(IRQ_STATUS));

  always_ff @(posedge clk) begin
    if (reset) begin
      tunnel_enable <= '0;
      hopid0        <= 11'd8;
      hopid1        <= 11'd9;
      bw_req0       <= '0;
      bw_req1       <= '0;
      bw_reserved   <= '0;
      irq_enable    <= '0;
    end else if (register_write) begin
      case (command_address)
        10'(CTRL): begin
          tunnel_enable <= command_data[1:0];
        end
        10'(TUN0_HOPID): begin
          hopid0 <= command_data[10:0];
        end
        10'(TUN1_HOPID): begin
          hopid1 <= command_data[10:0];
        end
        10'(TUN0_BW_REQ): begin
          bw_req0 <= command_data[11:0];
        end
        10'(TUN1_BW_REQ): begin
          bw_req1 <= command_data[11:0];
        end
        10'(BW_RESERVED): begin
          bw_reserved <= command_data[11:0];
        end
        10'(IRQ_ENABLE): begin
          irq_enable <= command_data[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      config_write <= 1'b0;
    end else begin
      config_write <= register_write & ((command_address == 10'(CTRL)) | (command_address == 10'(TUN0_BW_REQ)) | (command_address == 10'(TUN1_BW_REQ)) | (command_address == 10'(BW_RESERVED)));
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt status clears
  // --------------------------------------------------------------------------

  // Each clear is held as a level until its region answers, because that
  // region's clock may be stopped when the write arrives.
  always_ff @(posedge clk) begin
    if (reset) begin
      irq_clear_ingress <= 1'b0;
      irq_clear_tunnel  <= '0;
      irq_clear_manager <= 1'b0;
    end else begin
      irq_clear_ingress <= (irq_clear_ingress & ~irq_clear_done_ingress) | (status_write & command_data[0]);
      irq_clear_tunnel  <= (irq_clear_tunnel & ~irq_clear_done_tunnel) | ({2{status_write}} & command_data[2:1]);
      irq_clear_manager <= (irq_clear_manager & ~irq_clear_done_manager) | (status_write & command_data[3]);
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt level
  // --------------------------------------------------------------------------

  logic [3:0] irq_status;
  logic       irq_pending;

  assign irq_status = {irq_lane, irq_underrun, irq_drop};
  assign irq_pending = |(irq_status & irq_enable);

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= irq_pending;
    end
  end

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  logic [31:0]               register_value [REGISTER_COUNT];
  logic [REGISTER_COUNT-1:0] read_select;

  assign register_value[ID]             = BLOCK_ID;
  assign register_value[CTRL]           = {30'd0, tunnel_enable};
  assign register_value[TUN0_HOPID]     = {21'd0, hopid0};
  assign register_value[TUN1_HOPID]     = {21'd0, hopid1};
  assign register_value[TUN0_BW_REQ]    = {20'd0, bw_req0};
  assign register_value[TUN1_BW_REQ]    = {20'd0, bw_req1};
  assign register_value[BW_RESERVED]    = {20'd0, bw_reserved};
  assign register_value[LINK_STATUS]    = {4'd0, available, 11'd0, busy, 1'b0, la_width, la_gen, la_up};
  assign register_value[TUN0_BW_EST]    = {20'd0, bw_est0};
  assign register_value[TUN1_BW_EST]    = {20'd0, bw_est1};
  assign register_value[TUN0_LIMITS]    = {9'd0, pace_in_use0, 6'd0, credit_limit0};
  assign register_value[TUN1_LIMITS]    = {9'd0, pace_in_use1, 6'd0, credit_limit1};
  assign register_value[TUN0_CREDITS]   = {6'd0, occupancy0, 6'd0, outstanding0};
  assign register_value[TUN1_CREDITS]   = {6'd0, occupancy1, 6'd0, outstanding1};
  assign register_value[IRQ_STATUS]     = {28'd0, irq_status};
  assign register_value[IRQ_ENABLE]     = {28'd0, irq_enable};
  assign register_value[DROP_PACKETS]   = drop_packets;
  assign register_value[LOST_BEATS]     = lost_beats;
  assign register_value[TUN0_UNDERRUNS] = underruns0;
  assign register_value[TUN1_UNDERRUNS] = underruns1;

  // The address is decoded into a one-hot select on the decode edge, so the
  // response edge has only the AND-OR tree in front of it.
  always_ff @(posedge clk) begin
    if (access_reset) begin
      read_select <= '0;
    end else if (decode_pending) begin
      for (int index = 0; index < REGISTER_COUNT; index++) begin
        read_select[index] <= command_address == 10'(index);
      end
    end
  end

  always_comb begin
    read_value = '0;
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      read_value = read_value | (register_value[index] & {32{read_select[index]}});
    end
  end

  // --------------------------------------------------------------------------
  // Gate request
  // --------------------------------------------------------------------------

  assign regs_active = access_reset | (link_up ? request_pending : ahb_acknowledge) | access_busy | config_write | ~clears_idle | (irq_pending != irq_level);

endmodule
