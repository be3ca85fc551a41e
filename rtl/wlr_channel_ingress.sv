// Channel ingress and request queue

module wlr_channel_ingress
  import wlr_pkg::*;
  import wlr_channel_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  // Request bus
  input  logic                         req_valid,
  input  logic                         req_write,
  input  logic [CHANNEL_ADDR_BITS-1:0] req_addr,
  input  logic [HOST_TAG_BITS-1:0]     req_tag,
  input  logic [LINE_DATA_BITS-1:0]    req_data,
  output logic                         req_credit,
  input  logic                         credit_load,

  // Oldest request not yet mapped
  output logic                         host_pending,
  output logic [QUEUE_BITS-1:0]        host_index,
  output logic                         host_write,
  output logic                         host_counted,
  output logic [REGION_BITS-1:0]       host_region,
  output logic [OFFSET_BITS-1:0]       host_offset,
  input  logic                         host_taken,

  // Write count taken at edge 5
  input  logic                         counted_valid,
  input  logic [QUEUE_BITS-1:0]        counted_index,

  // Replay from a held request
  input  logic                         rewind_valid,
  input  logic [QUEUE_BITS-1:0]        rewind_index,

  // Last command of the oldest mapped request issued
  input  logic                         issue_done,

  // Tag and write data at issue
  input  logic [QUEUE_BITS-1:0]        tag_index,
  output logic [HOST_TAG_BITS-1:0]     tag_value,
  input  logic [2*QUEUE_DEPTH-1:0]     data_select,
  output logic [BEAT_DATA_BITS-1:0]    data_value,

  // Write completion lane
  output logic                         cpl_valid,
  output logic [HOST_TAG_BITS-1:0]     cpl_tag,
  input  logic                         cpl_credit,

  output logic                         queue_empty
);

  logic [QUEUE_BITS:0]              tail;
  logic [QUEUE_BITS:0]              map_pointer;
  logic [QUEUE_BITS:0]              issue_pointer;
  logic [QUEUE_BITS:0]              head;
  logic [QUEUE_BITS:0]              rewind_pointer;
  logic [QUEUE_BITS-1:0]            rewind_offset;
  logic [QUEUE_DEPTH-1:0]           entry_clock;
  logic [QUEUE_DEPTH-1:0]           entry_write;
  logic [CHANNEL_ADDR_BITS-1:0]     entry_addr [QUEUE_DEPTH];
  logic [HOST_TAG_BITS-1:0]         entry_tag [QUEUE_DEPTH];
  logic [LINE_DATA_BITS-1:0]        entry_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]           entry_counted;
  logic [QUEUE_BITS-1:0]            head_index;
  logic [CHANNEL_ADDR_BITS-1:0]     host_addr;
  logic [HOST_TAG_BITS-1:0]         head_tag;
  logic                             head_issued;
  logic                             head_free;
  logic                             head_completes;
  logic                             cpl_credit_in;
  logic [2:0]                       cpl_credits;
  logic [4:0]                       credits_owed;
  logic                             credit_now;
  logic                             queue_full;

  // Store each request behind its gate. The gate of the entry at the tail is
  // open in every cycle in which the queue is not full, whether a request
  // arrives or not, so that its enable comes from registers only and not from
  // req_valid. The entry at the tail holds no request until the tail moves
  // past it, so a cycle without a request writes only a free entry. When the
  // queue is full the entry at the tail is the head's, and no request can
  // arrive, since credits are returned only after entries are freed.
  assign queue_full = (tail[QUEUE_BITS-1:0] == head[QUEUE_BITS-1:0]) && (tail[QUEUE_BITS] != head[QUEUE_BITS]);

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    wlr_clock_gate u_entry_gate (
      .clk(clk),
      .enable(!queue_full && (tail[QUEUE_BITS-1:0] == QUEUE_BITS'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clock[entry])
    );

    logic                         stored_write;
    logic [CHANNEL_ADDR_BITS-1:0] stored_addr;
    logic [HOST_TAG_BITS-1:0]     stored_tag;
    logic [LINE_DATA_BITS-1:0]    stored_data;

    always_ff @(posedge entry_clock[entry]) begin
      stored_write <= req_write;
      stored_addr <= req_addr;
      stored_tag <= req_tag;
      stored_data <= req_data;
    end

    assign entry_write[entry] = stored_write;
    assign entry_addr[entry] = stored_addr;
    assign entry_tag[entry] = stored_tag;
    assign entry_data[entry] = stored_data;
  end

  // Mark counted writes. A replayed write is then not counted again.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (!reset_n) begin
        entry_counted[entry] <= 1'b0;
      end else if (req_valid && (tail[QUEUE_BITS-1:0] == QUEUE_BITS'(entry))) begin
        entry_counted[entry] <= 1'b0;
      end else if (counted_valid && (counted_index == QUEUE_BITS'(entry))) begin
        entry_counted[entry] <= 1'b1;
      end
    end
  end

  // Offer the oldest unmapped request
  assign host_pending = (map_pointer != tail);
  assign host_index = map_pointer[QUEUE_BITS-1:0];
  assign host_write = entry_write[host_index];
  assign host_counted = entry_counted[host_index];

  always_comb begin
    host_addr = '0;
    tag_value = '0;
    head_tag = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      host_addr = host_addr | ({CHANNEL_ADDR_BITS{host_index == QUEUE_BITS'(entry)}} & entry_addr[entry]);
      tag_value = tag_value | ({HOST_TAG_BITS{tag_index == QUEUE_BITS'(entry)}} & entry_tag[entry]);
      head_tag = head_tag | ({HOST_TAG_BITS{head_index == QUEUE_BITS'(entry)}} & entry_tag[entry]);
    end
  end

  assign host_region = host_addr[CHANNEL_ADDR_BITS-1:OFFSET_BITS];
  assign host_offset = host_addr[OFFSET_BITS-1:0];

  // Read write data by one-hot select

  always_comb begin
    data_value = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      data_value = data_value | ({BEAT_DATA_BITS{data_select[2*entry]}} & entry_data[entry][BEAT_DATA_BITS-1:0]);
      data_value = data_value | ({BEAT_DATA_BITS{data_select[2*entry+1]}} & entry_data[entry][LINE_DATA_BITS-1:BEAT_DATA_BITS]);
    end
  end

  // Rewind the map pointer
  assign rewind_offset = rewind_index - issue_pointer[QUEUE_BITS-1:0];
  assign rewind_pointer = issue_pointer + {1'b0, rewind_offset};

  // Free issued entries in order
  assign head_index = head[QUEUE_BITS-1:0];
  assign head_issued = (head != issue_pointer);
  assign head_completes = head_issued && entry_write[head_index] && (cpl_credits != 3'd0);
  assign head_free = head_issued && (!entry_write[head_index] || (cpl_credits != 3'd0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail <= '0;
      map_pointer <= '0;
      issue_pointer <= '0;
      head <= '0;
    end else begin
      if (req_valid) begin
        tail <= tail + 1'b1;
      end
      if (rewind_valid) begin
        map_pointer <= rewind_pointer;
      end else if (host_taken) begin
        map_pointer <= map_pointer + 1'b1;
      end
      if (issue_done) begin
        issue_pointer <= issue_pointer + 1'b1;
      end
      if (head_free) begin
        head <= head + 1'b1;
      end
    end
  end

  // Send completions
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl_credit_in <= 1'b0;
      cpl_credits <= '0;
      cpl_valid <= 1'b0;
      cpl_tag <= '0;
    end else begin
      cpl_credit_in <= cpl_credit;
      cpl_credits <= cpl_credits + 3'(cpl_credit_in) - 3'(head_completes);
      cpl_valid <= head_completes;
      if (head_completes) begin
        cpl_tag <= head_tag;
      end
    end
  end

  // Return one request credit a cycle
  assign credit_now = (credits_owed != 5'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_owed <= '0;
      req_credit <= 1'b0;
    end else begin
      if (credit_load) begin
        credits_owed <= 5'(QUEUE_DEPTH);
      end else begin
        credits_owed <= credits_owed + 5'(head_free) - 5'(credit_now);
      end
      req_credit <= credit_now;
    end
  end

  assign queue_empty = (head == tail);

endmodule
