// ----------------------------------------------------------------------------
// bam_credit.sv   path credit counters and credit return
// ----------------------------------------------------------------------------

module bam_credit (
  input  logic        clk,
  input  logic        reset,

  input  logic [1:0]  tunnel_enable,
  input  logic [10:0] hopid0,
  input  logic [10:0] hopid1,
  input  logic [9:0]  credit_limit0,
  input  logic [9:0]  credit_limit1,
  input  logic [1:0]  read_issued,
  input  logic [9:0]  occupancy0,
  input  logic [9:0]  occupancy1,
  input  logic [1:0]  packet_open,

  output logic        sw_crd_valid,
  output logic [10:0] sw_crd_hopid,
  output logic [9:0]  sw_crd_count,

  output logic [9:0]  outstanding0,
  output logic [9:0]  outstanding1,
  output logic [1:0]  path_enabled,
  output logic [10:0] path_hopid0,
  output logic [10:0] path_hopid1,
  output logic        credit_active
);

  typedef enum logic [1:0] {
    PATH_IDLE,
    PATH_OPEN,
    PATH_CLEAR,
    PATH_GUARD
  } path_state_t;

  logic [9:0]  limit       [2];
  logic [9:0]  occupancy   [2];
  logic [10:0] hopid       [2];

  assign limit[0] = credit_limit0;
  assign limit[1] = credit_limit1;
  assign occupancy[0] = occupancy0;
  assign occupancy[1] = occupancy1;
  assign hopid[0] = hopid0;
  assign hopid[1] = hopid1;

  path_state_t state       [2];
  logic [10:0] path_hopid  [2];
  logic [9:0]  outstanding [2];
  logic [9:0]  pending     [2];
  logic [9:0]  grant       [2];
  logic [1:0]  request;
  logic [1:0]  sent;
  logic [1:0]  path_busy;
  logic [1:0]  idle;
  logic [1:0]  open_request;
  logic [1:0]  clash;
  logic [1:0]  opening;

  // --------------------------------------------------------------------------
  // Input register (R1)
  // --------------------------------------------------------------------------

  // Occupancy is sampled with the read flag of the same buffer edge. The
  // buffer drops its occupancy one edge after the flag, so the sampled
  // occupancy still holds the entry of a sampled flag.
  logic [1:0] read_sampled;
  logic [1:0] enable_sampled;
  logic [9:0] occupancy_sampled [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_sampled <= '0;
      enable_sampled <= '0;
      occupancy_sampled[0] <= '0;
      occupancy_sampled[1] <= '0;
    end else begin
      read_sampled <= read_issued;
      enable_sampled <= tunnel_enable;
      occupancy_sampled[0] <= occupancy[0];
      occupancy_sampled[1] <= occupancy[1];
    end
  end

  // --------------------------------------------------------------------------
  // Path opening
  // --------------------------------------------------------------------------

  // A path opens only while no other non-idle path holds its HopID, so that
  // the switch's count for a HopID covers one buffer. When both would open on
  // one HopID on the same edge, path 0 opens and path 1 waits.
  for (genvar n = 0; n < 2; n++) begin : g_request
    assign idle[n] = state[n] == PATH_IDLE;
    assign open_request[n] = idle[n] & enable_sampled[n] & ~packet_open[n];
  end

  assign clash[0] = ~idle[1] & path_hopid[1] == hopid[0];
  assign clash[1] = idle[0] ? open_request[0] & hopid[0] == hopid[1] : path_hopid[0] == hopid[1];
  assign opening = open_request & ~clash;

  // --------------------------------------------------------------------------
  // Path counters (R2)
  // --------------------------------------------------------------------------

  for (genvar n = 0; n < 2; n++) begin : g_path
    logic       open;
    logic       hopid_changed;
    logic       within_limit;
    logic       below_limit;
    logic       return_credit;
    logic       withhold;
    logic       raise;
    logic [9:0] sum_kept;
    logic [9:0] sum_sent;
    logic [9:0] occupancy_left;
    logic [4:0] guard_count;

    assign open = state[n] == PATH_OPEN;
    assign hopid_changed = hopid[n] != path_hopid[n];
    assign within_limit = outstanding[n] <= limit[n];
    assign below_limit = outstanding[n] < limit[n];
    assign return_credit = open & read_sampled[n] & within_limit;
    assign withhold = open & read_sampled[n] & ~within_limit & outstanding[n] != 10'd0;
    assign raise = open & below_limit;

    // path state
    always_ff @(posedge clk) begin
      if (reset) begin
        state[n] <= PATH_IDLE;
        guard_count <= '0;
      end else begin
        case (state[n])
          PATH_IDLE: begin
            if (opening[n]) begin
              state[n] <= PATH_OPEN;
            end
          end
          PATH_OPEN: begin
            // A new HopID closes the path like a disable, so that the
            // switch's credits on the old HopID are cleared.
            if (~enable_sampled[n] | hopid_changed) begin
              state[n] <= PATH_CLEAR;
            end
          end
          PATH_CLEAR: begin
            guard_count <= '0;
            if (sent[n]) begin
              state[n] <= PATH_GUARD;
            end
          end
          default: begin
            // The switch's last beat may reach the input register 16 edges
            // after the clear beat; it is judged in the header register one
            // edge later, so the path opens no earlier than edge 18.
            guard_count <= guard_count + 5'd1;
            if (guard_count == 5'd16) begin
              state[n] <= PATH_IDLE;
            end
          end
        endcase
      end
    end

    // HopID of the path, held until it opens again
    always_ff @(posedge clk) begin
      if (reset) begin
        path_hopid[n] <= '0;
      end else if (opening[n]) begin
        path_hopid[n] <= hopid[n];
      end
    end

    // Outside the open state the count follows the buffer, so that an
    // enable grants only the entries that are free. A flag seen while the
    // path is closed is never returned, so its entry is taken off the count.
    // A flag that arrives after the path opens is returned instead.
    assign occupancy_left = occupancy_sampled[n] - {9'd0, read_sampled[n]};

    always_ff @(posedge clk) begin
      if (reset) begin
        outstanding[n] <= '0;
      end else if (~open) begin
        outstanding[n] <= occupancy_left;
      end else if (raise) begin
        outstanding[n] <= limit[n];
      end else if (withhold) begin
        outstanding[n] <= outstanding[n] - 10'd1;
      end
    end

    // limit raise, added to pending one cycle later
    always_ff @(posedge clk) begin
      if (reset) begin
        grant[n] <= '0;
      end else if (raise) begin
        grant[n] <= limit[n] - outstanding[n];
      end else begin
        grant[n] <= '0;
      end
    end

    // pending credits
    assign sum_kept = pending[n] + grant[n] + {9'd0, return_credit};
    assign sum_sent = grant[n] + {9'd0, return_credit};

    always_ff @(posedge clk) begin
      if (reset) begin
        pending[n] <= '0;
      end else if (~open) begin
        pending[n] <= '0;
      end else if (sent[n]) begin
        pending[n] <= sum_sent;
      end else begin
        pending[n] <= sum_kept;
      end
    end

    assign request[n] = (open & pending[n] != 10'd0) | state[n] == PATH_CLEAR;
    assign path_enabled[n] = open;
    assign path_busy[n] = state[n] != PATH_IDLE || outstanding[n] != 10'd0 || pending[n] != 10'd0 || grant[n] != 10'd0;
  end

  assign outstanding0 = outstanding[0];
  assign outstanding1 = outstanding[1];
  assign path_hopid0 = path_hopid[0];
  assign path_hopid1 = path_hopid[1];

  // --------------------------------------------------------------------------
  // Credit beat register (R3)
  // --------------------------------------------------------------------------

  // round robin, path 0 first after reset
  logic last_path;
  logic chosen_path;

  assign chosen_path = (request[0] & request[1]) ? ~last_path : request[1];
  assign sent[0] = request[0] & ~chosen_path;
  assign sent[1] = request[1] & chosen_path;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_path <= 1'b1;
      sw_crd_valid <= 1'b0;
      sw_crd_hopid <= '0;
      sw_crd_count <= '0;
    end else begin
      sw_crd_valid <= |request;
      if (|request) begin
        last_path <= chosen_path;
        sw_crd_hopid <= path_hopid[chosen_path];
        sw_crd_count <= state[chosen_path] == PATH_CLEAR ? 10'd0 : pending[chosen_path];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Region activity
  // --------------------------------------------------------------------------

  assign credit_active = |path_busy | |read_sampled | |enable_sampled | sw_crd_valid;

endmodule
