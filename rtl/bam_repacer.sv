// ----------------------------------------------------------------------------
// bam_repacer.sv   main-link stream regeneration in transfer units
// ----------------------------------------------------------------------------
module bam_repacer (
  input  logic         clk,
  input  logic         reset,
  input  logic         link_reset,
  input  logic         tunnel_enable,
  input  logic         entry_valid,
  input  logic [127:0] entry_data,
  input  logic         entry_first,
  input  logic         buffer_active,
  input  logic         write_seen,
  input  logic         wake,
  input  logic [6:0]   pace_limit,
  input  logic         pace_req,
  input  logic         fifo_full,
  input  logic [5:0]   fifo_level,
  input  logic         irq_clear,
  output logic         entry_ready,
  output logic         pace_ack,
  output logic [6:0]   pace_in_use,
  output logic         fifo_write,
  output logic [71:0]  fifo_word,
  output logic [31:0]  underruns,
  output logic         irq_underrun,
  output logic         irq_clear_done,
  output logic         repacer_active
);

  localparam logic [3:0] PDF_VIDEO      = 4'h1;
  localparam logic [3:0] PDF_CLOCK_SYNC = 4'h2;
  localparam logic [6:0] TU_WORDS       = 7'd64;
  localparam logic [7:0] FILL_RESET     = 8'hBC;
  localparam logic [8:0] IDLE_TIMEOUT   = 9'd256;
  // At 405 MHz the link can read four words that the level does not yet
  // show before a fill decided now reaches it. Five keep it fed, six leave
  // one word spare.
  localparam logic [6:0] LINK_RESERVE   = 7'd6;

  typedef enum logic [1:0] {
    PACKET_DISCARD,
    PACKET_VIDEO,
    PACKET_SYNC
  } packet_kind_t;

  logic         streaming;
  logic         entry_taken;
  logic         out_valid;
  logic         out_pending;
  logic         out_taken;
  logic         out_free;
  logic         load;
  logic         load_data;
  logic         load_underrun;
  logic         data_part;
  logic         tu_stopped;
  logic         tu_boundary;

  // --------------------------------------------------------------------------
  // Entry parsing
  // --------------------------------------------------------------------------
  packet_kind_t packet_kind;
  logic         sync_pending;
  logic [1:0]   sync_fence;
  logic         sync_ready;
  logic [6:0]   sync_words;
  logic [7:0]   sync_fill;
  logic         sync_capture;
  logic [6:0]   sync_words_decoded;
  logic         video_payload;

  assign entry_taken   = entry_valid & entry_ready;
  assign video_payload = entry_taken & ~entry_first & (packet_kind == PACKET_VIDEO);
  assign sync_capture  = entry_taken & ~entry_first & (packet_kind == PACKET_SYNC);

  // Zero and values above one TU select a full TU of data
  assign sync_words_decoded = (entry_data[6:0] == 7'd0 || entry_data[6:0] > TU_WORDS) ? TU_WORDS : entry_data[6:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_kind <= PACKET_DISCARD;
    end else if (entry_taken) begin
      if (entry_first) begin
        case (entry_data[31:28])
          PDF_VIDEO:      packet_kind <= PACKET_VIDEO;
          PDF_CLOCK_SYNC: packet_kind <= PACKET_SYNC;
          default:        packet_kind <= PACKET_DISCARD;
        endcase
      end else if (packet_kind == PACKET_SYNC) begin
        packet_kind <= PACKET_DISCARD;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sync_capture) begin
      sync_words <= sync_words_decoded;
      sync_fill  <= entry_data[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sync_pending <= 1'b0;
    end else if (sync_capture) begin
      sync_pending <= 1'b1;
    end else if (tu_boundary && sync_ready) begin
      sync_pending <= 1'b0;
    end
  end

  assign sync_ready = sync_pending & (sync_fence == 2'b00);

  // --------------------------------------------------------------------------
  // Gearbox, two entries of two words
  // --------------------------------------------------------------------------
  logic [127:0] slot_data [2];
  logic [1:0]   slot_valid;
  logic         take_slot;
  logic [1:0]   commit_word;
  logic [1:0]   load_word;
  logic         word_ready;
  logic [63:0]  gearbox_word;
  logic         gearbox_busy;

  // A word leaves the gearbox only when the link FIFO takes it, so a dpN reset
  // can drop the output register and load that word again after release.
  assign load_word    = commit_word + {1'b0, out_pending};
  assign word_ready   = slot_valid[load_word[1]];
  assign gearbox_word = load_word[0] ? slot_data[load_word[1]][127:64] : slot_data[load_word[1]][63:0];
  assign gearbox_busy = slot_valid != 2'b00;

  assign entry_ready = streaming & ~link_reset & ~slot_valid[take_slot];

  always_ff @(posedge clk) begin
    if (video_payload) begin
      slot_data[take_slot] <= entry_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid  <= '0;
      take_slot   <= 1'b0;
      commit_word <= '0;
    end else begin
      if (video_payload) begin
        slot_valid[take_slot] <= 1'b1;
        take_slot             <= ~take_slot;
      end
      if (out_pending && out_taken) begin
        commit_word <= commit_word + 2'd1;
        if (commit_word[0]) begin
          slot_valid[commit_word[1]] <= 1'b0;
        end
      end
    end
  end

  // A clock-sync setting waits for the video words ahead of it in the stream,
  // which are the gearbox entries held when it is captured. It applies from
  // the first TU boundary after the last of them has left.
  logic [1:0] slot_release;

  assign slot_release[0] = out_pending & out_taken & commit_word[0] & ~commit_word[1];
  assign slot_release[1] = out_pending & out_taken & commit_word[0] & commit_word[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      sync_fence <= '0;
    end else if (sync_capture) begin
      sync_fence <= slot_valid & ~slot_release;
    end else begin
      sync_fence <= sync_fence & ~slot_release;
    end
  end

  // --------------------------------------------------------------------------
  // Stream start and idle timeout
  // --------------------------------------------------------------------------
  logic [8:0] idle_count;
  logic       idle_restart;
  logic       stream_idle;

  assign idle_restart = write_seen | wake | buffer_active | gearbox_busy;
  assign stream_idle  = idle_count == IDLE_TIMEOUT;

  always_ff @(posedge clk) begin
    if (reset || idle_restart) begin
      idle_count <= '0;
    end else if (!stream_idle) begin
      idle_count <= idle_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      streaming <= 1'b0;
    end else if (!streaming) begin
      streaming <= tunnel_enable & (buffer_active | gearbox_busy);
    end else if (stream_idle && tu_boundary) begin
      streaming <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer units
  // --------------------------------------------------------------------------
  logic [5:0] tu_position;
  logic       tu_last;
  logic [6:0] data_left;
  logic [6:0] stream_words;
  logic [7:0] fill_code;
  logic       pace_req_seen;
  logic [6:0] pace_limit_seen;
  logic [6:0] next_pace;
  logic [6:0] next_words;
  logic [7:0] next_fill;
  logic [6:0] next_data_words;

  // The pacing request comes from the manager region and is sampled here
  // first. The manager holds the limit from the request until the acknowledge.
  always_ff @(posedge clk) begin
    if (reset) begin
      pace_req_seen <= 1'b0;
    end else begin
      pace_req_seen <= pace_req;
    end
  end

  always_ff @(posedge clk) begin
    pace_limit_seen <= pace_limit;
  end

  assign data_part = data_left != 7'd0;
  assign tu_last   = tu_position == 6'd63;

  // Settings change only between TUs, and every cycle while the link is
  // stopped, so a dpN release always starts a fresh TU.
  assign tu_stopped  = ~streaming | link_reset;
  assign tu_boundary = tu_stopped | (load & tu_last);

  assign next_pace       = (pace_req_seen != pace_ack) ? pace_limit_seen : pace_in_use;
  assign next_words      = sync_ready ? sync_words : stream_words;
  assign next_fill       = sync_ready ? sync_fill : fill_code;
  assign next_data_words = (next_words < next_pace) ? next_words : next_pace;

  always_ff @(posedge clk) begin
    if (reset) begin
      pace_in_use  <= '0;
      pace_ack     <= 1'b0;
      stream_words <= TU_WORDS;
      fill_code    <= FILL_RESET;
    end else if (tu_boundary) begin
      pace_in_use  <= next_pace;
      pace_ack     <= pace_req_seen;
      stream_words <= next_words;
      fill_code    <= next_fill;
    end
  end

  // The position wraps from 63 to 0 by itself
  always_ff @(posedge clk) begin
    if (reset || tu_stopped) begin
      tu_position <= '0;
    end else if (load) begin
      tu_position <= tu_position + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      data_left <= '0;
    end else if (tu_stopped) begin
      data_left <= next_data_words;
    end else if (load) begin
      data_left <= tu_last ? next_data_words : data_left - {6'd0, data_part};
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic [71:0] out_word;

  assign fifo_write = out_valid & ~link_reset;
  assign fifo_word  = out_word;
  assign out_taken  = fifo_write & ~fifo_full;
  assign out_free   = ~out_valid | ~fifo_full;

  // Link reserve
  logic       link_low;
  logic       stream_begun;
  logic       slot_may_wait;

  // The word in the output register is already on its way into the FIFO
  assign link_low = ({1'b0, fifo_level} + {6'd0, out_valid}) <= LINK_RESERVE;

  always_ff @(posedge clk) begin
    if (reset || tu_stopped) begin
      stream_begun <= 1'b0;
    end else if (load) begin
      stream_begun <= 1'b1;
    end
  end

  // Before the first word of a stream the link reads nothing, so a due data
  // word waits while the buffer holds entries. Once the link is reading it
  // waits only while the FIFO keeps its reserve, and goes out as fill, an
  // underrun, when the FIFO would otherwise run empty.
  assign slot_may_wait = stream_begun ? ~link_low : buffer_active;

  assign load          = streaming & ~link_reset & out_free & (~data_part | word_ready | ~slot_may_wait);
  assign load_data     = load & data_part & word_ready;
  assign load_underrun = load & data_part & ~word_ready;

  always_ff @(posedge clk) begin
    if (reset || link_reset) begin
      out_valid   <= 1'b0;
      out_pending <= 1'b0;
    end else if (out_free) begin
      out_valid   <= load;
      out_pending <= load_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load_data) begin
      out_word <= {8'h00, gearbox_word};
    end else if (load) begin
      out_word <= {8'hFF, {8{fill_code}}};
    end
  end

  // --------------------------------------------------------------------------
  // Underrun count and interrupt
  // --------------------------------------------------------------------------
  logic underrun_seen;
  logic clear_taken;

  assign clear_taken = irq_clear & ~irq_clear_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      underrun_seen  <= 1'b0;
      underruns      <= '0;
      irq_underrun   <= 1'b0;
      irq_clear_done <= 1'b0;
    end else begin
      underrun_seen  <= load_underrun;
      irq_clear_done <= clear_taken;
      if (underrun_seen) begin
        underruns <= underruns + 32'd1;
      end
      if (underrun_seen) begin
        irq_underrun <= 1'b1;
      end else if (clear_taken) begin
        irq_underrun <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gate request
  // --------------------------------------------------------------------------
  assign repacer_active = streaming | out_valid | underrun_seen | (pace_req != pace_ack);

endmodule
