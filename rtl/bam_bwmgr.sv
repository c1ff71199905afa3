// ----------------------------------------------------------------------------
// bam_bwmgr.sv   tunnel bandwidth estimate, credit and pacing limits
// ----------------------------------------------------------------------------

module bam_bwmgr (
  input  logic        clk,
  input  logic        reset,

  input  logic        la_gen,
  input  logic        la_width,
  input  logic        la_up,
  input  logic        la_change,

  input  logic [1:0]  tunnel_enable,
  input  logic [11:0] bw_req0,
  input  logic [11:0] bw_req1,
  input  logic [11:0] bw_reserved,
  input  logic        config_write,

  input  logic [1:0]  pace_ack,
  input  logic        irq_clear,

  output logic [11:0] bw_est0,
  output logic [11:0] bw_est1,
  output logic [9:0]  credit_limit0,
  output logic [9:0]  credit_limit1,
  output logic [6:0]  pace_limit0,
  output logic [6:0]  pace_limit1,
  output logic [1:0]  pace_req,
  output logic [11:0] available,
  output logic        busy,
  output logic        irq_lane,
  output logic        irq_clear_done,
  output logic        bwmgr_active
);

  localparam logic [11:0] GEN2_LANE      = 12'd1000;
  localparam logic [11:0] GEN3_LANE      = 12'd2000;
  localparam logic [7:0]  PACE_DIVISOR   = 8'd81;
  localparam logic [6:0]  PACE_MAXIMUM   = 7'd64;
  localparam logic [9:0]  CREDIT_BASE    = 10'd32;
  localparam logic [9:0]  CREDIT_MAXIMUM = 10'd512;
  localparam logic [11:0] CREDIT_CLAMP   = 12'd3840;
  localparam logic [3:0]  WORD_STEPS     = 4'd11;
  localparam logic [3:0]  PACE_STEPS     = 4'd6;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    COMPARE,
    MULTIPLY,
    DIVIDE,
    ESTIMATE,
    PACE,
    FINISH
  } phase_t;

  // --------------------------------------------------------------------------
  // Step functions
  // --------------------------------------------------------------------------

  // Each step is one adder or subtractor and one multiplexer. The borrow of
  // the subtraction is also the compare, so the divisor goes through a
  // single carry chain per step.

  // Shift-and-add, multiplier bits in the low half. After twelve steps
  // bits [23:0] hold the product.
  function automatic logic [24:0] multiply_step(input logic [23:0] product, input logic [11:0] multiplicand);
    logic [11:0] addend;
    logic [12:0] upper;
    addend = product[0] ? multiplicand : 12'd0;
    upper = {1'b0, product[23:12]} + {1'b0, addend};
    return {1'b0, upper, product[11:1]};
  endfunction

  // Restoring division, remainder in bits [24:12], dividend and quotient
  // bits in [11:0]. The high half of the product is below the divisor
  // because the request never exceeds the total, so twelve steps suffice.
  function automatic logic [24:0] divide_step(input logic [24:0] product, input logic [12:0] divisor);
    logic [13:0] trial;
    logic [13:0] difference;
    logic        fits;
    logic [12:0] remainder;
    trial = {product[24:12], product[11]};
    difference = {1'b0, trial[12:0]} - {1'b0, divisor};
    fits = trial[13] | ~difference[13];
    remainder = fits ? difference[12:0] : trial[12:0];
    return {remainder, product[10:0], fits};
  endfunction

  // Restoring division of 2E by 81, remainder in bits [13:7], quotient in [6:0]
  function automatic logic [24:0] pace_step(input logic [13:0] product);
    logic [7:0] trial;
    logic [7:0] difference;
    logic       fits;
    logic [6:0] remainder;
    trial = {product[13:7], product[6]};
    difference = {1'b0, trial[6:0]} - PACE_DIVISOR;
    fits = trial[7] | ~difference[7];
    remainder = fits ? difference[6:0] : trial[6:0];
    return {11'd0, remainder, product[5:0], fits};
  endfunction

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  phase_t     phase;
  logic [3:0] step_count;
  logic       restart;

  assign restart = la_change | config_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase      <= PREPARE;
      step_count <= '0;
    end else if (restart) begin
      phase      <= PREPARE;
      step_count <= '0;
    end else begin
      case (phase)
        PREPARE: begin
          phase <= COMPARE;
        end
        COMPARE: begin
          phase      <= MULTIPLY;
          step_count <= '0;
        end
        MULTIPLY: begin
          if (step_count == WORD_STEPS) begin
            phase      <= DIVIDE;
            step_count <= '0;
          end else begin
            step_count <= step_count + 4'd1;
          end
        end
        DIVIDE: begin
          if (step_count == WORD_STEPS) begin
            phase      <= ESTIMATE;
            step_count <= '0;
          end else begin
            step_count <= step_count + 4'd1;
          end
        end
        ESTIMATE: begin
          phase      <= PACE;
          step_count <= '0;
        end
        PACE: begin
          if (step_count == PACE_STEPS) begin
            phase <= FINISH;
          end else begin
            step_count <= step_count + 4'd1;
          end
        end
        FINISH: begin
          phase <= IDLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign busy = phase != IDLE;

  // --------------------------------------------------------------------------
  // Link bandwidth and requests
  // --------------------------------------------------------------------------

  logic [11:0] lane_rate;
  logic [11:0] link_rate;
  logic [12:0] link_spare;
  logic [11:0] requested [2];

  assign lane_rate = la_gen ? GEN3_LANE : GEN2_LANE;
  assign link_rate = la_up ? (la_width ? {lane_rate[10:0], 1'b0} : lane_rate) : 12'd0;
  assign link_spare = {1'b0, link_rate} - {1'b0, bw_reserved};
  assign requested[0] = tunnel_enable[0] ? bw_req0 : 12'd0;
  assign requested[1] = tunnel_enable[1] ? bw_req1 : 12'd0;

  // --------------------------------------------------------------------------
  // Estimate datapath
  // --------------------------------------------------------------------------

  logic [11:0] link_available;
  logic [12:0] request_total;
  logic        requests_fit;
  logic [1:0]  enabled;
  logic [11:0] request       [2];
  logic [24:0] product       [2];
  logic [11:0] estimate      [2];
  logic [11:0] estimate_next [2];

  assign estimate_next[0] = requests_fit ? request[0] : product[0][11:0];
  assign estimate_next[1] = requests_fit ? request[1] : product[1][11:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      link_available <= '0;
      request_total  <= '0;
      requests_fit   <= 1'b0;
      enabled        <= '0;
      for (int n = 0; n < 2; n++) begin
        request[n]  <= '0;
        product[n]  <= '0;
        estimate[n] <= '0;
      end
    end else begin
      case (phase)
        PREPARE: begin
          link_available <= link_spare[12] ? 12'd0 : link_spare[11:0];
          request_total  <= {1'b0, requested[0]} + {1'b0, requested[1]};
          enabled        <= tunnel_enable;
          for (int n = 0; n < 2; n++) begin
            request[n] <= requested[n];
          end
        end
        COMPARE: begin
          requests_fit <= request_total <= {1'b0, link_available};
          for (int n = 0; n < 2; n++) begin
            product[n] <= {13'd0, request[n]};
          end
        end
        MULTIPLY: begin
          for (int n = 0; n < 2; n++) begin
            product[n] <= multiply_step(product[n][23:0], link_available);
          end
        end
        DIVIDE: begin
          for (int n = 0; n < 2; n++) begin
            product[n] <= divide_step(product[n], request_total);
          end
        end
        ESTIMATE: begin
          for (int n = 0; n < 2; n++) begin
            estimate[n] <= estimate_next[n];
            product[n]  <= {12'd0, estimate_next[n], 1'b0};
          end
        end
        PACE: begin
          for (int n = 0; n < 2; n++) begin
            product[n] <= pace_step(product[n][13:0]);
          end
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  logic [6:0] pace_rounded [2];
  logic [6:0] pace_value   [2];
  logic [9:0] credit_sum   [2];
  logic [9:0] credit_value [2];
  logic       results_update;

  assign results_update = (phase == FINISH) & ~restart;

  for (genvar n = 0; n < 2; n++) begin : g_result
    assign pace_rounded[n] = product[n][6:0] + {6'd0, product[n][13:7] != 7'd0};
    assign pace_value[n] = (pace_rounded[n] > PACE_MAXIMUM) ? PACE_MAXIMUM : pace_rounded[n];
    assign credit_sum[n] = CREDIT_BASE + {1'b0, estimate[n][11:3]};
    assign credit_value[n] = enabled[n] ? ((estimate[n] >= CREDIT_CLAMP) ? CREDIT_MAXIMUM : credit_sum[n]) : 10'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bw_est0       <= '0;
      bw_est1       <= '0;
      credit_limit0 <= '0;
      credit_limit1 <= '0;
      available     <= '0;
    end else if (results_update) begin
      bw_est0       <= estimate[0];
      bw_est1       <= estimate[1];
      credit_limit0 <= credit_value[0];
      credit_limit1 <= credit_value[1];
      available     <= link_available;
    end
  end

  // --------------------------------------------------------------------------
  // Pacing update handshake
  // --------------------------------------------------------------------------

  // The offered limit changes only while no request is pending, so the
  // re-pacer always takes a settled value at its TU boundary.
  logic [6:0] pace_result  [2];
  logic [6:0] pace_offered [2];
  logic [1:0] pace_pending;
  logic [1:0] pace_offer;

  assign pace_offer = pace_pending & ~(pace_req ^ pace_ack);

  always_ff @(posedge clk) begin
    if (reset) begin
      pace_pending <= '0;
      pace_req     <= '0;
      for (int n = 0; n < 2; n++) begin
        pace_result[n]  <= '0;
        pace_offered[n] <= '0;
      end
    end else begin
      pace_pending <= {2{results_update}} | (pace_pending & ~pace_offer);
      for (int n = 0; n < 2; n++) begin
        if (results_update) begin
          pace_result[n] <= pace_value[n];
        end
        if (pace_offer[n] & (pace_result[n] != pace_offered[n])) begin
          pace_offered[n] <= pace_result[n];
          pace_req[n]     <= ~pace_req[n];
        end
      end
    end
  end

  assign pace_limit0 = pace_offered[0];
  assign pace_limit1 = pace_offered[1];

  // --------------------------------------------------------------------------
  // Lane interrupt
  // --------------------------------------------------------------------------

  logic clear_taken;

  assign clear_taken = irq_clear & ~irq_clear_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_lane       <= 1'b0;
      irq_clear_done <= 1'b0;
    end else begin
      irq_lane       <= la_change | (irq_lane & ~clear_taken);
      irq_clear_done <= clear_taken;
    end
  end

  // --------------------------------------------------------------------------
  // Gate request
  // --------------------------------------------------------------------------

  assign bwmgr_active = busy | (pace_req != pace_ack) | (|pace_pending) | irq_clear;

endmodule
