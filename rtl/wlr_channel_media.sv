// Channel media interface

module wlr_channel_media
  import wlr_pkg::*;
  import wlr_channel_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          enable,
  input  logic                          credits_start,

  // Edge-8 host request and the pipeline advance
  input  logic                          s8_valid,
  input  logic [QUEUE_BITS-1:0]         s8_index,
  input  logic                          s8_write,
  input  logic [MEDIA_ADDR_BITS-1:0]    s8_media_address,
  output logic                          advance,
  output logic                          issue_done,

  // Tag and write data from the request queue
  output logic [QUEUE_BITS-1:0]         tag_index,
  input  logic [HOST_TAG_BITS-1:0]      tag_value,
  output logic [2*QUEUE_DEPTH-1:0]      data_select,
  input  logic [BEAT_DATA_BITS-1:0]     data_value,

  // Copy commands and source beats
  input  logic                          copy_request,
  input  logic                          copy_write,
  input  logic [ENTRY_BITS-1:0]         copy_entry,
  input  logic [MEDIA_ADDR_BITS-1:0]    copy_address,
  input  logic                          copy_bad,
  output logic                          copy_grant,
  output logic                          copy_second,
  output logic                          copy_beat_valid,
  output logic [ENTRY_BITS-1:0]         copy_beat_entry,
  output logic                          copy_beat_number,
  output logic                          copy_beat_error,

  // Line buffer words for source beats and for host beats that wait for the top
  output logic                          buffer_write_valid,
  output logic                          buffer_write_beat,
  output logic [5:0]                    buffer_write_word,
  output logic [BEAT_DATA_BITS-1:0]     buffer_write_data,
  output logic                          stash_read_start,
  output logic [5:0]                    stash_read_word,
  input  logic [BEAT_DATA_BITS-1:0]     buffer_data_first,
  input  logic [BEAT_DATA_BITS-1:0]     buffer_data_second,

  // Media port
  output logic                          media_cmd_valid,
  output logic [1:0]                    media_cmd_op,
  output logic [MEDIA_ADDR_BITS-1:0]    media_cmd_addr,
  output logic [MEDIA_TAG_BITS-1:0]     media_cmd_tag,
  output logic                          media_cmd_beat,
  output logic [BEAT_DATA_BITS-1:0]     media_cmd_data,
  input  logic                          media_cmd_credit,
  input  logic                          media_rsp_valid,
  input  logic [MEDIA_TAG_BITS-1:0]     media_rsp_tag,
  input  logic                          media_rsp_beat,
  input  logic [BEAT_DATA_BITS-1:0]     media_rsp_data,
  input  logic                          media_rsp_error,
  output logic                          media_rsp_credit,
  input  logic                          media_dead_valid,
  input  logic [MEDIA_ADDR_BITS-1:0]    media_dead_addr,
  output logic                          media_dead_credit,

  // Read response beats to the top
  output logic                          rsp_valid,
  output logic                          rsp_beat,
  output logic [HOST_TAG_BITS-1:0]      rsp_tag,
  output logic [BEAT_DATA_BITS-1:0]     rsp_data,
  output logic                          rsp_error,
  input  logic                          rsp_credit,

  // Dead-line queue
  output logic                          dead_head_valid,
  output logic [MEDIA_ADDR_BITS-1:0]    dead_head_address,
  input  logic                          dead_pop,

  output logic                          media_busy
);

  localparam int TAGS = 1 << MEDIA_TAG_BITS;
  localparam int TAG_GROUPS = TAGS / 8;
  localparam int RESPONSE_CREDITS = 8;
  localparam int STASH_LINES = RESPONSE_CREDITS / 2;
  localparam int DEAD_DEPTH = 4;

  // Line buffer words of waiting lines
  localparam logic [5:0] STASH_BASE = 6'(INFLIGHT_ENTRIES);

  logic                          command_data_clock;
  logic                          response_data_clock;
  logic                          rsp_data_clock;
  logic                          command_credit_in;
  logic [6:0]                    command_credits;
  logic [6:0]                    credits_next;
  logic [6:0]                    credits_kept;
  logic                          one_credit;
  logic [1:0]                    beats_passed;
  logic                          second_beat;
  logic                          second_from_host;
  logic                          second_buffer_busy;
  logic                          issue_second;
  logic                          issue_any;
  logic                          copy_ok;
  logic                          host_ok;
  logic                          issue_copy;
  logic                          issue_host;
  logic                          issue_write;
  logic                          issue_read;
  logic                          s9_valid;
  logic [1:0]                    s9_op;
  logic [MEDIA_ADDR_BITS-1:0]    s9_address;
  logic [MEDIA_TAG_BITS-1:0]     s9_tag;
  logic                          s9_beat;
  logic                          s9_copy;
  logic [TAGS-1:0]               tag_busy;
  logic [TAGS-1:0]               tag_copy;
  logic [HOST_TAG_BITS-1:0]      tag_owner [TAGS];
  logic [TAGS-1:0]               tag_available;
  logic [TAG_GROUPS-1:0]         group_free;
  logic [TAG_GROUPS-1:0]         group_first;
  logic [7:0]                    group_tags;
  logic [7:0]                    tag_first;
  logic                          next_tag_valid;
  logic [TAGS-1:0]               next_tag_select;
  logic [MEDIA_TAG_BITS-1:0]     next_tag;
  logic [TAGS-1:0]               next_tag_choice;
  logic                          response_valid;
  logic [TAGS-1:0]               response_select;
  logic                          response_beat;
  logic [BEAT_DATA_BITS-1:0]     response_data;
  logic                          response_error;
  logic                          response_copy;
  logic [HOST_TAG_BITS-1:0]      response_owner;
  logic                          response_host;
  logic                          top_two_credits;
  logic                          stash_claim;
  logic                          stash_filled_next;
  logic [3:0]                    top_credits_next;
  logic [HOST_TAG_BITS-1:0]      stash_tag [STASH_LINES];
  logic [1:0]                    stash_error [STASH_LINES];
  logic [2:0]                    stash_write_pointer;
  logic [2:0]                    stash_read_pointer;
  logic                          stash_filled;
  logic [1:0]                    drain_slot;
  logic                          drain_first;
  logic                          drain_second;
  logic                          bypass_first;
  logic                          bypass_second;
  logic                          store_second;
  logic                          beat_to_top;
  logic                          rsp_credit_in;
  logic [3:0]                    top_credits;
  logic [3:0]                    response_credits_owed;
  logic                          response_credit_now;
  logic                          dead_in_valid;
  logic [MEDIA_ADDR_BITS-1:0]    dead_in_address;
  logic [MEDIA_ADDR_BITS-1:0]    dead_queue [DEAD_DEPTH];
  logic [2:0]                    dead_write_pointer;
  logic [2:0]                    dead_read_pointer;
  logic [2:0]                    dead_credits_owed;
  logic                          dead_credit_now;

  // Arbitrate at edge 9. The credit checks come from registers to keep the
  // advance shallow.
  assign credits_kept = command_credits + 7'(command_credit_in);
  assign credits_next = credits_kept - 7'(issue_any);

  // A write's beat 0 needs one credit. Its beat 1 then owns the port and goes
  // in the first cycle with a credit, so a media controller that returns a
  // single credit still takes writes.
  // A copy's first write beat reads line buffer 0. It waits while a media beat 0
  // is written there or a waiting host line claims the read.
  assign copy_ok = copy_request && one_credit && (copy_write ? (!(response_valid && !response_beat) && !stash_claim)
                                                             : next_tag_valid);
  assign host_ok = s8_valid && one_credit && (s8_write || next_tag_valid);
  assign issue_copy = !second_beat && copy_ok;
  assign issue_host = !second_beat && !copy_ok && host_ok;
  assign issue_write = (issue_copy && copy_write) || (issue_host && s8_write);
  assign issue_read = (issue_copy && !copy_write) || (issue_host && !s8_write);

  // A copy's beat 1 reads line buffer 1 as it issues. It waits a cycle when a
  // media beat 1 is written there, which a beat 0 written to buffer 0 announces
  // a cycle ahead. Waiting lines do not start while a copy's beat 1 is owed, so
  // the wait is never longer than one cycle.
  assign issue_second = second_beat && one_credit && (second_from_host || !second_buffer_busy);
  assign issue_any = issue_copy || issue_host || issue_second;

  assign advance = !s8_valid || issue_host;
  assign copy_grant = issue_copy;
  assign copy_second = issue_second && !second_from_host;
  assign issue_done = (issue_host && !s8_write) || (issue_second && second_from_host);
  assign tag_index = s8_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_credit_in <= 1'b0;
      command_credits <= '0;
      one_credit <= 1'b0;
      second_beat <= 1'b0;
      second_from_host <= 1'b0;
      second_buffer_busy <= 1'b0;
    end else begin
      command_credit_in <= media_cmd_credit;
      command_credits <= credits_next;

      // Pick the precomputed credit flag
      if (issue_any) begin
        one_credit <= (credits_kept > 7'd1);
      end else begin
        one_credit <= (credits_kept > 7'd0);
      end

      // Keep beat 1 owed until it issues
      if (issue_write) begin
        second_beat <= 1'b1;
        second_from_host <= issue_host;
      end else if (issue_second) begin
        second_beat <= 1'b0;
      end
      second_buffer_busy <= buffer_write_valid && !buffer_write_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s9_valid <= 1'b0;
      s9_op <= OP_READ;
      s9_address <= '0;
      s9_tag <= '0;
      s9_beat <= 1'b0;
      s9_copy <= 1'b0;
      data_select <= '0;
    end else begin
      s9_valid <= issue_copy || issue_host || issue_second;
      if (issue_copy || issue_host) begin
        s9_beat <= 1'b0;
        s9_copy <= issue_copy;
        s9_address <= issue_copy ? copy_address : s8_media_address;
        s9_tag <= issue_read ? next_tag : '0;
        if (issue_read) begin
          s9_op <= OP_READ;
        end else if (issue_copy && copy_bad) begin
          s9_op <= OP_WRITE_BAD;
        end else begin
          s9_op <= OP_WRITE;
        end
      end else if (issue_second) begin
        s9_beat <= 1'b1;
      end

      // Select host write data by beat. The beat-0 select stays while beat 1 waits.
      if (issue_host && s8_write) begin
        data_select <= (2*QUEUE_DEPTH)'(1) << {s8_index, 1'b0};
      end else if (issue_second) begin
        data_select <= data_select << 1;
      end else if (!second_beat) begin
        data_select <= '0;
      end
    end
  end

  // Register the media command

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      media_cmd_valid <= 1'b0;
      media_cmd_op <= OP_READ;
      media_cmd_addr <= '0;
      media_cmd_tag <= '0;
      media_cmd_beat <= 1'b0;
    end else begin
      media_cmd_valid <= s9_valid;
      if (s9_valid) begin
        media_cmd_op <= s9_op;
        media_cmd_addr <= s9_address;
        media_cmd_tag <= s9_tag;
        media_cmd_beat <= s9_beat;
      end
    end
  end

  // Gate the wide data registers
  wlr_clock_gate u_command_data_gate (
    .clk(clk),
    .enable(s9_valid),
    .test_enable(scan_en),
    .gated_clk(command_data_clock)
  );

  wlr_clock_gate u_response_data_gate (
    .clk(clk),
    .enable(media_rsp_valid),
    .test_enable(scan_en),
    .gated_clk(response_data_clock)
  );

  wlr_clock_gate u_rsp_data_gate (
    .clk(clk),
    .enable(beat_to_top),
    .test_enable(scan_en),
    .gated_clk(rsp_data_clock)
  );

  // Take write data from queue or buffers
  always_ff @(posedge command_data_clock) begin
    media_cmd_data <= data_value
                      | ({BEAT_DATA_BITS{s9_copy && !s9_beat}} & buffer_data_first)
                      | ({BEAT_DATA_BITS{s9_copy && s9_beat}} & buffer_data_second);
  end

  function automatic logic [2:0] group_number(input logic [TAG_GROUPS-1:0] one_hot);
    logic [2:0] number;
    number = '0;
    for (int group = 0; group < TAG_GROUPS; group++) begin
      number = number | ({3{one_hot[group]}} & 3'(group));
    end
    return number;
  endfunction

  function automatic logic [2:0] tag_number(input logic [7:0] one_hot);
    logic [2:0] number;
    number = '0;
    for (int tag = 0; tag < 8; tag++) begin
      number = number | ({3{one_hot[tag]}} & 3'(tag));
    end
    return number;
  endfunction

  // Keep a free read tag ready. The tag that may be taken in this cycle is
  // skipped. The search finds the first group of eight with a free tag, then
  // the first free tag in it.
  assign tag_available = ~tag_busy & ~next_tag_select;

  always_comb begin
    for (int group = 0; group < TAG_GROUPS; group++) begin
      group_free[group] = (tag_available[8*group +: 8] != 8'd0);
    end
    group_first = '0;
    for (int group = 0; group < TAG_GROUPS; group++) begin
      group_first[group] = group_free[group] && ((group_free & ((TAG_GROUPS'(1) << group) - TAG_GROUPS'(1))) == '0);
    end
    group_tags = '0;
    for (int group = 0; group < TAG_GROUPS; group++) begin
      group_tags = group_tags | ({8{group_first[group]}} & tag_available[8*group +: 8]);
    end
    for (int tag = 0; tag < 8; tag++) begin
      tag_first[tag] = group_tags[tag] && ((group_tags & ((8'd1 << tag) - 8'd1)) == 8'd0);
    end
    next_tag_choice = '0;
    for (int group = 0; group < TAG_GROUPS; group++) begin
      next_tag_choice = next_tag_choice | ({TAGS{group_first[group]}} & (TAGS'(tag_first) << (8 * group)));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_tag_valid <= 1'b0;
      next_tag_select <= '0;
      next_tag <= '0;
    end else begin
      next_tag_valid <= (group_free != '0);
      next_tag_select <= next_tag_choice;
      next_tag <= {group_number(group_first), tag_number(tag_first)};
    end
  end

  // Record each read's owner
  always_ff @(posedge clk) begin
    for (int tag = 0; tag < TAGS; tag++) begin
      if (!reset_n) begin
        tag_busy[tag] <= 1'b0;
        tag_copy[tag] <= 1'b0;
      end else if (issue_read && next_tag_select[tag]) begin
        tag_busy[tag] <= 1'b1;
        tag_copy[tag] <= issue_copy;
      end else if (response_valid && response_beat && response_select[tag]) begin
        tag_busy[tag] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < TAGS; tag++) begin
      if (issue_read && next_tag_select[tag]) begin
        tag_owner[tag] <= issue_copy ? HOST_TAG_BITS'(copy_entry) : tag_value;
      end
    end
  end

  // Register response beats. The tag is decoded at the port, which keeps the
  // table lookup off the line buffer write path.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
      response_select <= '0;
      response_beat <= 1'b0;
      response_error <= 1'b0;
    end else begin
      response_valid <= media_rsp_valid;
      response_select <= TAGS'(1) << media_rsp_tag;
      response_beat <= media_rsp_beat;
      response_error <= media_rsp_error;
    end
  end

  always_ff @(posedge response_data_clock) begin
    response_data <= media_rsp_data;
  end

  always_comb begin
    response_copy = 1'b0;
    response_owner = '0;
    for (int tag = 0; tag < TAGS; tag++) begin
      response_copy = response_copy | (response_select[tag] && tag_copy[tag]);
      response_owner = response_owner | ({HOST_TAG_BITS{response_select[tag]}} & tag_owner[tag]);
    end
  end
  assign response_host = response_valid && !response_copy;

  assign copy_beat_valid = response_valid && response_copy;
  assign copy_beat_entry = ENTRY_BITS'(response_owner);
  assign copy_beat_number = response_beat;
  assign copy_beat_error = response_error;

  // Pass host beats straight on. A beat 0 passes when no line waits and the
  // top has credits for both beats, and its beat 1 follows on the next cycle.
  assign bypass_first = response_host && !response_beat && !stash_filled && !drain_first && !drain_second
                        && top_two_credits;

  // Write other beats to the line buffers. A waiting line claims the next
  // cycle's buffer read a cycle ahead, so that a copy's write leaves it free. It
  // starts there unless a beat 0 is written in that cycle or a copy's beat 1 is
  // owed.
  assign buffer_write_valid = response_valid && (response_copy || !(bypass_first || bypass_second));
  assign buffer_write_beat = response_beat;
  assign buffer_write_word = response_copy ? 6'(response_owner) : STASH_BASE + 6'(stash_write_pointer[1:0]);
  assign buffer_write_data = response_data;
  assign stash_read_start = stash_claim && !drain_first && !(response_valid && !response_beat)
                            && !(second_beat && !second_from_host);
  assign stash_filled_next = ((stash_write_pointer + 3'(store_second)) != (stash_read_pointer + 3'(stash_read_start)));
  assign top_credits_next = top_credits + 4'(rsp_credit_in) - ((bypass_first || stash_read_start) ? 4'd2 : 4'd0);
  assign stash_read_word = STASH_BASE + 6'(stash_read_pointer[1:0]);
  assign beat_to_top = bypass_first || bypass_second || drain_first || drain_second;

  always_ff @(posedge clk) begin
    if (response_host && !bypass_first && !bypass_second && !response_beat) begin
      stash_tag[stash_write_pointer[1:0]] <= response_owner;
      stash_error[stash_write_pointer[1:0]][0] <= response_error;
    end
    if (response_host && !bypass_first && !bypass_second && response_beat) begin
      stash_error[stash_write_pointer[1:0]][1] <= response_error;
    end
    if (stash_read_start) begin
      drain_slot <= stash_read_pointer[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stash_write_pointer <= '0;
      stash_read_pointer <= '0;
      stash_filled <= 1'b0;
      stash_claim <= 1'b0;
      drain_first <= 1'b0;
      drain_second <= 1'b0;
      bypass_second <= 1'b0;
      store_second <= 1'b0;
      rsp_credit_in <= 1'b0;
      top_credits <= '0;
      top_two_credits <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_beat <= 1'b0;
      rsp_tag <= '0;
      rsp_error <= 1'b0;
    end else begin
      bypass_second <= bypass_first;
      store_second <= response_host && !response_beat && !bypass_first;
      if (store_second) begin
        stash_write_pointer <= stash_write_pointer + 1'b1;
      end
      if (stash_read_start) begin
        stash_read_pointer <= stash_read_pointer + 1'b1;
      end
      stash_filled <= stash_filled_next;
      stash_claim <= stash_filled_next && (top_credits_next > 4'd1) && !stash_read_start;
      drain_first <= stash_read_start;
      drain_second <= drain_first;
      rsp_credit_in <= rsp_credit;
      top_credits <= top_credits_next;
      top_two_credits <= (top_credits_next > 4'd1);
      rsp_valid <= beat_to_top;
      if (bypass_first || bypass_second) begin
        rsp_beat <= response_beat;
        rsp_tag <= response_owner;
        rsp_error <= response_error;
      end else if (drain_first || drain_second) begin
        rsp_beat <= drain_second;
        rsp_tag <= stash_tag[drain_slot];
        rsp_error <= stash_error[drain_slot][drain_second];
      end
    end
  end

  always_ff @(posedge rsp_data_clock) begin
    rsp_data <= ({BEAT_DATA_BITS{bypass_first || bypass_second}} & response_data)
                | ({BEAT_DATA_BITS{drain_first}} & buffer_data_first)
                | ({BEAT_DATA_BITS{drain_second}} & buffer_data_second);
  end

  // Return response credits
  assign response_credit_now = (response_credits_owed != 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_credits_owed <= '0;
      beats_passed <= '0;
      media_rsp_credit <= 1'b0;
    end else begin
      beats_passed <= 2'(copy_beat_valid) + 2'(beat_to_top);
      if (credits_start) begin
        response_credits_owed <= 4'(RESPONSE_CREDITS);
      end else begin
        response_credits_owed <= response_credits_owed + 4'(beats_passed) - 4'(response_credit_now);
      end
      media_rsp_credit <= response_credit_now;
    end
  end

  // Queue dead-line reports. Their credits return only while the unit is enabled.
  assign dead_head_valid = (dead_write_pointer != dead_read_pointer);
  assign dead_head_address = dead_queue[dead_read_pointer[1:0]];
  assign dead_credit_now = enable && (dead_credits_owed != 3'd0);

  always_ff @(posedge clk) begin
    if (dead_in_valid) begin
      dead_queue[dead_write_pointer[1:0]] <= dead_in_address;
    end
    dead_in_address <= media_dead_addr;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dead_in_valid <= 1'b0;
      dead_write_pointer <= '0;
      dead_read_pointer <= '0;
      dead_credits_owed <= '0;
      media_dead_credit <= 1'b0;
    end else begin
      dead_in_valid <= media_dead_valid;
      if (dead_in_valid) begin
        dead_write_pointer <= dead_write_pointer + 1'b1;
      end
      if (dead_pop) begin
        dead_read_pointer <= dead_read_pointer + 1'b1;
      end
      if (credits_start) begin
        dead_credits_owed <= 3'(DEAD_DEPTH);
      end else begin
        dead_credits_owed <= dead_credits_owed + 3'(dead_pop) - 3'(dead_credit_now);
      end
      media_dead_credit <= dead_credit_now;
    end
  end

  assign media_busy = s9_valid || second_beat || (tag_busy != '0) || stash_filled || store_second
                      || drain_first || drain_second || bypass_second || response_valid;

endmodule
