// Memory BIST controller

module wlr_top_bist
  import wlr_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     handshake_rst_n,

  // Start handshake and macro select from the TAP
  input  logic                                     start_req,
  output logic                                     start_ack,
  input  logic [4:0]                               select,

  // Unit state
  input  logic                                     unit_idle,
  input  logic                                     init_done,
  output logic                                     bist_active,
  output logic                                     bist_start,
  output logic                                     reinit,

  // Partition march engines
  input  logic [CHANNELS-1:0]                      channel_active,
  input  logic [CHANNELS-1:0]                      channel_done,
  input  logic [CHANNELS-1:0][CHANNEL_MACROS-1:0]  channel_fail,
  input  logic [CHANNELS-1:0][31:0]                channel_signature,
  output logic [2:0]                               channel_select,

  // Own collars: free lists 0 and 1, then the log
  input  logic [TOP_MACROS-1:0]                    top_active,
  input  logic [TOP_MACROS-1:0]                    top_done,
  input  logic [TOP_MACROS-1:0]                    top_fail,
  input  logic [TOP_MACROS-1:0][31:0]              top_signature,

  // Results for the TAP
  output logic                                     running,
  output logic                                     done,
  output logic                                     refused,
  output logic [MACROS-1:0]                        fail,
  output logic [31:0]                              signature
);

  localparam int ENGINES = CHANNELS + TOP_MACROS;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    SETTLE,
    REINIT
  } state_t;

  state_t                                  state;
  logic                                    start_seen;
  logic                                    evaluate;
  logic [4:0]                              select_seen;
  logic [CHANNELS-1:0]                     active_seen;
  logic [CHANNELS-1:0]                     done_seen;
  logic [CHANNELS-1:0][CHANNEL_MACROS-1:0] fail_seen;
  logic [CHANNELS-1:0][31:0]               signature_seen;
  logic [ENGINES-1:0]                      engine_active;
  logic [ENGINES-1:0]                      engine_done;
  logic [ENGINES-1:0]                      engine_started;
  logic                                    finished;
  logic [1:0]                              settle_count;
  logic [1:0]                              select_channel;
  logic [2:0]                              select_macro;

  // Bring the request and the select into clk
  wlr_sync u_start_sync (
    .clk(clk),
    .async_in(start_req),
    .sync_out(start_seen)
  );

  wlr_sync #(
    .WIDTH(5)
  ) u_select_sync (
    .clk(clk),
    .async_in(select),
    .sync_out(select_seen)
  );

  // Register the partition results at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_seen <= '0;
      done_seen <= '0;
    end else begin
      active_seen <= channel_active;
      done_seen <= channel_done;
    end
  end

  always_ff @(posedge clk) begin
    fail_seen <= channel_fail;
    signature_seen <= channel_signature;
  end

  // Wait for every engine to start and then finish
  assign engine_active = {top_active, active_seen};
  assign engine_done = {top_done, done_seen};
  assign finished = (engine_started == '1) && (engine_active == '0) && (engine_done == '1);

  assign bist_active = (state != IDLE);

  // The running flag enters the TAP's synchronizer in tck, so it comes
  // straight from a register: a decode of the state could glitch on a step
  // from RUN to SETTLE. It follows bist_active one clk cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= bist_active;
    end
  end

  // Answer each start request once. The acknowledge is reset with trst_n, not
  // rst_n, so a request already answered is never taken again after a core
  // reset, and one that arrives during a core reset is taken after it.
  assign evaluate = start_seen && !start_ack && rst_n && handshake_rst_n;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      start_ack <= 1'b0;
    end else if (evaluate) begin
      start_ack <= 1'b1;
    end else if (!start_seen) begin
      start_ack <= 1'b0;
    end
  end

  // Run the engines, then initialize the SRAMs again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_start <= 1'b0;
      reinit <= 1'b0;
      engine_started <= '0;
      settle_count <= '0;
      done <= 1'b0;
      refused <= 1'b0;
      fail <= '0;
    end else begin
      bist_start <= 1'b0;
      reinit <= 1'b0;

      if (evaluate && (state == IDLE) && unit_idle) begin
        state <= RUN;
        bist_start <= 1'b1;
        engine_started <= '0;
        done <= 1'b0;
        refused <= 1'b0;
      end else if (evaluate) begin
        refused <= 1'b1;
      end

      case (state)
        RUN: begin
          engine_started <= engine_started | engine_active;
          if (finished) begin
            state <= SETTLE;
            reinit <= 1'b1;
            settle_count <= '0;
            fail <= {top_fail, fail_seen};
          end
        end
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd3) begin
            state <= REINIT;
          end
        end
        REINIT: begin
          if (init_done) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Route the selected signature to the TAP
  always_comb begin
    select_channel = '0;
    select_macro = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if ((select_seen >= 5'(CHANNEL_MACROS * channel)) && (select_seen < 5'(CHANNEL_MACROS * (channel + 1)))) begin
        select_channel = 2'(channel);
        select_macro = 3'(select_seen - 5'(CHANNEL_MACROS * channel));
      end
    end
  end

  always_ff @(posedge clk) begin
    channel_select <= select_macro;
    if (select_seen < 5'(CHANNELS * CHANNEL_MACROS)) begin
      signature <= signature_seen[select_channel];
    end else if (select_seen < 5'(MACROS)) begin
      signature <= top_signature[2'(select_seen - 5'(CHANNELS * CHANNEL_MACROS))];
    end else begin
      signature <= '0;
    end
  end

endmodule
