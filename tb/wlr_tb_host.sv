// Etawah-WLR host port driver and scoreboard

`timescale 1ns / 1ps

module wlr_tb_host
  import wlr_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         host_req_valid,
  input  logic         host_req_ready,
  output logic         host_req_write,
  output logic [27:0]  host_req_addr,
  output logic [7:0]   host_req_tag,
  output logic [511:0] host_req_data,

  input  logic         host_rsp_valid,
  output logic         host_rsp_ready,
  input  logic [7:0]   host_rsp_tag,
  input  logic [511:0] host_rsp_data,
  input  logic         host_rsp_error,

  input  logic [1:0]   host_cpl_valid,
  output logic         host_cpl_ready,
  input  logic [15:0]  host_cpl_tag
);

  // Request being offered
  queued_request_t offer;
  int offer_wait = 0;

  // Tags in use
  bit tag_busy [256];
  bit tag_reserved [256];
  bit tag_write [256];
  logic [27:0] tag_address [256];
  logic [511:0] tag_expected [256];
  longint tag_accepted [256];
  int tag_id [256];
  int next_tag = 0;
  int reset_edges = 0;
  bit cpl_stalled = 1'b0;
  int cpl_phase_left = 0;

  initial begin
    host_req_valid = 1'b0;
    host_req_write = 1'b0;
    host_req_addr = '0;
    host_req_tag = '0;
    host_req_data = '0;
    host_rsp_ready = 1'b1;
    host_cpl_ready = 1'b1;
    for (int t = 0; t < 256; t++) begin
      tag_busy[t] = 1'b0;
      tag_reserved[t] = 1'b0;
    end
  end

  function automatic int free_tag();
    for (int i = 0; i < 256; i++) begin
      int t = (next_tag + i) % 256;
      if (!tag_busy[t] && !tag_reserved[t]) begin
        next_tag = (t + 1) % 256;
        return t;
      end
    end
    return -1;
  endfunction

  // Drop requests lost in a reset
  function automatic void drop_outstanding();
    for (int t = 0; t < 256; t++) begin
      if (tag_busy[t]) begin
        result_done[tag_id[t]] = 1'b1;
        result_error[tag_id[t]] = 1'b1;
      end
      tag_busy[t] = 1'b0;
      read_served[t] = 1'b0;
      write_issued[t] = 1'b0;
    end
    host_tags_busy = 0;
  endfunction

  function automatic void accept_request();
    int channel;
    logic [25:0] local_address;
    logic [27:0] permuted;
    host_request_t order;
    int t;
    t = int'(host_req_tag);
    permuted = permute(host_req_addr);
    channel = int'(permuted[27:26]);
    local_address = permuted[25:0];
    tag_reserved[t] = 1'b0;
    tag_busy[t] = 1'b1;
    host_tags_busy++;
    tag_write[t] = host_req_write;
    tag_address[t] = host_req_addr;
    tag_accepted[t] = cycle;
    tag_id[t] = offer.id;
    result_done[offer.id] = 1'b0;
    result_accepted[offer.id] = cycle;
    result_tag[offer.id] = t;
    host_accepted++;
    if (measuring) measured_accepted++;
    if (host_req_write) begin
      host_writes_total++;
      shadow[host_req_addr] = host_req_data;
      write_issued[t] = 1'b0;
      count_write(channel, local_region(local_address));
    end else begin
      host_reads++;
      read_served[t] = 1'b0;
      if (shadow.exists(host_req_addr)) begin
        tag_expected[t] = shadow[host_req_addr];
      end else begin
        tag_expected[t] = media_peek(channel, local_media(channel, local_address));
      end
    end
    if (verbose) note($sformatf("host: %s %07h tag %0d to ch%0d local %07h", host_req_write ? "write" : "read",
                                host_req_addr, t, channel, local_address));
    order.write = host_req_write;
    order.tag = host_req_tag;
    order.host_address = host_req_addr;
    order.local_address = local_address;
    order.data = host_req_data;
    order.accepted = cycle;
    channel_order[channel].push_back(order);
  endfunction

  function automatic void take_response();
    int t;
    t = int'(host_rsp_tag);
    if (verbose) note($sformatf("host: response of tag %0d error %0d", t, host_rsp_error));
    if (!tag_busy[t] || tag_write[t]) begin
      fail($sformatf("host response with tag %0d, which no read holds", t));
      return;
    end
    if (!read_served[t]) begin
      fail($sformatf("host response for tag %0d (address %07h) before its media read", t, tag_address[t]));
    end else begin
      if (host_rsp_data != read_data[t]) begin
        fail($sformatf("host response tag %0d data %08h differs from the media's %08h", t, host_rsp_data[31:0],
                       read_data[t][31:0]));
      end
      if (host_rsp_error != read_error[t]) begin
        fail($sformatf("host response tag %0d error %0d, media read error %0d", t, host_rsp_error, read_error[t]));
      end
    end
    if (host_rsp_data != tag_expected[t]) begin
      fail($sformatf("read of %07h (tag %0d) returned %08h_%08h, expected %08h_%08h", tag_address[t], t,
                     host_rsp_data[287:256], host_rsp_data[31:0], tag_expected[t][287:256], tag_expected[t][31:0]));
    end
    result_done[tag_id[t]] = 1'b1;
    result_data[tag_id[t]] = host_rsp_data;
    result_error[tag_id[t]] = host_rsp_error;
    result_finished[tag_id[t]] = cycle;
    tag_busy[t] = 1'b0;
    read_served[t] = 1'b0;
    host_tags_busy--;
  endfunction

  function automatic void take_completion(int t);
    if (verbose) note($sformatf("host: completion of tag %0d", t));
    if (!tag_busy[t] || !tag_write[t]) begin
      fail($sformatf("host completion with tag %0d, which no write holds", t));
      return;
    end
    if (!write_issued[t]) fail($sformatf("completion of tag %0d (address %07h) before both beats were issued", t, tag_address[t]));
    result_done[tag_id[t]] = 1'b1;
    result_error[tag_id[t]] = 1'b0;
    result_finished[tag_id[t]] = cycle;
    tag_busy[t] = 1'b0;
    write_issued[t] = 1'b0;
    host_tags_busy--;
  endfunction

  function automatic void check_timeouts();
    for (int t = 0; t < 256; t++) begin
      if (tag_busy[t] && cycle - tag_accepted[t] > longint'(request_timeout)) begin
        fail($sformatf("%s of %07h (tag %0d) not answered after %0d cycles", tag_write[t] ? "write" : "read",
                       tag_address[t], t, request_timeout));
        tag_accepted[t] = cycle;
      end
    end
  endfunction

  always @(posedge clk) begin
    bit taken;

    // Check the port in reset
    // Outputs are judged from the fourth edge after rst_n falls, when the synchronized reset has acted.
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges == 1) drop_outstanding();
    if (host_req_ready && (reset_edges > reset_grace || (rst_n && ready_forbidden))) begin
      fail("host_req_ready high while the unit may not take requests");
    end
    if (reset_edges > reset_grace && (host_rsp_valid || host_cpl_valid != 0)) fail("host response or completion during reset");

    // Requests
    taken = host_offering && host_req_valid && host_req_ready && rst_n;
    if (taken) begin
      accept_request();
      host_offering = 1'b0;
    end
    if (measuring) measured_cycles++;

    // Responses and completions
    if (rst_n && host_rsp_valid && host_rsp_ready) take_response();
    if (rst_n && host_cpl_ready) begin
      if (host_cpl_valid[0]) take_completion(int'(host_cpl_tag[7:0]));
      if (host_cpl_valid[1]) begin
        if (host_cpl_valid[0] && host_cpl_tag[15:8] == host_cpl_tag[7:0]) fail("both completion lanes carry one tag");
        else take_completion(int'(host_cpl_tag[15:8]));
      end
    end
    if (cycle % 64 == 0) check_timeouts();

    // Offer the next request
    if (!host_offering && host_queue.size() > 0) begin
      if (offer_wait < host_queue[0].gap) begin
        offer_wait++;
      end else begin
        int t;
        t = free_tag();
        if (t >= 0) begin
          offer = host_queue.pop_front();
          offer_wait = 0;
          host_offering = 1'b1;
          tag_reserved[t] = 1'b1;
          host_req_tag <= 8'(t);
          host_req_write <= offer.write;
          host_req_addr <= offer.address;
          host_req_data <= offer.write ? offer.data : random_line();
        end
      end
    end
    host_req_valid <= host_offering;

    // Backpressure on responses and completions
    // With cpl_stall_max set, host_cpl_ready also drops for whole stretches of up to that many cycles, so that
    // completions pile up in the unit and its request queues fill behind them.
    host_rsp_ready <= random_range(0, 99) < rsp_ready_percent;
    if (cpl_stall_max > 0 && cpl_phase_left == 0) begin
      cpl_stalled = !cpl_stalled;
      cpl_phase_left = cpl_stalled ? random_range(cpl_stall_max / 4, cpl_stall_max) : random_range(1, cpl_run_max);
      if (cpl_stalled) cpl_stalls++;
    end
    if (cpl_stall_max == 0) begin
      cpl_stalled = 1'b0;
      cpl_phase_left = 0;
    end else begin
      cpl_phase_left--;
    end
    if (cpl_stalled) cpl_stall_cycles++;
    host_cpl_ready <= !cpl_stalled && random_range(0, 99) < cpl_ready_percent;
  end

endmodule
