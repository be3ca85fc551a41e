// Read response merge

module wlr_top_response
  import wlr_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic [CHANNELS-1:0]                       channel_up,

  // Response beats from the partitions
  input  logic [CHANNELS-1:0]                       rsp_valid,
  input  logic [CHANNELS-1:0]                       rsp_beat,
  input  logic [CHANNELS-1:0][HOST_TAG_BITS-1:0]    rsp_tag,
  input  logic [CHANNELS-1:0][BEAT_DATA_BITS-1:0]   rsp_data,
  input  logic [CHANNELS-1:0]                       rsp_error,
  output logic [CHANNELS-1:0]                       rsp_credit,

  // Host read response
  output logic                                      host_rsp_valid,
  input  logic                                      host_rsp_ready,
  output logic [HOST_TAG_BITS-1:0]                  host_rsp_tag,
  output logic [LINE_DATA_BITS-1:0]                 host_rsp_data,
  output logic                                      host_rsp_error
);

  // Four line slots, two beat credits each: any three channels pass over one
  // line a cycle over the credit loop of about 10 cycles (specification,
  // "Throughput and queue depth")
  localparam int SLOTS = 4;
  localparam int SLOT_BITS = 2;
  localparam logic [3:0] INITIAL_CREDITS = 4'(2 * SLOTS);

  // Beats as received
  logic [CHANNELS-1:0]                     beat_valid;
  logic [CHANNELS-1:0]                     beat_number;
  logic [CHANNELS-1:0]                     beat_clk;

  // Line slots per channel, with flat vectors indexed by SLOTS * channel + slot
  logic [LINE_DATA_BITS-1:0]               slot_line [CHANNELS][SLOTS];
  logic [HOST_TAG_BITS-1:0]                slot_tag [CHANNELS][SLOTS];
  logic [SLOTS*CHANNELS-1:0]               slot_error;
  logic [SLOTS*CHANNELS-1:0]               slot_low_clk;
  logic [SLOTS*CHANNELS-1:0]               slot_high_clk;
  logic [SLOTS*CHANNELS-1:0]               slot_full;
  logic [SLOT_BITS-1:0]                    write_slot [CHANNELS];
  logic [SLOT_BITS-1:0]                    read_slot [CHANNELS];

  // Credits owed to each partition
  logic [CHANNELS-1:0]                     credits_given;
  logic [3:0]                              credits_owed [CHANNELS];

  // Merge into the host register
  logic [1:0]                              pointer;
  logic [CHANNELS-1:0]                     grant;
  logic [SLOTS*CHANNELS-1:0]               slot_grant;
  logic [SLOTS*CHANNELS-1:0]               full_held;
  logic [SLOTS*CHANNELS-1:0]               full_taken;
  logic [SLOT_BITS-1:0]                    read_taken [CHANNELS];
  logic [1:0]                              pointer_taken;
  logic [CHANNELS-1:0]                     grant_held;
  logic [CHANNELS-1:0]                     grant_taken;
  logic [SLOTS*CHANNELS-1:0]               slot_grant_held;
  logic [SLOTS*CHANNELS-1:0]               slot_grant_taken;
  logic                                    granted;
  logic                                    load;
  logic                                    take;
  logic [LINE_DATA_BITS-1:0]               chosen_line;
  logic [HOST_TAG_BITS-1:0]                chosen_tag;
  logic                                    chosen_error;
  logic                                    host_clk;

  // Register the beats at the partition boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= rsp_valid;
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic                      number;
    logic [HOST_TAG_BITS-1:0]  tag;
    logic [BEAT_DATA_BITS-1:0] data;
    logic                      error;

    wlr_clock_gate u_beat_gate (
      .clk(clk),
      .enable(rsp_valid[channel]),
      .test_enable(scan_en),
      .gated_clk(beat_clk[channel])
    );

    always_ff @(posedge beat_clk[channel]) begin
      number <= rsp_beat[channel];
      tag <= rsp_tag[channel];
      data <= rsp_data[channel];
      error <= rsp_error[channel];
    end

    assign beat_number[channel] = number;

    // Write beat 0 and beat 1 into the halves of the current slot
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic [BEAT_DATA_BITS-1:0] low;
      logic [BEAT_DATA_BITS-1:0] high;
      logic [HOST_TAG_BITS-1:0]  low_tag;
      logic                      low_error;
      logic                      high_error;

      wlr_clock_gate u_low_gate (
        .clk(clk),
        .enable(beat_valid[channel] && !number && (write_slot[channel] == SLOT_BITS'(slot))),
        .test_enable(scan_en),
        .gated_clk(slot_low_clk[SLOTS * channel + slot])
      );

      wlr_clock_gate u_high_gate (
        .clk(clk),
        .enable(beat_valid[channel] && number && (write_slot[channel] == SLOT_BITS'(slot))),
        .test_enable(scan_en),
        .gated_clk(slot_high_clk[SLOTS * channel + slot])
      );

      always_ff @(posedge slot_low_clk[SLOTS * channel + slot]) begin
        low <= data;
        low_tag <= tag;
        low_error <= error;
      end

      always_ff @(posedge slot_high_clk[SLOTS * channel + slot]) begin
        high <= data;
        high_error <= error;
      end

      assign slot_line[channel][slot] = {high, low};
      assign slot_tag[channel][slot] = low_tag;
      assign slot_error[SLOTS * channel + slot] = low_error || high_error;
    end
  end

  assign load = !host_rsp_valid || host_rsp_ready;
  assign granted = (grant != '0);
  assign take = load && granted;

  // The next slot of a channel, in turn
  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(SLOTS - 1)) ? '0 : SLOT_BITS'(slot + 1'b1);
  endfunction

  // Pick the channel with a whole line in its read slot, round robin from the pointer
  function automatic logic [(SLOTS+1)*CHANNELS-1:0] arbitrate(input logic [SLOTS*CHANNELS-1:0] full,
                                                              input logic [SLOT_BITS-1:0] read [CHANNELS],
                                                              input logic [1:0] start);
    logic [CHANNELS-1:0]       ready;
    logic [CHANNELS-1:0]       chosen;
    logic [SLOTS*CHANNELS-1:0] chosen_slot;
    logic [1:0]                index;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ready[channel] = full[SLOTS * channel + int'(read[channel])];
    end
    chosen = '0;
    for (int offset = 0; offset < CHANNELS; offset++) begin
      index = 2'(start + 2'(offset));
      if ((chosen == '0) && ready[index]) begin
        chosen[index] = 1'b1;
      end
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        chosen_slot[SLOTS * channel + slot] = chosen[channel] && (read[channel] == SLOT_BITS'(slot));
      end
    end
    return {chosen_slot, chosen};
  endfunction

  // Work out the next slot state both for a line taken now and for none
  always_comb begin
    full_held = slot_full;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (beat_valid[channel] && beat_number[channel]) begin
        full_held[SLOTS * channel + int'(write_slot[channel])] = 1'b1;
      end
    end
    full_taken = full_held;
    read_taken = read_slot;
    pointer_taken = pointer;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (grant[channel]) begin
        full_taken[SLOTS * channel + int'(read_slot[channel])] = 1'b0;
        read_taken[channel] = next_slot(read_slot[channel]);
        pointer_taken = 2'(channel + 1);
      end
    end
  end

  // Choose the next cycle's channel ahead, so that the wide line mux is steered
  // straight from a one-hot register and host_rsp_ready only selects between
  // two finished results
  assign {slot_grant_held, grant_held} = arbitrate(full_held, read_slot, pointer);
  assign {slot_grant_taken, grant_taken} = arbitrate(full_taken, read_taken, pointer_taken);

  // Select the granted line with an AND-OR mux
  always_comb begin
    chosen_line = '0;
    chosen_tag = '0;
    chosen_error = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_grant[SLOTS * channel + slot]) begin
          chosen_line = chosen_line | slot_line[channel][slot];
          chosen_tag = chosen_tag | slot_tag[channel][slot];
          chosen_error = chosen_error || slot_error[SLOTS * channel + slot];
        end
      end
    end
  end

  // Track slots, tags and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
      credits_given <= '0;
      rsp_credit <= '0;
      pointer <= '0;
      grant <= '0;
      slot_grant <= '0;
      host_rsp_valid <= 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        write_slot[channel] <= '0;
        read_slot[channel] <= '0;
        credits_owed[channel] <= '0;
      end
    end else begin
      slot_full <= take ? full_taken : full_held;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        read_slot[channel] <= take ? read_taken[channel] : read_slot[channel];
      end
      pointer <= take ? pointer_taken : pointer;
      grant <= take ? grant_taken : grant_held;
      slot_grant <= take ? slot_grant_taken : slot_grant_held;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (beat_valid[channel] && beat_number[channel]) begin
          write_slot[channel] <= next_slot(write_slot[channel]);
        end

        // Return the initial credits once the partition has initialized, then two a line
        rsp_credit[channel] <= (credits_owed[channel] != '0);
        if (channel_up[channel] && !credits_given[channel]) begin
          credits_given[channel] <= 1'b1;
          credits_owed[channel] <= INITIAL_CREDITS;
        end else begin
          credits_owed[channel] <= credits_owed[channel]
                                 + ((take && grant[channel]) ? 4'd2 : 4'd0)
                                 - 4'(credits_owed[channel] != '0);
        end
      end
      if (load) begin
        host_rsp_valid <= granted;
      end
    end
  end

  // Load the host register from the chosen slot
  wlr_clock_gate u_host_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(host_clk)
  );

  always_ff @(posedge host_clk) begin
    host_rsp_tag <= chosen_tag;
    host_rsp_data <= chosen_line;
    host_rsp_error <= chosen_error;
  end

endmodule
