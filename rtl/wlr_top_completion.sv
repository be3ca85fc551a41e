// Write completion merge

module wlr_top_completion
  import wlr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [CHANNELS-1:0]                    channel_up,

  // Completion lanes from the partitions
  input  logic [CHANNELS-1:0]                    cpl_valid,
  input  logic [CHANNELS-1:0][HOST_TAG_BITS-1:0] cpl_tag,
  output logic [CHANNELS-1:0]                    cpl_credit,

  // Two host lanes
  output logic [1:0]                             host_cpl_valid,
  input  logic                                   host_cpl_ready,
  output logic [2*HOST_TAG_BITS-1:0]             host_cpl_tag
);

  localparam int DEPTH = 4;
  localparam logic [2:0] INITIAL_CREDITS = 3'd4;

  logic [CHANNELS-1:0]                    arrival_valid;
  logic [CHANNELS-1:0][HOST_TAG_BITS-1:0] arrival_tag;
  logic [HOST_TAG_BITS-1:0]               queue [CHANNELS][DEPTH];
  logic [1:0]                             write_index [CHANNELS];
  logic [1:0]                             read_index [CHANNELS];
  logic [2:0]                             fill [CHANNELS];
  logic [CHANNELS-1:0]                    waiting;
  logic [CHANNELS-1:0]                    credits_given;
  logic [2:0]                             credits_owed [CHANNELS];
  logic [1:0]                             turn;
  logic [1:0]                             lane_found;
  logic [1:0]                             lane_pick [2];
  logic                                   load;
  logic                                   offer;
  logic                                   advance;
  logic                                   skid_valid;
  logic [1:0]                             skid_lanes;
  logic [2*HOST_TAG_BITS-1:0]             skid_tag;
  logic [2*HOST_TAG_BITS-1:0]             offer_tag;
  logic [CHANNELS-1:0]                    pop;

  // Serve channels 0 and 1 on lane 0 and channels 2 and 3 on lane 1. A write
  // takes two beats of its channel's command port, so a channel completes at
  // most one write every two cycles on average and each lane keeps up.
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      waiting[channel] = (fill[channel] != '0);
    end
    for (int lane = 0; lane < 2; lane++) begin
      lane_found[lane] = waiting[2 * lane] || waiting[2 * lane + 1];
      if (waiting[2 * lane] && waiting[2 * lane + 1]) begin
        lane_pick[lane] = {1'(lane), turn[lane]};
      end else begin
        lane_pick[lane] = {1'(lane), waiting[2 * lane + 1]};
      end
    end
  end

  // The host lanes leave through a skid register, so that host_cpl_ready
  // steers only the output and skid registers and no queue logic. The queues
  // pop while the skid register is empty. A pair popped while the host holds
  // the lanes waits in the skid register and goes out first.
  assign load = !skid_valid;
  assign offer = (lane_found != 2'b00);
  assign advance = (host_cpl_valid == 2'b00) || host_cpl_ready;

  always_comb begin
    pop = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (load && lane_found[lane]) begin
        pop[lane_pick[lane]] = 1'b1;
      end
    end
  end

  assign offer_tag = {queue[lane_pick[1]][read_index[lane_pick[1]]], queue[lane_pick[0]][read_index[lane_pick[0]]]};

  // Queue each partition's completions and return a credit for each one sent on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= '0;
      credits_given <= '0;
      cpl_credit <= '0;
      turn <= '0;
      host_cpl_valid <= '0;
      skid_valid <= 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        write_index[channel] <= '0;
        read_index[channel] <= '0;
        fill[channel] <= '0;
        credits_owed[channel] <= '0;
      end
    end else begin
      arrival_valid <= cpl_valid;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (arrival_valid[channel]) begin
          write_index[channel] <= write_index[channel] + 2'd1;
        end
        if (pop[channel]) begin
          read_index[channel] <= read_index[channel] + 2'd1;
        end
        fill[channel] <= fill[channel] + 3'(arrival_valid[channel]) - 3'(pop[channel]);

        cpl_credit[channel] <= (credits_owed[channel] != '0);
        if (channel_up[channel] && !credits_given[channel]) begin
          credits_given[channel] <= 1'b1;
          credits_owed[channel] <= INITIAL_CREDITS;
        end else begin
          credits_owed[channel] <= credits_owed[channel]
                                 + 3'(pop[channel])
                                 - 3'(credits_owed[channel] != '0);
        end
      end
      if (load) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (lane_found[lane]) begin
            turn[lane] <= !lane_pick[lane][0];
          end
        end
      end
      if (advance) begin
        if (skid_valid) begin
          host_cpl_valid <= skid_lanes;
        end else begin
          host_cpl_valid <= lane_found;
        end
        skid_valid <= 1'b0;
      end else if (load && offer) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Hold the tags
  always_ff @(posedge clk) begin
    arrival_tag <= cpl_tag;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (arrival_valid[channel]) begin
        queue[channel][write_index[channel]] <= arrival_tag[channel];
      end
    end
    if (advance) begin
      if (skid_valid) begin
        host_cpl_tag <= skid_tag;
      end else begin
        host_cpl_tag <= offer_tag;
      end
    end
    if (!advance && load) begin
      skid_lanes <= lane_found;
      skid_tag <= offer_tag;
    end
  end

endmodule
