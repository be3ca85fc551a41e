// Etawah-WLR media channel model

`timescale 1ns / 1ps

module wlr_tb_media
  import wlr_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic [27:0]  cmd_addr,
  input  logic [5:0]   cmd_tag,
  input  logic         cmd_beat,
  input  logic [255:0] cmd_data,
  output logic         cmd_credit,

  output logic         rsp_valid,
  output logic [5:0]   rsp_tag,
  output logic         rsp_beat,
  output logic [255:0] rsp_data,
  output logic         rsp_error,
  input  logic         rsp_credit,

  output logic         dead_valid,
  output logic [27:0]  dead_addr,
  input  logic         dead_credit
);

  localparam int COPY_SLOTS = 32;

  // Credits on each side
  int unit_command_credits;
  int credits_to_return;
  longint credit_return_due [$];
  int response_credits;
  int dead_credits;
  int dead_credits_initial;
  longint cycles_since_reset;
  int dead_wait;
  int credit_wait;
  int reset_edges = 0;
  logic [31:0] idle_pattern = '0;

  // Reads in flight, by media tag
  bit read_busy [64];
  longint read_ready [64];
  longint read_order [64];
  logic [511:0] read_line [64];
  logic [27:0] read_address [64];
  logic [1:0] read_error_beats [64];
  bit read_is_copy [64];
  int read_host_tag [64];
  int reads_outstanding;
  longint read_sequence;
  bit sending;
  logic [5:0] sending_tag;

  // Write beat 0 waiting for its beat 1
  bit write_open;
  logic [27:0] write_address;
  logic [1:0] write_op;
  logic [255:0] write_beat0;
  bit write_is_copy;
  int write_copy;
  int write_host_tag;
  logic [511:0] write_expected;

  // Copies from source read to last beat
  bit copy_used [COPY_SLOTS];
  bit copy_speculative [COPY_SLOTS];
  logic [5:0] copy_tag [COPY_SLOTS];
  logic [27:0] copy_source [COPY_SLOTS];
  bit copy_returned [COPY_SLOTS];
  bit copy_bad [COPY_SLOTS];
  logic [511:0] copy_line [COPY_SLOTS];
  int copy_region [COPY_SLOTS];
  bit copy_retire [COPY_SLOTS];
  logic [26:0] copy_retire_slot [COPY_SLOTS];
  host_request_t copy_host_request [COPY_SLOTS];

  function automatic string describe(logic [1:0] op, logic [27:0] address, logic beat);
    return $sformatf("op %0d addr %07h beat %0d", op, address, beat);
  endfunction

  function automatic void clear_state();
    unit_command_credits = 0;
    credits_to_return = command_credits[CHANNEL];
    credit_return_due.delete();
    response_credits = 0;
    dead_credits = 0;
    dead_credits_initial = 0;
    cycles_since_reset = 0;
    dead_wait = 0;
    credit_wait = 0;
    reads_outstanding = 0;
    read_sequence = 0;
    sending = 1'b0;
    write_open = 1'b0;
    for (int t = 0; t < 64; t++) begin
      if (read_busy[t]) reads_at_line[{2'(CHANNEL), read_address[t]}]--;
      read_busy[t] = 1'b0;
    end
    for (int i = 0; i < COPY_SLOTS; i++) copy_used[i] = 1'b0;
    copies_active[CHANNEL] = 0;
    channel_order[CHANNEL].delete();
    first_response_credit[CHANNEL] = -1;
    first_command_credit_edge[CHANNEL] = -1;
  endfunction

  initial clear_state();

  // Find a free copy record
  function automatic int copy_allocate();
    for (int i = 0; i < COPY_SLOTS; i++) begin
      if (!copy_used[i]) return i;
    end
    fail($sformatf("ch%0d: more than %0d copies in flight", CHANNEL, COPY_SLOTS));
    return 0;
  endfunction

  function automatic int count_copies();
    int total = 0;
    for (int i = 0; i < COPY_SLOTS; i++) begin
      if (copy_used[i] && !copy_speculative[i]) total++;
    end
    return total;
  endfunction

  // Keep host commands off copied lines
  function automatic void check_not_under_copy(logic [27:0] address, string what);
    for (int i = 0; i < COPY_SLOTS; i++) begin
      if (copy_used[i] && !copy_speculative[i]) begin
        if (copy_source[i] == address) begin
          fail($sformatf("ch%0d: host %s to %07h while it is the source of a copy", CHANNEL, what, address));
        end
        if (copy_region[i] >= 0 && translate_slot(CHANNEL, move_destination(CHANNEL, copy_region[i])) == address) begin
          fail($sformatf("ch%0d: host %s to %07h while it is the destination of a move", CHANNEL, what, address));
        end
      end
    end
  endfunction

  // Match a read to a due copy
  function automatic bit copy_candidates(logic [27:0] address, output int region, output bit retire,
                                         output logic [26:0] retire_slot);
    region = -1;
    retire = 1'b0;
    retire_slot = '0;
    for (int r = 0; r < REGIONS; r++) begin
      if (moves_due[CHANNEL][r] > 0 && !move_active[CHANNEL][r]
          && translate_slot(CHANNEL, move_source(CHANNEL, r)) == address) begin
        region = r;
      end
    end
    foreach (retire_pending[CHANNEL][i]) begin
      if (!retire && translate_slot(CHANNEL, retire_pending[CHANNEL][i]) == address) begin
        retire = 1'b1;
        retire_slot = retire_pending[CHANNEL][i];
        for (int k = 0; k < COPY_SLOTS; k++) begin
          if (copy_used[k] && !copy_speculative[k] && copy_retire[k] && copy_retire_slot[k] == retire_slot) begin
            retire = 1'b0;
          end
        end
      end
    end
    return (region >= 0) || retire;
  endfunction

  function automatic void start_copy(int index, logic [5:0] tag, logic [27:0] address, int region,
                                     bit retire, logic [26:0] retire_slot, bit speculative);
    copy_used[index] = 1'b1;
    copy_speculative[index] = speculative;
    copy_tag[index] = tag;
    copy_source[index] = address;
    copy_returned[index] = 1'b0;
    copy_bad[index] = read_error_beats[tag] != 0;
    copy_line[index] = read_line[tag];
    copy_region[index] = region;
    copy_retire[index] = retire;
    copy_retire_slot[index] = retire_slot;
    if (!speculative && region >= 0) move_active[CHANNEL][region] = 1'b1;
    if (!speculative) copy_read_cycle[CHANNEL] = cycle;
  endfunction

  // Drop superseded speculative copies
  function automatic void drop_speculative(logic [27:0] address);
    for (int i = 0; i < COPY_SLOTS; i++) begin
      if (copy_used[i] && copy_speculative[i] && copy_source[i] == address) copy_used[i] = 1'b0;
    end
  endfunction

  function automatic void take_read(logic [5:0] tag, logic [27:0] address);
    logic [1:0] beats;
    if (cmd_beat != 1'b0) fail($sformatf("ch%0d: read with beat 1", CHANNEL));
    if (read_busy[tag]) fail($sformatf("ch%0d: read tag %0d reused while outstanding", CHANNEL, tag));
    if (reads_outstanding >= MAX_READS) fail($sformatf("ch%0d: more than %0d reads outstanding", CHANNEL, MAX_READS));
    beats = media_peek_bad(CHANNEL, address) ? 2'b11 : 2'b00;
    if (error_inject_valid[CHANNEL] && error_inject_address[CHANNEL] == address) begin
      beats = beats | error_inject_beats[CHANNEL];
      error_inject_valid[CHANNEL] = 1'b0;
    end
    read_busy[tag] = 1'b1;
    read_line[tag] = media_peek(CHANNEL, address);
    read_address[tag] = address;
    read_error_beats[tag] = beats;
    read_ready[tag] = cycle + random_range(read_latency_min[CHANNEL], read_latency_max[CHANNEL]);
    read_order[tag] = read_sequence++;
    read_is_copy[tag] = 1'b0;
    read_host_tag[tag] = -1;
    reads_outstanding++;
    reads_at_line[{2'(CHANNEL), address}]++;
  endfunction

  function automatic void host_read_served(host_request_t request, logic [5:0] tag);
    read_served[request.tag] = 1'b1;
    read_error[request.tag] = read_error_beats[tag] != 0;
    read_data[request.tag] = read_line[tag];
    read_host_tag[tag] = request.tag;
  endfunction

  function automatic void command_read();
    host_request_t head;
    bit head_read;
    logic [27:0] expected;
    int region;
    bit retire;
    logic [26:0] retire_slot;
    bit candidate;
    take_read(cmd_tag, cmd_addr);
    head_read = 1'b0;
    if (channel_order[CHANNEL].size() > 0) begin
      head = channel_order[CHANNEL][0];
      if (!head.write) begin
        expected = local_media(CHANNEL, head.local_address);
        head_read = expected == cmd_addr;
      end
    end
    candidate = copy_candidates(cmd_addr, region, retire, retire_slot);
    if (head_read) begin
      check_not_under_copy(cmd_addr, "read");
      void'(channel_order[CHANNEL].pop_front());
      host_read_served(head, cmd_tag);
      if (candidate) begin
        // Keep a speculative copy record
        // A host read and a due copy can name one line, and either may be issued first.
        int index = copy_allocate();
        start_copy(index, cmd_tag, cmd_addr, region, retire, retire_slot, 1'b1);
        copy_host_request[index] = head;
      end
    end else if (candidate) begin
      int index;
      drop_speculative(cmd_addr);
      index = copy_allocate();
      start_copy(index, cmd_tag, cmd_addr, region, retire, retire_slot, 1'b0);
      read_is_copy[cmd_tag] = 1'b1;
      if (verbose) note($sformatf("ch%0d: copy read %07h (region %0d, retire %0d)", CHANNEL, cmd_addr, region, retire));
    end else begin
      if (channel_order[CHANNEL].size() > 0) begin
        fail($sformatf("ch%0d: unexpected read %07h; next host request is %s of %07h mapped to %07h",
                       CHANNEL, cmd_addr, head.write ? "write" : "read", head.host_address,
                       local_media(CHANNEL, head.local_address)));
      end else begin
        fail($sformatf("ch%0d: unexpected read %07h with no host request waiting and no copy due", CHANNEL, cmd_addr));
      end
    end
  endfunction

  // Match a write to its copy
  function automatic int match_copy_write(logic [1:0] op, logic [27:0] address, logic [255:0] data);
    for (int i = 0; i < COPY_SLOTS; i++) begin
      if (copy_used[i] && copy_line[i][255:0] == data) begin
        if (copy_region[i] >= 0 && translate_slot(CHANNEL, move_destination(CHANNEL, copy_region[i])) == address) begin
          return i;
        end
        if (copy_retire[i] && address[27:26] == AREA_SPARE) return i;
      end
    end
    return -1;
  endfunction

  function automatic void command_write_first();
    host_request_t head;
    bit head_write;
    logic [27:0] expected;
    int index;
    if (cmd_beat != 1'b0) fail($sformatf("ch%0d: write beat 1 without beat 0 (%s)", CHANNEL, describe(cmd_op, cmd_addr, cmd_beat)));
    if (cmd_tag != 0) fail($sformatf("ch%0d: write with tag %0d", CHANNEL, cmd_tag));
    head_write = 1'b0;
    if (channel_order[CHANNEL].size() > 0) begin
      head = channel_order[CHANNEL][0];
      if (head.write) begin
        expected = local_media(CHANNEL, head.local_address);
        head_write = cmd_op == OP_WRITE && expected == cmd_addr && cmd_data == head.data[255:0];
      end
    end
    write_open = 1'b1;
    write_address = cmd_addr;
    write_op = cmd_op;
    write_beat0 = cmd_data;
    if (head_write) begin
      check_not_under_copy(cmd_addr, "write");
      void'(channel_order[CHANNEL].pop_front());
      write_is_copy = 1'b0;
      write_host_tag = head.tag;
      write_expected = head.data;
      write_address_issued[head.tag] = cmd_addr;
      write_issue_cycle[head.tag] = cycle;
      return;
    end
    index = match_copy_write(cmd_op, cmd_addr, cmd_data);
    if (index >= 0) begin
      if (copy_speculative[index]) begin
        // Put the host read back
        // The unit issued the copy first, so the host read that matched is still to come.
        channel_order[CHANNEL].push_front(copy_host_request[index]);
        read_served[copy_host_request[index].tag] = 1'b0;
        read_is_copy[copy_tag[index]] = 1'b1;
        read_host_tag[copy_tag[index]] = -1;
        copy_speculative[index] = 1'b0;
        if (copy_region[index] >= 0) move_active[CHANNEL][copy_region[index]] = 1'b1;
        copy_returned[index] = !read_busy[copy_tag[index]];
      end
      if (!copy_returned[index]) fail($sformatf("ch%0d: copy write to %07h before its source read returned", CHANNEL, cmd_addr));
      if (cmd_op != (copy_bad[index] ? OP_WRITE_BAD : OP_WRITE)) begin
        fail($sformatf("ch%0d: copy of %07h to %07h with op %0d, source read error %0d",
                       CHANNEL, copy_source[index], cmd_addr, cmd_op, copy_bad[index]));
      end
      write_is_copy = 1'b1;
      write_copy = index;
      write_expected = copy_line[index];
      return;
    end
    write_is_copy = 1'b0;
    write_host_tag = -1;
    write_expected = '0;
    if (channel_order[CHANNEL].size() > 0) begin
      fail($sformatf("ch%0d: unexpected write %s data %08h; next host request is %s of %07h mapped to %07h data %08h",
                     CHANNEL, describe(cmd_op, cmd_addr, cmd_beat), cmd_data[31:0], head.write ? "write" : "read",
                     head.host_address, local_media(CHANNEL, head.local_address), head.data[31:0]));
    end else begin
      fail($sformatf("ch%0d: unexpected write %s with no host request waiting and no copy", CHANNEL,
                     describe(cmd_op, cmd_addr, cmd_beat)));
    end
  endfunction

  function automatic void commit_copy(int index, logic [27:0] destination);
    int region;
    region = copy_region[index];
    if (region >= 0 && translate_slot(CHANNEL, move_destination(CHANNEL, region)) == destination) begin
      if (verbose) note($sformatf("ch%0d: move of region %0d committed, gap %0d", CHANNEL, region, region_gap[CHANNEL][region]));
      apply_move(CHANNEL, region);
      moves_due[CHANNEL][region]--;
      moves_done[CHANNEL][region]++;
      moves_total[CHANNEL]++;
      move_active[CHANNEL][region] = 1'b0;
    end else begin
      int position;
      logic [26:0] slot;
      slot = copy_retire_slot[index];
      position = -1;
      foreach (free_ids[i]) begin
        if (position < 0 && free_ids[i] == int'(destination[10:0])) position = i;
      end
      if (position < 0 || position >= retirements_outstanding()) begin
        fail($sformatf("ch%0d: retirement of slot %07h to spare %0d, not among the next %0d free IDs",
                       CHANNEL, slot, destination[10:0], retirements_outstanding()));
      end else begin
        free_ids.delete(position);
      end
      spare_map[{2'(CHANNEL), slot}] = destination[10:0];
      foreach (retire_pending[CHANNEL][i]) begin
        if (retire_pending[CHANNEL][i] == slot) begin
          logic [9:0] place = retire_place[CHANNEL][i];
          table_word[CHANNEL][place[9:8]][place[7:0]] = spare_entry(slot, destination[10:0]);
          retire_pending[CHANNEL].delete(i);
          retire_place[CHANNEL].delete(i);
          break;
        end
      end
      log_expected.push_back({2'(CHANNEL), OUTCOME_RETIRED, slot});
      retirements_done[CHANNEL]++;
      if (region >= 0) move_active[CHANNEL][region] = 1'b0;
      if (verbose) note($sformatf("ch%0d: slot %07h retired to spare %0d", CHANNEL, slot, destination[10:0]));
    end
    if (copy_bad[index]) bad_copies[CHANNEL]++;
    commit_cycle[CHANNEL] = cycle;
    copy_used[index] = 1'b0;

    // Drop speculative records of the same copy
    for (int i = 0; i < COPY_SLOTS; i++) begin
      if (copy_used[i] && copy_speculative[i]
          && ((region >= 0 && copy_region[i] == region)
              || (copy_retire[index] && copy_retire[i] && copy_retire_slot[i] == copy_retire_slot[index]))) begin
        copy_used[i] = 1'b0;
      end
    end
  endfunction

  function automatic void command_write_second();
    logic [511:0] line;
    bit [29:0] key;
    write_open = 1'b0;
    if (cmd_op == OP_READ || cmd_beat != 1'b1 || cmd_op != write_op || cmd_addr != write_address) begin
      fail($sformatf("ch%0d: write beat 0 to %07h op %0d followed by %s", CHANNEL, write_address, write_op,
                     describe(cmd_op, cmd_addr, cmd_beat)));
      return;
    end
    if (cmd_tag != 0) fail($sformatf("ch%0d: write with tag %0d", CHANNEL, cmd_tag));
    line = {cmd_data, write_beat0};
    if (line != write_expected && (write_is_copy || write_host_tag >= 0)) begin
      fail($sformatf("ch%0d: write data of %07h beat 1 %08h, expected %08h", CHANNEL, cmd_addr, cmd_data[31:0],
                     write_expected[287:256]));
    end
    key = {2'(CHANNEL), cmd_addr};
    media_line[key] = line;
    media_bad[key] = cmd_op == OP_WRITE_BAD;
    if (write_is_copy) begin
      commit_copy(write_copy, cmd_addr);
    end else if (write_host_tag >= 0) begin
      write_issued[write_host_tag] = 1'b1;
    end
  endfunction

  function automatic void take_command();
    if (verbose) note($sformatf("ch%0d: command %s tag %0d data %08h", CHANNEL, describe(cmd_op, cmd_addr, cmd_beat), cmd_tag,
                                cmd_data[31:0]));
    if (unit_command_credits <= 0) begin
      fail($sformatf("ch%0d: command without a credit (%s)", CHANNEL, describe(cmd_op, cmd_addr, cmd_beat)));
    end else begin
      unit_command_credits--;
    end
    // Return a prompt credit in the next cycle
    // A credit due on this edge is driven at once below, so the unit sees it one cycle after the command.
    credit_return_due.push_back(command_credit_prompt[CHANNEL] ? cycle : cycle + random_range(1, 3));
    if (first_command_cycle[CHANNEL] < 0) first_command_cycle[CHANNEL] = cycle;
    if (!media_address_valid(cmd_addr)) fail($sformatf("ch%0d: media address %07h outside every area", CHANNEL, cmd_addr));
    if (cmd_op == 2'd3) begin
      fail($sformatf("ch%0d: command with op 3", CHANNEL));
      return;
    end
    if (write_open) begin
      command_write_second();
    end else if (cmd_op == OP_READ) begin
      command_read();
    end else begin
      command_write_first();
    end
  endfunction

  // Pick the oldest ready read
  function automatic int next_response();
    int best = -1;
    for (int t = 0; t < 64; t++) begin
      if (read_busy[t] && read_ready[t] <= cycle && !read_hold_all[CHANNEL]
          && !(read_hold_valid[CHANNEL] && read_hold_address[CHANNEL] == read_address[t])
          && !read_hold_line.exists({2'(CHANNEL), read_address[t]})) begin
        if (best < 0 || read_ready[t] < read_ready[best]
            || (read_ready[t] == read_ready[best] && read_order[t] < read_order[best])) begin
          best = t;
        end
      end
    end
    return best;
  endfunction

  function automatic void finish_read(logic [5:0] tag);
    read_busy[tag] = 1'b0;
    reads_outstanding--;
    reads_at_line[{2'(CHANNEL), read_address[tag]}]--;
    for (int i = 0; i < COPY_SLOTS; i++) begin
      if (copy_used[i] && copy_tag[i] == tag) copy_returned[i] = 1'b1;
    end
  endfunction

  // Media side of the port
  // Fields without a beat or a report carry a changing pattern, which the unit must ignore. The tag steps
  // through every value in 64 cycles.
  always @(posedge clk) begin
    idle_pattern = idle_pattern + 1;
    cmd_credit <= 1'b0;
    rsp_valid <= 1'b0;
    rsp_tag <= idle_pattern[5:0];
    rsp_beat <= idle_pattern[6];
    rsp_data <= {8{idle_pattern * 32'h9E3779B9}};
    rsp_error <= idle_pattern[7];
    dead_valid <= 1'b0;
    dead_addr <= 28'(idle_pattern * 32'h85EBCA6B);
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > reset_grace && (rsp_credit || dead_credit || cmd_valid)) begin
        fail($sformatf("ch%0d: command or credit during reset", CHANNEL));
      end
      clear_state();
    end else begin
      reset_edges = 0;
      cycles_since_reset++;

      // Count credits returned by the unit
      if (rsp_credit) begin
        if (first_response_credit[CHANNEL] < 0) first_response_credit[CHANNEL] = cycle;
        if (cycles_since_reset <= INIT_CYCLES) fail($sformatf("ch%0d: response credit during initialization", CHANNEL));
        response_credits++;
        if (response_credits > RSP_CREDITS) fail($sformatf("ch%0d: more than %0d response credits", CHANNEL, RSP_CREDITS));
      end
      if (dead_credit) begin
        if (cycles_since_reset <= INIT_CYCLES) fail($sformatf("ch%0d: dead-line credit during initialization", CHANNEL));
        if (dead_credits_initial < DEAD_CREDITS) begin
          dead_credits_initial++;
        end else if (dead_credit_forbidden) begin
          fail($sformatf("ch%0d: dead-line credit returned while the unit is disabled", CHANNEL));
        end
        dead_credits++;
        if (dead_credits > DEAD_CREDITS) fail($sformatf("ch%0d: more than %0d dead-line credits", CHANNEL, DEAD_CREDITS));
      end

      // Execute a command
      if (cmd_valid) take_command();

      // Return command credits
      // A spacing leaves that many cycles without a credit after each one returned. A credit driven on edge
      // cycles_since_reset after rst_n rose is sampled by the unit on the next edge, so the first is driven one
      // edge before command_credit_edge, the first edge at which the unit takes credits. While credits are held,
      // command_credit_pass still lets that many through.
      if (credit_wait > 0) begin
        credit_wait--;
      end else if ((!command_credit_hold[CHANNEL] || command_credit_pass[CHANNEL] > 0)
                   && cycles_since_reset + 1 >= command_credit_edge) begin
        bit returned;
        returned = 1'b0;
        if (credits_to_return > 0) begin
          credits_to_return--;
          returned = 1'b1;
        end else if (credit_return_due.size() > 0 && credit_return_due[0] <= cycle) begin
          void'(credit_return_due.pop_front());
          returned = 1'b1;
        end
        if (returned) begin
          if (command_credit_hold[CHANNEL]) command_credit_pass[CHANNEL]--;
          unit_command_credits++;
          cmd_credit <= 1'b1;
          credit_wait = command_credit_spacing[CHANNEL];
          if (first_command_credit_edge[CHANNEL] < 0) first_command_credit_edge[CHANNEL] = int'(cycles_since_reset) + 1;
        end
      end

      // Send read data, both beats back to back
      if (sending) begin
        rsp_valid <= 1'b1;
        rsp_tag <= sending_tag;
        rsp_beat <= 1'b1;
        rsp_data <= read_line[sending_tag][511:256];
        rsp_error <= read_error_beats[sending_tag][1];
        response_credits--;
        sending = 1'b0;
        finish_read(sending_tag);
      end else if (response_credits >= 2) begin
        int tag;
        tag = next_response();
        if (tag >= 0) begin
          rsp_valid <= 1'b1;
          rsp_tag <= 6'(tag);
          rsp_beat <= 1'b0;
          rsp_data <= read_line[tag][255:0];
          rsp_error <= read_error_beats[tag][0];
          if (read_host_tag[tag] >= 0) read_return_cycle[read_host_tag[tag]] = cycle;
          response_credits--;
          sending = 1'b1;
          sending_tag = 6'(tag);
        end
      end

      // Report dead lines that the test queued
      if (dead_wait > 0) dead_wait--;
      if (dead_queue[CHANNEL].size() > 0 && dead_credits > 0 && dead_wait == 0) begin
        dead_valid <= 1'b1;
        dead_addr <= dead_queue[CHANNEL][0];
        expect_report(dead_queue[CHANNEL].pop_front());
        dead_credits--;
        dead_wait = dead_spacing[CHANNEL];
      end

      // Measure move occupancy
      copies_active[CHANNEL] = count_copies();
      if (copies_active[CHANNEL] > 0) move_busy_cycles[CHANNEL]++;
    end

    // Publish port state
    held_command_credits[CHANNEL] = unit_command_credits;
    held_response_credits[CHANNEL] = response_credits;
    held_dead_credits[CHANNEL] = dead_credits;
    reads_in_flight[CHANNEL] = reads_outstanding;
    write_half_done[CHANNEL] = write_open;
  end

  // Predict the outcome of a report
  // A report that names no line (area 3, a gap line beyond the last region or a spare line beyond the pool) is
  // dropped like a report of a retired slot.
  function automatic void expect_report(logic [27:0] address);
    logic [26:0] slot;
    logic [9:0] place;
    bit busy;
    if (address[27:26] == 2'd3 || (address[27:26] == AREA_GAP && address[25:0] >= REGIONS)
        || (address[27:26] == AREA_SPARE && address[25:0] >= SPARE_LINES)) begin
      dropped_expected[CHANNEL]++;
      return;
    end
    if (address[27:26] == AREA_SPARE) begin
      log_expected.push_back({2'(CHANNEL), OUTCOME_SPARE_DEAD, 16'b0, address[10:0]});
      return;
    end
    slot = media_slot(address);
    busy = spare_map.exists({2'(CHANNEL), slot});
    foreach (retire_pending[CHANNEL][i]) begin
      if (retire_pending[CHANNEL][i] == slot) busy = 1'b1;
    end
    if (busy) begin
      dropped_expected[CHANNEL]++;
    end else if (!table_reserve(CHANNEL, slot, place)) begin
      installs_refused[CHANNEL]++;
      log_expected.push_back({2'(CHANNEL), OUTCOME_REFUSED, slot});
    end else if (free_ids.size() <= retirements_outstanding()) begin
      log_expected.push_back({2'(CHANNEL), OUTCOME_POOL_EMPTY, slot});
    end else begin
      retire_pending[CHANNEL].push_back(slot);
      retire_place[CHANNEL].push_back(place);
    end
  endfunction

endmodule
