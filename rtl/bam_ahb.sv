// ----------------------------------------------------------------------------
// bam_ahb.sv   AHB-Lite register slave, hclk side of the crossing
// ----------------------------------------------------------------------------

module bam_ahb (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  output logic        ahb_request,
  output logic        ahb_link_ready,
  output logic [9:0]  ahb_address,
  output logic        ahb_write,
  output logic [11:0] ahb_write_data,

  input  logic        ahb_acknowledge,
  input  logic [31:0] ahb_read_data,
  input  logic        ahb_error,
  input  logic        ahb_link_ready_sync,
  input  logic        irq_level
);

  localparam logic [2:0] WORD_SIZE    = 3'b010;
  localparam int         SETTLE_EDGES = 5;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_STAGED,
    BUS_CROSSING,
    BUS_ERROR
  } bus_state_t;

  // --------------------------------------------------------------------------
  // Synchronizers from core_clk
  // --------------------------------------------------------------------------

  logic acknowledge_seen;
  logic link_ready_seen;
  logic irq_seen;

  bam_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (hclk),
    .d   (ahb_acknowledge),
    .q   (acknowledge_seen)
  );

  bam_sync #(
    .WIDTH (1)
  ) u_link_ready_sync (
    .clk (hclk),
    .d   (ahb_link_ready_sync),
    .q   (link_ready_seen)
  );

  bam_sync #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk (hclk),
    .d   (irq_level),
    .q   (irq_seen)
  );

  // --------------------------------------------------------------------------
  // Link state
  // --------------------------------------------------------------------------

  // The history holds the last values of ahb_link_ready and has no reset of
  // its own, so it counts the edges since hresetn dropped the link. The echo
  // and the acknowledge are trusted only SETTLE_EDGES edges after a drop.
  // The core side answers a drop within four core_clk cycles, well inside
  // one hclk cycle, and older values have left the synchronizers by then.
  logic [SETTLE_EDGES-1:0] ready_history;
  logic                    link_down;

  always_ff @(posedge hclk) begin
    ready_history <= {ready_history[SETTLE_EDGES-2:0], ahb_link_ready};
  end

  assign link_down = ~|ready_history;

  logic link_clear;
  logic link_cleared;
  logic link_open;
  logic link_idle;

  // Once the core has stopped taking requests and holds its acknowledge at
  // 0, the toggle and its fields are cleared to match, which also gives them
  // a known value at power-up. ahb_link_ready rises on the next edge, so the
  // cleared toggle reaches the core first.
  assign link_clear = ~ahb_link_ready & link_down & ~link_ready_seen & ~acknowledge_seen & ~link_cleared;
  assign link_idle = link_open & (ahb_request == acknowledge_seen);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_link_ready <= 1'b0;
      link_open      <= 1'b0;
      link_cleared   <= 1'b0;
    end else if (!ahb_link_ready) begin
      if (link_clear) begin
        link_cleared <= 1'b1;
      end
      if (link_cleared) begin
        ahb_link_ready <= 1'b1;
      end
    end else if (link_ready_seen) begin
      link_open <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Bus side
  // --------------------------------------------------------------------------

  bus_state_t bus_state;
  logic       transfer_taken;
  logic       transfer_legal;
  logic [9:0] staged_address;
  logic       staged_write;
  logic       request_issue;
  logic       request_done;

  assign transfer_taken = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign transfer_legal = (ahb_hsize == WORD_SIZE) & (ahb_haddr[1:0] == 2'b00);
  assign request_issue = hresetn & (bus_state == BUS_STAGED) & link_idle;
  assign request_done = (bus_state == BUS_CROSSING) & (acknowledge_seen == ahb_request);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      bus_state      <= BUS_IDLE;
      ahb_hreadyout  <= 1'b1;
      ahb_hresp      <= 1'b0;
      ahb_hrdata     <= '0;
      staged_address <= '0;
      staged_write   <= 1'b0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          if (transfer_taken & transfer_legal) begin
            bus_state      <= BUS_STAGED;
            ahb_hreadyout  <= 1'b0;
            ahb_hresp      <= 1'b0;
            staged_address <= ahb_haddr[11:2];
            staged_write   <= ahb_hwrite;
          end else if (transfer_taken) begin
            bus_state     <= BUS_ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b1;
          end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
          end
        end
        BUS_STAGED: begin
          if (request_issue) begin
            bus_state <= BUS_CROSSING;
          end
        end
        BUS_CROSSING: begin
          if (request_done & ahb_error) begin
            bus_state <= BUS_ERROR;
            ahb_hresp <= 1'b1;
          end else if (request_done) begin
            bus_state     <= BUS_IDLE;
            ahb_hreadyout <= 1'b1;
            if (!staged_write) begin
              ahb_hrdata <= ahb_read_data;
            end
          end
        end
        BUS_ERROR: begin
          bus_state     <= BUS_IDLE;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Request toggle and its fields
  // --------------------------------------------------------------------------

  // These hold across hresetn while a request may still be in flight, and
  // change only with the toggle or in the link clear.
  always_ff @(posedge hclk) begin
    if (link_clear) begin
      ahb_request    <= 1'b0;
      ahb_address    <= '0;
      ahb_write      <= 1'b0;
      ahb_write_data <= '0;
    end else if (request_issue) begin
      ahb_request    <= ~ahb_request;
      ahb_address    <= staged_address;
      ahb_write      <= staged_write;
      ahb_write_data <= staged_write ? ahb_hwdata[11:0] : 12'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= irq_seen;
    end
  end

endmodule
