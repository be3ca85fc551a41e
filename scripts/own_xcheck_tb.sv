// Four-state reset check of the netlist

`timescale 1ns / 1ps

module own_xcheck_tb;

`include "own_top_ports.svh"

  int unknowns = 0;
  int cycle = 0;
  bit core_checked = 1'b0;
  bit register_checked = 1'b0;
  bit tap_shifting = 1'b0;
  bit tap_done = 1'b0;
  string seen_name [64];
  realtime seen_time [64];
  int seen = 0;

  // Clocks of the functional mode
  always #0.5 clk = ~clk;
  always #2.0 reg_clk = ~reg_clk;
  always #10.0 tck = ~tck;
  always @(posedge clk) cycle++;

  // Record an unknown control output
  function automatic void report(string name);
    bit known_already;
    unknowns++;
    known_already = 1'b0;
    for (int i = 0; i < seen; i++) begin
      if (seen_name[i] == name) known_already = 1'b1;
    end
    if (!known_already && seen < 64) begin
      seen_name[seen] = name;
      seen_time[seen] = $realtime;
      seen++;
      $display("own_xcheck_tb: %s is unknown at %0t ps, cycle %0d", name, $time, cycle);
      if (name.substr(0, 4) == "media") begin
        for (int channel = 0; channel < 4; channel++) begin
          $display("own_xcheck_tb: media%0d op %b addr %h tag %h beat %b", channel, media_cmd_op[channel],
                   media_cmd_addr[channel], media_cmd_tag[channel], media_cmd_beat[channel]);
        end
      end
    end
  endfunction

  // Check the core's control outputs, and the fields that a valid qualifies
  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(host_req_ready)) report("host_req_ready");
      if ($isunknown(host_rsp_valid)) report("host_rsp_valid");
      if ($isunknown(host_cpl_valid)) report("host_cpl_valid");
      if (host_rsp_valid === 1'b1 && $isunknown({host_rsp_tag, host_rsp_error})) report("host_rsp_tag or host_rsp_error");
      for (int lane = 0; lane < 2; lane++) begin
        if (host_cpl_valid[lane] === 1'b1 && $isunknown(host_cpl_tag[8*lane +: 8])) report($sformatf("host_cpl_tag lane %0d", lane));
      end
      for (int channel = 0; channel < 4; channel++) begin
        if ($isunknown(media_cmd_valid[channel])) report($sformatf("media%0d_cmd_valid", channel));
        if ($isunknown(media_rsp_credit[channel])) report($sformatf("media%0d_rsp_credit", channel));
        if ($isunknown(media_dead_credit[channel])) report($sformatf("media%0d_dead_credit", channel));
        if (media_cmd_valid[channel] === 1'b1) begin
          if ($isunknown(media_cmd_op[channel])) report($sformatf("media%0d_cmd_op", channel));
          if ($isunknown(media_cmd_addr[channel])) report($sformatf("media%0d_cmd_addr", channel));
          if ($isunknown(media_cmd_tag[channel])) report($sformatf("media%0d_cmd_tag", channel));
          if ($isunknown(media_cmd_beat[channel])) report($sformatf("media%0d_cmd_beat", channel));
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (register_checked) begin
      if ($isunknown(reg_ack)) report("reg_ack");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) report("reg_rdata");
    end
  end

  // TDO changes on the falling edge and is taken on the rising one
  always @(posedge tck) begin
    if (tap_shifting && $isunknown(tdo)) report("tdo");
  end

  // Step the TAP one TCK cycle
  task automatic tap_step(input bit tms_value, input bit tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  // Shift an instruction and then a data register from Run-Test/Idle
  task automatic tap_shift(input bit instruction, input int length);
    tap_step(1'b1, 1'b0);
    if (instruction) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_shifting = 1'b1;
    for (int i = 0; i < length; i++) tap_step(i == length - 1, 1'($urandom));
    tap_shifting = 1'b0;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // Register access by the four-phase handshake
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 400) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) $display("own_xcheck_tb: note: no reg_ack for the access of %03h", address);
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(posedge reg_clk);
      waited++;
    end
  endtask

  initial begin
    int accepted;
    int waited;

    // Hold every input known, and each reset low for its minimum length
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    host_req_valid = 1'b0;
    host_req_write = 1'b0;
    host_req_addr = '0;
    host_req_tag = '0;
    host_req_data = '0;
    host_rsp_ready = 1'b1;
    host_cpl_ready = 1'b1;
    for (int channel = 0; channel < 4; channel++) begin
      media_cmd_credit[channel] = 1'b0;
      media_rsp_valid[channel] = 1'b0;
      media_rsp_tag[channel] = '0;
      media_rsp_beat[channel] = 1'b0;
      media_rsp_data[channel] = '0;
      media_rsp_error[channel] = 1'b0;
      media_dead_valid[channel] = 1'b0;
      media_dead_addr[channel] = '0;
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("own_xcheck_tb: resets held at their minimum lengths");

    fork
      begin
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
        core_checked = 1'b1;
      end
      begin
        repeat (8) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        register_checked = 1'b1;
      end
      begin
        repeat (4) @(negedge tck);
        trst_n = 1'b1;
        tap_step(1'b1, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
      end
    join

    // Read IDCODE and shift BYPASS through the TAP meanwhile
    fork
      begin
        tap_shift(1'b0, 34);
        tap_shift(1'b1, 4);
        tap_shift(1'b0, 8);
        tap_done = 1'b1;
      end
    join_none

    // Return the media command credits, one a cycle
    $display("own_xcheck_tb: out of reset at cycle %0d, returning command credits", cycle);
    for (int credit = 0; credit < 64; credit++) begin
      @(negedge clk);
      for (int channel = 0; channel < 4; channel++) media_cmd_credit[channel] = 1'b1;
    end
    @(negedge clk);
    for (int channel = 0; channel < 4; channel++) media_cmd_credit[channel] = 1'b0;

    // Wait for initialization
    repeat (300) @(negedge clk);

    // Enable the unit and offer requests
    $display("own_xcheck_tb: enabling the unit at cycle %0d", cycle);
    register_access(1'b1, 12'h001, 32'h1);
    register_access(1'b0, 12'h002, 32'h0);
    accepted = 0;
    waited = 0;
    @(negedge clk);
    host_req_valid = 1'b1;
    while (accepted < 64 && waited < 2000) begin
      host_req_write = accepted[0];
      host_req_addr = 28'($urandom);
      host_req_tag = 8'(accepted);
      host_req_data = {16{$urandom}};
      do begin
        @(posedge clk);
        waited++;
      end while (host_req_ready !== 1'b1 && waited < 2000);
      if (host_req_ready === 1'b1) accepted++;
      @(negedge clk);
    end
    @(negedge clk);
    host_req_valid = 1'b0;
    $display("own_xcheck_tb: %0d host requests accepted by cycle %0d", accepted, cycle);
    repeat (400) @(negedge clk);
    wait (tap_done);

    // Report
    for (int i = 0; i < seen; i++) $display("own_xcheck_tb: unknown %s, first at %0t ps", seen_name[i], seen_time[i]);
    if (unknowns == 0) $display("XCHECK PASS: no control output unknown after reset, %0d cycles", cycle);
    else $display("XCHECK FAIL: %0d unknown samples on %0d outputs", unknowns, seen);
    $finish;
  end

endmodule
