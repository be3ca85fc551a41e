// Memory BIST through the TAP on the netlist

`timescale 1ns / 1ps

module own_bist_tb;

`include "own_top_ports.svh"
`include "own_bist_fault.svh"

  localparam int MACROS = 27;
  localparam int LIMIT_CYCLES = 50000;
  localparam logic [31:0] IDCODE = 32'h1574C001;
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_START = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BIST_SELECT = 4'hA;
  localparam logic [3:0] IR_BIST_SIGNATURE = 4'hB;

  longint cycle = 0;
  int errors = 0;

  // Clocks of the functional mode
  initial forever #0.5 clk = ~clk;
  initial begin
    #0.3;
    forever #2.0 reg_clk = ~reg_clk;
  end
  initial begin
    #0.7;
    forever #10.0 tck = ~tck;
  end
  always @(posedge clk) cycle++;

  function automatic void fail(string message);
    errors++;
    $display("own_bist_tb: error: %s", message);
  endfunction

  // Step the TAP one TCK cycle
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Shift an instruction or a data register from Run-Test/Idle and return to it
  task automatic tap_shift(input bit instruction, input int length, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    bit out_bit;
    data_out = '0;
    tap_step(1'b1, 1'b0, out_bit);
    if (instruction) tap_step(1'b1, 1'b0, out_bit);
    tap_step(1'b0, 1'b0, out_bit);
    tap_step(1'b0, 1'b0, out_bit);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    tap_step(1'b1, 1'b0, out_bit);
    tap_step(1'b0, 1'b0, out_bit);
  endtask

  task automatic tap_read(input logic [3:0] code, input int length, input logic [31:0] data_in,
                          output logic [31:0] value);
    logic [31:0] captured;
    tap_shift(1'b1, 4, {28'b0, code}, captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("instruction register captured %b", captured[3:0]));
    tap_shift(1'b0, length, data_in, value);
  endtask

  // Register read by the four-phase handshake
  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    int waited;
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 400) begin
      @(posedge reg_clk);
      waited++;
    end
    value = reg_rdata;
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for the read of %03h", address));
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(posedge reg_clk);
      waited++;
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    longint started;
    longint ended;
    longint took;
    int fault_macro;
    int failing;
    bit planted;
    int polls;
    bit unused;

    // Hold the test inputs low and the media quiet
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

    // Release the resets and wait for initialization
    fork
      begin
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (10) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (5) @(negedge tck);
        trst_n = 1'b1;
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    join
    polls = 0;
    do begin
      repeat (100) @(negedge clk);
      register_read(12'h002, status);
      polls++;
    end while (status[1:0] !== 2'b11 && polls < 20);
    $display("own_bist_tb: STATUS %08h at cycle %0d", status, cycle);
    if (status[1:0] !== 2'b11) fail("the unit is not idle after initialization");

    // Check the TAP
    tap_read(IR_IDCODE, 32, 32'h0, value);
    $display("own_bist_tb: IDCODE %08h", value);
    if (value !== IDCODE) fail($sformatf("IDCODE reads %08h, %08h expected", value, IDCODE));

    // Plant the fault, if one is asked for, once the SRAMs are initialized
    fault_macro = -1;
    if ($value$plusargs("fault_macro=%d", fault_macro)) begin
      plant_fault(fault_macro, planted);
      if (planted) $display("own_bist_tb: fault planted in macro %0d at cycle %0d", fault_macro, cycle);
      else fail($sformatf("no fault can be planted in macro %0d", fault_macro));
    end

    // Request the run through the TAP
    tap_read(IR_BIST_START, 1, 32'h1, value);
    started = cycle;
    $display("own_bist_tb: BIST requested at cycle %0d", started);

    // Follow STATUS.BIST_ACTIVE on the register port
    do register_read(12'h002, value);
    while (value[2] !== 1'b1 && cycle - started < 2000);
    if (value[2] === 1'b1) begin
      $display("own_bist_tb: BIST_ACTIVE read 1 at cycle %0d", cycle);
      tap_read(IR_BIST_STATUS, 32, 32'h0, status);
      $display("own_bist_tb: BIST_STATUS %08h during the run", status);
      if (status[1:0] !== 2'b01) fail("running and done do not read 1 and 0 during the run");
      do register_read(12'h002, value);
      while (value[2] !== 1'b0 && cycle - started < 2 * LIMIT_CYCLES);
      ended = cycle;
      $display("own_bist_tb: BIST_ACTIVE read 0 at cycle %0d, %0d cycles after the request", ended, ended - started);
    end else begin
      ended = cycle;
      fail("BIST_ACTIVE never read 1");
    end
    took = ended - started;

    // Read the result through the TAP
    tap_read(IR_BIST_STATUS, 32, 32'h0, status);
    $display("own_bist_tb: BIST_STATUS %08h read at cycle %0d", status, cycle);

    // Judge the run and every macro
    if (status[1] !== 1'b1) fail("done never read 1");
    if (took > LIMIT_CYCLES) fail($sformatf("the run took %0d cycles, over %0d", took, LIMIT_CYCLES));
    if (status[0] !== 1'b0) fail("running still reads 1");
    if (status[2] !== 1'b0) fail("the request was refused");
    if (fault_macro < 0 && status[3] !== 1'b1) fail("all passed reads 0");
    if (fault_macro >= 0 && status[3] !== 1'b0) fail("all passed reads 1 with a fault planted");
    failing = 0;
    for (int m = 0; m < MACROS; m++) begin
      logic [31:0] signature;
      tap_read(IR_BIST_SELECT, 5, 32'(m), value);
      tap_read(IR_BIST_SIGNATURE, 32, 32'h0, signature);
      if (status[4 + m] === 1'b0) begin
        $display("own_bist_tb: macro %0d: pass, signature %08h", m, signature);
      end else begin
        failing++;
        $display("own_bist_tb: macro %0d: FAIL, signature %08h", m, signature);
      end
      if (m == fault_macro && status[4 + m] !== 1'b1) fail($sformatf("macro %0d holds the fault and reads %b", m, status[4 + m]));
      if (m != fault_macro && status[4 + m] !== 1'b0) fail($sformatf("macro %0d reads %b", m, status[4 + m]));
    end

    if (fault_macro < 0 && errors == 0) begin
      $display("BIST PASS: %0d macros pass, the run took %0d cycles", MACROS, took);
    end else if (fault_macro < 0) begin
      $display("BIST FAIL: %0d errors, %0d macros read fail", errors, failing);
    end else if (errors == 0) begin
      $display("BIST FAULT FOUND: macro %0d alone reads fail, %0d pass, the run took %0d cycles", fault_macro, MACROS - failing, took);
    end else begin
      $display("BIST FAULT MISSED: %0d errors with a fault in macro %0d, %0d macros read fail", errors, fault_macro, failing);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(4 * LIMIT_CYCLES + 200000);
    $display("BIST FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
